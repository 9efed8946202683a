"""Draws the boxes that picture.tcl writes into a PNG, one color per unit."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = [
    ("sram", 0x9a9a9a),
    ("u_fh_rx", 0xd62728),
    ("u_route_fifo", 0xff7f0e),
    ("u_history", 0xbcbd22),
    ("u_rate_loop", 0x2ca02c),
    ("u_farrow", 0x1f77b4),
    ("u_xbar", 0x9467bd),
    ("u_out_fifo", 0x17becf),
    ("u_air_tx", 0x17becf),
    ("u_regs", 0xe377c2),
    ("u_monitor", 0x8c564b),
    ("u_reset_ctrl", 0x8c564b),
    ("", 0x404040),
]
OUTLINE = 100

boxes_file, png_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
top = layout.create_cell("placed")
layers = [layout.layer(index + 1, 0) for index in range(len(COLORS))]

for line in open(boxes_file):
    name, *numbers = line.split()
    if name == "dbu":
        layout.dbu = 1.0 / int(numbers[0])
        continue
    box = db.Box(*(int(value) for value in numbers))
    if name == "die":
        top.shapes(layout.layer(OUTLINE, 0)).insert(box)
        continue
    unit = re.sub(r"_[0-9ab]$", "", name)
    for index, (prefix, _) in enumerate(COLORS):
        if unit.startswith(prefix):
            top.shapes(layers[index]).insert(box)
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (prefix, color) in enumerate(COLORS):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.fill_color = color
    node.frame_color = color
    # SRAMs are drawn hollow so that the cells at their pins stay visible
    node.dither_pattern = 1 if prefix == "sram" else 0
    view.insert_layer(view.end_layers(), node)
outline = lay.LayerPropertiesNode()
outline.source = f"{OUTLINE}/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 680)
