# A copy of a GDS with one M1 (19/0) box added in its top cell, where no
# change may be.
# Run as: klayout -zz -rd source=A.gds -rd target=B.gds -r m1_box.py
import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
x = box.left + box.width() // 3
y = box.bottom + box.height() // 3
top.shapes(layout.layer(19, 0)).insert(db.Box(x, y, x + 72, y + 18))
layout.write(target)
print(f"M1 box added at {x * layout.dbu:.3f} {y * layout.dbu:.3f}")
