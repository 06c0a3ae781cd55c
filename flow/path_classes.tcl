source flow/$::env(LEVEL).tcl
source flow/views.tcl

# PARASITICS
# The placed database on placement estimates with ideal clocks, or the
# routed one on its extracted wires with the tree's latencies.
set stage $::env(STAGE)
read_db $build/$stage.odb
if {$stage eq "place"} {
  read_constraints $::env(SDC)
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_spef $build/final.spef
}

# UNITS
# A register's unit is its hierarchical name without the register, with
# generate indices folded, so that the sixteen MACs count as one unit.
proc unit_of {pin_name} {
  set inst [file rootname [string map {/ .} $pin_name]]
  set parts [split [regsub -all {\$[^.]*$} $inst {}] .]
  if {[llength $parts] < 2} {
    return top
  }
  regsub -all {\[[0-9]+\]} [join [lrange $parts 0 end-1] .] {[*]} unit
  return $unit
}

proc is_macro {pin} {
  set inst [$pin instance]
  expr {$inst ne "NULL" && [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]}
}

proc launch_latency {clock_pin} {
  set paths [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
  if {$paths eq ""} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
}

# PATHS
# Each of the worst endpoints with its units, stage count, cell and wire
# delay, largest stage, hold buffers and, once routed, the clock skew
# between launch and capture. The class is the first that applies.
set count $::env(PATH_COUNT)
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts "path classes $::env(LEVEL) $stage: [llength $ends] endpoints"
foreach end $ends {
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property $end endpoint]
  set launch [get_property [lindex $points 0] arrival]
  set previous $launch
  set cell_delay 0.0
  set wire_delay 0.0
  set largest 0.0
  set stages 0
  set hold_buffers 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $step}]
      incr stages
      if {$stages > 1 && $step > $largest} {
        set largest $step
      }
      if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
        incr hold_buffers
      }
    } else {
      set wire_delay [expr {$wire_delay + $step}]
    }
  }
  set skew ""
  if {$stage ne "place"} {
    set capture_pin [get_property $end endpoint_clock_pin]
    if {$capture_pin ne "" && ![is_macro $end_pin]} {
      set capture [launch_latency $capture_pin]
      if {$capture ne ""} {
        set skew [expr {$capture - $launch}]
      }
    }
  }
  set data [expr {$cell_delay + $wire_delay}]
  if {[is_macro $start_pin]} {
    set class "sram read"
  } elseif {[is_macro $end_pin]} {
    set class "sram write"
  } elseif {$hold_buffers > 0} {
    set class "hold buffers"
  } elseif {$skew ne "" && $skew < -20.0} {
    set class "clock skew"
  } elseif {$data > 0 && $wire_delay > 0.3 * $data} {
    set class "wire"
  } elseif {$largest > 70.0} {
    set class "repair left short"
  } else {
    set class "logic depth"
  }
  puts [format "path %-18s %7.1f ps  %-32s -> %-32s  stages %2d  cells %5.1f  wires %5.1f  largest %5.1f  hold %d  skew %s  %s -> %s" \
    $class [get_property $end slack] [unit_of [get_full_name $start_pin]] [unit_of [get_full_name $end_pin]] \
    $stages $cell_delay $wire_delay $largest $hold_buffers \
    [expr {$skew eq "" ? "-" : [format %.1f $skew]}] [get_full_name $start_pin] [get_full_name $end_pin]]
}
