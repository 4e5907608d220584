# Tile GDS from the final DEF and the kit's cell layouts

import os
import sys

import pya

platform = os.environ["ASAP7_PLATFORM"]
definition, output = sys.argv[1], sys.argv[2]
top = "mce_tile"

# Read the DEF with the platform's layer map, naming every LEF by its full path.
# The technology file's own LEF path counts from the DEF's folder, which would drop the vias silently.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["TILE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(definition, options)

# Replace each cell's abstract with its layout from the kit
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Keep only the tile's own tree, and stop on any cell without a layout
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[:5]}")

# Count the vias on V1 to V6, so that a lost via layer stops the stage
counts = {}
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)):
    index = stream.find_layer(number, 0)
    counts[name] = 0
    shapes = stream.begin_shapes(stream.cell(top), index) if index is not None else None
    while shapes is not None and not shapes.at_end():
        counts[name] += 1
        shapes.next()
if min(counts[name] for name in ("V1", "V2", "V3", "V4")) == 0:
    sys.exit(f"gds: via layers missing from the stream: {counts}")
stream.write(output)
cells = sum(1 for _ in stream.cell(top).each_inst())
print(f"gds: {output}, {cells} instances in the top cell, via shapes {counts}")
