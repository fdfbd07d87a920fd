#!/usr/bin/env python3
# usage: layout_picture.py BOXES PNG TITLE  (run with $PYTHON_EXE, which has klayout)
# Draws the boxes that scripts/layout_boxes.tcl wrote, one colour per group.
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939", "#8c6d31", "#843c39"]

if len(sys.argv) != 4:
    sys.exit("usage: layout_picture.py BOXES PNG TITLE")
boxes_path, png_path, title = sys.argv[1:]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(title)
layers = {}
die = None
with open(boxes_path) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL: unparsed line: {line.strip()}")
        group = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        box = db.DBox(x0, y0, x1, y1)
        if group == "die":
            die = box
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(box)
if die is None or not layers:
    sys.exit("FAIL: no die or no instances in " + boxes_path)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, group in enumerate(sorted(layers, key=lambda name: (name != "macro", name))):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[group] + 1 if False else layout.get_info(layers[group]).layer}/0@{index + 1}"
    colour = 0x404040 if group == "macro" else int(PALETTE[number % len(PALETTE)][1:], 16)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = f"100/0@{index + 1}"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1000, 700)
print(f"wrote {png_path}: " + ", ".join(sorted(layers)))
