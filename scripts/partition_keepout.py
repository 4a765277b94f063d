# Top shapes on the lower metals inside a partition's outline

import sys

import klayout.db as db

# Metal1, Via1, Metal2, Via2 and Metal3, every datatype
KEEPOUT_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3"}


def main():
    if len(sys.argv) < 3 or sys.argv[3:] not in ([], ["--break"]):
        print("keepout: FAIL usage: partition_keepout.py GDS PARTITION_CELL [--break]")
        return 1
    gds, partition_name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    partition = layout.cell(partition_name)
    if partition is None:
        print(f"keepout: FAIL no cell {partition_name} in {gds}")
        return 1

    # Find the partitions' outlines
    placements = [inst for inst in top.each_inst() if inst.cell_index == partition.cell_index()]
    if not placements:
        print(f"keepout: FAIL no instance of {partition_name} in {top.name}")
        return 1
    outlines = [inst.dbbox() for inst in placements]
    print(f"keepout: {len(outlines)} instances of {partition_name} in {top.name}")

    # Spoil the layout on request, to show that the check catches it
    if "--break" in sys.argv:
        box = outlines[0]
        spoiled = db.DBox(box.left + 100.0, box.top - 2.0, box.left + 101.0, box.top - 1.8)
        top.shapes(layout.layer(30, 0)).insert(spoiled)
        print(f"keepout: a Metal3 shape added at {spoiled} on purpose")

    # Collect the top's own shapes inside each outline, beyond the partition's pins
    # A top wire that ends on a partition pin overlaps the pin's shape, which
    # lies just inside the outline; that overlap is the connection itself.
    found = []
    checked = 0
    for info in layout.layer_infos():
        if info.layer not in KEEPOUT_LAYERS:
            continue
        index = layout.find_layer(info)
        pin_index = layout.find_layer(info.layer, 2)
        pins = db.Region(partition.shapes(pin_index)) if pin_index is not None else db.Region()
        for inst, outline in zip(placements, outlines):
            shapes = top.begin_shapes_rec_overlapping(index, outline)
            shapes.unselect_cells([partition.cell_index()])
            own = db.Region(shapes)
            checked += own.count()
            inside = own & db.Region(outline.to_itype(layout.dbu))
            inside -= pins.transformed(inst.cplx_trans)
            for polygon in inside.each_merged():
                found.append((KEEPOUT_LAYERS[info.layer], info.datatype, polygon.bbox().to_dtype(layout.dbu)))

    print(f"keepout: {checked} top shapes on Metal1 to Metal3 overlap a partition's outline")
    if found:
        for layer, datatype, box in found[:10]:
            print(f"keepout:   {layer} ({datatype}) at {box}")
        print(f"keepout: FAIL {len(found)} top shapes on Metal1 to Metal3 inside a partition's outline")
        return 1
    print("keepout: PASS no top shape on Metal1 to Metal3 inside a partition's outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
