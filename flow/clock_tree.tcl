source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/place.odb
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own between it and the logic
# behind it, as sign-off wants. The tree and the repairs below place them.
buffer_ports -inputs -outputs

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers around them, which costs hold buffers on every SRAM
# input. Their clock pins leave the net for the tree, and after it each SRAM
# gets a buffer of its own beside its pins, a sibling of the leaf buffer of
# the nearest register that shared its clock net. A leaf net that took the
# SRAM pins as well was too slow at its registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
      set net [$iterm getNet]
    }
  }
  if {[llength $pins] > 0} {
    lappend macro_clocks [list $inst $pins $net]
  }
}
set registers {}
foreach macro $macro_clocks {
  lassign $macro inst pins net
  if {[dict exists $registers [$net getName]]} {
    continue
  }
  set sinks {}
  foreach pin [$net getITerms] {
    if {[string match SDF* [[[$pin getInst] getMaster] getName]]} {
      lappend sinks [$pin getInst]
    }
  }
  dict set registers [$net getName] $sinks
}
foreach macro $macro_clocks {
  foreach iterm [lindex $macro 1] {
    $iterm disconnect
  }
}

# TREE
# Clock wires are estimated on M5, where the trunks run, not at the
# platform's average over all layers. The level sets the skew that the
# tree builder aims at, and may add options of its own.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
if {![info exists tree_options]} {
  set tree_options {}
}
if {![info exists tree_buffers]} {
  set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $tree_buffers \
  -max_skew $tree_max_skew -apply_ndr none {*}$tree_options

set db [ord::get_db]
foreach macro $macro_clocks {
  lassign $macro inst pins net
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach register [dict get $registers [$net getName]] {
    lassign [$register getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set leaf_buffer "NULL"
  if {$nearest ne ""} {
    foreach pin [[[$nearest findITerm CLK] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set leaf_buffer [$pin getInst]
      }
    }
  }
  if {$leaf_buffer eq "NULL" || [$leaf_buffer findITerm A] eq "NULL"} {
    foreach iterm $pins {
      $iterm connect $net
    }
    continue
  }
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
  set clock_net [odb::dbNet_create $block clknet_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: own %s beside its clock pins, sibling of %s, %.1f um from %s" [$inst getName] \
    [[$leaf_buffer getMaster] getName] [$leaf_buffer getName] [expr {$best / 1000.0}] [$nearest getName]]
}
source flow/scan_reorder.tcl
detailed_placement

# REPAIR
# Port budgets follow the built tree once the constraints are read again.
# A level may also ask for a setup margin here.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SRAM CLOCK LEAD
# An SRAM input needs 50 ps of hold at every corner, and the 25 fF clock pins
# behind a sibling of a leaf buffer arrived 30 to 80 ps after the registers
# that drive them. Each SRAM's own buffer therefore moves up the tree, one
# level at a time, and is tried beside the driver of the net that it taps and
# halfway to the SRAM, so that the tree's own nets stay short. It keeps the
# level, place and size whose clock pins arrive nearest the lead ahead of the
# mean register arrival at the slow corner, and never more than 10 ps after
# that. The write side gives up setup slack that the read side gains.
if {[info exists sram_clock_lead]} {
  set_scene func_slow
  proc sram_clock_arrival {buffer} {
    set net [[$buffer findITerm Y] getNet]
    set latest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
      }
    }
    return $latest
  }
  # Spare flops have their clocks tied and no arrival, so only clocked
  # registers count.
  set arrivals {}
  foreach pin [all_registers -clock [all_clocks] -clock_pins -edge_triggered] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_mean - $sram_clock_lead}]
  foreach macro $macro_clocks {
    set name [string map {. _} [[lindex $macro 0] getName]]
    set buffer [$block findInst clkbuf_$name]
    if {$buffer eq "NULL"} {
      continue
    }
    set beside [$buffer getLocation]
    set tried {}
    set levels 0
    while {$levels < 3} {
      set driver ""
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      incr levels
      set net [[$driver findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      lassign [$driver getLocation] driver_x driver_y
      lassign $beside sram_x sram_y
      set halfway [list [expr {($driver_x + $sram_x) / 2}] [expr {($driver_y + $sram_y) / 2}]]
      foreach location [list [list $driver_x $driver_y] $halfway] {
        $buffer setLocation {*}$location
        foreach size $sram_clock_buffers {
          $buffer swapMaster [[ord::get_db] findMaster $size]
          estimate_parasitics -placement
          lappend tried [list [sram_clock_arrival $buffer] $net $location $size $levels]
        }
      }
    }
    if {[llength $tried] == 0} {
      error "[[lindex $macro 0] getName]: no tree level above the buffer of its clock pins"
    }
    set early [lmap try $tried {expr {[lindex $try 0] <= $target + 10 ? $try : [continue]}}]
    if {[llength $early] == 0} {
      set early $tried
    }
    set best [lindex [lsort -real -index 0 [lmap try $early {list [expr {abs([lindex $try 0] - $target)}] {*}$try}]] 0]
    lassign $best gap arrival net location size levels
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}$location
    $buffer swapMaster [[ord::get_db] findMaster $size]
    puts [format "%s: clock pins at %.1f ps behind %s, %d levels up, registers at %.1f ps on average" \
      [[lindex $macro 0] getName] $arrival $size $levels $register_mean]
  }
  estimate_parasitics -placement
}

report_clock_skew
report_scenes "tree built"
if {![info exists tree_setup_margin]} {
  set tree_setup_margin 0
}
# Setup only. Hold is repaired on global-route parasitics once the tree's
# wires are routed: buffers added here, on placement estimates, fixed paths
# that the routed design did not need.
repair_timing -setup -setup_margin $tree_setup_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes "tree repaired"
report_clock_skew
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes func_fast -digits 1

write_db $build/cts.odb
write_def $build/cts.def
