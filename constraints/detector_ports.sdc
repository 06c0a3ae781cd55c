source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budgets are whole picoseconds, rounded up from their share of the period.
set metric_budget [expr {($core_period * 70 + 99) / 100}]
set top_register_budget [expr {($core_period * 60 + 99) / 100}]

# Every functional port is registered at both ends of its top wire. Each
# output is held for the hold budget after the mean clock arrival, and each
# input takes that as the earliest change of its data, so that a crossing
# between levels is repaired once, at the top, which times it whole.
set hold_budget 13

# METRICS FROM THE CHANNELIZERS
set metric_inputs [get_ports {metric0_* metric1_* metric2_* metric3_*}]
set_input_delay {*}$core -max $metric_budget $metric_inputs
set_input_delay {*}$core -min $hold_budget $metric_inputs

# CONFIGURATION AND RESET
set configuration_inputs [get_ports {cfg_* rst_n}]
set_input_delay {*}$core -max $top_register_budget $configuration_inputs
set_input_delay {*}$core -min $hold_budget $configuration_inputs

# CCA WORD AND STATUS
set report_outputs [get_ports {cca_word* cca_valid align_error}]
set_output_delay {*}$core -max $top_register_budget $report_outputs
set_output_delay {*}$core -min -$hold_budget $report_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $top_register_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$core -max $top_register_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
