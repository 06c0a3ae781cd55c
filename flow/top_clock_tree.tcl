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
# The builder balanced the partitions' clock pins, with the insertion delay of
# their timing views, against the top's registers, and in some placements it
# then delayed the whole tree 60 ps past what the farthest pin needs. The pins
# therefore leave the clock net while the tree is built for the top's
# registers alone, and then get a net of their own from the port, buffered
# for its length.
set clk_net [[$block findBTerm clk] getNet]
set partition_clock_pins {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_clock_pins $iterm
  }
}
foreach iterm $partition_clock_pins {
  $iterm disconnect
}
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 25 -apply_ndr none

# PARTITION CLOCK NET
set clk_net [[$block findBTerm clk] getNet]
set register_roots [lmap iterm [$clk_net getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set partition_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_partitions]
set partition_net [odb::dbNet_create $block clknet_partitions]
$partition_net setSigType CLOCK
[$partition_root findITerm A] connect $clk_net
[$partition_root findITerm Y] connect $partition_net
foreach iterm $partition_clock_pins {
  $iterm connect $partition_net
}
set port [[$block findBTerm clk] getBBox]
$partition_root setLocation [expr {[$port xMin] - 1000}] [expr {[$port yMin] - 6000}]
$partition_root setPlacementStatus PLACED
repair_clock_nets
source flow/scan_reorder.tcl
detailed_placement

# PARTITION PINS
# Each pin whose port registers arrive early gets buffers ahead of it until
# they meet the top's own port registers within half a buffer's delay.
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

# REGISTER TREE DELAY
# The registers' tree is shorter than the farthest partition pin's branch
# with that partition's own tree behind it. Delay buffers ahead of the
# tree's root bring the top's port registers to the latest partition's.
set latest 0.0
dict for {pattern latency} $pin_latency {
  foreach pin [get_pins $pattern] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $latency)}]
  }
}
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 12} {incr round} {
  if {[lindex [port_register_arrival clk] 1] > $latest - $register_delay_step / 2} {
    break
  }
  set driver [[$block findBTerm clk] getBBox]
  insert_buffer -buffer_cell $register_delay_cell -load_pins $register_roots -buffer_name clock_register_delay \
    -net_name clock_register_delay \
    -location [list [expr {[$driver xMin] / double($dbu) + 1.0 + $round * 0.6}] [expr {[$driver yMin] / double($dbu) - 4.0}]]
  estimate_parasitics -placement
}
puts [format "register tree delay: %d buffers, port registers %.1f ps, latest partition port registers %.1f ps" \
  $round [lindex [port_register_arrival clk] 1] $latest]
detailed_placement
estimate_parasitics -placement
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
