#!/usr/bin/env python3
import re
import sys

counts = {}
total = None
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+[\d.Ee+-]+\s+(\w+_ASAP7_75t_(SL|L|R))\s*$", line) or \
        re.match(r"\s+(\d+)\s+(\w+_ASAP7_75t_(SL|L|R))\s*$", line)
    if match:
        counts[match.group(3)] = counts.get(match.group(3), 0) + int(match.group(1))
        continue
    match = re.match(r"\s+(\d+)\s+[\d.Ee+-]*\s*cells\s*$", line)
    if match and total is None:
        total = int(match.group(1))

cells = sum(counts.values())
if cells == 0 or total is None:
    sys.exit(f"cell_mix: no cell table found in {sys.argv[1]}")
print(f"cells {total} (standard cells {cells})")
for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * counts.get(flavor, 0) / cells
    print(f"{name:5} {counts.get(flavor, 0):7d} {share:5.1f}%")
