source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/final.odb

# TIMING VIEW
# As the release's views: no port drivers, the built tree on extracted
# wires, one corner to a session.
set ::timing_model 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $build/final.spef
write_timing_model -library_name $::env(LEVEL)_[string tolower $corner] $::env(TIMING_VIEW)
