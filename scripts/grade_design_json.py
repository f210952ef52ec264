#!/usr/bin/env python3
"""Writes the design files of a speed grade from those of the changed 1,000 MHz levels."""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--grade", required=True, help="the grade's name, such as 1100")
parser.add_argument("--period", type=float, required=True, help="clk period in ns")
parser.add_argument("--check", action="store_true", help="fail where a written file differs")
args = parser.parse_args()

# cfg_clk keeps its synchronous 2:1 relation to clk
periods = {"clk": args.period, "cfg_clk": round(2 * args.period, 6)}
stale = []
for level in ("iommu_slice", "iommu_top"):
    source = ROOT / "designs" / f"{level}_eco.json"
    if not source.is_file():
        sys.exit(f"missing {source.relative_to(ROOT)}")
    design = json.loads(source.read_text())
    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"{level}: no period for clock {clock['port']}")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    # the bench's clock source takes the period, and cfg_clk follows it at half the rate
    design["bench"]["plusargs"] = [f"{run} +period_ns={args.period}" for run in design["bench"]["plusargs"]]
    design["flow"] = {"config": f"flow/grade_{args.grade}.mk",
                      "sdc": [f"constraints/{level}_{args.grade}.func.sdc"]}

    path = ROOT / "designs" / f"{level}_{args.grade}.json"
    text = json.dumps(design, indent=2) + "\n"
    if args.check:
        if not path.is_file() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
    else:
        path.write_text(text)
if stale:
    sys.exit("stale, run scripts/grade_design_json.py: " + " ".join(stale))
