set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set partitions $::env(PARTITIONS)
set memories {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46}
suppress_message STA 1212

# LIBERTY
# One corner to a session, as sign-off times each corner on its own. The
# register nearest the mean clock arrival differs between corners, so every
# corner gets its own file. The sequential cells come from the copy with the
# clock gates mended.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT SLVT} {
    set folder [expr {$group eq "SEQ" ? $::env(SEQUENTIAL_LIBERTY) : "$platform/lib/NLDM"}]
    read_liberty [glob $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
foreach partition $partitions {
  read_liberty $::env(VIEWS)/lib/${partition}_[string tolower $corner].lib
}

# ROUTED LAYOUT
# The router's database has a newer schema than OpenROAD reads, so the
# routed DEF stands in for it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach partition $partitions {
  read_lef $::env(VIEWS)/lef/$partition.lef
}
read_def $::env(DEF)
read_spef $::env(PARASITICS)

# CONSTRAINTS
# With the tree built, each port budget is referred to the register clock
# pin nearest the mean arrival at this corner.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

# The parasitics were read before the SDC set the port loads, which reach
# the nets' reduced models only when the parasitics are read again.
read_spef $::env(PARASITICS)
puts [format "resolved %s %s %s: setup WNS %.4f ps, hold WNS %.4f ps" $level $mode $corner \
  [worst_slack -max] [worst_slack -min]]

# UNITS
# The written values are in the session's units, which the file does not
# state. A set_units line at its head makes a reader with other units warn.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "the kit's Liberty is expected in ps and fF"
}
set written $::env(RESOLVED).written
write_sdc -no_timestamp -digits 3 $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set file [open $::env(RESOLVED) w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
