# Stream the top to GDS

import os
import re
import sys
import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2"))
sram = os.environ.get("SRAM_DIR", os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram"))
views = os.environ.get("PARTITION_VIEWS", "build/eoc_partition/views")
partition_gds = os.environ.get("PARTITION_GDS", "build/eoc_partition/final/eoc_partition.gds")
design = "tarazed_eoc"
final_dir = os.environ.get("FINAL_DIR", f"build/{design}/final")
def_file = os.environ.get("STREAM_DEF", f"{final_dir}/{design}.def")
gds_file = os.environ.get("STREAM_GDS", f"{final_dir}/{design}.gds")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
partition_master = "eoc_partition"

# Name the LEFs by absolute path
# A relative path would count from the DEF's folder, where a missing LEF
# costs only the vias, with a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.abspath(os.path.join(platform, "lef/sg13g2_tech.lef")),
    os.path.abspath(os.path.join(platform, "lef/sg13g2_stdcell.lef")),
    os.path.abspath(os.path.join(sram, f"lef/{sram_master}.lef")),
    os.path.abspath(os.path.join(views, f"{partition_master}.lef")),
]

# Read the DEF, keep its vias and empty the cells that the LEFs drew
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
print(f"stream: read {def_file}, {vias} via cells")
if vias == 0:
    sys.exit("stream: the DEF came without vias, so the LEFs were not found")

# Read the cells', memories' and partition's layouts into the emptied cells
if not os.path.exists(partition_gds):
    sys.exit(f"stream: no partition layout at {partition_gds}")
# A cell that two files hold (the partition carries the kit's cells too) is
# taken from the last file, whole, rather than drawn twice.
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in [os.path.join(platform, "gds/sg13g2_stdcell.gds"), os.path.join(sram, f"gds/{sram_master}.gds"), partition_gds]:
    layout.read(path, overwrite)
    print(f"stream: read {path}")

# Keep the design's tree alone
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# Check that every cell has a layout
# The memory's empty bit-cell placeholders are expected.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not placeholders.match(cell.name)]
for name in empty:
    print(f"stream: cell {name} has no layout")
partition = final.cell(partition_master)
if partition is None or partition.is_empty():
    print(f"stream: the partition {partition_master} has no layout")
    empty.append(partition_master)
if empty:
    sys.exit(1)

os.makedirs(os.path.dirname(gds_file), exist_ok=True)
final.write(gds_file)
print(f"stream: {gds_file}, {final.cells()} cells")
