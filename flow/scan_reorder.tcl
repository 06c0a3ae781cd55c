# SCAN ORDER BY LEAF
# Stitched by location alone, most neighbours on a chain sit on different
# leaf buffers, and every such shift path needs hold buffers for the skew
# between the leaves. Once the tree is built, each clock's part of a chain
# takes its flops leaf by leaf: the leaves in the order in which the chain
# first met them, and the flops of a leaf in chain order. The chains' ports,
# the heads and ends of their parts and the lockup latches between the parts
# stay as the stitching left them.
set block [ord::get_db_block]

proc scan_path_cell {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# The one scan sink that a net reaches through buffers and inverters, with
# the load pins on the way there.
proc scan_step {start} {
  set found {}
  set visited {}
  set stack [list [list $start {}]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack item]
    lassign $item net path
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set here [concat $path [list $iterm]]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $iterm $here]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $iterm $here]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $here]
      } elseif {[scan_path_cell $inst]} {
        lappend stack [list [[$inst findITerm Y] getNet] $here]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan order: net [$start getName] reaches [llength $found] scan sinks"
  }
  return [lindex $found 0]
}

proc input_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Buffers and inverters that fed only a scan input go with it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [input_load_count $net] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![scan_path_cell $driver]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc leaf_moves {flops} {
  set moves 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr moves
    }
  }
  return $moves
}

proc order_by_leaf {flops} {
  set groups {}
  set index 0
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    incr index
  }
  set leaves {}
  dict for {leaf members} $groups {
    lappend leaves [list [lindex $members 0 0] $members]
  }
  set ordered {}
  foreach leaf [lsort -integer -index 0 $leaves] {
    foreach member [lindex $leaf 1] {
      lappend ordered [lindex $member 1]
    }
  }
  # As at stitching, a part ends on the last flop that is no synchronizer's
  # first stage.
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [regexp {\.stage1(\[|\$)} [[lindex $ordered $last] getName]]} {
    incr last -1
  }
  concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]
}

# WALK THE CHAINS
# Each part of a chain is kept as its head net, its flops and the step to
# what follows it (a lockup latch or the scan output).
set parts {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set step [scan_step [$bterm getNet]]
  while {[lindex $step 0] eq "flop"} {
    set head [[lindex $step 1] getNet]
    set flops {}
    while {[lindex $step 0] eq "flop"} {
      set inst [[lindex $step 1] getInst]
      lappend flops $inst
      set step [scan_step [[$inst findITerm QN] getNet]]
    }
    lappend parts [dict create chain $index head $head old $flops new $flops step $step]
    dict incr chain_length $index [llength $flops]
    if {[lindex $step 0] ne "latch"} {
      break
    }
    set step [scan_step [[[[lindex $step 1] getInst] findITerm Q] getNet]]
  }
}

# ONE PART A LEAF
# A leaf split between parts goes whole to the part that holds most of its
# flops, as long as every chain stays within 4% of the mean length, so that
# the chains stay balanced within the specification's 10%.
set total 0
dict for {index length} $chain_length {
  incr total $length
}
set mean [expr {double($total) / [dict size $chain_length]}]
set shortest [expr {int(ceil(0.96 * $mean))}]
set longest [expr {int(floor(1.04 * $mean))}]
set leaf_parts {}
for {set p 0} {$p < [llength $parts]} {incr p} {
  foreach inst [dict get [lindex $parts $p] old] {
    dict lappend leaf_parts [[[$inst findITerm CLK] getNet] getName] [list $p $inst]
  }
}
set moved 0
foreach leaf [lsort [dict keys $leaf_parts]] {
  set counts {}
  foreach member [dict get $leaf_parts $leaf] {
    dict lappend counts [lindex $member 0] [lindex $member 1]
  }
  if {[dict size $counts] < 2} {
    continue
  }
  set owner ""
  dict for {p insts} $counts {
    if {$owner eq "" || [llength $insts] > [llength [dict get $counts $owner]]} {
      set owner $p
    }
  }
  set owner_chain [dict get [lindex $parts $owner] chain]
  dict for {p insts} $counts {
    set chain [dict get [lindex $parts $p] chain]
    if {$p == $owner || $chain == $owner_chain} {
      continue
    }
    set size [llength $insts]
    set part [lindex $parts $p]
    if {[dict get $chain_length $chain] - $size < $shortest || [dict get $chain_length $owner_chain] + $size > $longest ||
        [llength [dict get $part new]] <= $size} {
      continue
    }
    set kept {}
    foreach inst [dict get $part new] {
      if {$inst ni $insts} {
        lappend kept $inst
      }
    }
    lset parts $p [dict replace $part new $kept]
    set part [lindex $parts $owner]
    lset parts $owner [dict replace $part new [concat [dict get $part new] $insts]]
    dict incr chain_length $chain -$size
    dict incr chain_length $owner_chain $size
    incr moved $size
  }
}
puts "scan order: $moved flops moved to the chain that holds most of their leaf"

# RESTITCH
# The path to what follows a part is cut where it first serves that alone,
# before any pin moves. All scan inputs are then freed, and each part is
# stitched again in its new order.
set old_nets {}
for {set p 0} {$p < [llength $parts]} {incr p} {
  set part [lindex $parts $p]
  lassign [dict get $part step] kind sink path
  set tail $sink
  for {set j [expr {[llength $path] - 1}]} {$j >= 0} {incr j -1} {
    set tail [lindex $path $j]
    if {$j == 0 || [input_load_count [$tail getNet]] > 1} {
      break
    }
  }
  if {$kind ne "port" || [llength $path] > 0} {
    lappend old_nets [[$tail getNet] getName]
  }
  lset parts $p [dict replace $part tail $tail new [order_by_leaf [dict get $part new]]]
}
foreach part $parts {
  foreach inst [dict get $part old] {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  [dict get $part tail] disconnect
}
set report {}
foreach part $parts {
  set net [dict get $part head]
  foreach inst [dict get $part new] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [dict get $part tail] connect $net

  # The latch that closes the part follows its new last flop.
  lassign [dict get $part step] kind sink
  if {$kind eq "latch"} {
    set latch [$sink getInst]
    set last [lindex [dict get $part new] end]
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
  }
  set chain [dict get $part chain]
  dict lappend report $chain [list [llength [dict get $part new]] [leaf_moves [dict get $part old]] \
    [leaf_moves [dict get $part new]]]
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
dict for {chain figures} $report {
  set flops 0
  set before 0
  set after 0
  foreach figure $figures {
    lassign $figure count old new
    incr flops $count
    incr before $old
    incr after $new
  }
  puts "scan order scan_in\[$chain\]: $flops flops in [llength $figures] parts, leaf moves $before before and $after after"
}
