include = "signoff/detector.limits.toml"
design = "designs/detector.json"

[vars]
build = "build/detector_eco"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# FROZEN LAYOUT
# The metal-only change on release 1.3's routed detector joins spare cells to
# the logic and routes the nets that it touched, so every cell, fill
# included, keeps its master and place, and the clock tree keeps its cells,
# places and sinks. The netlist and the logic are left out because a spare
# that joins the logic adds connections and changes a function, and the
# metal layers because the touched nets are routed again.
[frozen]
start = "build/detector/final.def"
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
max = 10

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

# DETECTOR SIMULATION
# The detector's own bench at its ports, whose cases reach what the top's
# ports can't: frames before the first configuration and dropped cycles.
# It counts for coverage and mutants beside the top bench.
[[extra_bench]]
top = "detector_tb"
files = ["rtl/clock_gate.sv", "rtl/channel_state.sv", "rtl/detector_config.sv", "rtl/energy_detect.sv",
  "rtl/metric_align.sv", "rtl/pipelined_square.sv", "rtl/packet_detect.sv", "rtl/detector.sv",
  "tb/detector_verdict.sv", "tb/detector_tb.sv"]

# FAULTS
# The first two undo the functional change after release 1.1, and the third
# undoes the detector's part of the change after release 1.3. The benches
# must catch each.
[[fault]]
patch = "tests/faults/no_hangover.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/primary_punctured.patch"
fails = "bench"

# The top's ports can't show this change, since the top configures the
# detector before its first metric, so the detector simulation must catch it.
[[fault]]
patch = "tests/faults/state_before_configuration.patch"
command = "make detector-sim"
says = "DETECTOR SIM FAIL"
