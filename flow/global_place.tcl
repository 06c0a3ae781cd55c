source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/floorplan.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# FIRST PLACEMENT
# Wire length alone, to give the scan flops their places for stitching.
global_placement -density $place_density
source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
# Timing weights the nets, but the buffers and sizes that the placer tries
# on its estimates are not kept: they took 1.7% of the channelizer's area at
# 833 ps, where its fixed outline leaves no room, and the repairs after the
# clock tree size and buffer on the built tree.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
write_db $build/global_place.odb
write_def $build/global_place.def
