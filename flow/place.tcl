source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/global_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
source flow/spare_cells.tcl
optimize_mirroring
write_db $build/place.odb
write_def $build/place.def
# The netlist for simulation and equivalence leaves out the taps, which have
# no logic.
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/place.v
report_placed_timing func

# FIGURES
# Utilization counts cells, taps, spares and macros over the core, and the
# cell count and SLVT share leave out the taps and spares.
set cells 0
set spares 0
set buffers 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
puts [format "placed %s: %d cells, %d buffers, SLVT %.1f%%, utilization %.1f%%, %d spare cells" $::env(LEVEL) $cells \
  $buffers [expr {100.0 * $slvt / $cells}] [expr {100.0 * $used / [$core dx] / [$core dy]}] $spares]

# CHECKS
# Each check adds to the list of failures, and any failure ends the stage
# with an error after all have run.
set failures {}

# check_setup also lists endpoints that a set_max_delay alone bounds, as the
# first stage of a reset synchronizer. Such an endpoint has a slack and
# passes, and so does one that only the level's untimed inputs reach; every
# other listed object, and any line not understood, fails.
proc reached_only_from {endpoint patterns} {
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    set name [get_full_name $start]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name] && [get_ports -quiet $name] ne ""} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

# A spare flop's clock is tied low, so it is listed as unclocked. Such a pin
# passes only on a spare cell whose clock a tie cell drives.
proc tied_spare_clock {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match spare_* [get_full_name $cell]]} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
set open_items 0
set listing ""
foreach line [split [string trimright $setup_log] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> number listing]} {
    incr open_items $number
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || $listing eq ""} {
    incr open_items
    continue
  }
  set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$object eq ""} {
    set object [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[string match "unconstrained endpoint*" $listing] && $object ne ""} {
    set slack [get_property $object slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr open_items -1
    } elseif {[info exists untimed_inputs] && [reached_only_from $object $untimed_inputs]} {
      incr open_items -1
    }
  } elseif {[string match "unclocked register*" $listing] && $object ne "" && [tied_spare_clock $object]} {
    incr open_items -1
  }
}
if {$open_items > 0} {
  lappend failures "constraints leave $open_items endpoints, clocks or lines open"
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] leaves the die"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set patterns [$grid getNumGridPatternsY]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set patterns [$grid getNumGridPatternsX]
    }
    set found 0
    for {set i 0} {$i < $patterns} {incr i} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY $i] origin count step
      } else {
        lassign [$grid getGridPatternX $i] origin count step
      }
      if {$centre >= $origin && ($centre - $origin) % $step == 0 && ($centre - $origin) / $step < $count} {
        set found 1
      }
    }
    if {!$found} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    lappend failures "macro [$inst getName] has $off_track pins off their layers' tracks"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAILED $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "place checks passed"
