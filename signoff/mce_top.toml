include = ["signoff/mce_top.limits.toml", "signoff/mce_top.$variant.toml", "signoff/mce_top.bumps.toml"]
name = "mce_top-$variant"
design = "design.json"

# Eight tiles and 178,018 placed cells as sign-off counts them (run N: 41,186 in the top and 17,104 in each tile): every tool gets three times its usual time
patience = 3

# Test clocks of fixed phase: shift staggers them by quarter periods, capture aligns them
related_clocks = [["clk_core", "clk_reg", "clk_shift_1", "clk_shift_2", "clk_shift_3"]]

# func or shift: the variants differ only in the mode and workload that set power and IR drop
[vars]
tile_model = "build/mce_tile/mce_tile_model.v"
variant = "func"

[files]
synth = "build/mce_top/1_synth.v"
odb = "build/mce_top/6_final.odb"
gds = "build/mce_top/6_final.gds"

# Every variant times all three modes
[[mode]]
name = "func"
sdc = ["constraints/mce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mce_top_capture.sdc"]

# Hardened tile, placed eight times
[[macro]]
name = "mce_tile"
lef = "build/mce_tile/mce_tile.lef"
gds = "build/mce_tile/6_final.gds"
lib = { slow = "build/mce_tile/mce_tile_slow.lib", fast = "build/mce_tile/mce_tile_fast.lib", typical = "build/mce_tile/mce_tile_typical.lib" }
# The tile is simulated as its routed netlist, whose scan chains the top's chains pass through; its RTL has none.
# Checks without a layout (CI) take the RTL instead: -D tile_model=rtl/tile/*.sv
model = ["rtl/mce_pkg.sv", "rtl/lib/mce_clock_gate.sv", "$tile_model"]
# Each variant counts the tiles' power from the tile's run of the same variant
report = "build/signoff/mce_tile-$variant/report.json"

# Clock, reset and test ports
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["capture"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Data ports in the test modes keep their functional budgets
[[timing.port]]
name = "pl*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "qm*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Bump feed points: the committed copy must equal the one made from the current grid
[[rebuilt]]
committed = "signoff/mce_top.bumps.toml"
built = "build/mce_top/bumps.toml"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after global placement with their lockup latches (scan_entry_latch_*, scan_exit_latch_*) and the scan-only flops (scan_only_flop_*, D tied low by scan_only_tie_*) that end each head segment into a group 2 or group 3 tile; the stitch also wires the tiles' scan inputs (u_tile_*/scan_in), tied low in the synthesized netlist, to the entry lockup latches. With scan_en at 0 a tile's scan inputs reach only the SI pins of its scan flops, which scan_en deselects, as the tile's own equiv and rtl checks prove on its netlist, so the top compares with them held at 0 as well"

# Lockup latches between phase groups
[[allow]]
what = "latch"
names = ["scan_entry_latch_*", "scan_exit_latch_*"]
reason = "each top chain enters and leaves its tile's phase group through a lockup latch, as the specification's scan section tabulates"

# Register handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_port.request_level*"]
reason = "four-phase request level, into a two-flop synchroniser on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_access.acknowledge_level*"]
reason = "four-phase acknowledge level, into a two-flop synchroniser on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_port.held_*"]
reason = "the command is held from the request's rise until the acknowledge falls, and the core samples it only when the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_access.read_data*"]
reason = "the read result is held from the end of the access, and the port samples it only when the synchronised acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous outside resets, each into its domain's two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset bypass drives the registers straight from the pin, which the tester holds high in shift and drives on its clock in capture"

# Test mode
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set by the test controller before any clock runs and held for the whole mode"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["qm0_copy[10]", "qm0_copy[9]", "qm1_copy[10]", "qm1_copy[9]", "qm2_copy[10]", "qm2_copy[9]", "qm3_copy[10]", "qm3_copy[9]"]
reason = "link k carries only tiles k and 4+k, so bits 10:9 of the tile number in its copies always equal k"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]", "reg_wdata[19]", "reg_wdata[18]", "reg_wdata[17]", "reg_wdata[16]", "reg_wdata[15]", "reg_wdata[14]", "reg_wdata[13]", "reg_wdata[12]", "reg_wdata[11]", "reg_wdata[10]", "reg_wdata[9]"]
reason = "only a port map entry stores write data, in bits 8:0; counters clear on any write and other addresses ignore it"

# Faults
[[fault]]
patch = "tests/faults/scan_en_outside_shift.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/scan_en_in_functional_mode.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/scan_en_at_register_edge.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/merge_credit_next_cycle.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/allocator_start_after_single_grant.patch"
fails = "bench:run/test=latency"
