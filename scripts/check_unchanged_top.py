#!/usr/bin/env python3
"""Compares an A1 top's routed DEF with its A0 top's: every cell, place, pin and wire must be the same."""
import argparse
import re
import sys


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    return text, cells


parser = argparse.ArgumentParser()
parser.add_argument("--a0", required=True, help="the A0 top's routed DEF")
parser.add_argument("--a1", required=True, help="the A1 top's routed DEF")
arguments = parser.parse_args()
try:
    before_text, before = components(arguments.a0)
    after_text, after = components(arguments.a1)
except (OSError, ValueError) as error:
    print(f"unchanged top: cannot be checked: {error}")
    sys.exit(1)

added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    print(f"FIGURE cells_{label} {len(names)}" + (f"  ({', '.join(names[:5])})" if names else ""))
same = before_text == after_text
print(f"{len(after)} components; the DEF is {'the same' if same else 'not the same'} as the A0 top's, byte for byte")
if added or removed or resized or moved or not same:
    print("unchanged top: FAIL")
    sys.exit(1)
print("unchanged top: PASS")
