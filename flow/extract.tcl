set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The tech LEF gives the cut layers no resistance. They take the kit's
# values (setRC.tcl, in ohms here) before extraction, as sign-off sets them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
# The kit has one set of extraction rules, so every corner reads this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
