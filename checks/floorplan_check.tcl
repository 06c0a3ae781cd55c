set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set failures 0

proc judge {passed message} {
  global level failures
  if {$passed} {
    puts "pass $level: $message"
  } else {
    puts "FAIL $level: $message"
    incr failures
  }
}

# TARGETS
# Placed utilization may lie 2 points from the target, because taps and
# repair buffers are added after the outline has been sized to it.
set utilization_target [dict create channelizer 0.53 detector 0.58]
set utilization_tolerance 0.02
set top_layer_limit [dict create channelizer 6 detector 6 cca_top 7]
set chain_flops_limit 1000
set chain_balance_limit 0.10
set keepout_width 50.0
set keepout_height 40.0

# FLOW SETTINGS
# The level's settings file only sets variables and defines procedures, so
# it is read in an interpreter of its own.
set settings [interp create]
$settings eval [list source flow/$level.tcl]
foreach name {signal_layers scan_chains} {
  if {![$settings eval [list info exists $name]]} {
    error "flow/$level.tcl sets no $name"
  }
}
set signal_layers [$settings eval {set signal_layers}]
set scan_chains [$settings eval {set scan_chains}]

if {[dict exists $utilization_target $level]} {
  set planned [$settings eval {set utilization}]
  judge [expr {abs($planned - [dict get $utilization_target $level]) < 1e-9}] \
    "the outline is sized for utilization $planned, target [dict get $utilization_target $level]"
}
if {![regexp {^M(\d+)-M(\d+)$} $signal_layers -> bottom_layer top_layer]} {
  error "flow/$level.tcl: signal_layers '$signal_layers' is not a range M<a>-M<b>"
}
judge [expr {$top_layer <= [dict get $top_layer_limit $level]}] \
  "signals route on $signal_layers, M[dict get $top_layer_limit $level] at most"

if {![info exists ::env(DEF)] || $::env(DEF) eq ""} {
  puts "floorplan check $level: settings only, $failures failed"
  exit [expr {$failures > 0}]
}

# LAYOUT
if {![file exists $::env(DEF)]} {
  error "$::env(DEF) is missing: place $level first"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach partition [$settings eval {set partitions}] {
  read_lef [file dirname [file dirname $::env(DEF)]]/abstracts/$partition.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "$::env(DEF) holds no design $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc covers {outer inner} {
  expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] &&
        [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}
}

proc layer_number {layer} {
  if {![regexp {^M(\d+)$} [$layer getName] -> number]} {
    return 0
  }
  return $number
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$used / [$core dx] / [$core dy]}]
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  judge [expr {abs($utilization - $target) <= $utilization_tolerance + 1e-9}] \
    [format "placed utilization %.1f%%, target %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
} else {
  puts [format "note $level: placed utilization %.1f%%, no target" [expr {100 * $utilization}]]
}

# PIN SIDES
# Each port names its edge by the first pattern that it matches. The top's
# chain inputs also stand in chain order from west to east.
set sides [dict create \
  channelizer {sample_* south * north} \
  detector {metric* south * north} \
  cca_top {rx* south * north}]
set wrong_side {}
set signal_pins 0
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  foreach {pattern side} [dict get $sides $level] {
    if {[string match $pattern $name]} {
      break
    }
  }
  set box [$bterm getBBox]
  set edges {}
  if {[$box yMin] == [$die yMin]} {lappend edges south}
  if {[$box yMax] == [$die yMax]} {lappend edges north}
  if {[$box xMin] == [$die xMin]} {lappend edges west}
  if {[$box xMax] == [$die xMax]} {lappend edges east}
  if {$side ni $edges} {
    lappend wrong_side "$name ([expr {[llength $edges] ? [join $edges /] : "inside"}])"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[layer_number [$shape getTechLayer]] > [dict get $top_layer_limit $level]} {
        lappend high_pins $name
      }
    }
  }
}
judge [expr {$signal_pins > 0 && [llength $wrong_side] == 0}] \
  "$signal_pins signal pins on their edges[expr {[llength $wrong_side] ? ", off: [lrange $wrong_side 0 9]" : ""}]"
judge [expr {[llength $high_pins] == 0}] \
  "signal pins on M[dict get $top_layer_limit $level] or below[expr {[llength $high_pins] ? ", above: [lsort -unique $high_pins]" : ""}]"

if {$level eq "cca_top"} {
  set spans {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[string match rx${chain}_* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
      }
    }
    if {[llength $xs] == 0} {
      error "cca_top has no ports rx${chain}_*"
    }
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  set ordered 1
  for {set chain 1} {$chain < 4} {incr chain} {
    if {[lindex $spans [expr {$chain - 1}] 1] >= [lindex $spans $chain 0]} {
      set ordered 0
    }
  }
  judge $ordered "chain inputs rx0 to rx3 stand west to east"
}

# MACROS
# In a partition the east column is R0 and the west column MY, and every
# signal pin lies in the macro's half nearer the core's middle. The top's
# partitions all stand in R0.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$level eq "cca_top"} {
    judge [expr {$orient eq "R0"}] "$name: orientation $orient, expected R0"
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set expected [expr {$centre > $middle ? "R0" : "MY"}]
  judge [expr {$orient eq $expected}] "$name: orientation $orient, expected $expected"
  set away 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0} {
      continue
    }
    incr pins
    set pin [$iterm getBBox]
    set pin_centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {($centre > $middle) != ($pin_centre < $centre)} {
      incr away
    }
  }
  judge [expr {$pins > 0 && $away == 0}] "$name: $away of $pins signal pins face away from the core"
}
if {$level eq "channelizer"} {
  judge [expr {$macros == 6}] "$macros macros placed, 6 expected"
}

# KEEP-OUT
# 50 x 40 um centred on the east edge of the top: no cell, pin or wire below
# M8, a placement blockage over it and routing blockages on M1 to M7.
if {$level eq "cca_top"} {
  set x1 [$die xMax]
  set x0 [expr {$x1 - round($keepout_width * $dbu)}]
  set y0 [expr {round(([$die yMin] + [$die yMax] - $keepout_height * $dbu) / 2)}]
  set y1 [expr {$y0 + round($keepout_height * $dbu)}]
  set keepout [odb::Rect]
  $keepout init $x0 $y0 $x1 $y1

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  judge [expr {[llength $inside] == 0}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"

  set inside {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[layer_number [$shape getTechLayer]] < 8 && [overlaps $shape $keepout]} {
          lappend inside [$bterm getName]
        }
      }
    }
  }
  judge [expr {[llength $inside] == 0}] "[llength $inside] pins in the keep-out [lrange [lsort -unique $inside] 0 4]"

  set inside {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [layer_number [$shape getTechLayer]] >= 8} {
          continue
        }
        if {[overlaps $shape $keepout]} {
          lappend inside [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireShapeItr]
      $decoder begin $wire
      while {[$decoder next shape]} {
        if {![$shape isVia] && [layer_number [$shape getTechLayer]] < 8 && [overlaps [$shape getBox] $keepout]} {
          lappend inside [$net getName]
        }
      }
    }
  }
  judge [expr {[llength $inside] == 0}] "wires below M8 of [llength [lsort -unique $inside]] nets in the keep-out [lrange [lsort -unique $inside] 0 4]"

  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
      set placement_blocked 1
    }
  }
  judge $placement_blocked "a placement blockage covers the keep-out"
  set open_layers {}
  for {set number 1} {$number <= 7} {incr number} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M$number" && [covers $box $keepout]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend open_layers M$number
    }
  }
  judge [expr {[llength $open_layers] == 0}] "routing blockages cover the keep-out on M1 to M7[expr {[llength $open_layers] ? ", open on $open_layers" : ""}]"
}

# SIGNAL WIRES
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireShapeItr]
  $decoder begin $wire
  while {[$decoder next shape]} {
    if {![$shape isVia] && [layer_number [$shape getTechLayer]] > [dict get $top_layer_limit $level]} {
      lappend high_nets [$net getName]
    }
  }
}
judge [expr {[llength $high_nets] == 0}] "signal wires on M[dict get $top_layer_limit $level] or below[expr {[llength $high_nets] ? ", above: [lrange [lsort -unique $high_nets] 0 4]" : ""}]"

# SCAN CHAINS
source checks/scan_chains.tcl
set on_chain {}
set lengths {}
set broken {}
dict for {k chain} [trace_scan_chains $block] {
  set flops [llength [dict get $chain flops]]
  set through [dict get $chain through]
  set end [dict get $chain end]
  foreach flop [dict get $chain flops] {
    dict set on_chain $flop $k
  }
  if {$end ne "scan_out\[$k\]"} {
    lappend broken "scan_in\[$k\] ends at $end after $flops flops"
  } elseif {$flops > 0} {
    lappend lengths $flops
    puts "note $level: chain $k, $flops flops[expr {[llength $through] ? ", through $through" : ""}]"
  } elseif {[llength $through] != 1} {
    lappend broken "scan_in\[$k\] passes [llength $through] partitions and no flop"
  }
}
set scan_flops 0
set spare_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[free_spare_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
      incr spare_flops
      continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
judge [expr {[llength $broken] == 0}] "every scan input reaches its own scan output[expr {[llength $broken] ? ": [lrange $broken 0 4]" : ""}]"
judge [expr {[llength $lengths] == $scan_chains}] "[llength $lengths] chains hold this level's flops, $scan_chains set in the flow"
judge [expr {$scan_flops > 0 && [llength $off_chain] == 0}] "[llength $off_chain] of $scan_flops scan flops on no chain, besides $spare_flops spare flops [lrange $off_chain 0 4]"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  judge [expr {$longest <= $chain_flops_limit}] "longest chain $longest flops, $chain_flops_limit at most"
  judge [expr {$longest - $shortest <= $chain_balance_limit * $longest}] \
    [format "chains of %d to %d flops differ by %.1f%%, 10%% at most" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
}

puts "floorplan check $level: $failures failed"
exit [expr {$failures > 0}]
