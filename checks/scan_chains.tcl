# Each chain is traced from scan_in[k] through buffers and inverters, clock
# inverters among them, which repair uses as strong inverters, to the
# SI pin of the next scan flop, the D pin of a lockup latch, a partition's
# scan input (left again at its scan output of the same index) or the port
# scan_out[k]. Exactly one such sink must follow each step.
proc scan_sinks {net} {
  set sinks {}
  set visited {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list partition $inst $index]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# The chains of a block by scan input index, each with its flops in order,
# the partitions that it passes and where it ends.
proc trace_scan_chains {block} {
  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend scan_inputs $index
    }
  }
  set on_chain {}
  set chains {}
  foreach k [lsort -integer $scan_inputs] {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set flops {}
    set through {}
    set end ""
    set steps 0
    while {$end eq ""} {
      set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net]}]
      if {[llength $sinks] != 1} {
        set end [expr {[llength $sinks] ? "a fork into [llength $sinks] sinks" : "an open net"}]
        break
      }
      lassign [lindex $sinks 0] kind object index
      switch $kind {
        flop {
          if {[dict exists $on_chain [$object getName]]} {
            set end "a loop at [$object getName]"
            break
          }
          dict set on_chain [$object getName] $k
          lappend flops [$object getName]
          set net [output_net $object QN]
        }
        latch {
          set net [output_net $object Q]
        }
        partition {
          lappend through [$object getName]
          set net [output_net $object "scan_out\[$index\]"]
        }
        port {
          set end $object
        }
      }
      if {[incr steps] > 100000} {
        set end "no end after $steps steps"
      }
    }
    dict set chains $k [dict create flops $flops through $through end $end]
  }
  return $chains
}

# A spare flop whose clock a tie cell holds belongs to no chain.
proc free_spare_flop {inst} {
  if {![regexp {(^|/)spare_\d+_[^/]*$} [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
