# mce_tile: the hardened tile, placed eight times in mce_top
kind = "block"
kit = "asap7"

# planned 25,000 cells; the ceiling is twice that
cells = 50000

# functional clock: 1.125 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# shift and capture at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# the tile's share of the 3% drop at 1.25 times measured power: 0.6 + 1.8 = 2.4 = 3 / 1.25
[limits]
ir_drop_pct = 0.6

# tiles route M1 to M6, grid included
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline fixed at RTL freeze: 54% routed utilization at 1:1.1 gives a 67.446 x 74.250 um die
[[goal]]
figure = "die_area_um2"
max = 5008
