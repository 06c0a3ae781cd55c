set partitions {channelizer detector}

# FLOORPLAN
# The four channelizers stand in a row along the south edge in chain order,
# the detector in the north band over the middle of the row, and the east
# strip beside the fourth channelizer holds the keep-out for the ADC clock PLL.
set aspect_ratio [expr {1 / 1.6}]
set channel 10.8
set keepout_width 50
set keepout_height 40
set keepout_halo 5.4
set signal_layers M2-M7

# HOLD MARGIN
# Hold repair aims this far above zero at every stage. Sign-off read the
# routed hold up to 0.8 ps below the flow's, and flat timing reads the top's
# report outputs 6.1 ps below the top alone, since their budget counts from a
# register inside a partition there. 3 ps more are left for rounding.
set hold_margin 10

# The routed ECO stage repairs hold 2 ps further. The port budgets count from
# the register that lies nearest the mean clock arrival, and no clk register
# of the top arrives within 12 ps of their mean at FF, which falls between
# the free and the gated ones. The flow, which times every mode and corner in
# one session, and sign-off, which times each alone, pick different registers
# there: in the first release run of 2.0 they stood 1.1 ps apart, and
# sign-off read the scan input to the fourth channelizer at 9.7 ps where the
# flow read 10.8 ps. With 2 ps more, sign-off's reading keeps the 10 ps.
set eco_hold_margin 12

# PLACEMENT
set place_density 0.6
# Latency of each partition's port registers behind its clock pin, from flat
# timing of the routed levels at the slow corner. Ideal clocks at placement
# take the pins this much ahead of the top's registers, and the tree is
# balanced to it.
set ideal_pin_latency {u_channelizer*/clk -247 u_detector/clk -182}
set scan_chains 3
# The pclk tree is delayed in steps of one such buffer, until its registers
# arrive within one step of the core registers.
set test_clock_cell BUFx4_ASAP7_75t_L
set test_clock_step 20
# A partition clock pin gets a BUFx2 delay buffer, about 24 ps at SS, only
# while it is early by more than half of that.
set pin_delay_step 24
# The top's register tree is delayed in steps of one such buffer, about
# 20 ps at SS, to the latest partition's port registers.
set register_delay_cell BUFx4_ASAP7_75t_L
set register_delay_step 20

# On the routed top, a leaf of clk whose registers arrive earlier than this
# before the mean of the top's clk registers gets delay buffers of this
# cell ahead of it. (ps)
set leaf_clock clk
set leaf_spread 10
set leaf_delay_cell BUFx2_ASAP7_75t_L

set scan_clock_order {pclk clk}
# The scan inputs are timed in the shift mode alone, so the endpoints that
# only they reach are left open in func.
set untimed_inputs {scan_in*}

# SPARE CELLS
# Six clusters, each with a tie cell of either value besides these, for
# about 1% of the top's own cells. Four of the points fall inside partitions
# and move to the nearest channel.
set spare_spacing {124 116}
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

# OUTLINE
# Origins of partitions sit on a grid of 0.432 um in x and 2.16 um in y, which
# holds their pins on the top's M4 and M5 tracks and their rows on the top's.
proc floorplan_outline {} {
  global channel keepout_width keepout_halo aspect_ratio
  lassign [partition_size channelizer] channelizer_width channelizer_height
  lassign [partition_size detector] detector_width detector_height
  set row_width [expr {4 * $channelizer_width + 3 * $channel}]
  set width [expr {0.432 * ceil(($channel + $row_width + $channel + $keepout_width + $keepout_halo) / 0.432)}]
  set height [expr {2.16 * round($width * $aspect_ratio / 2.16)}]
  set least [expr {$channel + $channelizer_height + $channel + $detector_height + $channel}]
  if {$height < $least} {
    error "outline: $height um leaves no room for the detector over the channelizers ($least um)"
  }
  return [list $width $height]
}

# PARTITIONS AND KEEP-OUT
proc floorplan_macros {width height} {
  global channel keepout_width keepout_height keepout_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [partition_size channelizer] channelizer_width channelizer_height
  lassign [partition_size detector] detector_width detector_height

  for {set chain 0} {$chain < 4} {incr chain} {
    set x [expr {0.432 * round(($channel + $chain * ($channelizer_width + $channel)) / 0.432)}]
    place_macro -macro_name u_channelizer$chain -orientation R0 -exact -location [list $x $channel]
  }
  set row_middle [expr {$channel + 2 * $channelizer_width + 1.5 * $channel}]
  set x [expr {0.432 * round(($row_middle - 0.5 * $detector_width) / 0.432)}]
  set y [expr {$channel + $channelizer_height + $channel}]
  place_macro -macro_name u_detector -orientation R0 -exact -location [list $x $y]

  # The keep-out takes no cells, and no wires below M8. Rows that run into it
  # or its halo end at the halo, so that no tap or rail lands in it.
  set x0 [expr {round(($width - $keepout_width) * $dbu)}]
  set y0 [expr {round((0.5 * ($height - $keepout_height)) * $dbu)}]
  set x1 [expr {round($width * $dbu)}]
  set y1 [expr {$y0 + round($keepout_height * $dbu)}]
  set halo [expr {round($keepout_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x1 [expr {$y1 + $halo}]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 - $halo || [$box yMin] >= $y1 + $halo || [$box xMax] <= $x0 - $halo} {
      continue
    }
    set site [$row getSite]
    set sites [expr {($x0 - $halo - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
  set east [[$block findInst u_channelizer3] getBBox]
  if {[$east xMax] + $channel * $dbu > $x0 - $halo} {
    error "keep-out: the fourth channelizer reaches into its strip"
  }
}

# PINS
# Chain inputs under their channelizers, the report over the detector, and
# APB, clock, reset and test over the top's own logic east of the detector.
proc floorplan_pins {width height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set chain 0} {$chain < 4} {incr chain} {
    set box [[$block findInst u_channelizer$chain] getBBox]
    set x0 [expr {([$box xMin] + 0.25 * [$box getDX]) / $dbu}]
    set x1 [expr {([$box xMin] + 0.75 * [$box getDX]) / $dbu}]
    set_io_pin_constraint -pin_names [port_names rx${chain}_i* rx${chain}_q* rx${chain}_valid] -region bottom:$x0-$x1
  }
  set box [[$block findInst u_detector] getBBox]
  set x0 [expr {([$box xMin] + 0.2 * [$box getDX]) / $dbu}]
  set x1 [expr {([$box xMin] + 0.8 * [$box getDX]) / $dbu}]
  set_io_pin_constraint -pin_names [port_names cca_*] -region top:$x0-$x1
  set x0 [expr {[$box xMax] / $dbu + 5}]
  # The clock port takes the group's west end, nearest the die's centre, so
  # that the tree's root lies central to the partitions' clock pins.
  set_io_pin_constraint -pin_names clk -region top:$x0-[expr {$x0 + 2}]
  set_io_pin_constraint -pin_names [port_names apb_* pclk presetn rst_n scan_* bist_mode] \
    -region top:[expr {$x0 + 2}]-[expr {$width - 5}]
  place_pins -hor_layers M4 -ver_layers M5
  source flow/pins.tcl
}

# GLOBAL ROUTE
set route_adjustment_low 0.25
set route_adjustment_high 0.15

# HOLD REPAIR
# Hold waits for the extracted wires of the routed top. Its long nets to the
# partition pins read hold 6.5 ps worse on average on global-route parasitics
# than extracted, and 23.6 ps worse at the tenth percentile, so buffers added
# there fixed paths that the routed top did not need.
set route_hold_repair 0
