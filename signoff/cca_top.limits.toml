kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "pclk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["rx*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["cca_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 160

[[goal]]
figure = "bench_sample_interval_cycles"
max = 3

[[goal]]
figure = "bench_max_bist_cycles"
max = 49999

[[goal]]
figure = "die_area_um2"
max = 85767
