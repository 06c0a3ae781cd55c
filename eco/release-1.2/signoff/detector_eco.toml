include = "signoff/detector.limits.toml"
design = "designs/detector_eco.json"

[vars]
build = "build/detector_eco"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# FROZEN LAYOUT
# The ECO adds cells in free sites and routes their nets, so the base layers
# and the wires change. Everything that stood keeps its place, and the clock
# tree keeps its cells and places; its only new sinks are the new registers.
[frozen]
start = "build/detector/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_state.g_subchannel*.hangover_bit*", "u_packet.fresh*", "u_config.changed*", "u_config.fresh*"]
reason = "the new registers of the ECO are new sinks of the clock tree"

[[mode]]
name = "func"
sdc = ["constraints/detector_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/detector_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/detector_shift.sdc"]

# The detector holds no memory, but its bench is the top's, whose channelizers do.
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

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["metric0_*", "metric1_*", "metric2_*", "metric3_*"]
input_pct = [1.6, 70.0]

[[timing.port]]
name = ["cfg_*", "rst_n"]
input_pct = [1.6, 60.0]

[[timing.port]]
name = ["cca_*", "align_error"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# ECO TARGETS
# Set from the patch as written, before its layout (the specification's
# section "Functional ECO after release 1.1").
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 340

# FAULTS
# Each undoes one change of the ECO in the patched copy, and the bench must
# catch it.
[[fault]]
patch = "eco/faults/no_hangover.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/primary_punctured.patch"
fails = "bench"
