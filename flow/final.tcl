source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/eco.odb
set block [ord::get_db_block]

# SUPPLIES
global_connect

# CHECKS
# An illegal placement fails the stage. Router markers and wire faults are
# counted here and judged at sign-off.
set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
drt::check_drc -output_file $build/final_drc.rpt
set report [open $build/final_drc.rpt]
set markers [regexp -all -line {violation type} [read $report]]
close $report
puts "final $::env(LEVEL): $markers router markers"
if {[info exists ::env(WIRE_CHECK)]} {
  source $::env(WIRE_CHECK)
}
puts "final $::env(LEVEL): [check_antennas] antenna violations"

# FIGURES
# Spare cells, their tie cells among them, are counted apart.
set cells 0
set area 0.0
set spares 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $cell_area}]
    continue
  }
  if {[$master isBlock] || [$master getType] ni {CORE}} {
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
}
puts [format "final %s: %d cells, cell area %.1f um2, and %d spare cells, %.1f um2" $::env(LEVEL) $cells $area \
  $spares $spare_area]

write_db $build/final.odb
write_def $build/final.def
# The netlist leaves out taps, decap and filler, which have no logic.
set no_logic {TAPCELL_ASAP7_75t_L}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend no_logic ${cell}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells $no_logic $build/final.v

foreach failure $failures {
  puts "FAILED $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
