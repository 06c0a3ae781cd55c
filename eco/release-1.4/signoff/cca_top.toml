include = ["signoff/cca_top.limits.toml", "signoff/cca_top_bumps.toml"]
design = "design.json"
# The top reads the whole layout flat, about 125,000 cells with the
# partitions, so every tool gets three times its usual time.
patience = 3

[vars]
build = "build/cca_top_eco"
abstracts = "build/abstracts_eco"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# FROZEN LAYOUT
# The metal-only change on release 1.3's routed top joins spare cells to the
# read data of the ID register, and repairs what it breaks with spare cells
# as buffers. Every cell, fill included, keeps its master and place, and the
# clock tree keeps its cells, places and sinks. The netlist and the logic are
# left out because a spare that joins the logic adds connections and changes
# a function, and the metal layers because the touched nets are routed again.
[frozen]
start = "build/cca_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: spare cells join the logic, and only the nets that it touched are routed again"

# ECO TARGETS
# Set from the change as planned, before its layout (the specification's
# section "Metal-only ECO").
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

[[mode]]
name = "func"
sdc = ["constraints/cca_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cca_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cca_top_shift.sdc"]

[[macro]]
name = "channelizer"
lef = "$abstracts/channelizer.lef"
gds = "build/channelizer/final.gds"
lib = { slow = "$abstracts/channelizer_ss.lib", typical = "$abstracts/channelizer_tt.lib", fast = "$abstracts/channelizer_ff.lib" }

[[macro]]
name = "detector"
lef = "$abstracts/detector.lef"
gds = "build/detector_eco/final.gds"
lib = { slow = "$abstracts/detector_ss.lib", typical = "$abstracts/detector_tt.lib", fast = "$abstracts/detector_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/sram/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in layout; the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a top chain passes from its PCLK flops to its clk flops through a lockup latch, open while PCLK is low, so that shift has no hold race"

[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]"]
reason = "read data bits 31:24 come from the ID register alone, since no other register is wider than 24 bits; these four bits are 0 in the ID 0xCCA70002, so they read 0 at every address"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register is wider than 22 bits (POWER_FLOOR and ED_THRESHOLD hold bits 21:0), so write data bits 31:22 are ignored, as the interface's register map gives"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channelizer*.scan_in", "u_detector.scan_in"]
modes = ["func", "bist"]
reason = "scan_in reaches a partition's chains only while scan_en is 1; func and bist hold scan_en at 0, so every scan flop takes D and no scan input is sampled, and the SDC leaves scan_in untimed there"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request*", "u_bist_start_crossing.request*"]
reason = "the configuration and BIST start requests enter clk each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge*", "u_config_crossing.wanted*", "u_bist_start_crossing.acknowledge*"]
reason = "the acknowledges and the core's request for the configuration enter PCLK each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.flags*"]
reason = "the core status and BIST flags, registered in clk, enter PCLK each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held*"]
reason = "the configuration word is held in PCLK during a transfer, and clk loads it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_fail*"]
reason = "the BIST fail bits are held in clk while done is high, and PCLK loads them through a clock gate enabled by the synchronized done flag"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset reaches only a two-flop synchronizer in its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["bist"]
reason = "scan is off in BIST mode, so each reset reaches only its synchronizer, as in the functional mode"

[[timing.port]]
name = ["rx*"]
modes = ["shift"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["cca_*"]
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_*", "bist_mode"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# FAULTS
# The ID's part of the change after release 1.3, undone in the RTL, must fail
# the top bench.
[[fault]]
patch = "tests/faults/id_revision.patch"
fails = "bench"
