# Compares two GDS files mask by mask: for every layer and datatype of
# either, the flattened geometry of the one is XORed with the other's.
# Layers named in allowed may change; any other change fails.
# Run as: klayout -zz -rd start=A.gds -rd eco=B.gds -rd names=LYT -rd allowed="M2 V1" -rd out=REPORT
#   -r mask_diff.py
import re
import sys
import time

import klayout.db as db


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def top_region(layout, index, store):
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def main():
    started = time.time()
    layouts = []
    for key in ("start", "eco"):
        layout = db.Layout()
        layout.read(globals()[key])
        if len(layout.top_cells()) != 1:
            raise SystemExit(f"MASK DIFF FAIL: {globals()[key]} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    names = layer_names(globals()["names"])
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    rows = []
    changed = 0
    refused = []
    allowed = set(globals().get("allowed", "").split())
    store = db.DeepShapeStore()
    store.threads = int(globals().get("threads", "4"))
    for layer, datatype in sorted(pairs):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(top_region(layout, index, store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        difference.merge()
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        name = names.get((layer, datatype), "")
        verdict = "changed" if not difference.is_empty() else "unchanged"
        changed += verdict == "changed"
        if verdict == "changed" and name not in allowed:
            refused.append(name or f"{layer}/{datatype}")
        box = difference.bbox()
        where = "" if difference.is_empty() else \
            f"{box.left * layouts[0].dbu:.3f} {box.bottom * layouts[0].dbu:.3f} {box.right * layouts[0].dbu:.3f} {box.top * layouts[0].dbu:.3f}"
        rows.append(f"{layer:>5}/{datatype:<3} {name:<10} {verdict:<9} {difference.count():>8} {area:>12.4f}  {where}")
    with open(globals()["out"], "w") as report:
        report.write(f"start {globals()['start']}\neco   {globals()['eco']}\n\n")
        report.write("layer     name       verdict   polygons   area (um2)  box of the change (um)\n")
        report.write("\n".join(rows) + "\n\n")
        report.write(f"{changed} of {len(rows)} layers changed, in {time.time() - started:.0f} s\n")
        if refused:
            report.write(f"MASK DIFF FAIL: changed outside the allowed layers: {', '.join(refused)}\n")
        else:
            report.write(f"MASK DIFF PASS: only {', '.join(sorted(allowed))} may change, and nothing else did\n")
    print(open(globals()["out"]).read())
    if refused:
        sys.exit(1)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"MASK DIFF FAIL: {error}")
    sys.exit(1)
