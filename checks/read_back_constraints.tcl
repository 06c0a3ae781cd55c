set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)

# LIBERTY
# The sequential cells come from the copy with the clock gates mended.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT SLVT} {
    set folder [expr {$group eq "SEQ" ? $::env(SEQUENTIAL_LIBERTY) : "$platform/lib/NLDM"}]
    read_liberty [glob $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
foreach memory {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $views/lib/${partition}_[string tolower $corner].lib
}

# NETLIST
read_verilog $views/netlist/$level.v
link_design $level

# CHECKS
# Sign-off also times recovery, removal and clock gating checks.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CONSTRAINTS
# A name that matches nothing is only a warning to the timer, and would
# drop its constraint, so any message fails the session.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(RESOLVED)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "$::env(RESOLVED): $message"
}
if {[regexp -line {^(Warning|Error).*$} $log line]} {
  error "$::env(RESOLVED): $line"
}

# PARASITICS
# Read after the loads, so that every net's model has them.
read_spef $::env(PARASITICS)
report_parasitic_annotation

# FIGURES
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach figure [list $setup $hold] {
  if {![string is double -strict $figure] || abs($figure) > 1e20} {
    error "read back $level $mode $corner: no slack figure ($figure)"
  }
}
puts [format "read back %s %s %s: setup WNS %.4f ps, hold WNS %.4f ps" $level $mode $corner $setup $hold]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
