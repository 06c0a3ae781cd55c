set core_period 833

# CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# MODE
# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/margins.sdc
source constraints/detector_ports.sdc
