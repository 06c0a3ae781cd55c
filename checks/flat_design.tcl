set partitions {}
set ::env(BUILD_DIR) build/targets
source flow/views.tcl
set mode $::env(MODE)
set scene ${mode}_[dict get {SS slow FF fast} $corner]
set instances {u_channelizer0 channelizer u_channelizer1 channelizer u_channelizer2 channelizer u_channelizer3 channelizer u_detector detector}

# NETLISTS AND PARASITICS
# Partitions and top each come from their routed stage, or from placement
# with estimated wires where the stage says so. CHECK_ROOT can point at
# copies of the levels' results. Where the caller has set signoff_root, a
# routed level is read from its sign-off run instead: the netlist that
# sign-off wrote from the routed DEF and the corner's parasitics that it
# extracted and timed.
set root $::env(CHECK_ROOT)
set stages [dict create channelizer $::env(PARTITION_STAGE) detector $::env(PARTITION_STAGE) cca_top $::env(TOP_STAGE)]
set netlists {}
set parasitics {}
set missing {}
dict for {level stage} $stages {
  switch $stage {
    final {
      if {[info exists signoff_root]} {
        set netlist $signoff_root/$level/layout/final.v
        set spef $signoff_root/$level/parasitics/$corner.spef
      } else {
        set netlist $root/$level/final.v
        set spef $root/$level/final.spef
      }
    }
    place {
      set netlist $root/$level/place.v
      set spef build/targets/${level}_place.spef
    }
    default {
      error "stage '$stage' of $level is neither final nor place"
    }
  }
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  dict set netlists $level $netlist
  dict set parasitics $level $spef
}
if {[llength $missing] > 0} {
  set hint "a level that is not routed yet can be read as placed, with TOP_STAGE or PARTITION_STAGE set to place"
  if {[info exists signoff_root]} {
    set hint "a routed level is read from its sign-off run (make signoff-LEVEL), and $hint"
  }
  error "flat design: missing [join $missing {, }]; $hint"
}
set estimated [expr {"place" in [dict values $stages]}]
set label [join [lmap {level stage} $stages {expr {$stage eq "final" ? "$level routed" : "$level PLACED, estimated wires"}}] ", "]
puts "flat design: $label"
dict for {level netlist} $netlists {
  puts "flat design: $level from $netlist and [dict get $parasitics $level]"
}

dict for {level netlist} $netlists {
  read_verilog $netlist
}
link_design -hier cca_top

# CONSTRAINTS
# Before the top's tree is built every clock is ideal, inside the partitions
# too, because the top's clock net is still one unbuffered wire.
set ::clock_tree_built [expr {$::env(TOP_STAGE) eq "final"}]

# The top's port budgets count from the register of the top that its
# sign-off run chose at this mode and corner, as the hand-off's resolved
# constraints give them to the chip. Resolved on the flat design, the
# register nearest the mean of every clk register would lie in a partition,
# whose registers outnumber the top's 20 to 1 and arrive 50 to 60 ps after
# the top's report registers at FF, and the report outputs would be held to
# that register.
if {$::clock_tree_built && [info exists signoff_root]} {
  set resolved $signoff_root/cca_top/timing/$mode/$corner/effective.sdc
  if {![file exists $resolved]} {
    error "flat design: missing $resolved, the top's constraints as its sign-off run resolved them"
  }
  set references {}
  set handle [open $resolved]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict lappend references $clock $pin
    }
  }
  close $handle
  foreach clock {clk pclk} {
    set pins [lsort -unique [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}]]
    if {[llength $pins] != 1} {
      error "flat design: $resolved refers the $clock budgets to [llength $pins] registers, one expected"
    }
    dict set references $clock $pins
    puts "flat design: $clock port budgets from [lindex $pins 0], as the top's sign-off resolved them"
  }
  set ::flat_references $references
  rename ::source ::flat_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
      proc ::at_mean_arrival {clock} {
        list -clock $clock -reference_pin [dict get $::flat_references $clock]
      }
    }
    return $result
  }
  read_constraints constraints/cca_top_$mode.sdc
  rename ::source {}
  rename ::flat_source ::source
} else {
  read_constraints constraints/cca_top_$mode.sdc
}
if {!$::clock_tree_built} {
  puts "flat design: IDEAL CLOCKS, the top's clock tree is not built"
}

utl::redirectStringBegin
foreach {instance level} $instances {
  read_spef -path $instance [dict get $parasitics $level]
}
read_spef [dict get $parasitics cca_top]
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

# ANNOTATION
# A driver without parasitics passes only where its net has no load, as an
# unused input bit or a full adder's spare carry, or where it is a tie cell,
# whose constant has no timing. A net whose loads the file does not join to
# the driver fails.
set unannotated {}
set partial {}
set listing ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set listing partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing ne ""} {
    lappend $listing $name
  } elseif {[regexp {^\[WARNING STA-3366\]|^\[WARNING STA-3192\]|^\[INFO LPN-0001\]|^read |^\s*$} $line]} {
    continue
  } else {
    error "flat design: line not understood while reading parasitics: $line"
  }
}
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return 0
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat design: driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $outputs] > 0}
}
set open_nets [lmap name $unannotated {expr {[has_loads $name] ? $name : [continue]}}]
puts "flat design: [llength $unannotated] drivers without parasitics, [llength $open_nets] of them with loads; [llength $partial] nets with loads not joined"
set unread {}
if {[llength $open_nets] > 0} {
  lappend unread "[llength $open_nets] loaded nets have no parasitics: [lrange $open_nets 0 4]"
}
if {[llength $partial] > 0} {
  lappend unread "[llength $partial] nets have loads that their parasitics do not join: [lrange $partial 0 4]"
}
