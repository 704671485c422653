#!/usr/bin/env python3
# Routed layout picture from a GDS

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--layers", default="30/0=#2ca02c,40/0=#d62728,50/0=#1f77b4",
                    help="GDS layer/datatype pairs to show with their colours")
parser.add_argument("--window", help="x0,y0,x1,y1 in um to draw instead of the whole cell")
args = parser.parse_args()

platform = os.environ.get("PLATFORM_DIR", "build/flow/platform/asap7")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds_file, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()

# Show the named layers only, filled solid in their colours
colours = {}
for item in args.layers.split(","):
    pair, colour = item.split("=")
    layer, datatype = (int(part) for part in pair.split("/"))
    colours[(layer, datatype)] = int(colour.lstrip("#"), 16)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    iterator.next()

box = view.cellview(index).cell.dbbox()
if args.window:
    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    box = db.DBox(x0, y0, x1, y1)
height = int(args.width * box.height() / box.width())
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.png_file, args.width, height)
print(f"route_png: wrote {args.png_file} ({args.width} x {height})")
