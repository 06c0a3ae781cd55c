read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  if {[sinks_are_scan $inst]} {
    incr scan
  } else {
    incr functional
  }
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
    puts [format "hold %s: chain from %s, %d flops, %d moves between leaf buffers" $::env(LEVEL) [$bterm getName] $flops $moves]
  }
}

puts [format "hold %s: %d hold buffers, %d on scan paths and %d on functional paths, %.1f um2" $::env(LEVEL) \
  [expr {$scan + $functional}] $scan $functional $hold_area]
puts [format "hold %s: %d cells, cell area %.1f um2" $::env(LEVEL) $cells $area]
