import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
centre = box.center()
half = int(5.0 / layout.dbu)
top.shapes(layout.layer(*TOPMETAL2)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(sys.argv[1])
print(f"10 x 10 um box on TopMetal2 at the centre of {top.name}")
