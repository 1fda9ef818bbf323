kind = "block"
kit = "asap7"
cells = 100000                 # twice the slice's corrected estimate of 50,000 at synthesis

[limits]
ir_drop_pct = 1.0              # share of the 3% static drop, with 2.0 in esch

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.6
fakeram_256x64 = 1.2
fakeregfile_64x64 = 0.5

[timing]

# core_clk 900 MHz at SS, scan shift 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput of one slice
[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.0

# outline at 52% utilization, 267.84 x 111.51 um
[[goal]]
figure = "die_area_um2"
max = 29870
