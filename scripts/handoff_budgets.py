#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# a plan cell of this text gives a port no delay (an asynchronous input)
NO_DELAY = "\\-"


class Unreadable(Exception):
    pass


def load_config(path):
    path = ROOT / path
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    config.setdefault("timing", {})
    for name in [included] if isinstance(included, str) else included:
        timing = load_config(name).get("timing", {})
        for key in ("clock", "port"):
            config["timing"][key] = timing.get(key, []) + config["timing"].get(key, [])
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


def names(entry):
    name = entry.get("name", "*")
    return [name] if isinstance(name, str) else name


def period_ps(config, mode, clocks):
    periods = set()
    for clock in clocks:
        for entry in config["timing"].get("clock", []):
            if mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(clock, name) for name in names(entry)):
                periods.add(entry["period_ns"] * 1000.0)
                break
        else:
            raise Unreadable(f"no [[timing.clock]] entry covers {clock} in mode {mode}")
    if len(periods) != 1:
        raise Unreadable(f"the clocks {sorted(clocks)} have periods {sorted(periods)} in mode {mode}, so a share is ambiguous")
    return periods.pop()


def lef_ports(path):
    text = Path(path).read_text()
    macro = re.search(r"\nMACRO (\S+)\n", text)
    if not macro:
        raise Unreadable(f"{path} has no macro")
    ports = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\s)", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            raise Unreadable(f"pin {name} of {path} has no direction")
        ports[name] = direction.group(1).lower()
    if not ports:
        raise Unreadable(f"{path} has no signal pins")
    return macro.group(1), ports


def budget(config, port, direction, mode):
    key = "input" if direction == "input" else "output"
    for entry in config["timing"]["port"]:
        if mode not in entry.get("modes", [mode]):
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in names(entry)):
            continue
        figure = {"min": None, "max": None, "share": None, "pct": None, "driver": entry["driver"], "load": entry["load_ff"]}
        if f"{key}_ns" in entry:
            figure["min"], figure["max"] = (1000.0 * value for value in entry[f"{key}_ns"])
        elif f"{key}_pct" in entry:
            figure["pct"] = entry[f"{key}_pct"]
            figure["share"] = figure["pct"][1]
        return figure
    raise Unreadable(f"no [[timing.port]] entry covers {port} in mode {mode}")


def section_text(path, title):
    text = Path(path).read_text()
    section = re.search(r"\n" + re.escape(title) + r"\n-+\n(.*?)(?=\n\S[^\n]*\n[-=~]+\n|\Z)", text, re.S)
    if not section:
        raise Unreadable(f"{path} has no section {title}")
    return section.group(1)


def list_table_rows(text):
    table = re.search(r"\.\. list-table::.*?\n\n(.*?)(?=\n\n\S|\Z)", text, re.S)
    if not table:
        return None
    rows = []
    for block in re.split(r"\n   \* - ", "\n" + table.group(1).strip("\n"))[1:]:
        cells = [re.sub(r"\s+", " ", cell.strip()) for cell in re.split(r"\n     - ", block)]
        rows.append(cells)
    # other columns may stand between these four, such as the time left inside the block
    wanted = ["ports", "dir", "max delay", "derivation"]
    if len(rows) < 2 or any(name not in rows[0] for name in wanted):
        raise Unreadable("the budget list-table has no header row of ports, dir, max delay and derivation")
    columns = [rows[0].index(name) for name in wanted]
    found = []
    for cells in rows[1:]:
        if len(cells) != len(rows[0]):
            raise Unreadable(f"a row of the budget table has {len(cells)} cells, not {len(rows[0])}: {cells[0]}")
        ports, direction, delay, derivation = (cells[column] for column in columns)
        row = {"ports": ports, "clock": None, "derivation": derivation}
        if direction in ("in", "both"):
            row["input"] = delay
        if direction in ("out", "both"):
            row["output"] = delay
        found.append(row)
    return found


def simple_table_rows(text):
    header = ["ports", "clock", "input delay", "output delay", "notes"]
    for table in re.findall(r"(?:^|\n)(=[= ]*=\n.*?\n=[= ]*=\n.*?\n=[= ]*=)(?=\n)", text, re.S):
        lines = table.split("\n")
        spans = [match.span() for match in re.finditer(r"=+", lines[0])]
        rule = [index for index, line in enumerate(lines) if re.fullmatch(r"=[= ]*=", line)]

        def cells(line):
            found = [line[start:spans[column + 1][0]] if column + 1 < len(spans) else line[start:]
                     for column, (start, _) in enumerate(spans)]
            return [cell.strip() for cell in found]

        if cells(lines[1]) != header:
            continue
        rows = []
        for line in lines[rule[1] + 1:rule[2]]:
            parts = cells(line)
            if parts[0] or not rows:
                rows.append(parts)
            else:
                rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], parts)]
        return [{"ports": ports, "clock": clock, "input": given, "output": taken, "derivation": notes}
                for ports, clock, given, taken, notes in rows]
    return None


def plan_rows(path, title):
    text = section_text(path, title)
    rows = list_table_rows(text)
    if rows is None:
        rows = simple_table_rows(text)
    if not rows:
        raise Unreadable(f"the section {title} of {path} has no budget table")
    return rows


def plan_delay(text):
    if text == NO_DELAY:
        return ("none", None)
    found = re.fullmatch(r"([\d.,]+) (ps|ns)", text)
    if found:
        return ("ps", float(found.group(1).replace(",", "")) * (1000.0 if found.group(2) == "ns" else 1.0))
    found = re.fullmatch(r"([\d.]+)% of the period", text)
    if found:
        return ("pct", float(found.group(1)))
    raise Unreadable(f"the plan's delay '{text}' is neither a time nor a share of the period")


def plan_clocks(row, clocks):
    if row["clock"] is None or row["clock"] in ("both", NO_DELAY):
        return sorted(clocks)
    named = re.findall(r"``([^`]+)``", row["clock"])
    if not named or set(named) - clocks:
        raise Unreadable(f"the plan's clock '{row['clock']}' names no clock of the design")
    return named


# a row that names the bit wins over one that names its bus, and both over a pattern
def closeness(row, port, bus, mode):
    if row["ports"] == "every port in shift":
        return 1 if mode == "shift" else 0
    if mode == "shift":
        return 0
    given = re.findall(r"``([^`]+)``", row["ports"])
    if port in given:
        return 4
    if bus in given:
        return 3
    if any("*" in name and fnmatch.fnmatchcase(bus, name) for name in given):
        return 2
    return 0


def port_name(bus, bits, every):
    if sorted(bits, key=lambda bit: -1 if bit is None else bit) == every:
        return bus
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][0] + 1:
            runs[-1][0] = bit
        else:
            runs.append([bit, bit])
    return bus + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in reversed(runs)) + "]"


def main():
    options = argparse.ArgumentParser(description="Table of a block's port budgets for the hand-off.")
    options.add_argument("configs", nargs="+", help="sign-off configurations, which must carry the same budgets")
    options.add_argument("--lef", required=True, help="the block's abstract")
    options.add_argument("--plan", default="doc/plan.rst", help="document whose section Port budgets holds the budget table")
    options.add_argument("--section", default="Port budgets", help="title of the section that holds the budget table")
    options.add_argument("--output", required=True)
    arguments = options.parse_args()

    try:
        configs = [load_config(path) for path in arguments.configs]
        entries = [config["timing"].get("port") for config in configs]
        if not entries[0]:
            raise Unreadable(f"{arguments.configs[0]} has no [[timing.port]] entry")
        for path, other in zip(arguments.configs[1:], entries[1:]):
            if other != entries[0]:
                raise Unreadable(f"{path} gives other port budgets than {arguments.configs[0]}")
        config = configs[0]
        clocks = clock_ports(config)
        block, ports = lef_ports(arguments.lef)
        rows = plan_rows(ROOT / arguments.plan, arguments.section)
        document = (ROOT / arguments.plan).read_text().split("\n", 1)[0].strip()
        with_clocks = any(row["clock"] is not None for row in rows)
        modes = [mode["name"] for mode in config["mode"]]
    except (Unreadable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"handoff_budgets: {error}", file=sys.stderr)
        return 1

    # each port against the plan's row for it, in the main mode and in shift
    faults = []
    groups = {}
    for port, direction in ports.items():
        if port in clocks:
            continue
        bit = re.fullmatch(r"(.*)\[(\d+)\]", port)
        bus, index = (bit.group(1), int(bit.group(2))) if bit else (port, None)
        key = "input" if direction == "input" else "output"
        figures = {}
        derivation = ""
        clock = ""
        order = len(rows)
        try:
            for mode in modes:
                figure = budget(config, port, direction, mode)
                ranked = sorted(((closeness(row, port, bus, mode), number) for number, row in enumerate(rows) if key in row),
                                key=lambda item: (-item[0], item[1]))
                if not ranked or ranked[0][0] == 0:
                    if figure["max"] is not None or figure["share"] is not None:
                        faults.append(f"the plan gives no budget for {port} ({direction}) in mode {mode}")
                    figures[mode] = figure
                    continue
                row = rows[ranked[0][1]]
                unit, value = plan_delay(row[key])
                if unit == "none":
                    figure = dict(figure, min=None, max=None, share=None, pct=None)
                else:
                    named = plan_clocks(row, clocks)
                    if figure["pct"] is not None:
                        period = period_ps(config, mode, named)
                        figure["min"], figure["max"] = (share * period / 100.0 for share in figure["pct"])
                    held = figure["share"] if unit == "pct" else figure["max"]
                    if held is None or abs(held - value) > 1e-6:
                        shown = "no delay" if figure["max"] is None else f"{figure['max']:.0f} ps"
                        faults.append(f"{port} in mode {mode}: sign-off holds {shown}, the plan {row[key]}")
                    if mode == modes[0]:
                        clock = ", ".join(named)
                figures[mode] = figure
                if mode == modes[0]:
                    derivation = row["derivation"]
                    order = ranked[0][1]
        except Unreadable as error:
            faults.append(str(error))
            continue
        shown = tuple((mode, figures[mode]["min"], figures[mode]["max"], figures[mode]["driver"], figures[mode]["load"])
                      for mode in modes)
        group = groups.setdefault((bus, direction, clock, derivation, shown), {"order": order, "bits": [], "figures": figures})
        group["bits"].append(index)

    if faults:
        alike = {}
        for fault in faults:
            alike.setdefault(re.sub(r"\[\d+\]", "[*]", fault), []).append(fault)
        for group in alike.values():
            more = f" (and {len(group) - 1} more bits)" if len(group) > 1 else ""
            print(f"handoff_budgets: {group[0]}{more}", file=sys.stderr)
        return 1

    header = ["port", "dir", "width"] + (["clock"] if with_clocks else []) + [f"{mode} max (ps)" for mode in modes] \
        + ["min (ps)", "driver", "load (fF)", "derivation"]
    lines = []
    every = {}
    for group_key, group in groups.items():
        every.setdefault(group_key[0], []).extend(group["bits"])
    every = {bus: sorted(bits, key=lambda bit: -1 if bit is None else bit) for bus, bits in every.items()}
    ordered = sorted(groups.items(), key=lambda item: (item[1]["order"], item[0][0], min(-1 if bit is None else bit for bit in item[1]["bits"])))
    for (bus, direction, clock, derivation, _), group in ordered:
        figures = group["figures"]
        main_mode = figures[modes[0]]
        lows = [figure["min"] for figure in figures.values() if figure["min"] is not None]
        lines.append([port_name(bus, group["bits"], every[bus]), {"input": "in", "output": "out"}.get(direction, direction),
                      str(len(group["bits"]))]
                     + ([clock or "-"] if with_clocks else [])
                     + ["-" if figures[mode]["max"] is None else f"{figures[mode]['max']:.0f}" for mode in modes]
                     + [f"{min(lows):.0f}" if lows else "-", main_mode["driver"], f"{main_mode['load']:g}", derivation or "-"])
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    sources = ", ".join(arguments.configs)
    title = f"Port budgets of {block}"
    with open(arguments.output, "w") as handle:
        handle.write(f".. generated by scripts/handoff_budgets.py from {sources}, {Path(arguments.lef).name} and the {document}\n\n")
        handle.write(f"{title}\n{'=' * len(title)}\n\n")
        handle.write(f"Delays are the share of the cycle used outside {block}, counted from the mean clock arrival "
                     f"at its registers ({', '.join(sorted(clocks))}).")
        if any("-" in row[len(header) - 4 - len(modes):len(header) - 4] for row in lines):
            handle.write(" A port without a delay in a mode is asynchronous there, or held by case analysis.")
        handle.write("\n\n")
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
