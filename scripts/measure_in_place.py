#!/usr/bin/env python3
"""Prints the share of a start layout's standard cells that stand in place in a later one."""
import re
import sys

BOUND = 95.0
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    cells = {}
    with open(path) as source:
        text = source.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no COMPONENTS section")
    count = int(match.group(1))
    for entry in match.group(2).split(";"):
        fields = entry.split()
        if not fields or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        cells[name] = (master, place.groups()[1:] if place else None)
    if len(cells) != count:
        sys.exit(f"{path}: {len(cells)} components read of {count}")
    return cells


def family(master):
    match = re.match(r"(.+?)x(p?\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


if len(sys.argv) != 3:
    sys.exit("usage: measure_in_place.py START.def FINAL.def")
start = components(sys.argv[1])
final = components(sys.argv[2])

standard = {name: cell for name, cell in start.items() if not PHYSICAL.match(cell[0]) and not cell[0].startswith("fakeram")}
if not standard:
    sys.exit("no standard cells in the start layout")
kept = 0
for name, (master, place) in standard.items():
    if name not in final or place is None:
        continue
    final_master, final_place = final[name]
    if final_place == place and (final_master == master or family(final_master) == family(master)):
        kept += 1
share = 100.0 * kept / len(standard)
print(f"cells of the start {len(standard)}, in place {kept}")
print(f"FIGURE eco_cells_in_place_pct {share:.2f}")
sys.exit(0 if share >= BOUND else 1)
