#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Unreadable(Exception):
    pass


def load_config(path):
    path = ROOT / path
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include")
    if included:
        limits = load_config(included)
        config.setdefault("timing", {})
        config["timing"].setdefault("clock", [])
        config["timing"]["clock"] = limits.get("timing", {}).get("clock", []) + config["timing"]["clock"]
    return config


def clock_ports(config):
    clocks = set()
    for mode in config.get("mode", []):
        for sdc in mode["sdc"]:
            text = (ROOT / sdc).read_text()
            clocks.update(re.findall(r"create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", text))
    if not clocks:
        raise Unreadable("no create_clock on a port in the modes' constraints")
    return clocks


def mode_period_ps(config, mode):
    for clock in config["timing"]["clock"]:
        if "modes" not in clock or mode in clock["modes"]:
            return clock["period_ns"] * 1000.0
    raise Unreadable(f"no [[timing.clock]] entry covers mode {mode}")


def lef_ports(path):
    text = Path(path).read_text()
    ports = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\s)", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            raise Unreadable(f"pin {name} of {path} has no direction")
        bus = re.sub(r"\[\d+\]$", "", name)
        entry = ports.setdefault(bus, {"direction": direction.group(1).lower(), "width": 0})
        entry["width"] += 1
    if not ports:
        raise Unreadable(f"{path} has no signal pins")
    return ports


def budget(config, port, direction, mode):
    key = "input" if direction == "input" else "output"
    for entry in config["timing"]["port"]:
        if mode not in entry.get("modes", [mode]):
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        if f"{key}_ns" in entry:
            low, high = (1000.0 * value for value in entry[f"{key}_ns"])
            share = None
        else:
            low, high = entry[f"{key}_pct"]
            share = high
            period = mode_period_ps(config, mode)
            low, high = low * period / 100.0, high * period / 100.0
        return {"min": low, "max": high, "share": share, "driver": entry["driver"], "load": entry["load_ff"]}
    raise Unreadable(f"no [[timing.port]] entry covers {port} in mode {mode}")


def plan_rows(path):
    text = Path(path).read_text()
    section = re.search(r"\nPort budgets\n-+\n(.*?)(?=\n\S[^\n]*\n[-=~]+\n)", text, re.S)
    if not section:
        raise Unreadable(f"{path} has no section Port budgets")
    table = re.search(r"\.\. list-table::.*?\n\n(.*?)(?=\n\n\S)", section.group(1), re.S)
    if not table:
        raise Unreadable("the section Port budgets has no list-table")
    rows = []
    for block in re.split(r"\n   \* - ", "\n" + table.group(1).strip("\n"))[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", block)]
        if len(cells) != 4:
            raise Unreadable(f"a row of the budget table has {len(cells)} cells: {cells[0]}")
        rows.append(cells)
    if len(rows) < 2 or rows[0][0] != "ports":
        raise Unreadable("the budget table has no header row")
    return rows[1:]


def plan_delay(text):
    found = re.fullmatch(r"([\d.,]+) (ps|ns)", text)
    if found:
        return ("ps", float(found.group(1).replace(",", "")) * (1000.0 if found.group(2) == "ns" else 1.0))
    found = re.fullmatch(r"([\d.]+)% of the period", text)
    if found:
        return ("pct", float(found.group(1)))
    raise Unreadable(f"the plan's delay '{text}' is neither a time nor a share of the period")


def matches(row_ports, port):
    if row_ports == "every port in shift":
        return True
    names = re.findall(r"``([^`]+)``", row_ports)
    return any(fnmatch.fnmatchcase(port, name) for name in names)


def main():
    options = argparse.ArgumentParser(description="Table of the slice's port budgets for the hand-off.")
    options.add_argument("configs", nargs="+", help="sign-off configurations, which must carry the same budgets")
    options.add_argument("--lef", required=True, help="the slice's abstract")
    options.add_argument("--plan", default="doc/plan.rst")
    options.add_argument("--output", required=True)
    arguments = options.parse_args()

    try:
        configs = [load_config(path) for path in arguments.configs]
        entries = [config.get("timing", {}).get("port") for config in configs]
        if not entries[0]:
            raise Unreadable(f"{arguments.configs[0]} has no [[timing.port]] entry")
        for path, other in zip(arguments.configs[1:], entries[1:]):
            if other != entries[0]:
                raise Unreadable(f"{path} gives other port budgets than {arguments.configs[0]}")
        config = configs[0]
        clocks = clock_ports(config)
        ports = lef_ports(arguments.lef)
        rows = plan_rows(ROOT / arguments.plan)
        modes = [mode["name"] for mode in config["mode"]]
    except (Unreadable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_budgets: {error}", file=sys.stderr)
        return 1

    # each port against the plan's row for it, in the main mode and in shift
    faults = []
    table = []
    for port, pin in ports.items():
        if port in clocks:
            continue
        figures = {}
        derivation = ""
        order = len(rows)
        try:
            for mode in modes:
                figures[mode] = budget(config, port, pin["direction"], mode)
        except Unreadable as error:
            faults.append(str(error))
            continue
        for mode in modes:
            wanted = [row for row in rows if matches(row[0], port) and (row[0] == "every port in shift") == (mode == "shift")]
            wanted = [row for row in wanted if row[1] == "both" or row[1] == pin["direction"][:len(row[1])]]
            if not wanted:
                faults.append(f"the plan gives no budget for {port} ({pin['direction']}) in mode {mode}")
                continue
            unit, value = plan_delay(wanted[0][2])
            figure = figures[mode]
            held = figure["share"] if unit == "pct" else figure["max"]
            if held is None or abs(held - value) > 1e-6:
                faults.append(f"{port} in mode {mode}: sign-off holds {figure['max']:.0f} ps, the plan {wanted[0][2]}")
            if mode != "shift":
                derivation = wanted[0][3]
                order = rows.index(wanted[0])
        table.append((order, port, pin, figures, derivation))

    if faults:
        for fault in faults:
            print(f"handoff_budgets: {fault}", file=sys.stderr)
        return 1

    header = ["port", "dir", "width"] + [f"{mode} max (ps)" for mode in modes] + ["min (ps)", "driver", "load (fF)", "derivation"]
    lines = []
    for _, port, pin, figures, derivation in sorted(table, key=lambda row: row[:2]):
        main_mode = figures[modes[0]]
        lowest = min(figure["min"] for figure in figures.values())
        lines.append([port, {"input": "in", "output": "out"}.get(pin["direction"], pin["direction"]), str(pin["width"])]
                     + [f"{figures[mode]['max']:.0f}" for mode in modes]
                     + [f"{lowest:.0f}", main_mode["driver"], f"{main_mode['load']:g}", derivation])
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    sources = ", ".join(arguments.configs)
    with open(arguments.output, "w") as handle:
        handle.write(f".. generated by scripts/handoff_budgets.py from {sources}, {Path(arguments.lef).name} and the Design plan\n\n")
        handle.write("Port budgets of iommu_slice\n===========================\n\n")
        handle.write("Delays are the share of the cycle used outside the slice, counted from the mean clock arrival "
                     f"at the slice's registers ({', '.join(sorted(clocks))}).\n\n")
        handle.write(rule + "\n")
        handle.write(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in lines:
            handle.write(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
    print(f"{len(lines)} port groups written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
