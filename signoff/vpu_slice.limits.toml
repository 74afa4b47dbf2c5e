# vpu_slice: the hardened slice, from the specification's targets
kind = "block"
kit = "asap7"
cells = 52000                    # twice the slice's estimate of 26,000

[limits]
ir_drop_pct = 1.5                # the slice's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline fixed at RTL freeze: 52% utilisation at 1:1.6, die 108.378 x 172.260 um
[[goal]]
figure = "die_area_um2"
max = 18670
