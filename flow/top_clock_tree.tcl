source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/place.odb
# The tree gives the partitions' clock pins their latency, so the constraints
# read from here on leave the ideal one out.
set pin_latency $ideal_pin_latency
unset ideal_pin_latency
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports -inputs -outputs

# TREE
# Each partition's clock pin is a sink whose insertion delay the builder takes
# from the partition's timing view (its clock tree path), so that the pin is
# clocked early by the partition's own tree and the registers on both sides
# of every boundary arrive together.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 25 -apply_ndr none
source flow/scan_reorder.tcl
detailed_placement

# PARTITION PINS
# The builder takes a partition's insertion delay as its longest clock path,
# which is longer than the path to its port registers. Each pin that it left
# early gets buffers ahead of it until the port registers behind it meet the
# top's own port registers within half a buffer's delay.
set ::clock_tree_built 1
read_modes
set_scene func_slow
proc port_register_arrival {clock} {
  set arrivals {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach register $registers {
      set pin [get_pins -quiet [get_full_name $register]/CLK]
      if {$pin ne "" && [get_full_name [get_property $pin clocks]] eq $clock} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  set arrivals [lsort -real -unique $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}

proc report_arrivals {stage} {
  global pin_latency
  dict for {pattern latency} $pin_latency {
    foreach pin [get_pins $pattern] {
      set arrival [get_property $pin arrival_max_rise]
      puts [format "%s %s: arrival %.1f ps, port registers behind it %.1f ps" $stage [get_full_name $pin] \
        $arrival [expr {$arrival - $latency}]]
    }
  }
  foreach clock {clk pclk} {
    lassign [port_register_arrival $clock] early mean late
    puts [format "%s %s port registers: %.1f to %.1f ps, mean %.1f ps" $stage $clock $early $late $mean]
  }
}

estimate_parasitics -placement
report_arrivals "tree built"
set target [lindex [port_register_arrival clk] 1]
set delay_cell BUFx2_ASAP7_75t_L
dict for {pattern latency} $pin_latency {
  foreach pin [get_pins $pattern] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    for {set round 0} {$round < 8} {incr round} {
      set early [expr {$target + $latency - [get_property $pin arrival_max_rise]}]
      if {$early < $pin_delay_step / 2} {
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name clock_delay -net_name clock_delay \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 2.0}]]
      estimate_parasitics -placement
    }
  }
}

# TEST CLOCK BALANCE
# In the shift mode one tester clock drives both clock ports in phase, so
# every path between pclk and clk is timed in one cycle. The pclk tree is
# short, and its registers would arrive over 200 ps ahead of the core's.
# Delay buffers ahead of the pclk tree bring its registers to the core
# registers' mean arrival. In func and bist the two clocks are asynchronous
# and their port budgets count from each clock's own mean arrival, so
# nothing else moves.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set pclk_net [[$block findBTerm pclk] getNet]
for {set round 0} {$round < 24} {incr round} {
  set late [expr {[register_mean clk] - [register_mean pclk]}]
  if {$late < $test_clock_step} {
    break
  }
  set loads [lmap iterm [$pclk_net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set driver [[$block findBTerm pclk] getBBox]
  insert_buffer -buffer_cell $test_clock_cell -load_pins $loads -buffer_name pclk_delay -net_name pclk_delay \
    -location [list [expr {[$driver xMin] / double([$block getDbUnitsPerMicron])}] \
      [expr {[$driver yMin] / double([$block getDbUnitsPerMicron]) - 3.0 - $round * 0.3}]]
  estimate_parasitics -placement
}
puts [format "test clock balance: %d delay buffers, pclk registers %.1f ps, clk registers %.1f ps on average" \
  $round [register_mean pclk] [register_mean clk]]

detailed_placement
estimate_parasitics -placement
report_arrivals "pins balanced"
report_clock_skew
report_scenes "tree built"

# REPAIR
# Setup only. Hold waits for the routed top's extracted wires (the level's
# route_hold_repair).
repair_timing -setup -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "tree repaired"
report_scenes "tree repaired"
report_clock_skew
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes func_fast -digits 1

write_db $build/cts.odb
write_def $build/cts.def
