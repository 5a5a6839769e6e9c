# Rebec-PRS sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 160000                     # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_128x64 = 1.5 }

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets

[[timing.port]]
name = "fft_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.276]

[[timing.port]]
name = "pt_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "est_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "test_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: one beat every 4/L cycles, a 272-PRB symbol in 3,264 cycles at L = 4

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "lane_symbol_cycles"
value = "bench_symbol_cycles * bench_lanes"
max = 13056

# Outline, fixed at RTL freeze: (cell area + macro area) / 0.63 starting
# utilization, die 1.5:1 with the long side east-west

[[goal]]
figure = "die_area_um2"
min = 64600
max = 65300
