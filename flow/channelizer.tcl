set partitions {}

# FLOORPLAN
# Tall, as samples enter at the south edge and metrics leave at the north.
set utilization 0.53
set aspect_ratio 2.5
set signal_layers M2-M6

# The outline stays the one that the utilization target gave at RTL freeze,
# which the die-area limit and the chip's floorplan hold. The faster grade
# synthesizes to more cell area inside it.
proc floorplan_outline {} {
  return {65.34 164.16}
}

# HOLD MARGIN
# Hold repair aims this far above zero at every stage. Sign-off read the
# routed hold up to 0.8 ps below the flow's, and flat timing reads the same
# hold inside a partition as the partition alone. 4 ps more are left for
# rounding and for what changes between builds.
set hold_margin 5

# PLACEMENT
set place_density 0.65
set scan_chains 8
set scan_clock_order {clk}

# MACROS
# Two columns against the west and east edges. Every macro has its pins on
# its west side, so the west column is mirrored (MY) and both face the logic.
# The delay line sits by the filter in the south, the lag memory in the middle
# and the product banks and running sums by the correlator in the north.
proc floorplan_macros {width height} {
  set delay_line [macro_instances fakeregfile_64x64]
  set lag [macro_instances fakeram7_256x32]
  lassign [macro_instances fakeram_256x64] product0 product1
  lassign [macro_instances fakeregfile_32x46] sums0 sums1

  # 2.16 um below the north edge, so that the macro grid makes no pins there.
  set sums_y [expr {$height - 2.16 - [macro_height $sums0]}]
  set product_y [expr {$sums_y - [macro_height $product0]}]
  place_macro -macro_name [$delay_line getName] -orientation MY -exact \
    -location [list 0 [on_track [expr {0.12 * $height}]]]
  place_macro -macro_name [$product0 getName] -orientation MY -exact -location [list 0 $product_y]
  place_macro -macro_name [$sums0 getName] -orientation MY -exact -location [list 0 $sums_y]

  # Mid-height, or as high as leaves 4.32 um of rows below the product bank.
  set east [expr {$width - [macro_width $lag]}]
  set lag_y [expr {min(0.5 * ($height - [macro_height $lag]), $product_y - 4.32 - [macro_height $lag])}]
  place_macro -macro_name [$lag getName] -orientation R0 -exact -location [list $east [on_track $lag_y]]
  set east [expr {$width - [macro_width $product1]}]
  place_macro -macro_name [$product1 getName] -orientation R0 -exact -location [list $east $product_y]
  set east [expr {$width - [macro_width $sums1]}]
  place_macro -macro_name [$sums1 getName] -orientation R0 -exact -location [list $east $sums_y]
}

# PINS
# Samples on the south edge, the rest on the north edge, both over the
# middle half, with the metric bus in field order.
proc floorplan_pins {width height} {
  set x0 [expr {0.25 * $width}]
  set x1 [expr {0.75 * $width}]
  set south [port_names sample_*]
  set metric [port_names metric_valid metric_subchannel* metric_corr_re* metric_corr_im* metric_power* metric_energy*]
  set north [port_names clk rst_n ready bist_* scan_*]
  set_io_pin_constraint -pin_names $south -region bottom:$x0-$x1
  set_io_pin_constraint -pin_names $metric -region top:$x0-$x1 -group -order
  set_io_pin_constraint -pin_names $north -region top:$x0-$x1
  place_pins -hor_layers M4 -ver_layers M5
  source flow/pins.tcl
}

# SPARE CELLS
# 24 clusters in three columns, each with a tie cell of either value besides
# these, for about 1% of the level's cells. Points on the macros move off
# them.
set spare_spacing {22 22}
set spare_cluster {
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  mux AO22x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
  clock_gate ICGx1_ASAP7_75t_L 1
}

# CLOCK TREE
# With the builder's own leaf clusters the tree took seven levels, and the
# registers arrived at 264 to 277 ps on average, over the specification's
# 260 ps. The deepest paths ran through a leaf buffer of fanout one ahead of
# each clock gate and two levels behind it. Leaf clusters of up to 48
# registers within 60 um, the size of most gated groups, take one level out
# (251 ps); clusters of 32 within 40 um did so for one netlist and not for
# the next.
# The first level's BUFx8 drove eleven branches in 58 ps, and BUFx16f there
# keeps the registers at 249 ps with a spread of 16 ps on the routed wires.
set tree_max_skew 25
set tree_options {-sink_clustering_size 48 -sink_clustering_max_diameter 60}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# On the routed wires the free leaves near the clock pin arrived up to 18 ps
# ahead of the registers' mean, where the specification allows a spread of
# 26 ps. Each leaf of clk whose registers arrive earlier than this before
# the mean gets delay buffers of this cell ahead of it. One buffer adds
# about 18 ps, so only leaves earlier than half of that are delayed, and
# each lands nearer the mean than it was. (ps)
set leaf_clock clk
set leaf_spread 9
set leaf_delay_cell BUFx2_ASAP7_75t_L

# SRAM clock pins arrive this far ahead of the registers at the slow corner,
# the SRAMs' own hold time, from a buffer of one of these sizes.
set sram_clock_lead 50
set sram_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Repair after the tree aims at 35 ps of setup slack. Without a margin it
# stopped at +17 ps, and the routed slack came out 9 ps lower.
set tree_setup_margin 35

# GLOBAL ROUTE
set route_adjustment_low 0.25
set route_adjustment_high 0.15
# The detailed route takes about 5 ps from the repaired global route.
set route_setup_margin 30
