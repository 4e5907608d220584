# Layout picture of the placed top

import os
import sys

import klayout.db as db
import klayout.lay as lay

build, output = sys.argv[1], sys.argv[2]
lefs = [os.path.abspath(lef) for lef in sys.argv[3:]]

# Read the placed DEF with the technology, cell and tile LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = lay.LayoutView()
view.load_layout(f"{build}/3_2_place.def", options, True)
view.max_hier()

# Drop the die's own outline so that only cells and tiles fill the outline layer
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        layout.top_cell().shapes(index).clear()

# Show cell and tile outlines, the pins and the M9 mesh
shown = {"OUTLINE", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"}
colours = {"OUTLINE": 0x3060c0, "M4.PIN": 0xe04040, "M5.PIN": 0x20a020, "M6.PIN": 0xe08020,
           "M7.PIN": 0x20a020, "M9": 0x909090}
iterator = view.begin_layers()
while not iterator.at_end():
    current = iterator.current()
    layer = view.cellview(current.cellview()).layout().get_info(current.layer_index())
    node = current.dup()
    name = layer.name or f"{layer.layer}/{layer.datatype}"
    node.visible = name in shown
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        node.width = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(output, 520, 920)
print(f"picture: wrote {output} ({os.path.getsize(output) // 1024} kB)")
