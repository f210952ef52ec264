#!/usr/bin/env python3
"""Groups the endpoints of a timing run by class of path, with the count and the worst of each."""
import argparse
import csv
import re
import sys
from pathlib import Path

SLICE = [
    ("north input req_*", r"^req_", None),
    ("north input out_ready", r"^out_ready", None),
    ("north output", None, r"^(req_ready|out_)"),
    ("spine input", r"^(miss_|fill_|inv_|ctl_|rst_n)", None),
    ("spine output", None, r"^(miss_|inv_)"),
    ("range match, P1", None, r"u_range_cache\.p1_match"),
    ("range select and translate, P2 and P3", None, r"u_(translate|range_select)\."),
    ("fill buffer to the entries and clock gates", r"^u_fill\.", None),
    ("miss unit", r"^u_miss\.", None),
    ("stream predictor", None, r"g_predictor"),
    ("other inside the slice", r".", r"."),
]

TOP = [
    ("north input into a slice", r"^(req_|out_ready)", None),
    ("north output", None, r"^(req_ready|out_)"),
    ("memory port", r"^mem_", None),
    ("memory port", None, r"^mem_"),
    ("configuration port", r"^cfg_", None),
    ("configuration port", None, r"^cfg_"),
    ("walker into a slice", r"^u_walker", r"^u_slice_\d"),
    ("slice into the walker", r"^u_slice_\d", r"^u_walker"),
    ("inside a slice", r"^u_slice_\d", r"^u_slice_\d"),
    ("walker", r"^u_walker", r"^u_walker"),
    ("other at the top", r".", r"."),
]


def classify(rules, start, end):
    for name, start_rule, end_rule in rules:
        if start_rule and not re.search(start_rule, start):
            continue
        if end_rule and not re.search(end_rule, end):
            continue
        return name
    return "unclassified"


parser = argparse.ArgumentParser()
parser.add_argument("table", help="endpoints table of scripts/timing_endpoints.tcl")
parser.add_argument("--level", choices=["slice", "top"], required=True)
args = parser.parse_args()

path = Path(args.table)
if not path.is_file():
    sys.exit(f"FAIL no table {path}")
rows = list(csv.DictReader(path.open(), delimiter="\t"))
rules = SLICE if args.level == "slice" else TOP
classes = {}
for row in rows:
    try:
        slack = float(row["slack_ps"])
    except (KeyError, ValueError):
        sys.exit(f"FAIL unparsed row in {path}: {row}")
    name = classify(rules, row["startpoint"], row["endpoint"])
    entry = classes.setdefault(name, {"count": 0, "worst": None})
    entry["count"] += 1
    if entry["worst"] is None or slack < entry["worst"][0]:
        entry["worst"] = (slack, row["startpoint"], row["endpoint"])
for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
    slack, start, end = entry["worst"]
    print(f"{name}\t{entry['count']}\t{slack:.1f}\t{start}\t{end}")
print(f"total\t{len(rows)}")
