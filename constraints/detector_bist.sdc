set core_period 833

# CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# MODE
# The detector has no memory, so BIST mode differs from the functional mode only at the
# top. Scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source constraints/margins.sdc
source constraints/detector_ports.sdc
