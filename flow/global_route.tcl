source flow/$::env(LEVEL).tcl
source flow/views.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_routing_layers -clock M4-M6

# GLOBAL ROUTE
# The supply straps on M5 and M6 and the rails on M2 already take their
# tracks from the router's grid. The adjustments keep room for the detailed
# router's pin access on the lower layers.
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M6 $route_adjustment_high
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_scenes "global route"

# REPAIR
global_route -start_incremental
repair_design
if {![info exists route_setup_margin]} {
  set route_setup_margin 0
}
# Hold is repaired here first, on global-route parasitics, unless the level
# leaves it to the routed wires. Options that keep the router's hold repair
# to the ends that miss come from the make files.
set options {}
if {[info exists ::env(ROUTE_REPAIR_OPTIONS)]} {
  set options $::env(ROUTE_REPAIR_OPTIONS)
}
set repairs {-setup -hold}
if {[info exists route_hold_repair] && !$route_hold_repair} {
  set repairs {-setup}
}
repair_timing {*}$repairs -setup_margin $route_setup_margin -hold_margin $hold_margin -max_buffer_percent 40 \
  {*}$options
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes "global route repaired"
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes bist_slow -digits 1
report_checks -path_delay min -scenes func_fast -digits 1

write_db $build/global_route.odb
write_def $build/global_route.def
