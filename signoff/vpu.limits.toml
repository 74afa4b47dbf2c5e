# vpu: the pool's top level, from the specification's targets
kind = "block"
kit = "asap7"
cells = 32000                    # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.5                # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["store_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and store latency
[[goal]]
figure = "bench_fma_per_cycle"
min = 6.0

[[goal]]
figure = "bench_max_store_latency_cycles"
max = 13

# Outline fixed at RTL freeze: four slices in a row, channels and bands, die 454.140 x 228.690 um
[[goal]]
figure = "die_area_um2"
max = 103860
