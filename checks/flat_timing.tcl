# Routed levels are read and timed as sign-off timed them, so a level
# without its sign-off run fails here.
source $::env(TIMER_SETUP)
set signoff_root $::env(SIGNOFF_ROOT)
source checks/flat_design.tcl
set failures $unread

# WHOLE DESIGN
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $figure] || abs($figure) > 1e20} {
    error "flat $scene: no slack figure ($figure)"
  }
}
puts [format "flat %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (%s)" \
  $scene $setup_wns $setup_tns $hold_wns $hold_tns $label]
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 1

# EACH LEVEL
# Flat slack at the endpoints inside each instance, beside the slack that
# the level's own sign-off run gives in the same mode and corner. The
# partitions' own runs time their ports against budgets, so their figures
# may differ either way.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^fake} [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        lappend endpoints $pin
      }
    }
  }
}
set worst {}
foreach object $endpoints {
  set owner cca_top
  regexp {^(u_channelizer\d|u_detector)/} [get_full_name $object] -> owner
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {![dict exists $worst $owner $side] || $slack < [dict get $worst $owner $side]} {
      dict set worst $owner $side $slack
    }
  }
}

proc own_slack {level} {
  global signoff_root mode corner
  set report $signoff_root/$level/report.json
  if {![file exists $report]} {
    error "$report is missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set slacks {}
  foreach side {setup hold} {
    if {![regexp "\"${side}_slack_${mode}_${corner}_ns\": (-?\[0-9.eE+-\]+)" $text -> slack]} {
      error "$report has no ${side}_slack_${mode}_${corner}_ns"
    }
    lappend slacks [expr {1000.0 * $slack}]
  }
  format "sign-off setup WNS %.1f ps, hold WNS %.1f ps" {*}$slacks
}

foreach owner {u_channelizer0 u_channelizer1 u_channelizer2 u_channelizer3 u_detector cca_top} {
  set level [expr {$owner eq "cca_top" ? "cca_top" : [dict get $instances $owner]}]
  if {![dict exists $worst $owner max] || ![dict exists $worst $owner min]} {
    lappend failures "$owner: no timed endpoint"
    continue
  }
  set own [expr {[dict get $stages $level] eq "final" ? [own_slack $level] : "placed, no sign-off run"}]
  puts [format "flat %s %s: setup WNS %.1f ps, hold WNS %.1f ps; %s %s" $scene $owner \
    [dict get $worst $owner max] [dict get $worst $owner min] $level $own]
}

foreach failure $failures {
  puts "FAIL flat $scene: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "pass flat $scene[expr {$estimated ? " (ESTIMATE: $label)" : ""}]"
