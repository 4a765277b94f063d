# Picture of the placed top

import os
import re
import klayout.db as db
import klayout.lay as lay

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/ihp-sg13g2")
sram_dir = os.environ.get("SRAM_DIR", f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram")
views = os.environ.get("PARTITION_VIEWS", "build/eoc_partition/views")

# Read the placed design with its instance names
options = db.LoadLayoutOptions()
config = options.lefdef_config
lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{sram_dir}/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{views}/eoc_partition.lef",
]
config.lef_files = lef_files
# Read only these LEF files: the DEF's folder also holds the layout stages'
# copy of the partition's abstract, which names the same macro again
config.read_lef_with_def = False
config.instance_property_name = "name"
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_via_geometry = False
options.lefdef_config = config
placed = db.Layout()
placed.read(os.environ["PICTURE_DEF"], options)
top = placed.top_cell()

# Take each cell's outline from its LEF size
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = db.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# Colour each unit, the gates without names as plain logic
units = [
    ("partition", r"^u_part\d$", "#d9d9d9"),
    ("memory", r"\.u_macro$", "#606060"),
    ("receiver 0", r"^u_rx0\.", "#1f77b4"),
    ("receiver 1", r"^u_rx1\.", "#17becf"),
    ("receiver 2", r"^u_rx2\.", "#2ca02c"),
    ("receiver 3", r"^u_rx3\.", "#98df8a"),
    ("merge and packer", r"^u_(merge|packer)\.", "#d62728"),
    ("frame FIFO", r"^u_frame_fifo\.", "#9467bd"),
    ("registers and counters", r"^u_(regs|counters)\.", "#ff7f0e"),
    ("time stamp", r"^u_ts_", "#8c564b"),
    ("logic", r"", "#e8d9a8"),
]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("tarazed_eoc")
layers = [picture.layer(index, 0) for index in range(len(units))]
outline = picture.layer(len(units), 0)
canvas.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    name = str(instance.property("name") or "")
    for layer, (label, pattern, colour) in zip(layers, units):
        if re.search(pattern, name):
            canvas.shapes(layer).insert(sizes[instance.cell.name].transformed(instance.trans))
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, (label, pattern, colour) in zip(layers, units):
    properties = lay.LayerProperties()
    properties.source = f"{units.index((label, pattern, colour))}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerProperties()
frame.source = f"{len(units)}/0"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_box(canvas.dbbox())
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
box = canvas.dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"picture: {os.environ['PICTURE_PNG']}, {width} x {height} pixels")
