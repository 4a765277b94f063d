# Picture of the routed partition

import os
import tempfile
import klayout.db as db
import klayout.lay as lay

gds_file = os.environ.get("PICTURE_GDS", "build/eoc_partition/final/eoc_partition.gds")
image_file = os.environ.get("PICTURE_PNG", "doc/images/eoc_partition_routed.png")
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Draw the die, the memories and the top cell's own wiring, lowest layer first
styles = [
    ("die", None, 0x000000),
    ("memories", None, 0xd0d0d0),
    ("Metal2", 10, 0x3a6fb0),
    ("Metal3", 30, 0x2e9c5a),
    ("Metal4", 50, 0xc0392b),
    ("Metal5", 67, 0x8e44ad),
    ("TopMetal1", 126, 0xd08a2c),
]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
die = top.bbox()

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
targets = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(styles)}
canvas.shapes(targets["die"]).insert(die)
for instance in top.each_inst():
    if instance.cell.name == sram_master:
        canvas.shapes(targets["memories"]).insert(instance.bbox())
for name, number, _ in styles:
    if number is None:
        continue
    source = layout.find_layer(number, 0)
    if source is not None:
        canvas.shapes(targets[name]).insert(top.shapes(source))

# Render through a scratch file, which the view loads with its own layer list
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
    name, _, color = styles[properties.source_layer]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    properties.transparent = name == "TopMetal1"
    node.next()
view.max_hier()
view.zoom_fit()
height = int(width * die.height() / die.width())
os.makedirs(os.path.dirname(image_file), exist_ok=True)
view.save_image(image_file, width, height)
print(f"picture: {image_file} {width} x {height}, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")
