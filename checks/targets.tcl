source checks/flat_design.tcl
set judged $::env(TARGET_LEVELS)
set failures 0

proc judge {level passed message} {
  global judged failures
  if {$level ni $judged} {
    return
  }
  if {$passed} {
    puts "PASS $level: $message"
  } else {
    puts "FAIL $level: $message"
    incr failures
  }
}

foreach problem $unread {
  foreach level $judged {
    judge $level 0 "parasitics: $problem"
  }
}
if {$estimated} {
  puts "note: ESTIMATE, $label"
}

# TARGETS
# The specification's targets that sign-off does not judge. A partition's
# port registers are held to the spread that sign-off allows on ASAP7, the
# larger of 5% of the period and 30 ps from their mean.
set slvt_limit 0.28
set chain_flops_limit 1000
set chain_balance_limit 0.10
set sram_slack_limit 50.0
set top_spread_limit 30.0
set period [get_property [get_clocks clk] period]
set partition_spread_limit [expr {max(0.05 * $period, 30.0)}]

proc owner_of {name} {
  if {[regexp {^(u_channelizer\d|u_detector)/} $name -> instance]} {
    return $instance
  }
  return cca_top
}

proc level_of {owner} {
  global instances
  expr {$owner eq "cca_top" ? "cca_top" : [dict get $instances $owner]}
}

# SLVT SHARE
# Every logic cell of the netlists counts. Memories, spare cells, and any
# taps, fill or decap that a netlist holds, are left out.
set cells {}
set slvt {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set reference [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP|fake)} $reference] || [regexp {(^|/)spare_\d+_[^/]*$} [get_full_name $cell]]} {
    continue
  }
  set level [level_of [owner_of [get_full_name $cell]]]
  dict incr cells $level
  if {[string match *_SL $reference]} {
    dict incr slvt $level
  } else {
    dict incr slvt $level 0
  }
}
set all_cells 0
set all_slvt 0
foreach level {channelizer detector cca_top} {
  if {![dict exists $cells $level]} {
    judge $level 0 "SLVT share: no cells of $level in the netlist"
    continue
  }
  set share [expr {double([dict get $slvt $level]) / [dict get $cells $level]}]
  incr all_cells [dict get $cells $level]
  incr all_slvt [dict get $slvt $level]
  judge $level [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of %d cells, %.0f%% at most" \
    [expr {100 * $share}] [dict get $cells $level] [expr {100 * $slvt_limit}]]
}
if {[llength $judged] == 3 && $all_cells > 0} {
  set share [expr {double($all_slvt) / $all_cells}]
  judge cca_top [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of all %d cells of the design, %.0f%% at most" \
    [expr {100 * $share}] $all_cells [expr {100 * $slvt_limit}]]
}

# SCAN CHAINS
# Traced through all levels from the top's scan ports. Each chain belongs to
# the level whose flops it holds, and the flow sets each level's count. A
# broken chain counts against the top, whose ports it starts from, and
# against the levels whose flops it holds.
source checks/scan_chains.tcl
set block [ord::get_db_block]
set planned {}
foreach level {channelizer detector cca_top} {
  set settings [interp create]
  $settings eval [list source flow/$level.tcl]
  dict set planned $level [$settings eval {set scan_chains}]
  interp delete $settings
}
dict set planned channelizer [expr {4 * [dict get $planned channelizer]}]
set lengths {}
set on_chain {}
set broken {}
dict for {k chain} [trace_scan_chains $block] {
  set flops [dict get $chain flops]
  set owners [lsort -unique [lmap flop $flops {owner_of $flop}]]
  if {[dict get $chain end] ne "scan_out\[$k\]" || [llength $owners] != 1} {
    set levels [lsort -unique [lmap owner [concat cca_top $owners] {level_of $owner}]]
    foreach level $levels {
      dict lappend broken $level "scan_in\[$k\] ends at [dict get $chain end] after [llength $flops] flops of [join $owners {, }]"
    }
    continue
  }
  dict lappend lengths [level_of [lindex $owners 0]] [llength $flops]
  foreach flop $flops {
    dict set on_chain $flop 1
  }
}
foreach level {channelizer detector cca_top} {
  set faults [expr {[dict exists $broken $level] ? [dict get $broken $level] : {}}]
  judge $level [expr {[llength $faults] == 0}] "every scan chain reaches its own scan output through one level[expr {[llength $faults] ? ": [lrange $faults 0 2]" : ""}]"
}
set off_chain {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {[free_spare_flop $inst]} {
      dict incr spare_flops [level_of [owner_of [$inst getName]]]
      continue
    }
    dict lappend off_chain [level_of [owner_of [$inst getName]]] [$inst getName]
  }
}
foreach level {channelizer detector cca_top} {
  set counts [expr {[dict exists $lengths $level] ? [dict get $lengths $level] : {}}]
  set missing [expr {[dict exists $off_chain $level] ? [dict get $off_chain $level] : {}}]
  judge $level [expr {[llength $counts] == [dict get $planned $level]}] \
    "[llength $counts] scan chains, [dict get $planned $level] set in the flow"
  set spares [expr {[dict exists $spare_flops $level] ? [dict get $spare_flops $level] : 0}]
  judge $level [expr {[llength $missing] == 0}] "[llength $missing] scan flops on no chain, besides $spares spare flops [lrange $missing 0 2]"
  if {[llength $counts] == 0} {
    continue
  }
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  judge $level [expr {$longest <= $chain_flops_limit}] "longest scan chain $longest flops, $chain_flops_limit at most"
  judge $level [expr {$longest - $shortest <= $chain_balance_limit * $longest}] \
    [format "scan chains of %d to %d flops differ by %.1f%%, %.0f%% at most" $shortest $longest \
      [expr {100.0 * ($longest - $shortest) / $longest}] [expr {100 * $chain_balance_limit}]]
}

# SRAM PINS
# Setup slack at every input pin of each memory, and on the paths that
# leave its outputs. A pin that no path reaches passes only if a tie cell
# holds it.
set macros [lsort [lmap cell [get_cells -hierarchical *] {
  expr {[regexp {^fake} [get_property $cell ref_name]] ? [get_full_name $cell] : [continue]}
}]]
judge channelizer [expr {[llength $macros] == 24}] "[llength $macros] memories in the design, 24 expected"
set sram_worst {}
set untimed {}
set timed_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[sta::is_clock $pin] || [get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set tied [expr {[llength $drivers] > 0}]
      foreach driver $drivers {
        if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 0
        }
      }
      if {!$tied} {
        lappend untimed [get_full_name $pin]
      }
      continue
    }
    set side [get_property $pin direction]
    dict incr timed_pins $side
    if {![dict exists $sram_worst $side] || $slack < [lindex [dict get $sram_worst $side] 0]} {
      dict set sram_worst $side [list $slack [get_full_name $pin]]
    }
  }
}
judge channelizer [expr {[llength $untimed] == 0}] "[llength $untimed] memory pins not timed in func [lrange $untimed 0 4]"
foreach side {input output} {
  if {![dict exists $sram_worst $side]} {
    judge channelizer 0 "no timed memory $side pin"
    continue
  }
  lassign [dict get $sram_worst $side] slack pin
  judge channelizer [expr {$slack >= $sram_slack_limit}] [format "worst setup slack at a memory %s pin %.1f ps (%s) in %s, %.0f ps at least, over %d pins" \
    $side $slack $pin $scene $sram_slack_limit [dict get $timed_pins $side]]
}

# METRIC PATH
# Every path through a channelizer's metric port must start at a register
# of that channelizer, end at a register of the detector, pass nothing but
# buffers and inverters on the way, and be timed in one cycle with positive
# slack. The capturing register's own reset may sit in front of its D pin as
# an AND gate, whose other input comes from the detector's reset register.
proc reset_gate {cell instance} {
  if {![string match u_detector/* [get_full_name $cell]]} {
    return 0
  }
  set resets 0
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set sources [lmap source [get_fanin -to $input -startpoints_only -only_cells -flat] {get_full_name $source}]
    if {[llength $sources] == 1 && [string match u_detector/reset_n* [lindex $sources 0]]} {
      incr resets
    } elseif {[llength $sources] != 1 || ![string match $instance/* [lindex $sources 0]]} {
      return 0
    }
  }
  expr {$resets == 1}
}

set metric_ports [lsort [lmap port [get_pins u_channelizer0/metric_*] {regsub {^u_channelizer0/} [get_full_name $port] {}}]]
set metric_bits 0
set metric_paths 0
set metric_worst ""
set metric_faults {}
foreach instance {u_channelizer0 u_channelizer1 u_channelizer2 u_channelizer3} {
  foreach port $metric_ports {
    incr metric_bits
    set ends [find_timing_paths -path_delay max -through [get_pins $instance/$port] -group_path_count 100 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend metric_faults "$instance/$port: no timed path"
      continue
    }
    foreach end $ends {
      incr metric_paths
      set start [get_full_name [$end startpoint]]
      set finish [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e12}]
      if {$metric_worst eq "" || $slack < [lindex $metric_worst 0]} {
        set metric_worst [list $slack $start $finish]
      }
      if {![string match $instance/* $start] || [get_property [get_cells -of_objects [$end startpoint]] is_sequential] != 1} {
        lappend metric_faults "$instance/$port: starts at $start"
      }
      if {![string match u_detector/* $finish] || ![$end is_check] || [$end is_path_delay]} {
        lappend metric_faults "$instance/$port: ends at $finish, not a register of the detector"
      }
      if {abs([$end target_clk_time] * 1e12 - $period) > 0.5} {
        lappend metric_faults "$instance/$port: captured at [expr {[$end target_clk_time] * 1e12}] ps, not one period later"
      }
      if {$slack <= 0} {
        lappend metric_faults [format "%s/%s: slack %.1f ps" $instance $port $slack]
      }
      set launch [get_cells -of_objects [$end startpoint]]
      set cells {}
      set on_data 0
      foreach pin [lreverse [[$end path] pins]] {
        if {[get_full_name $pin] eq $start} {
          set on_data 1
        }
        if {!$on_data || [get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] ne [get_full_name $launch]} {
          lappend cells $cell
        }
      }
      set logic {}
      foreach cell $cells {
        set reference [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB|CKINV)} $reference] || ([regexp {^AND2} $reference] && [reset_gate $cell $instance])} {
          continue
        }
        lappend logic $cell
      }
      if {[llength $logic] > 0} {
        lappend metric_faults "$instance/$port: logic on the way, [lmap cell $logic {get_property $cell ref_name}]"
      }
    }
  }
}
foreach level {channelizer detector} {
  judge $level [expr {[llength $metric_faults] == 0}] [format "metric path: %d bits, %d paths register to register in one cycle, worst slack %s%s" \
    $metric_bits $metric_paths [expr {$metric_worst eq "" ? "none" : [format "%.1f ps (%s to %s)" {*}$metric_worst]}] \
    [expr {[llength $metric_faults] ? "; [llength $metric_faults] faults: [lrange $metric_faults 0 4]" : ""}]]
}

# PORT REGISTERS
# The arrival of a register's clock is midway between its early and late
# arrival, as the port budgets count it. With ideal clocks there is nothing
# to measure, which fails.
proc clock_arrival {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    return ""
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  expr {($late + $early) / 2}
}

# Clock gates and memories are no sinks of the tree, as in sign-off.
proc port_registers {loads drivers} {
  set cells {}
  foreach pin $loads {
    lappend cells {*}[get_fanout -from $pin -endpoints_only -only_cells -flat]
  }
  foreach pin $drivers {
    lappend cells {*}[get_fanin -to $pin -startpoints_only -only_cells -flat]
  }
  set registers {}
  foreach cell $cells {
    if {[get_property $cell is_sequential] == 1 && ![regexp {^(ICG|fake)} [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  return $registers
}

proc judge_spread {level what registers limit against} {
  set arrivals {}
  foreach {name cell} $registers {
    set arrival [clock_arrival $cell]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    judge $level 0 "$what: no register with a clock arrival"
    return
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [lrange $ranked 0 1] first earliest
  lassign [lrange $ranked end-1 end] last latest
  set figure [expr {$against eq "mean" ? max($latest - $mean, $mean - $earliest) : $latest - $earliest}]
  judge $level [expr {$figure <= $limit}] [format "%s: %d registers arrive from %.1f ps (%s) to %.1f ps (%s), %s %.1f ps, %.1f ps at most" \
    $what [dict size $arrivals] $earliest $first $latest $last [expr {$against eq "mean" ? "from their mean" : "spread"}] $figure $limit]
}

if {!$::clock_tree_built} {
  foreach level {channelizer detector cca_top} {
    judge $level 0 "port register arrivals: not measured, the clocks are ideal until the top's tree is built"
  }
} else {
  foreach {clock patterns} {clk {rx* cca_*} pclk {apb_*}} {
    set loads [get_ports -quiet $patterns -filter "direction == input"]
    set drivers [get_ports -quiet $patterns -filter "direction == output"]
    judge_spread cca_top "top port registers of $clock" [port_registers $loads $drivers] $top_spread_limit spread
  }
  foreach {instance level} $instances {
    set loads {}
    set drivers {}
    foreach port [get_pins $instance/*] {
      set name [regsub "^$instance/" [get_full_name $port] {}]
      if {$name in {clk bist_mode} || [string match scan_* $name]} {
        continue
      }
      set inner [get_pins -quiet -of_objects [get_nets $instance/$name] -filter "is_hierarchical == 0"]
      if {[get_property $port direction] eq "input"} {
        lappend loads {*}[lmap pin $inner {expr {[get_property $pin direction] eq "input" ? $pin : [continue]}}]
      } else {
        lappend drivers {*}[lmap pin $inner {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
      }
    }
    judge_spread $level "$instance port registers" [port_registers $loads $drivers] $partition_spread_limit mean
  }
}

puts "targets [join $judged {, }] ($label): $failures failed"
exit [expr {$failures > 0}]
