source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# REPORT
set report [open $build/functional_eco.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}

# STANDING CELLS
# Fill comes out so that the new cells find free sites. Every other cell
# keeps its master, place and status, and the later repair may not size it.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
note "functional eco: [dict size $standing] standing cells after the fill is taken out"

# QUERIES
# Registers are found by the names that synthesis gives them, and every
# signal that the change reads is taken at a register's output or at a clock
# gate's enable, whose names the layout keeps.
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "functional eco: no cell $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "functional eco: no net on $name/$pin"
  }
  return [$iterm getNet]
}

# New gates are named eco_ plus the signal that they drive, and their nets
# after the signal, with indices after an underscore. Only the registers
# carry synthesis names.
proc plain_name {name} {
  regsub -all {\[([0-9]+)\]} $name {_\1} name
  return $name
}

proc new_net {name} {
  set name [string map {.eco_ .} [plain_name $name]]
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "functional eco: net $name exists"
  }
  return $net
}

set added {}
set touched {}
proc add_cell {name master connections} {
  if {[string first "\\\[" $name] < 0} {
    set name [plain_name $name]
  }
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "functional eco: no cell $master in the libraries"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  if {$inst eq "NULL"} {
    error "functional eco: cell $name exists"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "functional eco: $master has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  lappend ::added $inst
  return $inst
}

# A new register must carry the name that synthesis of the patched RTL gives
# it, so that equivalence matches it.
set netlist_file [open $::env(ECO_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
proc check_register_name {name} {
  set plain [string map {\\ {}} $name]
  if {[string first "\\$plain " $::netlist] < 0} {
    error "functional eco: synthesis of the patched RTL has no register $plain"
  }
}

proc move_pin {name pin net} {
  set iterm [[cell $name] findITerm $pin]
  dict set ::touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set flop SDFHx1_ASAP7_75t_L
set reset_low [pin_net {reset_n$_DFF_P_} QN]
set scan_enable [pin_net {u_config.valid_in$_SDFF_PP0_} SE]

# SIDEBAND BITS
# The packet-detect sideband is 13 bits a stage, so the sixth stage holds
# bits 78 to 90: the primary subchannel in 78 to 81 and the result's
# subchannel in 84 to 87.
proc sideband {bit} {
  return [pin_net [escaped "u_packet.sideband\[$bit\]\$_SDFF_PP0_"] QN]
}

# NEW CONFIGURATION FLAG
# changed: a transfer has arrived and is not yet applied. fresh: the frames
# from the applied copy that it marked until their last metric. Both clear in
# reset. The applied copy's gate enable is apply or reset, and both
# registers take reset first, so it stands for apply.
set apply [pin_net u_config.u_applied_gate.u_icg ENA]
set valid_low [pin_net {u_config.valid_in$_SDFF_PP0_} QN]
set strobe_low [pin_net {u_align.set_strobe$_SDFF_PP0_} QN]
set last_low [pin_net {u_align.set_last$_SDFF_PP0_} QN]
set config_clock [pin_net {u_config.valid_in$_SDFF_PP0_} CLK]

set changed_low [new_net u_config.changed_n]
set changed_next [new_net u_config.changed_next]
set changed_hold [new_net u_config.eco_changed_hold]
add_cell u_config.eco_changed_hold OA21x2_ASAP7_75t_L [list A1 $changed_low A2 $apply B $valid_low Y $changed_hold]
add_cell u_config.eco_changed_next NOR2x1_ASAP7_75t_L [list A $reset_low B $changed_hold Y $changed_next]
check_register_name {u_config.changed$_SDFFE_PP0P_}
add_cell {u_config.changed$_SDFFE_PP0P_} $flop [list CLK $config_clock D $changed_next SE $scan_enable QN $changed_low]

set fresh_low [new_net u_config.fresh_n]
set fresh_next [new_net u_config.fresh_next]
set changed_high [new_net u_config.eco_changed]
set frame_end [new_net u_config.eco_frame_end]
set fresh_kept [new_net u_config.eco_fresh_kept]
set fresh_clear [new_net u_config.eco_fresh_clear]
add_cell u_config.eco_changed INVx1_ASAP7_75t_L [list A $changed_low Y $changed_high]
add_cell u_config.eco_frame_end NOR2x1_ASAP7_75t_L [list A $strobe_low B $last_low Y $frame_end]
add_cell u_config.eco_fresh_kept NOR2x1_ASAP7_75t_L [list A $fresh_low B $frame_end Y $fresh_kept]
add_cell u_config.eco_fresh_clear AOI21x1_ASAP7_75t_L [list A1 $apply A2 $changed_high B $fresh_kept Y $fresh_clear]
add_cell u_config.eco_fresh_next NOR2x1_ASAP7_75t_L [list A $reset_low B $fresh_clear Y $fresh_next]
check_register_name {u_config.fresh$_SDFFE_PP0P_}
add_cell {u_config.fresh$_SDFFE_PP0P_} $flop [list CLK $config_clock D $fresh_next SE $scan_enable QN $fresh_low]

# FRESH BESIDE THE PACKET-DETECT STAGES
# One register a stage, on the stage's gated clock, as the sideband.
set previous_low $fresh_low
for {set stage 1} {$stage <= 6} {incr stage} {
  set stage_clock [pin_net [escaped "u_packet.sideband\[[expr {13 * $stage}]\]\$_SDFF_PP0_"] CLK]
  set next [new_net "u_packet.fresh_next\[$stage\]"]
  set low [new_net "u_packet.fresh_n\[$stage\]"]
  add_cell "u_packet.eco_fresh_next\[$stage\]" NOR2x1_ASAP7_75t_L [list A $previous_low B $reset_low Y $next]
  check_register_name [escaped "u_packet.fresh\[$stage\]\$_SDFF_PP0_"]
  add_cell [escaped "u_packet.fresh\[$stage\]\$_SDFF_PP0_"] $flop [list CLK $stage_clock D $next SE $scan_enable QN $low]
  set previous_low $low
}
set result_fresh_low $previous_low

# HANGOVER REGISTERS
# Each takes the raw packet-detect result on its subchannel's gated clock,
# beside the subchannel's pd bit.
set pd_low [pin_net {u_packet.pd$_SDFF_PP0_} QN]
set hangover_next [new_net u_state.hangover_next]
add_cell u_state.eco_hangover_next NOR2x2_ASAP7_75t_L [list A $pd_low B $reset_low Y $hangover_next]
set hangover_low {}
for {set s 0} {$s < 16} {incr s} {
  set state_clock [pin_net [escaped "u_state.g_subchannel\[$s\].pd_bit\$_SDFF_PP0_"] CLK]
  set low [new_net "u_state.hangover_n\[$s\]"]
  check_register_name [escaped "u_state.g_subchannel\[$s\].hangover_bit\$_SDFF_PP0_"]
  add_cell [escaped "u_state.g_subchannel\[$s\].hangover_bit\$_SDFF_PP0_"] $flop \
    [list CLK $state_clock D $hangover_next SE $scan_enable QN $low]
  lappend hangover_low $low
}

# HANGOVER SELECT
# The inverted hangover bit of the result's subchannel, by a one-hot decode
# of its two bit pairs and an and-or tree.
proc decode {prefix bits} {
  set high {}
  set low {}
  foreach bit $bits {
    set net [new_net "${prefix}_bit\[$bit\]"]
    add_cell "${prefix}_bit\[$bit\]" INVx1_ASAP7_75t_L [list A [sideband $bit] Y $net]
    lappend high $net
    lappend low [sideband $bit]
  }
  return [list $high $low]
}
lassign [decode u_state.eco_select {84 85 86 87}] select select_low
proc one_hot {prefix pair high low} {
  set outputs {}
  for {set value 0} {$value < 4} {incr value} {
    set inputs {}
    foreach position {0 1} {
      set index [expr {2 * $pair + $position}]
      if {$value >> $position & 1} {
        lappend inputs [lindex $high $index]
      } else {
        lappend inputs [lindex $low $index]
      }
    }
    set net [new_net "$prefix\[[expr {4 * $pair + $value}]\]"]
    add_cell "$prefix\[[expr {4 * $pair + $value}]\]" AND2x2_ASAP7_75t_L [list A [lindex $inputs 0] B [lindex $inputs 1] Y $net]
    lappend outputs $net
  }
  return $outputs
}
set select_lower [one_hot u_state.eco_select_lower 0 $select $select_low]
set select_upper [one_hot u_state.eco_select_upper 1 $select $select_low]

proc and_or {name values selects} {
  set partial [new_net ${name}_partial]
  set result [new_net $name]
  add_cell ${name}_partial AO222x2_ASAP7_75t_L [list A1 [lindex $values 0] A2 [lindex $selects 0] \
    B1 [lindex $values 1] B2 [lindex $selects 1] C1 [lindex $values 2] C2 [lindex $selects 2] Y $partial]
  add_cell $name AO21x1_ASAP7_75t_L [list A1 [lindex $values 3] A2 [lindex $selects 3] B $partial Y $result]
  return $result
}
set groups {}
for {set group 0} {$group < 4} {incr group} {
  lappend groups [and_or "u_state.eco_hangover_group\[$group\]" [lrange $hangover_low [expr {4 * $group}] [expr {4 * $group + 3}]] $select_lower]
}
set selected_low [and_or u_state.eco_hangover_selected $groups $select_upper]

# REPORTED PD
# The packet-detect register's functional loads move to the reported value
# (inverted, as the register's QN). Its scan successor and the new cells stay
# on the raw result.
set result_fresh [new_net u_state.eco_result_fresh]
add_cell u_state.eco_result_fresh INVx1_ASAP7_75t_L [list A $result_fresh_low Y $result_fresh]
set reported_low [new_net u_state.reported_pd_n]
set reported_cell [add_cell u_state.eco_reported_pd OA21x2_ASAP7_75t_L [list A1 $selected_low A2 $result_fresh B $pd_low Y $reported_low]]
set moved_loads 0
foreach iterm [$pd_low getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $added $inst] >= 0 || [[$iterm getMTerm] getName] eq "SI" || [$iterm isOutputSignal]} {
    continue
  }
  $iterm disconnect
  $iterm connect $reported_low
  incr moved_loads
}
note "functional eco: $moved_loads loads of the packet-detect result moved to the reported value"
if {$moved_loads == 0} {
  error "functional eco: the packet-detect result has no functional load"
}

# PRIMARY MASK
# Word bit 32 + s takes its puncturing bit unless s is the primary, whose bits
# are decoded in pairs.
lassign [decode u_state.eco_primary {78 79 80 81}] primary primary_low
proc pair_not {prefix pair high low} {
  set outputs {}
  for {set value 0} {$value < 4} {incr value} {
    set inputs {}
    foreach position {0 1} {
      set index [expr {2 * $pair + $position}]
      if {$value >> $position & 1} {
        lappend inputs [lindex $high $index]
      } else {
        lappend inputs [lindex $low $index]
      }
    }
    set net [new_net "$prefix\[[expr {4 * $pair + $value}]\]"]
    add_cell "$prefix\[[expr {4 * $pair + $value}]\]" NAND2x1_ASAP7_75t_L [list A [lindex $inputs 0] B [lindex $inputs 1] Y $net]
    lappend outputs $net
  }
  return $outputs
}
set primary_lower_not [pair_not u_state.eco_primary_lower_not 0 $primary $primary_low]
set primary_upper_not [pair_not u_state.eco_primary_upper_not 1 $primary $primary_low]
for {set s 0} {$s < 16} {incr s} {
  set word_bit [escaped "u_state.cca_word\[[expr {32 + $s}]\]\$_SDFF_PP0_"]
  set puncture [pin_net $word_bit D]
  set masked [new_net "u_state.puncture_masked\[$s\]"]
  add_cell "u_state.eco_puncture_mask\[$s\]" OA21x2_ASAP7_75t_L [list A1 [lindex $primary_lower_not [expr {$s % 4}]] \
    A2 [lindex $primary_upper_not [expr {$s / 4}]] B $puncture Y $masked]
  move_pin $word_bit D $masked
}

# SUPPLIES
global_connect

# PLACEMENT
# Each new cell starts at the mean place of the standing cells that share its
# signal nets, and cells that join only new cells follow the mean of those.
# Clock, scan-enable and reset nets don't pull. Standing cells are locked
# while the new ones are legalized.
set pulling_limit 20
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [$net getITermCount] > $pulling_limit} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $standing [$other_inst getName]]} {
          lassign [cell_center $other_inst] x y
        } elseif {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "functional eco: no place found for [$inst getName]"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach name [dict keys $standing] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
foreach name [dict keys $standing] {
  [$block findInst $name] setPlacementStatus [lindex [dict get $standing $name] 1]
}
check_placement -verbose

set moved_standing 0
dict for {name state} $standing {
  if {[[$block findInst $name] getLocation] ne [lindex $state 0]} {
    incr moved_standing
  }
}
if {$moved_standing > 0} {
  error "functional eco: $moved_standing standing cells moved"
}
set distances {}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  set location [$inst getLocation]
  lappend distances [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
}
note [format "functional eco: %d cells added, legalized at most %.2f um from their targets" [llength $added] \
  [tcl::mathfunc::max {*}$distances]]

# SCAN CHAINS
# Each chain is traced from its scan input through the registers' SI pins.
# A new register goes into the chain after the nearest register of the chain
# that has taken the fewest, so that the chains stay balanced: it takes the
# net that fed its predecessor's successor, and the successor takes its QN.
proc scan_successor {net} {
  # SI pins fed from this net, directly or through buffers and inverters
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successor [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "functional eco: no port scan_in\[$chain\]"
  }
  set registers {}
  set next [scan_successor [$port getNet]]
  while {[llength $next] == 1} {
    set inst [[lindex $next 0] getInst]
    lappend registers $inst
    set next [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {[llength $next] > 1} {
    error "functional eco: chain $chain forks after [llength $registers] registers"
  }
  dict set chains $chain $registers
  note "functional eco: chain $chain holds [llength $registers] registers before the change"
}

set new_registers {}
foreach inst $added {
  if {[[$inst getMaster] getName] eq $flop} {
    lappend new_registers $inst
  }
}
set taken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set taken $chain 0
}
foreach inst $new_registers {
  set fewest [tcl::mathfunc::min {*}[dict values $taken]]
  lassign [cell_center $inst] x y
  set best ""
  set best_distance 0
  dict for {chain registers} $chains {
    if {[dict get $taken $chain] > $fewest} {
      continue
    }
    # the last register of a chain feeds the scan output, so it is skipped
    foreach register [lrange $registers 0 end-1] {
      lassign [cell_center $register] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $register]
        set best_distance $distance
      }
    }
  }
  lassign $best chain predecessor
  set successor_pin [lindex [scan_successor [[$predecessor findITerm QN] getNet]] 0]
  set feed [$successor_pin getNet]
  [$inst findITerm SI] connect $feed
  $successor_pin disconnect
  $successor_pin connect [[$inst findITerm QN] getNet]
  dict set touched [$feed getName] 1
  dict incr taken $chain
  set registers [dict get $chains $chain]
  set position [lsearch -exact $registers $predecessor]
  dict set chains $chain [linsert $registers [expr {$position + 1}] $inst]
  note [format "functional eco: %s joins chain %d after %s, %.1f um away" [$inst getName] $chain \
    [$predecessor getName] [expr {$best_distance / double($dbu)}]]
}
dict for {chain registers} $chains {
  note "functional eco: chain $chain holds [llength $registers] registers after the change"
}

# WIRES
# Every net that gained or lost a pin loses its wires and is routed again.
set_routing_layers -signal $signal_layers
set_routing_layers -clock M4-M6
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M6 $route_adjustment_high
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/functional_eco_congestion.rpt
note "functional eco: $rerouted nets routed again"

# FILL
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
detailed_route -output_drc $build/functional_eco_drc.rpt -verbose 1
set drc [open $build/functional_eco_drc.rpt]
set markers [regexp -all -line {violation type} [read $drc]]
close $drc
note "functional eco: $markers router markers"

# CELLS ADDED
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

# The repair that follows may buffer the standing cells' nets but not size
# the cells.
dict for {name state} $standing {
  [$block findInst $name] setDoNotTouch 1
}

write_db $build/route.odb
write_def $build/route.def
