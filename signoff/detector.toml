include = "signoff/detector.limits.toml"
design = "designs/detector.json"

[vars]
build = "build/detector"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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

# FAULTS
# Each undoes one change of the functional ECO after release 1.1 in the RTL,
# and the bench must catch it.
[[fault]]
patch = "tests/faults/no_hangover.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/primary_punctured.patch"
fails = "bench"
