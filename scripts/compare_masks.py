# Layer-by-layer XOR of two GDS files; a metal-only change may differ on mcon, met1 to met4 and the vias between

import sys

import klayout.db as db

# sky130 GDS layer names for the report
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2", (70, 20): "met3",
    (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm",
    (95, 20): "npc", (78, 44): "hvtp", (81, 4): "areaid.sc", (235, 4): "prBoundary",
}


def may_change(layer, datatype):
    """mcon and met1 to met4 with their vias, pins and labels; li1 (67/20) and via4 (71/44) stay."""
    if layer == 67:
        return datatype == 44
    if layer == 71:
        return datatype != 44
    return layer in (68, 69, 70)


def main():
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # References of library cells (sky130_*) in the two top cells, which hold every cell's type, place and
    # orientation; the other references are the router's vias, which belong to the metal
    tops = [before.top_cell(), after.top_cell()]
    placements = []
    for layout, top in zip((before, after), tops):
        placements.append(sorted((layout.cell(instance.cell_index).name, str(instance.trans))
                                 for instance in top.each_inst()
                                 if layout.cell(instance.cell_index).name.startswith("sky130_")))
    lines = []
    failed = 0
    if placements[0] != placements[1]:
        changed = len(set(placements[0]) ^ set(placements[1]))
        lines.append(f"FAIL cell references differ: {changed} placements in one file only")
        failed += 1
    else:
        lines.append(f"cells: {len(placements[0])} references, identical")

    store = db.DeepShapeStore()
    for (layer, datatype), (index_before, index_after) in sorted(layers.items()):
        region_before = db.Region(tops[0].begin_shapes_rec(index_before), store) if index_before is not None \
            else db.Region()
        region_after = db.Region(tops[1].begin_shapes_rec(index_after), store) if index_after is not None \
            else db.Region()
        difference = region_before ^ region_after
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu if count else 0.0
        name = NAMES.get((layer, datatype), "")
        allowed = may_change(layer, datatype)
        if count == 0:
            verdict = "same"
        elif allowed:
            verdict = "changed"
        else:
            verdict = "FAIL changed"
            failed += 1
        lines.append(f"{verdict:12s} {layer:3d}/{datatype:<3d} {name:12s} {count:8d} shapes {area:12.3f} um2 of XOR")
    lines.append(f"compare_masks: {len(layers)} layers, {failed} failed")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("same")))
    return 1 if failed else 0


before_path = globals().get("before")
after_path = globals().get("after")
report_path = globals().get("report")
if not before_path or not after_path or not report_path:
    print("compare_masks: give before, after and report")
    sys.exit(2)
sys.exit(main())
