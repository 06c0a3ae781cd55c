# Run as: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk).
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# LVT first, so that it sets the units and supplies flops and clock gates. SLVT
# adds only combinational cells, and the SRAM macros come last.
set libs {}
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120
               OA_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123
               INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120
               OA_SLVT_SS_nldm_211120} {
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_$group.lib*]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}

# CELLS
# DFFHQx4 has Q where its scan twin SDFHx4 has QN only, so it can't be swapped.
# Scan flops and clock gates other than the instantiated ICGx1 come later or
# not at all, and the platform's *xp* cells are left out for pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DHLx* DLLx*}
# Each tied output, as the scan outputs before stitching, gets a tie cell of its own.
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $env(SYNTH_THREADS)

# DESIGN
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)
set_register_policy keep
set_keep_registers
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# SYNTHESIS
# The stages guide the equivalence checker through the proof. Area counts
# most beside the clock, and the best of several builds by the estimate is
# kept, since the channelizer at 833 ps fills its fixed outline to the edge
# of its utilization target.
synthesize -effort $env(SYNTH_EFFORT) -goal area -tries $env(SYNTH_TRIES) -stages $out/stages
report_results
report_checks -path_count 5 -format end > $out/synth_checks.rpt
report_checks -path_count 1 > $out/synth_path.rpt
report_cell_usage > $out/synth_cells.rpt
write_netlist $out/synth.v

# CELL COUNTS
# Buffers, inverters and tie cells are counted apart from the logic, and the
# SLVT share against the specification's 28%.
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 partitions 0 slvt 0]
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell] || $cell eq "module"} {
    continue
  }
  dict incr counts cells
  switch -glob $cell {
    BUF* - HB* {dict incr counts buffers}
    INV* {dict incr counts inverters}
    TIE* {dict incr counts ties}
    DFF* - SDF* {dict incr counts flops}
    ICG* {dict incr counts clock_gates}
    fake* {dict incr counts macros}
    channelizer - detector {dict incr counts partitions}
  }
  if {[string match *_ASAP7_75t_SL $cell]} {
    dict incr counts slvt
  }
}
close $netlist
dict for {kind count} $counts {
  puts [format "count %-12s %7d" $kind $count]
}
puts [format "count slvt_share   %6.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
