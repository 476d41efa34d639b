# klayout -zz -rd lyt=T.lyt -rd def_file=D.def -rd lefs="..." -rd cells="..." -rd allow_empty=RE -rd out=O.gds -r gds.py
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology names its LEF files relative to the DEF, so the real ones
# are given here, or the vias would be lost with only a warning.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# Each cell but the top and the vias is emptied and marked as a ghost, so
# that the first GDS file that holds it fills it and later ones are skipped.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    layout.read(path, merge)

missing = []
for cell in layout.each_cell():
    if cell.ghost_cell:
        cell.ghost_cell = False
        if not re.fullmatch(allow_empty, cell.name):
            missing.append(cell.name)

# The top's own tree goes out alone, without the unused library cells.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
used = {cell.name for cell in result.each_cell()}
missing = sorted(name for name in missing if name in used)
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)
# No time stamps, so that the same layout streams to the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"wrote {out}: {len(used)} cells")
