#!/usr/bin/env python3
# Placement picture by unit

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--highlight", help="instance name prefix drawn in red, such as eco1_")
parser.add_argument("--highlight-names", help="file of instance names drawn in red, one a line (# starts a comment)")
parser.add_argument("--margin", type=float, help="zoom on the highlighted cells with this margin in um")
parser.add_argument("--grey", action="store_true", help="draw every cell but the highlighted ones in grey")
args = parser.parse_args()

platform = os.environ.get("PLATFORM_DIR", "build/flow/platform/asap7")

# Sizes of every master from the LEF views
sizes = {}
lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += sorted(glob.glob(f"{platform}/lef/fake*.lef")) + args.lef
for path in lefs:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Names to mark from a list
marked = set()
if args.highlight_names:
    for line in open(args.highlight_names):
        if line.strip() and not line.startswith("#"):
            marked.add(line.split()[0])

# Read the die and the placed components
print(f"layout_png: reading {args.def_file}")
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

# Group named registers by the unit that holds them, and the flat logic apart
groups = ["highlight", "macro", "u_correlator", "u_peak_fit", "u_interp", "u_pilot", "u_capture",
          "u_acquisition", "u_loop", "u_status", "u_config", "u_input_stage", "u_output_stage",
          "u_deskew", "u_tune", "logic"]
colours = ["#ff0000", "#404040", "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd",
           "#1f77b4", "#ff7f0e", "#9467bd", "#8c564b", "#2ca02c", "#d62728",
           "#e377c2", "#17becf", "#c8c8c8"]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(groups)}
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
counts = dict.fromkeys(groups, 0)
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("N", "S", "FN", "FS"):
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    else:
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + height, int(y) / units + width)
    if (args.highlight and name.startswith(args.highlight)) or name in marked:
        group = "highlight"
        highlighted = box if not counts["highlight"] else highlighted + box
    elif master.startswith(("fake", "trb_part")):
        group = "macro"
    elif args.grey:
        group = "logic"
    else:
        group = next((g for g in groups[2:-1] if name.replace("\\", "").startswith(g)), "logic")
    counts[group] += 1
    top.shapes(layers[group]).insert(box)
print("layout_png: " + ", ".join(f"{g} {n}" for g, n in counts.items() if n))

# Draw each group in its own colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, name in enumerate(groups + ["outline"]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1 if name != 'outline' else 100}/0"
    colour = int((colours[index] if name != "outline" else "#000000")[1:], 16)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name != "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))

# Zoom on the highlighted cells
if args.margin is not None:
    if not counts["highlight"]:
        raise SystemExit(f"layout_png: no instance starts with {args.highlight}")
    area = highlighted.enlarged(args.margin, args.margin)
    height = int(args.width * area.height() / area.width())
    view.zoom_box(area)
view.save_image(args.png_file, args.width, height)
print(f"layout_png: wrote {args.png_file} ({args.width} x {height})")
