# Renders a placed or routed top from the DEF and marks that flow/top/figure.tcl writes,
# and generates the layout pictures under runs/ (top-figure in flow/top/top.mk).
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, marks_path, lefs_path, png_path = sys.argv[1:5]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = open(lefs_path).read().split()
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(def_path, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# the die outline of the top cell would cover the band, so only the cells keep theirs
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).name == "OUTLINE":
        top.shapes(layer_index).clear()

# marks, drawn over the layout with a margin so that single cells stay visible
colors = {"macro": 0x9aa7b8, "cell": 0xb0b0b0, "load_mux": 0x1f77b4, "lane": 0xd62728, "clock_tree": 0x2ca02c, "hold": 0xff7f0e}
margin = 0.4
for number, (group, color) in enumerate(colors.items()):
    layer = layout.layer(db.LayerInfo(1000 + number, 0, group))
    for line in open(marks_path):
        name, *box = line.split()
        if name != group:
            continue
        x0, y0, x1, y1 = (float(value) for value in box)
        grow = 0 if group in ("macro", "cell") else margin
        top.shapes(layer).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

view.clear_layers()
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if info.name == "macro":
        properties.fill_color = colors["macro"]
        properties.frame_color = 0x333333
        properties.dither_pattern = 5
    elif info.name in colors:
        properties.fill_color = colors[info.name]
        properties.frame_color = colors[info.name]
        properties.dither_pattern = 0
    elif info.name == "OUTLINE":
        properties.fill_color = 0x777777
        properties.frame_color = 0x777777
        properties.dither_pattern = 0
    else:
        properties.visible = False
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 3000, 800)
print(f"figure: {png_path}")
