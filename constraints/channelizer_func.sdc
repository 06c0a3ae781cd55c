set core_period 833

# CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# MODE
# Functional mode keeps every memory on its datapath.
set_case_analysis 0 [get_ports bist_mode]
# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/margins.sdc
source constraints/sram_derates.sdc
source constraints/channelizer_ports.sdc
