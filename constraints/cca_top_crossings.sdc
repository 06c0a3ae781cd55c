# SYNCHRONIZER INPUTS
set core_synchronizers [get_pins {u_config_crossing.u_receiving_sync.stage1*/D u_bist_start_crossing.u_receiving_sync.stage1*/D u_apb_reset_sync.stage1*/D}]
set apb_synchronizers [get_pins {u_config_crossing.u_sending_sync.stage1*/D u_bist_start_crossing.u_sending_sync.stage1*/D u_status_crossing.u_flag_sync.stage1*/D}]
# The configuration and BIST start requests, and the synchronized APB reset that clears the
# aligner's sets together with the core reset, reach their first stages within one core
# period, which leaves each synchronizer its full settling time.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to $core_synchronizers
# The acknowledges and the status flags reach their first stages in PCLK within the same
# bound, one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $apb_synchronizers
# No hold check into a first stage, because the two clocks have no fixed phase and the
# synchronizer takes any arrival.
set_false_path -hold -to [concat $core_synchronizers $apb_synchronizers]

# HELD CONFIGURATION
set held_configuration [get_pins u_config_crossing.held*/CLK]
set core_configuration [get_pins u_config_crossing.core_values*/D]
# The configuration word is held in PCLK from the start of a transfer until its
# acknowledge, and the core loads it only after the request has passed its synchronizer,
# at least two core cycles later. One core period bounds the path.
set_max_delay -ignore_clock_latency $core_period -from $held_configuration -to $core_configuration
# No hold check, because the held word does not change around the capturing edge.
set_false_path -hold -from $held_configuration -to $core_configuration

# HELD BIST FAIL BITS
set held_fail [get_pins u_status_crossing.held_fail*/CLK]
set status_fail [get_pins u_status_crossing.status_fail*/D]
# The fail bits load as BIST done rises and hold while it stays high. The APB side loads
# them only after done has passed its synchronizer, at least two PCLK cycles later, so
# one core period bounds the path.
set_max_delay -ignore_clock_latency $core_period -from $held_fail -to $status_fail
# No hold check, because the held bits do not change around the capturing edge.
set_false_path -hold -from $held_fail -to $status_fail

# SCAN LOCKUP LATCHES
# A top chain passes from PCLK flops to clk flops through a lockup latch, which exists
# once the chains are stitched. The path shifts only in the shift mode, where one tester
# clock drives both domains.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  # Outside shift the chain carries no data across the latch, so one core period bounds it.
  set_max_delay -ignore_clock_latency $core_period -through $lockup_outputs
  # No hold check outside shift, since the clocks have no fixed phase there.
  set_false_path -hold -through $lockup_outputs
}
