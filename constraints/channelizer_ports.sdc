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

# SAMPLES FROM THE ALIGNER
set sample_inputs [get_ports {sample_i* sample_q* sample_valid}]
set_input_delay {*}$core -max $top_register_budget $sample_inputs
set_input_delay {*}$core -min $hold_budget $sample_inputs

# METRICS TO THE DETECTOR
set metric_outputs [get_ports {metric_*}]
set_output_delay {*}$core -max $metric_budget $metric_outputs
set_output_delay {*}$core -min -$hold_budget $metric_outputs

# BIST COMMAND AND FAIL
set bist_inputs [get_ports {bist_mode bist_cmd_* bist_clear}]
set_input_delay {*}$core -max $top_register_budget $bist_inputs
set_input_delay {*}$core -min $hold_budget $bist_inputs
set bist_outputs [get_ports {bist_fail*}]
set_output_delay {*}$core -max $top_register_budget $bist_outputs
set_output_delay {*}$core -min -$hold_budget $bist_outputs

# RESET AND READY
set reset_inputs [get_ports rst_n]
set_input_delay {*}$core -max $top_register_budget $reset_inputs
set_input_delay {*}$core -min $hold_budget $reset_inputs
set status_outputs [get_ports ready]
set_output_delay {*}$core -max $top_register_budget $status_outputs
set_output_delay {*}$core -min -$hold_budget $status_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $top_register_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$core -max $top_register_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
