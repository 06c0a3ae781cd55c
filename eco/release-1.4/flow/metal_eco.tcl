source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_routing_layers -clock M4-M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPORT
set report [open $build/eco.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
}

# PARASITICS
# The router's own extraction reads about a tenth more wire capacitance
# than sign-off's. OpenROAD extracts the DEF as sign-off does, so the change
# is judged on its parasitics.
proc extract_routed {spef} {
  global build partitions platform
  write_def $build/eco_extract.def
  set lefs [lmap partition $partitions {string cat build/abstracts/$partition.lef}]
  exec env EXTRACT_DEF=$build/eco_extract.def EXTRACT_LEFS=$lefs EXTRACT_SPEF=$spef PLATFORM_DIR=$platform \
    openroad -no_splash -exit flow/extract.tcl > $build/eco_extract.log 2>@ stderr
  read_spef $spef
}

proc scene_slacks {} {
  set slacks {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict set slacks $name [list [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  return $slacks
}

# Each endpoint's hold slack near the margin, the worst over the scenes.
proc hold_ends {} {
  global hold_margin
  set ends {}
  foreach scene [get_scenes] {
    set_scene [get_name $scene]
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + 3}] \
        -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  set_scene func_slow
  return $ends
}

# CELLS BEFORE
# Master, place and orientation of every cell, fill included, to show that
# the change leaves the base layers as they stand.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

extract_routed $build/eco_base.spef
set before [scene_slacks]
set before_ends [hold_ends]
report_scenes "metal eco before"

# CHANGE PROCEDURES
# Every pin that the change connects or frees is kept, with the nets on both
# sides, so that exactly those nets lose their wires.
set touched_nets {}
set used_spares {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# The output net of a register, found by the register's name.
proc register_output {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: $name/$pin drives no net"
  }
  return $net
}

# A pin moves to another net. Tie nets carry a do-not-touch mark, which is
# lifted for the move and set again.
proc move_pin {inst_name pin net} {
  global touched_nets
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  set marked {}
  foreach side [list $old $net] {
    if {$side ne "NULL" && [$side isDoNotTouch]} {
      $side setDoNotTouch 0
      lappend marked $side
    }
  }
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
  foreach side $marked {
    $side setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The free spare of a kind nearest to the middle of the pins that it will
# join. A spare is free while its output drives nothing.
proc nearest_spare {kind iterms {avoid {}}} {
  global used_spares
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^(spare_\[0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName] -> cluster] || [$inst getName] in $used_spares
        || $cluster in $avoid} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      continue
    }
    lassign [pin_point $output] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare $kind"
  }
  return [lindex $best 1]
}

# A spare joins the logic: its do-not-touch mark goes, each named pin moves
# to its net, and the others stay tied. The report gives its place and its
# distance to each pin that it joins.
proc use_spare {inst connections} {
  global used_spares dbu
  $inst setDoNotTouch 0
  lappend used_spares [$inst getName]
  lassign [pin_point [lindex [$inst getITerms] 0]] x y
  note [format "metal eco %s: spare %s (%s) at (%.2f, %.2f) um" $::env(LEVEL) [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach {pin net} $connections {
    move_pin [$inst getName] $pin $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [pin_point $iterm] pin_x pin_y
      note [format "metal eco %s:   %s on %s, %.1f um from %s/%s" $::env(LEVEL) $pin [$net getName] \
        [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName]]
    }
  }
}

# A cluster's tie net of either value.
proc cluster_tie {inst value} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  eco_net ${cluster}_$value
}

# CHANGE
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M6 $route_adjustment_high
global_route -start_incremental
source $::env(ECO_CHANGE)

# WIRES
# The touched nets lose their wires and are routed again, the rest stand.
# Wire length is summed over every net that a change touched.
set wire_before 0

proc route_touched {round} {
  global touched_nets routed_nets build wire_before
  foreach name [dict keys $touched_nets] {
    if {[dict exists $routed_nets $name]} {
      continue
    }
    set net [eco_net $name]
    if {[$net getWire] ne "NULL"} {
      set wire_before [expr {$wire_before + [[$net getWire] getLength]}]
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed_nets $name $round
  }
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  set drc [open $build/eco_drc.rpt]
  set markers [regexp -all -line {violation type} [read $drc]]
  close $drc
  return $markers
}
set routed_nets {}
set markers [route_touched change]
extract_routed $build/eco_routed.spef

# HOLD REPAIR
# The new wires couple into standing nets, clock nets among them, and can
# take a standing path below the level's hold margin. Such an endpoint gets
# a buffer of two free inverting spares ahead of its pin, the nearest to it,
# and the round is routed and extracted again. A spare gate inverts on one
# input with the others at the values that its cluster's ties give, or
# moved to the other tie.
set inverter_inputs {
  inv {A {}}
  nand2 {A {}}
  nor2 {A {}}
  aoi22 {A1 {A2 high}}
  oai22 {A1 {B1 high}}
}

proc nearest_inverter {iterms} {
  global inverter_inputs
  set best ""
  foreach {kind pins} $inverter_inputs {
    if {[catch {nearest_spare $kind $iterms} spare]} {
      continue
    }
    lassign [pin_point [lindex $iterms 0]] x y
    lassign [pin_point [lindex [$spare getITerms] 0]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare $pins]
    }
  }
  if {$best eq ""} {
    error "metal eco: no free inverting spare"
  }
  lrange $best 1 2
}

proc spare_buffer {endpoint} {
  set load [eco_iterm [lindex $endpoint 0] [lindex $endpoint 1]]
  set source [$load getNet]
  set stage_net $source
  foreach stage {1 2} {
    lassign [nearest_inverter [list $load]] spare pins
    lassign $pins input moved
    set output [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set out [new_net eco_hold_[string map {/ _ [ _ ] _ . _ $ _} [join $endpoint _]]_$stage]
    if {$stage == 2} {
      move_pin [lindex $endpoint 0] [lindex $endpoint 1] $out
    }
    set connections [list $input $stage_net]
    if {$moved ne ""} {
      lappend connections [lindex $moved 0] [cluster_tie $spare [lindex $moved 1]]
    }
    lappend connections [[$output getMTerm] getName] $out
    use_spare $spare $connections
    set stage_net $out
  }
}

# The change breaks an endpoint's hold when it takes it below the margin
# from at or above it, or costs one already below it more than 1 ps, the
# reading difference between extractions that the margins allow for. Its
# wires couple into the clock trunk, which moves every endpoint behind it by
# a fraction of a picosecond.
proc hold_misses {} {
  global before_ends hold_margin
  set misses {}
  dict for {name slack} [hold_ends] {
    if {$slack >= $hold_margin} {
      continue
    }
    set old [expr {[dict exists $before_ends $name] ? [dict get $before_ends $name] : $hold_margin + 3}]
    if {$old >= $hold_margin || $slack < $old - 1.0} {
      note [format "metal eco %s: hold at %s %.2f ps, %.2f ps before the change" $::env(LEVEL) $name $slack $old]
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        error "metal eco: hold at the port $name broken by the change"
      }
      lappend misses [list $inst_name $pin_name]
    }
  }
  return $misses
}

set rounds 0
while {[llength [set misses [hold_misses]]] > 0 && $rounds < 2} {
  incr rounds
  global_route -start_incremental
  foreach endpoint $misses {
    note "metal eco $::env(LEVEL): hold repair round $rounds at [join $endpoint /]"
    spare_buffer $endpoint
  }
  set markers [route_touched hold$rounds]
  extract_routed $build/eco_routed.spef
}

set wire_after 0
foreach name [dict keys $touched_nets] {
  set net [eco_net $name]
  if {[$net getWire] ne "NULL"} {
    set wire_after [expr {$wire_after + [[$net getWire] getLength]}]
  }
}

# Every cell stands where it stood.
set places_after [cell_places]
set moved 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    incr moved
  }
}
if {$moved > 0 || [dict size $places_after] != [dict size $places_before]} {
  error "metal eco: $moved cells changed, [dict size $places_before] before and [dict size $places_after] after"
}

# AFTER
set after [scene_slacks]
report_scenes "metal eco after"

note [format "metal eco %s: %d spares used, %d nets routed again, wire on them %.1f um before and %.1f um after, %d router markers" \
  $::env(LEVEL) [llength $used_spares] [dict size $touched_nets] [expr {double($wire_before) / $dbu}] \
  [expr {double($wire_after) / $dbu}] $markers]
note "metal eco $::env(LEVEL): nets [lsort [dict keys $touched_nets]]"
note [format "%-11s %23s %23s %23s %23s" scene "setup WNS before/after" "setup TNS before/after" \
  "hold WNS before/after" "hold TNS before/after"]
set misses {}
dict for {name old} $before {
  set new [dict get $after $name]
  set row [format "%-11s" $name]
  foreach a $old b $new {
    append row [format " %23s" [format "%.1f / %.1f" $a $b]]
  }
  note $row
  lassign $new setup_wns setup_tns hold_wns hold_tns
  if {$setup_wns < 0} {
    lappend misses "$name setup"
  }
}
foreach endpoint [hold_misses] {
  lappend misses "[join $endpoint /] hold"
}
close $report

write_db $build/eco.odb
write_def $build/eco.def

# A change that the wires alone can't carry fails here, so that its repair
# with spare buffers is written into the change.
if {[llength $misses] > 0} {
  puts "FAILED metal eco $::env(LEVEL): setup below 0 ps or hold broken at {$misses}"
  exit 1
}
