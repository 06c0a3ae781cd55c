kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.356
macro_mw.fakeram7_256x32 = 0.904
macro_mw.fakeregfile_64x64 = 1.017
macro_mw.fakeregfile_32x46 = 0.565

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 10727
