kind = "block"
kit = "asap7"
cells = 30000                  # twice the top level's own estimate of 15,000

[limits]
ir_drop_pct = 2.0              # share of the 3% static drop, with 1.0 in esch_slice

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 2.5

[timing]

# core_clk 900 MHz at SS, ts_clk 156.25 MHz, scan shift 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ts_clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets as a share of the core_clk period
[[timing.port]]
name = ["pb*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["pause*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["cfg*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["meta*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, lowest of the four slices
[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.0

# 2:1 block outline, 596.16 x 301.59 um
[[goal]]
figure = "die_area_um2"
max = 179800
