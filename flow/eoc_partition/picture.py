# Picture of the placed partition

import os
import re
import tempfile
import klayout.db as db
import klayout.lay as lay

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2"))
sram = os.environ.get("SRAM_DIR", os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram"))
def_file = os.environ.get("PICTURE_DEF", "build/eoc_partition/pnr/5_place.def")
image_file = os.environ.get("PICTURE_PNG", "doc/images/eoc_partition_placed.png")
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# Read cell sizes from the LEFs
sizes = {}
for lef in (f"{platform}/lef/sg13g2_stdcell.lef", f"{sram}/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"):
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))

# Read the die, placed cells, pins and TopMetal1 stripes from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
placed = re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
pin_shapes = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins)
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
stripes = re.findall(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special.group(0) if special else "")

# Draw each kind on a layer of its own
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = ["die", "cells", "memories", "stripes", "pins"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
canvas.shapes(layers["die"]).insert(box(*die))
for master, x, y, orient in placed:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x, y = float(x) / units, float(y) / units
    kind = "memories" if master.startswith("RM_IHPSG13") else "cells"
    canvas.shapes(layers[kind]).insert(box(x, y, x + w, y + h))
for x1, y1, x2, y2, x, y in pin_shapes:
    x, y = float(x) / units, float(y) / units
    canvas.shapes(layers["pins"]).insert(box(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
for stripe_width, x1, y1, x2, y2 in stripes:
    half = float(stripe_width) / units / 2
    x1, y1 = float(x1) / units, float(y1) / units
    x2 = x1 if x2 == "*" else float(x2) / units
    y2 = y1 if y2 == "*" else float(y2) / units
    canvas.shapes(layers["stripes"]).insert(box(x1 - half, y1 - half, x2 + half, y2 + half))

# Render through a scratch file, which the view loads with its own layer list
styles = {"die": 0x000000, "cells": 0x3a6fb0, "memories": 0x8c8c8c, "stripes": 0xd08a2c, "pins": 0xc0392b}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
with tempfile.TemporaryDirectory() as scratch:
    picture.write(os.path.join(scratch, "picture.oas"))
    view.load_layout(os.path.join(scratch, "picture.oas"), True)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = kinds[properties.source_layer]
    properties.fill_color = styles[kind]
    properties.frame_color = styles[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.transparent = kind == "stripes"
    node.next()
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
os.makedirs(os.path.dirname(image_file), exist_ok=True)
view.save_image(image_file, width, height)
print(f"picture: {image_file} {width} x {height}, {len(placed)} instances")
