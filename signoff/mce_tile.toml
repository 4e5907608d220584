include = ["signoff/mce_tile.limits.toml", "signoff/mce_tile.$variant.toml"]
name = "mce_tile-$variant"
design = "designs/mce_tile.json"

# func or shift: the variants differ only in the mode and workload that set power and IR drop
[vars]
variant = "func"

[files]
synth = "build/mce_tile/1_synth.v"
odb = "build/mce_tile/6_final.odb"
gds = "build/mce_tile/6_final.gds"

# Every variant times all three modes
[[mode]]
name = "func"
sdc = ["constraints/mce_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mce_tile_capture.sdc"]

# Port budgets of the tile's registered boundary
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.638]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.638]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "stat_malformed"
output_ns = [0.0, 0.638]
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out"
output_ns = [0.0, 0.638]
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Merge-owned copy fields
[[allow]]
what = "constant_output"
names = ["out_copy[23]", "out_copy[22]", "out_copy[21]", "out_copy[20]", "out_copy[19]", "out_copy[18]", "out_copy[17]", "out_copy[16]", "out_copy[11]", "out_copy[10]", "out_copy[9]"]
reason = "the queue identifier and tile number are written by the copy merge in the top, so the tile drives them at zero"

# Tile alone: back-to-back headers with the row partner idle, grant patterns, resets
[[extra_bench]]
top = "mce_tile_tb"
files = ["tb/mce_tile_tb.sv"]
plusargs = ["+test=back_to_back", "+test=grant", "+test=directed", "+test=random +seed=2", "+test=random +seed=3", "+test=resets"]
