include = "signoff/channelizer.limits.toml"
design = "designs/channelizer.json"

[vars]
build = "build/channelizer"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/channelizer_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/channelizer_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channelizer_shift.sdc"]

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
name = ["sample_*"]
input_pct = [1.6, 60.0]

[[timing.port]]
name = ["metric_*"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["bist_*"]
input_pct = [1.6, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["rst_n"]
input_pct = [1.6, 60.0]

[[timing.port]]
name = ["ready"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[fault]]
name = "west_macro_unmirrored"
build = "python3 tests/faults/unmirror_delay_line.py"
command = "make floorplan-check"
says = "u_delay_line.u_macro: orientation R0, expected MY"
needs = ["build/channelizer/place.def"]
