#!/usr/bin/env python3
"""Planted fault for the pin check: writes a copy of an abstract LEF with every shape of pin clk_pix moved
one Metal2 track (0.48 um) east.

    pin_moved.py IN.lef OUT.lef
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", "clk_pix"]:
        inside = True
    elif words[:2] == ["END", "clk_pix"]:
        inside = False
    elif inside and words and words[0] == "RECT":
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        lines[index] = re.sub(r"RECT.*;", f"RECT  {x1 + 0.48:g} {y1:g} {x2 + 0.48:g} {y2:g} ;", line)
        moved += 1
if not moved:
    sys.exit(f"{source}: no shape of pin clk_pix found")
open(target, "w").write("".join(lines))
print(f"pin clk_pix: {moved} shapes moved by 0.48 um in {target}")
