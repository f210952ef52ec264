#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import Netlist, load_rules, north_ports, read_def, read_lefs, resolve, utilization

RULES = {"slice": "scripts/floorplan/iommu_slice.toml", "top": "scripts/floorplan/iommu_top.toml"}


# toml output

def value_text(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(value_text(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{json.dumps(key)} = {value_text(item)}" for key, item in value.items()) + " }"
    raise TypeError(value)


def dump(data, prefix=""):
    lines = []
    tables = []
    for key, value in data.items():
        if isinstance(value, dict):
            tables.append((key, value))
        elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
            tables.append((key, value))
        else:
            lines.append(f"{json.dumps(key)} = {value_text(value)}")
    for key, value in tables:
        name = f"{prefix}{json.dumps(key)}"
        if isinstance(value, dict):
            lines += ["", f"[{name}]"] + dump(value, name + ".")
        else:
            for item in value:
                lines += ["", f"[[{name}]]"] + dump(item, name + ".")
    return lines


def dotted(data, key):
    *parents, last = key.split(".")
    for parent in parents:
        data = data[parent]
    return data, last


# def edits

def dbu(value):
    return str(int(round(value * 1000)))


def component_index(lines, name):
    for index, line in enumerate(lines):
        if line.lstrip().startswith(f"- {name} "):
            return index
    raise SystemExit(f"no component {name}")


def place_component(lines, name, x=None, y=None, dx=0.0, dy=0.0, orientation=None):
    index = component_index(lines, name)
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", lines[index])
    old_x, old_y = int(match.group(2)) / 1000, int(match.group(3)) / 1000
    new_x = x if x is not None else old_x + dx
    new_y = y if y is not None else old_y + dy
    text = f"+ {match.group(1)} ( {dbu(new_x)} {dbu(new_y)} ) {orientation or match.group(4)}"
    lines[index] = lines[index][:match.start()] + text + lines[index][match.end():]


def place_pin(lines, name, to=None, by=None):
    start = next(index for index, line in enumerate(lines) if line.lstrip().startswith(f"- {name} + NET"))
    for index in range(start, start + 40):
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[index])
        if match:
            if to is not None:
                x, y = to
            else:
                x = int(match.group(2)) / 1000 + by[0]
                y = int(match.group(3)) / 1000 + by[1]
            text = f"+ {match.group(1)} ( {dbu(x)} {dbu(y)} )"
            lines[index] = lines[index][:match.start()] + text + lines[index][match.end():]
            return
    raise SystemExit(f"pin {name} has no placement")


def swap_connections(lines, first, second):
    one = f"( {first[0]} {first[1]} )"
    two = f"( {second[0]} {second[1]} )"
    hits = 0
    for index, line in enumerate(lines):
        if one in line or two in line:
            lines[index] = line.replace(one, "\0").replace(two, one).replace("\0", two)
            hits += 1
    if hits != 2:
        raise SystemExit(f"expected two nets with {one} and {two}, found {hits}")


def stack_macro(layout, rules, stack):
    master = rules["macros"]["master"]
    x0, _, x1, _ = layout.core_box()
    centre = (x0 + x1) / 2
    members = [component for component in layout.components.values() if component.master == master
               and ((component.box[0] + component.box[2]) / 2 < centre) == (stack == "west")]
    return min(members, key=lambda component: component.box[1])


def chained_flop(layout, netlist, clock=None):
    for name in sorted(layout.components):
        component = layout.components[name]
        if not fnmatch.fnmatchcase(component.master, "SDF*"):
            continue
        net = netlist.net_of.get((name, "SI"))
        if net is None or netlist.ports.get(net) or not netlist.drivers.get(net):
            continue
        if clock and netlist.clock_root(netlist.net_of.get((name, "CLK"))) != clock:
            continue
        return name
    raise SystemExit(f"no chained flop on {clock or 'any clock'}")


def edit_def(case, lines, layout, macros, rules):
    edit = case["edit"]
    if edit == "widen_die":
        x0, y0, x1, y1 = layout.die_box()
        index = next(index for index, line in enumerate(lines) if line.startswith("DIEAREA"))
        lines[index] = f"DIEAREA ( {dbu(x0 - case['by'])} {dbu(y0)} ) ( {dbu(x1 + case['by'])} {dbu(y1)} ) ;\n"
    elif edit == "drop_row":
        origin = [dbu(value) for value in case["at"]]
        kept = [line for line in lines if not (line.startswith("ROW ") and line.split()[3:5] == origin)]
        if len(kept) != len(lines) - 1:
            raise SystemExit(f"no single row at {case['at']}")
        lines[:] = kept
    elif edit == "copy_row":
        origin = [dbu(value) for value in case["row"]]
        index = next(index for index, line in enumerate(lines)
                     if line.startswith("ROW ") and line.split()[3:5] == origin)
        words = lines[index].split()
        words[1] += "_copy"
        words[4] = dbu(case["y"])
        lines.insert(index + 1, " ".join(words) + "\n")
    elif edit == "drop_rows_above":
        lines[:] = [line for line in lines
                    if not (line.startswith("ROW ") and int(line.split()[4]) / 1000 >= case["y"])]
    elif edit == "orient_macro":
        place_component(lines, stack_macro(layout, rules, case["stack"]).name, orientation=case["orientation"])
    elif edit == "move_macro":
        dx, dy = case["by"]
        place_component(lines, stack_macro(layout, rules, case["stack"]).name, dx=dx, dy=dy)
    elif edit == "cell_into_halo":
        macro = stack_macro(layout, rules, case["stack"])
        cell = next(component for name, component in sorted(layout.components.items())
                    if macros[component.master].kind == "CORE" and component.status == "PLACED")
        x = macro.box[2] + 0.3 if case["stack"] == "west" else macro.box[0] - 0.3 - (cell.box[2] - cell.box[0])
        place_component(lines, cell.name, x=x, y=macro.box[1] + 5.13)
    elif edit == "orient":
        place_component(lines, case["instance"], orientation=case["orientation"])
    elif edit == "move":
        dx, dy = case["by"]
        place_component(lines, case["instance"], dx=dx, dy=dy)
    elif edit == "move_pin":
        place_pin(lines, case["pin"], to=case["to"])
    elif edit == "shift_pin":
        place_pin(lines, case["pin"], by=case["by"])
    elif edit == "break_chain":
        netlist = Netlist(layout, macros)
        flop = chained_flop(layout, netlist)
        pattern = f" ( {flop} SI )"
        nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        index = next(index for index, line in enumerate(lines) if index > nets and pattern in line)
        lines[index] = lines[index].replace(pattern, "")
    elif edit == "rename_ports":
        for old, new in case["names"].items():
            token = re.compile(rf"(?<!\S){re.escape(old)}(?!\S)")
            lines[:] = [token.sub(new, line) for line in lines]
    elif edit == "swap_connections":
        swap_connections(lines, case["first"], case["second"])
    elif edit == "mix_clocks":
        netlist = Netlist(layout, macros)
        first, second = (chained_flop(layout, netlist, clock) for clock in case["clocks"])
        swap_connections(lines, (first, "SI"), (second, "SI"))
    elif edit == "to_slvt":
        cells = sorted(name for name, component in layout.components.items()
                       if re.search(r"_ASAP7_75t_[RL]$", component.master) and macros[component.master].kind == "CORE")
        chosen = set(cells[:int(len(cells) * case["share"]) + 1])
        for index, line in enumerate(lines):
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1] in chosen:
                lines[index] = line.replace(f" {words[2]} ", " " + re.sub(r"_[RL]$", "_SL", words[2]) + " ", 1)
    elif edit == "truncate":
        lines[:] = lines[:int(len(lines) * case["keep"])]
    else:
        raise SystemExit(f"unknown edit {edit}")


# port buffers

def row_orientation(lines, y):
    for line in lines:
        words = line.split()
        if words[:1] == ["ROW"] and int(words[4]) == round(y * 1000):
            return words[5]
    raise SystemExit(f"no row at y {y}")


def net_statements(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    spans = {}
    index = start + 1
    while not lines[index].startswith("END NETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        spans[lines[first].split()[1]] = (first, index)
        index += 1
    return spans


def add_port_buffers(lines, layout, macros, spec, skip):
    x0 = layout.core_box()[0]
    site = macros[spec["site"]].width
    width = macros[spec["cell"]].width
    orientation = {y: row_orientation(lines, y) for y in (spec["y"], spec["hold_y"])}
    spans = net_statements(lines)
    components = []
    replaced = []
    for name, x in north_ports(layout):
        if name in skip:
            continue
        net = layout.pins[name]["net"]
        stem = re.sub(r"\[(\d+)\]", r"_\1", name)
        chain = [(f"{stem}_port_buffer", spec["cell"], spec["y"])]
        if name in spec["hold_ports"]:
            chain.append((f"{stem}_hold_buffer", spec["hold_cell"], spec["hold_y"]))
        left = x0 + round((x - width / 2 - x0) / site) * site
        for cell, master, y in chain:
            components.append(f"    - {cell} {master} + PLACED ( {dbu(left)} {dbu(y)} ) {orientation[y]} ;\n")
        port_side, slice_side = ("A", "Y") if layout.pins[name]["direction"] == "INPUT" else ("Y", "A")
        others = " ".join(f"( {owner} {pin} )" for owner, pin in layout.nets[net] if owner != "PIN")
        statements = [f"    - {net} ( PIN {name} ) ( {chain[0][0]} {port_side} ) + USE SIGNAL ;\n"]
        for index in range(1, len(chain)):
            statements.append(f"    - {stem}_strip_{index} ( {chain[index - 1][0]} {slice_side} ) "
                              f"( {chain[index][0]} {port_side} ) + USE SIGNAL ;\n")
        statements.append(f"    - {stem}_strip_{len(chain)} ( {chain[-1][0]} {slice_side} ) {others} + USE SIGNAL ;\n")
        replaced.append((spans[net], statements))
    for (first, last), statements in sorted(replaced, reverse=True):
        lines[first:last + 1] = statements
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    lines[end:end] = components
    added = {"COMPONENTS": len(components), "NETS": sum(len(statements) - 1 for _, statements in replaced)}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            lines[index] = f"{words[0]} {int(words[1]) + added[words[0]]} ;\n"


def main():
    options = argparse.ArgumentParser(description="Writes the bad floorplan inputs from placed DEFs.")
    options.add_argument("--slice-def", required=True)
    options.add_argument("--top-def", required=True)
    options.add_argument("--top-lef", action="append", default=[])
    options.add_argument("--out", required=True)
    arguments = options.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    levels = {}
    for level, def_file, extra in (("slice", arguments.slice_def, []), ("top", arguments.top_def, arguments.top_lef)):
        rules = load_rules(ROOT / RULES[level])
        rules["lefs"] = rules["lefs"] + [str(Path(path).resolve()) for path in extra]
        rules["def"] = str(resolve(def_file))
        macros = read_lefs(rules["lefs"])
        layout = read_def(rules["def"], macros)
        if level == "slice":
            share = utilization(layout, macros)[0]
            rules["utilization"]["placed"] = [round(share - 0.01, 4), round(share + 0.01, 4)]
        lines = Path(rules["def"]).read_text().splitlines(keepends=True)
        levels[level] = (rules, layout, macros, lines)

    with open(HERE / "cases.toml", "rb") as handle:
        listing = tomllib.load(handle)
    buffered = {}
    manifest = []
    for case in listing["case"]:
        rules, layout, macros, lines = levels[case["level"]]
        rules = copy.deepcopy(rules)
        if case.get("buffered"):
            key = (case["level"], tuple(case.get("unbuffered", [])))
            if key not in buffered:
                buffered[key] = list(lines)
                add_port_buffers(buffered[key], layout, macros, listing["buffers"], key[1])
            lines = buffered[key]
        edit = case.get("edit")
        if edit == "rules":
            for key, value in case.get("set", {}).items():
                table, last = dotted(rules, key)
                table[last] = value
            for key, value in case.get("append", {}).items():
                table, last = dotted(rules, key)
                table[last] = table[last] + value
        elif edit or case.get("buffered"):
            edited = list(lines)
            if edit:
                edit_def(case, edited, layout, macros, rules)
            path = out / f"{case['name']}.def"
            path.write_text("".join(edited))
            rules["def"] = str(path)
        rules_path = out / f"{case['name']}.toml"
        rules_path.write_text("\n".join(dump(rules)) + "\n")
        measures = ",".join(f"{name}={status}" for name, status in case.get("measures", {}).items())
        manifest.append("|".join([case["name"], str(rules_path), ",".join(case["fails"]),
                                   ",".join(case.get("may_fail", [])), measures]))
    (out / "cases.txt").write_text("\n".join(manifest) + "\n")
    print(f"{len(manifest)} cases in {out}")


if __name__ == "__main__":
    main()
