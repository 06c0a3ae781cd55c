source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source flow/corners.tcl

# PARASITICS
# OpenROAD extracts the routed DEF as sign-off does, with the kit's one set
# of rules for both corners. The views, the clock reports and the hold
# buffer report read the same file.
set lefs [lmap partition $partitions {string cat build/abstracts/$partition.lef}]
exec env EXTRACT_DEF=$build/final.def EXTRACT_LEFS=$lefs EXTRACT_SPEF=$build/final.spef PLATFORM_DIR=$platform \
  openroad -no_splash -exit flow/extract.tcl > $build/final_extract.log 2>@ stderr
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
# Each mode's count, to set beside sign-off's constrained check. The router's
# timer also lists input ports that drive nothing (the unread APB data bits
# at the top), which are no endpoint of any path and which OpenSTA does not
# list, so those are counted apart. Any line not understood stops the stage.
set counts {}
foreach mode $modes {
  set_mode $mode
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set setup_log [utl::redirectStringEnd]
  set listed 0
  set names {}
  foreach line [split [string trim $setup_log] \n] {
    if {$line eq "" || [string match {*STA-1556*} $line] || [string match {*EST-0332*} $line]} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      error "routed timing: unparsed line from check_setup in $mode: $line"
    }
    lappend names $name
  }
  if {[llength $names] != $listed} {
    error "routed timing: check_setup counted $listed unconstrained endpoints in $mode and listed [llength $names]"
  }
  set unread 0
  foreach name $names {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {$port ne "" && [get_property $port direction] eq "input" && [llength [get_fanout -from $port -flat]] <= 1} {
      incr unread
    }
  }
  lappend counts "$mode [expr {$listed - $unread}] (and $unread unread input ports)"
}
set_mode func
set report [open $::env(REPORT) a]
puts $report "routed unconstrained endpoints: [join $counts {, }]"
close $report
puts "routed unconstrained endpoints: [join $counts {, }]"
