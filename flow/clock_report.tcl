source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source flow/corners.tcl
read_spef $build/final.spef
set_scene func_slow
set block [ord::get_db_block]

# CLOCK TREE FIGURES
# Each clock port's network is traced through the layout's buffers,
# inverters and clock gates to its sinks: register clock pins, SRAM clock
# pins and, at the top, the partitions' clock pins. Arrivals are the routed
# level's at SS in func, on extracted wires. The skew of a clock is the
# spread of its register arrivals. The tree's cells go to a list beside the
# report, from which the power split takes them.
set report [open $::env(REPORT) w]
set cell_list [open [file rootname $::env(REPORT)]_cells.txt w]
proc note {line} {
  puts $line
  puts $::report $line
}

proc is_tree_cell {master} {
  set name [$master getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]}
}

proc figures {values} {
  if {[llength $values] == 0} {
    error "clock report: no arrivals to summarise"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $values 0] $mean [lindex $values end]
}

set total_cells 0
set total_area 0.0
foreach clock {clk pclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    continue
  }
  set buffers 0
  set gates 0
  set area 0.0
  set register_pins {}
  set sram_pins {}
  set partition_pins {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        if {[lsearch -exact $partitions [$master getName]] >= 0} {
          lappend partition_pins $pin
        } else {
          lappend sram_pins $pin
        }
      } elseif {[is_tree_cell $master] && [[$iterm getMTerm] getName] in {A GCLK CLK}} {
        if {[string match ICG* [$master getName]]} {
          incr gates
        } else {
          incr buffers
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
        puts $cell_list [$inst getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend register_pins $pin
      }
    }
  }
  set arrivals [lmap pin $register_pins {get_property [get_pins $pin] arrival_max_rise}]
  lassign [figures $arrivals] count early mean late
  note [format "clock %s: %d buffers and inverters, %d clock gates, %.1f um2" $clock $buffers $gates $area]
  note [format "clock %s registers: %d, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $count $early $late $mean [expr {$late - $early}]]
  if {[llength $sram_pins] > 0} {
    set arrivals [lmap pin $sram_pins {get_property [get_pins $pin] arrival_max_rise}]
    lassign [figures $arrivals] count early smean late
    note [format "clock %s SRAM pins: %d, arrival %.1f to %.1f ps, mean %.1f ps, %.1f ps ahead of the registers' mean" \
      $clock $count $early $late $smean [expr {$mean - $smean}]]
  }
  foreach pin [lsort $partition_pins] {
    note [format "clock %s partition pin %s: arrival %.1f ps" $clock $pin \
      [get_property [get_pins $pin] arrival_max_rise]]
  }
  incr total_cells [expr {$buffers + $gates}]
  set total_area [expr {$total_area + $area}]
}
note [format "clock tree: %d cells, %.1f um2" $total_cells $total_area]
close $cell_list
close $report
