set partitions {}

# FLOORPLAN
# Wide and low, under the top's north band, with the four metric buses
# entering its south edge.
set utilization 0.58
set aspect_ratio 0.21
set signal_layers M2-M6

# The outline stays the one that the utilization target gave at RTL freeze,
# which the die-area limit holds. The RTL change after the freeze added 24
# registers and their logic inside it.
proc floorplan_outline {} {
  return {113.67 23.76}
}

# HOLD MARGIN
# Hold repair aims this far above zero at every stage. Sign-off read the
# routed hold up to 0.8 ps below the flow's, and flat timing reads the same
# hold inside a partition as the partition alone. 4 ps more are left for
# rounding and for what changes between builds.
set hold_margin 5

# CLOCK TREE
set tree_max_skew 25

# PLACEMENT
set place_density 0.68
set scan_chains 4
set scan_clock_order {clk}

# PINS
# Each chain's metric bus takes a quarter of the south edge, in chain order
# from west to east and in field order within it, as the channelizers stand
# below. The report, configuration, clock, reset and scan use the north edge.
proc floorplan_pins {width height} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set x0 [expr {($chain + 0.1) * $width / 4}]
    set x1 [expr {($chain + 0.9) * $width / 4}]
    set metric [port_names metric${chain}_valid metric${chain}_subchannel* metric${chain}_corr_re* \
      metric${chain}_corr_im* metric${chain}_power* metric${chain}_energy*]
    set_io_pin_constraint -pin_names $metric -region bottom:$x0-$x1 -group -order
  }
  set north [port_names cca_* align_error cfg_* clk rst_n scan_*]
  set_io_pin_constraint -pin_names $north -region top:[expr {0.2 * $width}]-[expr {0.8 * $width}]
  place_pins -hor_layers M4 -ver_layers M5
  source flow/pins.tcl
}

# SPARE CELLS
# Ten clusters in one row along the middle of the outline, each with a tie
# cell of either value besides these, for about 1% of the level's cells.
set spare_spacing {11.5 24}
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

# GLOBAL ROUTE
set route_adjustment_low 0.25
set route_adjustment_high 0.15
