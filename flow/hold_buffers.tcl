source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source flow/corners.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPORT
# Every line of the report also goes to the log.
set report [open $::env(REPORT) w]
proc note {line} {
  puts $line
  puts $::report $line
}

# HOLD BUFFERS BY PATH
# Hold repair names its buffers hold<n>. Each one counts as a scan buffer
# when the buffers behind it end only at scan inputs (a flop's SI, a lockup
# latch, a partition's scan input or a scan output port), and as a
# functional one otherwise.
proc scan_sink {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [expr {$pin eq "SI"}]
  }
  if {[string match scan_lockup_* [$inst getName]]} {
    return 1
  }
  return [string match scan_in* $pin]
}

proc sinks_are_scan {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
      if {![sinks_are_scan $load]} {
        return 0
      }
    } elseif {![scan_sink $iterm]} {
      return 0
    }
  }
  return 1
}

set cells 0
set area 0.0
set scan 0
set functional 0
set hold_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set hold_area [expr {$hold_area + $cell_area}]
  set on_scan [sinks_are_scan $inst]
  if {$on_scan} {
    incr scan
  } else {
    incr functional
  }
  dict set hold_buffers [$inst getName] [list $on_scan $cell_area]
}

# SCAN CHAINS
# Walk each chain from its scan input port through buffers and inverters, and
# count the flops and the moves from one leaf buffer to another.
proc leaf_buffer {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc next_scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend sinks {*}[next_scan_sinks [[$inst findITerm Y] getNet]]
    } elseif {[scan_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set moves 0
  set leaf ""
  while {1} {
    set sinks [next_scan_sinks $net]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      set this_leaf [leaf_buffer $inst]
      if {$leaf ne "" && $this_leaf ne $leaf} {
        incr moves
      }
      set leaf $this_leaf
      set net [[$inst findITerm QN] getNet]
    } elseif {[$inst findITerm Q] ne "NULL"} {
      set leaf ""
      set net [[$inst findITerm Q] getNet]
    } else {
      break
    }
  }
  if {$flops > 0} {
    note [format "hold %s: chain from %s, %d flops, %d moves between leaf buffers" $::env(LEVEL) [$bterm getName] $flops $moves]
  }
}

note [format "hold %s: %d hold buffers, %d on scan paths and %d on functional paths, %.1f um2" $::env(LEVEL) \
  [expr {$scan + $functional}] $scan $functional $hold_area]
note [format "hold %s: %d cells, cell area %.1f um2" $::env(LEVEL) $cells $area]

# PATHS BEHIND EACH HOLD BUFFER
# Endpoints in the fanout and startpoints in the fan-in are registers, ports
# and macro pins, which stay when the buffers go.
set level $::env(LEVEL)
set buffer_ends {}
set buffer_starts {}
set endpoint_pins {}
dict for {name state} $hold_buffers {
  set ends {}
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    lappend ends [get_full_name $pin]
    dict set endpoint_pins [get_full_name $pin] $pin
  }
  set starts {}
  foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      lappend starts [get_full_name $pin]
    } else {
      lappend starts [get_full_name [$pin instance]]
    }
  }
  dict set buffer_ends $name $ends
  dict set buffer_starts $name [lsort -unique $starts]
}
set endpoints [dict keys $endpoint_pins]

# Scan sinks among the endpoints, judged as for the buffers above
set scan_ends {}
foreach end $endpoints {
  set iterm [$block findITerm $end]
  if {$iterm ne "NULL"} {
    dict set scan_ends $end [scan_sink $iterm]
  } else {
    dict set scan_ends $end [string match scan_out* $end]
  }
}

# NETLIST BEFORE REPAIR
# remove_buffers with no instance strips every buffer, the clock tree too, so
# an empty list must never reach it. The drivers of clock nets are counted
# before and after.
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend drivers "[$inst getName] [$net getName]"
      }
    }
  }
  return [lsort $drivers]
}
set clock_before [clock_drivers]
if {[dict size $hold_buffers] == 0} {
  note "hold $level: no hold buffers, no classes"
  close $report
  exit 0
}
set cells [get_cells [dict keys $hold_buffers]]
if {[llength $cells] != [dict size $hold_buffers]} {
  error "hold $level: [llength $cells] of [dict size $hold_buffers] hold buffers found by name"
}
remove_buffers {*}$cells
set remaining [lmap inst [$block getInsts] {
  if {![dict exists $hold_buffers [$inst getName]]} continue
  $inst getName
}]
if {[llength $remaining] > 0} {
  error "hold $level: [llength $remaining] hold buffers stayed after removal, first [lindex $remaining 0]"
}
set clock_after [clock_drivers]
if {$clock_after ne $clock_before} {
  error "hold $level: the clock nets had [llength $clock_before] drivers before removal and [llength $clock_after] after"
}
estimate_parasitics -placement
note [format "hold %s: %d hold buffers removed, %d clock net drivers unchanged, %d endpoints timed on placement parasitics" \
  $level [dict size $hold_buffers] [llength $clock_before] [llength $endpoints]]
note "hold $level: each endpoint decomposed in the first scene within 0.1 ps of its worst hold slack, and counted in every such scene"
note "hold $level: need = $hold_margin ps margin less slack = skew + ocv + uncertainty + margin + left; ocv with every derate off, the SRAMs' included; skew with reconvergence credit and a partition's earliest own tree latency"

# WORST SCENE OF EACH ENDPOINT
# An endpoint counts in every scene within 0.1 ps of its worst hold slack,
# and the first of those in the order of definition is the one decomposed.
set scenes [lmap scene [get_scenes] {get_name $scene}]
set endpoint_slacks {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -to [dict values $endpoint_pins] -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $endpoint_slacks $end $scene] || $slack < [dict get $endpoint_slacks $end $scene]} {
      dict set endpoint_slacks $end $scene $slack
    }
  }
}
set worst_scene {}
set tied_scenes {}
set worst_slack {}
dict for {end slacks} $endpoint_slacks {
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  dict set worst_slack $end $worst
  foreach scene $scenes {
    if {[dict exists $slacks $scene] && [dict get $slacks $scene] < $worst + 0.1} {
      if {![dict exists $worst_scene $end]} {
        dict set worst_scene $end $scene
      }
      dict lappend tied_scenes $end $scene
    }
  }
}

# PATH REPORTS
# The timer's paths come as JSON with one field a line. A line of any other
# shape stops the script.
proc parse_paths {text} {
  set paths {}
  set section ""
  set inside 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "\{\"checks\": \["} {
      continue
    }
    if {$line eq "\{"} {
      if {$section ne ""} {
        set point {}
      } elseif {!$inside} {
        set path {}
        set inside 1
      } else {
        error "hold: unparsed line in the path report: $line"
      }
    } elseif {[regexp {^\},?$} $line]} {
      if {$section ne ""} {
        dict lappend path $section $point
      } elseif {$inside} {
        lappend paths $path
        set inside 0
      }
    } elseif {[regexp {^"(\w+)": \[$} $line -> key]} {
      set section $key
      dict set path $section {}
    } elseif {[regexp {^\],?$} $line]} {
      set section ""
    } elseif {[regexp {^"(\w+)": "((?:[^"\\]|\\.)*)",?$} $line -> key value]} {
      set value [string map {\\" \" \\\\ \\} $value]
      if {$section eq ""} {
        dict set path $key $value
      } else {
        dict set point $key $value
      }
    } elseif {[regexp {^"(\w+)": (-?[0-9.]+(?:e[-+]?[0-9]+)?),?$} $line -> key value]} {
      if {$section eq ""} {
        dict set path $key [expr {$value * 1e12}]
      } else {
        dict set point $key [expr {$value * 1e12}]
      }
    } else {
      error "hold: unparsed line in the path report: $line"
    }
  }
  if {$inside || $section ne ""} {
    error "hold: the path report ends inside a path"
  }
  return $paths
}

# PARTITION TREES
# A partition's timing view hides its own clock tree inside its arcs. Its
# earliest tree latency (min_clock_tree_path, at the slew on its clock pin)
# is added to the pin's clock arrival, so that the skew at a partition pin is
# taken to its registers as the top's tree was balanced.
set tree_tables {}
proc tree_latency {partition corner slew} {
  global tree_tables
  if {![dict exists $tree_tables $partition $corner]} {
    set file build/abstracts/${partition}_$corner.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "hold: no min_clock_tree_path table in $file"
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "hold: no template $template in $file"
    }
    dict set tree_tables $partition $corner [list [split $index ,] [split $values ,]]
  }
  lassign [dict get $tree_tables $partition $corner] index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# One path in figures and in the objects that class it. The launch and capture
# arrivals are those at the clock pins, a partition's own tree added. The
# report gives the library hold time negated and the reconvergence credit
# with the sign that it takes in the required time. The credit counts in the
# skew.
proc path_figures {path scene} {
  global partitions
  foreach key {source_clock_path source_path target_clock_path} {
    if {![dict exists $path $key] || [llength [dict get $path $key]] == 0} {
      error "hold: the path to [dict get $path endpoint] in $scene has no $key"
    }
  }
  set corner [expr {[string match *_slow $scene] ? "ss" : "ff"}]
  set start [lindex [dict get $path source_path] 0]
  set end [lindex [dict get $path source_path] end]
  set launch [lindex [dict get $path source_clock_path] end]
  set capture [lindex [dict get $path target_clock_path] end]
  set launch_arrival [dict get $launch arrival]
  set capture_arrival [dict get $capture arrival]
  set hold [expr {-[dict get $path margin]}]
  set inside_launch 0.0
  set inside_capture 0.0
  if {[dict get $start cell] in $partitions} {
    set inside_launch [tree_latency [dict get $start cell] $corner [dict get $launch slew]]
  }
  if {[dict get $end cell] in $partitions} {
    set inside_capture [tree_latency [dict get $end cell] $corner [dict get $capture slew]]
  }
  set gated 0
  foreach point [concat [dict get $path source_clock_path] [dict get $path target_clock_path]] {
    if {[string match ICG* [dict get $point cell]]} {
      set gated 1
    }
  }
  set launch_net [expr {[dict exists $launch net] ? [dict get $launch net] : ""}]
  set capture_net [expr {[dict exists $capture net] ? [dict get $capture net] : ""}]
  set start_name [dict get $start instance]
  if {$start_name eq ""} {
    set start_name [dict get $start pin]
  }
  set launch_total [expr {$launch_arrival + $inside_launch}]
  dict create \
    endpoint [dict get $end pin] slack [dict get $path slack] \
    start $start_name start_port [expr {[dict get $start instance] eq ""}] start_cell [dict get $start cell] \
    end_port [expr {[dict get $end instance] eq ""}] end_cell [dict get $end cell] \
    source_clock [dict get $path source_clock] target_clock [dict get $path target_clock] \
    gated $gated same_leaf [expr {$launch_net ne "" && $launch_net eq $capture_net}] \
    skew [expr {$capture_arrival + $inside_capture - $launch_total + [dict get $path crpr]}] \
    uncertainty [expr {[dict get $path required_time] - $capture_arrival - $hold - [dict get $path crpr]}] \
    left [expr {$hold - $inside_capture - ([dict get $path data_arrival_time] - $launch_total)}]
}

# The report leaves out the clock path to the reference pin of an output
# delay, so its arrival comes from the same path found once more.
proc reference_clock {path scene} {
  global endpoint_pins
  set end [dict get [lindex [dict get $path source_path] end] pin]
  set slack [dict get $path slack]
  set best ""
  foreach found [find_timing_paths -path_delay min -to [dict get $endpoint_pins $end] -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set gap [expr {abs([$found slack] * 1e12 - $slack)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $found
      set best_gap $gap
    }
  }
  if {$best eq "" || $best_gap > 0.5} {
    error "hold: the output delay path to $end in $scene was not found again"
  }
  set reference [$best target_clk_path]
  dict set path target_clock_path [list [dict create instance "" cell "" pin [get_full_name [$reference pin]] \
    arrival [expr {[$best target_clk_arrival] * 1e12}] slew 0.0]]
  return $path
}

# Worst path to each endpoint in its own worst scene.
proc scene_paths {scene_ends} {
  global endpoint_pins
  set found {}
  dict for {scene ends} $scene_ends {
    set pins [lmap end $ends {dict get $endpoint_pins $end}]
    with_output_to_variable text {
      report_checks -path_delay min -to $pins -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -format json
    }
    foreach path [parse_paths $text] {
      if {[dict get $path type] eq "output_delay" && ![dict exists $path target_clock_path]} {
        set path [reference_clock $path $scene]
      }
      set figures [path_figures $path $scene]
      set end [dict get $figures endpoint]
      if {![dict exists $found $end] || [dict get $figures slack] < [dict get $found $end slack]} {
        dict set found $end $figures
      }
    }
    foreach end $ends {
      if {![dict exists $found $end]} {
        error "hold: no path to $end in $scene"
      }
    }
  }
  return $found
}

set scene_ends {}
dict for {end scene} $worst_scene {
  dict lappend scene_ends $scene $end
}
set derated [scene_paths $scene_ends]
dict for {end figures} $derated {
  if {abs([dict get $figures slack] - [dict get $worst_slack $end]) > 0.5} {
    error "hold $level: the reported path to $end has [dict get $figures slack] ps, its worst slack is [dict get $worst_slack $end] ps"
  }
}

# The same endpoints and scenes with every derate taken off, the SRAMs' own
# among them. Their slack against the derated one is the OCV share.
foreach mode $modes {
  set_mode $mode
  unset_timing_derate
}
set plain [scene_paths $scene_ends]

# CLASSES
# A scan sink is a scan endpoint, and any other endpoint takes the first class
# that its derated worst path fits. A buffer on scan paths alone is a scan
# buffer. Any other takes the class of the worst endpoint behind it whose
# worst path starts in its fan-in, or else of the worst endpoint behind it.
set class_names {scan crossing input output sram partition gated leaf across}
proc path_class {figures} {
  global partitions
  set start_cell [dict get $figures start_cell]
  set end_cell [dict get $figures end_cell]
  if {[dict get $figures source_clock] ne [dict get $figures target_clock]} {
    return crossing
  }
  if {[dict get $figures start_port]} {
    return input
  }
  if {[dict get $figures end_port]} {
    return output
  }
  if {[regexp {^fake(ram|regfile)} $start_cell] || [regexp {^fake(ram|regfile)} $end_cell]} {
    return sram
  }
  if {$start_cell in $partitions || $end_cell in $partitions} {
    return partition
  }
  if {[dict get $figures gated]} {
    return gated
  }
  if {[dict get $figures same_leaf]} {
    return leaf
  }
  return across
}

set end_class {}
foreach end $endpoints {
  if {![dict exists $derated $end]} {
    dict set end_class $end untimed
  } elseif {[dict get $scan_ends $end]} {
    dict set end_class $end scan
  } else {
    dict set end_class $end [path_class [dict get $derated $end]]
  }
}

set buffer_class {}
set outside_fanin 0
dict for {name state} $hold_buffers {
  if {[lindex $state 0]} {
    dict set buffer_class $name scan
    continue
  }
  set timed [lmap end [dict get $buffer_ends $name] {
    if {![dict exists $derated $end]} continue
    set end
  }]
  if {[llength $timed] == 0} {
    dict set buffer_class $name untimed
    continue
  }
  set through [lmap end $timed {
    if {[dict get $derated $end start] ni [dict get $buffer_starts $name]} continue
    set end
  }]
  if {[llength $through] == 0} {
    set through $timed
    incr outside_fanin
  }
  set worst [lindex $through 0]
  foreach end $through {
    if {[dict get $worst_slack $end] < [dict get $worst_slack $worst]} {
      set worst $end
    }
  }
  dict set buffer_class $name [path_class [dict get $derated $worst]]
}
note [format "hold %s: %d functional buffers classed by an endpoint whose worst path starts outside their fan-in" \
  $level $outside_fanin]

# TABLE
# The need of an endpoint below the margin is the margin less its slack
# before repair. It is the sum of skew, OCV share, uncertainty, margin and
# what is left, taken from the path without derates, so the means add up.
# The worst is the endpoint with the largest need.
set parts {skew ocv uncertainty margin left}
set unneeded 0
foreach class [concat $class_names untimed] {
  set buffers 0
  set area 0.0
  dict for {name state} $hold_buffers {
    if {[dict get $buffer_class $name] eq $class} {
      incr buffers
      set area [expr {$area + [lindex $state 1]}]
    }
  }
  set ends [lmap end $endpoints {
    if {[dict get $end_class $end] ne $class} continue
    set end
  }]
  if {$class eq "untimed" && $buffers == 0 && [llength $ends] == 0} {
    continue
  }
  set counts [dict create {*}[concat {*}[lmap scene $scenes {list $scene 0}]]]
  set needs {}
  foreach end $ends {
    set derated_slack [dict get $worst_slack $end]
    if {$derated_slack >= $hold_margin} {
      continue
    }
    foreach scene [dict get $tied_scenes $end] {
      dict incr counts $scene
    }
    set figures [dict get $plain $end]
    dict set figures need [expr {$hold_margin - $derated_slack}]
    dict set figures ocv [expr {[dict get $figures slack] - $derated_slack}]
    dict set figures margin $hold_margin
    dict set figures scene [dict get $worst_scene $end]
    lappend needs $figures
  }
  set number [expr {$class eq "untimed" ? "-" : [lsearch $class_names $class] + 1}]
  set line [format "hold %s class %s %s: %d buffers, %.1f um2, %d endpoints, %d below %d ps;" $level \
    $number $class $buffers $area [llength $ends] [llength $needs] $hold_margin]
  append line " worst in"
  dict for {scene count} $counts {
    append line " $scene $count"
  }
  if {[llength $needs] > 0} {
    append line [format "; mean need %.1f =" [expr {[tcl::mathop::+ {*}[lmap f $needs {dict get $f need}]] / [llength $needs]}]]
    foreach part $parts {
      append line [format " %s %.1f" $part [expr {[tcl::mathop::+ {*}[lmap f $needs {dict get $f $part}]] / [llength $needs]}]]
    }
    set worst [lindex $needs 0]
    foreach figures $needs {
      if {[dict get $figures need] > [dict get $worst need]} {
        set worst $figures
      }
    }
    append line [format "; worst need %.1f =" [dict get $worst need]]
    foreach part $parts {
      append line [format " %s %.1f" $part [dict get $worst $part]]
    }
    append line " at [dict get $worst endpoint] in [dict get $worst scene]"
  }
  note $line
  if {$class ne "untimed" && [llength $needs] == 0} {
    incr unneeded $buffers
  }
}

# UNNEEDED
# A class none of whose endpoints is below the margin with every hold buffer
# taken out did not need its buffers on the routed design.
note [format "hold %s: %d buffers in classes with no endpoint below %d ps without them" $level $unneeded $hold_margin]
close $report
