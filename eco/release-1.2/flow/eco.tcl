source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/route.odb
set ::clock_tree_built 1
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_routing_layers -clock M4-M6
set block [ord::get_db_block]

# REPORT
# Every line of the report also goes to the log.
set report [open $build/eco.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}

# PARASITICS
# The kit has one set of extraction rules, as at the routed timing.
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc scene_slacks {} {
  set slacks {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict set slacks $name [list [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  return $slacks
}

extract_routed $build/eco_routed.spef
set before [scene_slacks]
note "eco $::env(LEVEL): parasitics extracted from the routed database with $platform/rcx_patterns.rules"
report_scenes "eco before"

# WHAT TO FIX
# The margins are those of the repairs at the clock tree and global route:
# setup to 0 ps and hold to the level's hold margin.
set setup_scenes {}
set hold_scenes {}
dict for {name slacks} $before {
  lassign $slacks setup_wns setup_tns hold_wns hold_tns
  if {$setup_wns < 0} {
    lappend setup_scenes $name
  }
  if {$hold_wns < $hold_margin} {
    lappend hold_scenes $name
  }
}
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
note [format "eco %s: setup below 0 ps in {%s}, hold below %d ps in {%s}, slew, capacitance and fanout violations %s" \
  $::env(LEVEL) $setup_scenes $hold_margin $hold_scenes [join $electrical /]]

proc slack_table {before after} {
  note [format "%-11s %23s %23s %23s %23s" scene "setup WNS before/after" "setup TNS before/after" \
    "hold WNS before/after" "hold TNS before/after"]
  dict for {name old} $before {
    set new [dict get $after $name]
    set row [format "%-11s" $name]
    foreach a $old b $new {
      append row [format " %23s" [format "%.1f / %.1f" $a $b]]
    }
    note $row
  }
}

# NOTHING TO FIX
# The routed database and its DEF go on as copies, byte for byte.
if {[llength $setup_scenes] == 0 && [llength $hold_scenes] == 0 && [lsort -unique $electrical] eq "0"} {
  note "eco $::env(LEVEL): nothing to fix, the routed database goes on unchanged"
  slack_table $before $before
  close $report
  file copy -force $build/route.def $build/eco.def
  file copy -force $build/route.odb $build/eco.odb
  exit 0
}

# CELLS BEFORE
# Fill comes out first so that new and larger cells find room. Each cell's
# master, place and the nets on its signal pins are kept to find what the
# repair changed.
remove_fillers
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $pins]
  }
  return $state
}
set cells_before [cell_state]

# REPAIR
# Only sizing and buffering: no pin swaps, copies of gates or buffers taken
# out, so that the netlist keeps its structure around the changes. Options
# that keep the router's own repair to the misses come from the make files.
set options {}
if {[info exists ::env(ECO_REPAIR_OPTIONS)]} {
  set options $::env(ECO_REPAIR_OPTIONS)
}
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M6 $route_adjustment_high
global_route -start_incremental
if {[lsort -unique $electrical] ne "0"} {
  repair_design
}
set repairs {}
if {[llength $setup_scenes] > 0} {
  lappend repairs -setup
}
if {[llength $hold_scenes] > 0} {
  lappend repairs -hold
}
if {[llength $repairs] > 0} {
  repair_timing {*}$repairs -hold_margin $hold_margin -max_buffer_percent 40 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$options
}

# CHANGES
# A cell is new, removed or resized, or only its connections changed. Nets
# of new, removed and resized cells and every net that gained or lost a pin
# lose their wires.
set added {}
set resized {}
set removed {}
set touched_nets {}
set cells_repaired [cell_state]
dict for {name state} $cells_repaired {
  lassign $state master location orient status pins
  if {![dict exists $cells_before $name]} {
    lappend added $name
    foreach {pin net} $pins {
      dict set touched_nets $net 1
    }
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location old_orient old_status old_pins
  if {$master ne $old_master} {
    lappend resized $name
    foreach {pin net} [concat $pins $old_pins] {
      dict set touched_nets $net 1
    }
  } elseif {$pins ne $old_pins} {
    foreach {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        dict set touched_nets $net 1
      }
    }
    foreach {pin net} $old_pins {
      if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
        dict set touched_nets $net 1
      }
    }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_repaired $name]} {
    lappend removed $name
    foreach {pin net} [lindex $state 4] {
      dict set touched_nets $net 1
    }
  }
}

# LEGALIZE
# Cells that the repair left as they stood are locked, so that only new,
# resized and moved cells find sites, and are free again afterwards.
set locked {}
dict for {name state} $cells_repaired {
  if {![dict exists $cells_before $name] || [lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    continue
  }
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getLocation] eq [lindex [dict get $cells_before $name] 1]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
dict for {name state} [cell_state] {
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] old_master old_location old_orient
    if {[lindex $state 1] ne $old_location || [lindex $state 2] ne $old_orient} {
      lappend moved $name
      foreach {pin net} [lindex $state 4] {
        dict set touched_nets $net 1
      }
    }
  }
}

# WIRES
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# FILL
# As before the detailed route, with both flavours.
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# On a routed block the router has stopped at a pin without access (DRT-1231)
# on nets that the change did not touch. A route that stops goes once more
# with every signal wire taken out and the global routes kept, and a second
# stop fails the stage.
if {[catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]} {
  puts "eco $::env(LEVEL): the detailed route stopped ($message), so every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}
set drc [open $build/eco_drc.rpt]
set markers [regexp -all -line {violation type} [read $drc]]
close $drc

# AFTER
extract_routed $build/eco_routed.spef
set after [scene_slacks]
report_scenes "eco after"

note "eco $::env(LEVEL): [llength $resized] cells sized, [llength $added] cells added, [llength $removed] removed, [llength $moved] old cells moved, $rerouted nets routed again, $markers router markers"
set buffers {}
foreach name $added {
  dict incr buffers [lindex [dict get $cells_repaired $name] 0]
}
dict for {master count} $buffers {
  note "eco $::env(LEVEL): added $count $master"
}
slack_table $before $after
foreach name $resized {
  note "sized $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_repaired $name] 0]"
}
foreach name $added {
  note "added $name [lindex [dict get $cells_repaired $name] 0]"
}
foreach name $removed {
  note "removed $name [lindex [dict get $cells_before $name] 0]"
}
foreach name $moved {
  note "moved $name"
}
close $report

write_db $build/eco.odb
write_def $build/eco.def
