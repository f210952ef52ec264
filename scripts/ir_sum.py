#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAIL_LIMIT_PCT = 3.0


def from_report(run):
    report = run / "report.json"
    if not report.is_file():
        return {}
    checks = json.loads(report.read_text()).get("checks", {})
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    return drops


# a ground net's log gives a supply of 0 V, so its rise is taken against the highest supply of the level
def from_voltages(run):
    supplies = {}
    for log in sorted((run / "ir").glob("*.log")):
        found = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", log.read_text())
        if found:
            supplies[log.name.split(".")[0]] = float(found.group(1))
    core = max(supplies.values(), default=0.0)
    drops = {}
    for table in sorted((run / "ir").glob("*.voltage.csv")):
        net = table.name.split(".")[0]
        if net not in supplies or core <= 0:
            continue
        with table.open() as lines:
            voltages = [float(row["Voltage"]) for row in csv.DictReader(lines)]
        if not voltages:
            continue
        if supplies[net] > 0:
            worst = supplies[net] - min(voltages)
        else:
            worst = max(voltages)
        drops[net] = 100.0 * worst / core
    return drops


def level_drops(name, run):
    drops = from_report(run)
    source = "report.json"
    if not drops:
        drops = from_voltages(run)
        source = "ir/*.voltage.csv"
    if not drops:
        sys.exit(f"FAIL ir sum: no IR drop of the {name} under {run} (neither report.json nor ir/*.voltage.csv)")
    return drops, source


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the slice and the top, added rail by rail")
    parser.add_argument("--slice", type=Path, default=Path("build/signoff/iommu_slice"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/iommu_top"))
    parser.add_argument("--limit", type=float, default=RAIL_LIMIT_PCT)
    arguments = parser.parse_args()

    slice_drops, slice_source = level_drops("slice", arguments.slice)
    top_drops, top_source = level_drops("top", arguments.top)
    print(f"slice from {arguments.slice / slice_source}, top from {arguments.top / top_source}")

    failures = []
    print(f"{'net':8} {'slice %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for net in sorted(set(slice_drops) | set(top_drops)):
        if net not in slice_drops or net not in top_drops:
            failures.append(f"{net} has a drop at one level only")
            continue
        total = slice_drops[net] + top_drops[net]
        print(f"{net:8} {slice_drops[net]:8.3f} {top_drops[net]:8.3f} {total:8.3f} {arguments.limit:8.3f}")
        print(f"FIGURE ir_drop_sum_pct_{net} {total:.4f}")
        if total > arguments.limit:
            failures.append(f"{net} drops {total:.3f}% over {arguments.limit}%")

    if failures:
        print("FAIL ir sum: " + ", ".join(failures))
        return 1
    print("PASS ir sum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
