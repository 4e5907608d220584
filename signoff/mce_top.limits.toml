# mce_top: top logic and eight mce_tile partitions
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; the ceiling is twice that
cells = 28000

# clk_reg to clk_core crossings and asynchronous resets: one core period
[timing]
max_delay_ns = 0.888

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# shift and capture at 200 MHz: clk_core, clk_reg and clk_shift_1 to clk_shift_3
[[timing.clock]]
name = "clk_*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# parser links: 355 ps outside, both directions
[[timing.port]]
name = "pl*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# queue-manager links: 445 ps outside, both directions
[[timing.port]]
name = "qm*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the top's share of the 3% drop at 1.25 times measured power
[limits]
ir_drop_pct = 1.8

# top signals up to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput: two headers in and four copies out per cycle
[[goal]]
figure = "bench_copies_per_kcycle"
min = 4000

[[goal]]
figure = "bench_headers_per_kcycle"
min = 2000

# first copy within 12 cycles of acceptance, without contention
[[goal]]
figure = "bench_first_copy_latency_cycles"
max = 12

# outline fixed at RTL freeze: two columns of four tiles around the spine, 189.648 x 333.720 um die
[[goal]]
figure = "die_area_um2"
max = 63290
