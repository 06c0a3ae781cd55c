include = ["signoff/cca_top.limits.toml", "signoff/cca_top_bumps.toml"]
design = "designs/cca_top_eco.json"
# The top reads the whole layout flat, about 125,000 cells with the
# partitions, so every tool gets three times its usual time.
patience = 3

[vars]
build = "build/cca_top"
abstracts = "build/abstracts"
eco_abstracts = "build/abstracts_eco"

[files]
synth = "$build/synth.v"
def = "build/cca_top_eco/final.def"
gds = "build/cca_top_eco/final.gds"

# FROZEN LAYOUT
# The top's own database is release 1.1's: only the detector inside it
# changed, so every kind of layout and all wiring are kept. Sign-off refuses
# this comparison while the two DEFs are equal (signoff/pending), and make
# eco-top-frozen compares them byte for byte instead.
[frozen]
start = "build/cca_top/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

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
lef = "$eco_abstracts/detector.lef"
gds = "build/detector_eco/final.gds"
lib = { slow = "$eco_abstracts/detector_ss.lib", typical = "$eco_abstracts/detector_tt.lib", fast = "$eco_abstracts/detector_ff.lib" }
report = "build/signoff/detector_eco/report.json"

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
reason = "read data bits 31:24 come from the ID register alone, since no other register is wider than 24 bits; these four bits are 0 in the ID 0xCCA70001, so they read 0 at every address"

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


