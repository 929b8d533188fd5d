# Nothing may be drawn on TopMetal2 (GDS layer 134, any datatype), which belongs to the chip, nor
# on TopVia2 (133) beneath it, in the block's GDS including its cells and macros.
import sys

import klayout.db as db

TOPMETAL2 = 134
TOPVIA2 = 133

if len(sys.argv) != 2:
    print("TOPMETAL2 FAIL usage: check_topmetal2.py GDS")
    sys.exit(1)

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except Exception as error:
    print(f"TOPMETAL2 FAIL cannot read {sys.argv[1]}: {error}")
    sys.exit(1)

top = layout.top_cell()
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (TOPMETAL2, TOPVIA2):
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        found.append(f"{info.layer}/{info.datatype}: {count} shapes")

print(f"top cell {top.name}, {layout.layers()} layers read")
if found:
    print("TOPMETAL2 FAIL " + "; ".join(found))
    sys.exit(1)
print("TOPMETAL2 PASS")
