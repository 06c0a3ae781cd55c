set core_period 833
set apb_period 10000

# CLOCKS
# The core clock and PCLK are asynchronous. Every path between them is a synchronizer
# input or held data, and each is bounded in the crossing constraints.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# BIST mode switches every memory to its collar, which runs March C- at speed.
set_case_analysis 1 [get_ports bist_mode]
# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/margins.sdc
source constraints/sram_derates.sdc
source constraints/cca_top_ports.sdc
source constraints/cca_top_crossings.sdc

# SCAN PORTS
# The tester drives and observes the scan ports only while shifting, where the shift mode
# times them at 10 ns. Here they would time a partition's first or last scan flop across
# the die to a north pin within one core cycle. With scan_en held at 0 every scan flop
# takes D, as the equivalence proofs with scan_en at 0 show, so scan_in reaches no
# register, and no one samples scan_out.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
