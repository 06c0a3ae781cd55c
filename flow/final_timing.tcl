source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source flow/corners.tcl

# PARASITICS
# The kit has one set of extraction rules, so both corners read one file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
utl::teeFileBegin $::env(REPORT)
report_scenes routed
report_clock_skew
foreach mode $modes {
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 5 -format end
  report_checks -path_delay max -scenes ${mode}_slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes ${mode}_fast -group_path_count 5 -format end
  report_checks -path_delay min -scenes ${mode}_fast -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# UNCONSTRAINED ENDPOINTS
# Each mode's count, to set beside sign-off's constrained check. The timer
# warns once with the count; any other line stops the stage.
set counts {}
foreach mode $modes {
  set_mode $mode
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints
  set setup_log [utl::redirectStringEnd]
  set count 0
  foreach line [split [string trim $setup_log] \n] {
    if {$line eq "" || [string match {*STA-1556*} $line]} {
      continue
    }
    if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      error "routed timing: unparsed line from check_setup in $mode: $line"
    }
  }
  lappend counts "$mode $count"
}
set_mode func
set report [open $::env(REPORT) a]
puts $report "routed unconstrained endpoints: [join $counts {, }]"
close $report
puts "routed unconstrained endpoints: [join $counts {, }]"
