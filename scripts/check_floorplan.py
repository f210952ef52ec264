#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.002


class Unreadable(Exception):
    pass


def resolve(path):
    expanded = os.path.expandvars(path)
    if "$" in expanded:
        raise Unreadable(f"{path}: variable not set")
    full = Path(expanded)
    return full if full.is_absolute() else ROOT / full


def load_rules(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"rules {path}: {error}")


def section(rules, *keys):
    value = rules
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Unreadable(f"rules have no {'.'.join(keys)}")
        value = value[key]
    return value


# lef

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self, direction=None):
        return [pin for pin in self.pins.values()
                if pin["use"] not in ("POWER", "GROUND")
                and (direction is None or pin["direction"] == direction)]


def read_lef(path, macros):
    macro = pin = None
    in_port = in_obstruction = in_properties = False
    layer = ""
    try:
        lines = resolve(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"LEF {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].replace(";", " ; ").split()
        if not tokens:
            continue
        word = tokens[0]
        if in_properties:
            in_properties = tokens[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if word == "PROPERTYDEFINITIONS":
                in_properties = True
            elif word in ("MACRO", "SITE") and len(tokens) > 1:
                macro = Macro(tokens[1])
                macro.kind = "SITE" if word == "SITE" else ""
            continue
        if in_obstruction:
            if word == "END":
                in_obstruction = False
            continue
        if pin is None:
            if word == "CLASS" and macro.kind != "SITE":
                macro.kind = " ".join(token for token in tokens[1:] if token != ";")
            elif word == "SIZE":
                try:
                    macro.width, macro.height = float(tokens[1]), float(tokens[3])
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE")
            elif word == "PIN":
                pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "rects": []}
            elif word == "OBS":
                in_obstruction = True
            elif word == "END" and len(tokens) > 1 and tokens[1] == macro.name:
                macros[macro.name] = macro
                macro = None
            continue
        if in_port:
            if word == "END":
                in_port = False
            elif word == "LAYER":
                layer = tokens[1]
            elif word in ("RECT", "POLYGON"):
                numbers = [float(token) for token in tokens[1:] if re.fullmatch(r"-?[\d.]+", token)]
                if word == "RECT" and "MASK" in tokens:
                    numbers = numbers[1:]
                if len(numbers) < 4:
                    raise Unreadable(f"{path}:{number}: unparsed {word}")
                xs, ys = numbers[0::2], numbers[1::2]
                pin["rects"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        if word == "DIRECTION":
            pin["direction"] = tokens[1]
        elif word == "USE":
            pin["use"] = tokens[1]
        elif word == "PORT":
            in_port = True
        elif word == "END" and len(tokens) > 1 and tokens[1] == pin["name"]:
            macro.pins[pin["name"]] = pin
            pin = None
    if macro is not None:
        raise Unreadable(f"LEF {path}: macro {macro.name} has no END")


def read_lefs(paths, macros=None):
    macros = {} if macros is None else macros
    for path in paths:
        matches = sorted(glob.glob(str(resolve(path))))
        if not matches:
            raise Unreadable(f"LEF {path}: no such file")
        for match in matches:
            read_lef(match, macros)
    return macros


# def

def orient_point(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def orient_rect(rect, orientation):
    x0, y0, x1, y1 = rect
    corners = [orient_point(x, y, orientation) for x in (x0, x1) for y in (y0, y1)]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


class Component:
    def __init__(self, name, master, x, y, orientation, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.status = status
        self.box = None

    def place(self, macro):
        if self.x is None:
            return
        width, height = self.size(macro)
        self.box = (self.x, self.y, self.x + width, self.y + height)

    def size(self, macro):
        x0, y0, x1, y1 = orient_rect((0.0, 0.0, macro.width, macro.height), self.orientation)
        return x1 - x0, y1 - y0

    def transform(self, rect, macro):
        x0, y0, x1, y1 = orient_rect((0.0, 0.0, macro.width, macro.height), self.orientation)
        a0, b0, a1, b1 = orient_rect(rect, self.orientation)
        return (a0 - x0 + self.x, b0 - y0 + self.y, a1 - x0 + self.x, b1 - y0 + self.y)


class Layout:
    def __init__(self):
        self.design = ""
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.sections = set()

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def core_box(self):
        if not self.rows:
            raise Unreadable("the DEF has no rows, so its core is unknown")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def statements(lines, end):
    tokens = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", end]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise Unreadable(f"DEF section {end} has no END")


def read_def(path, macros):
    layout = Layout()
    try:
        handle = open(resolve(path))
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                layout.design = words[1]
            elif keyword == "UNITS":
                layout.units = float(words[3])
            elif keyword == "DIEAREA":
                numbers = [float(word) / layout.units for word in words if re.fullmatch(r"-?\d+", word)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                layout.die = points
            elif keyword == "ROW":
                read_row(layout, words, macros)
            elif keyword == "COMPONENTS":
                layout.sections.add(keyword)
                for tokens in statements(lines, keyword):
                    read_component(layout, tokens)
            elif keyword == "PINS":
                layout.sections.add(keyword)
                for tokens in statements(lines, keyword):
                    read_pin(layout, tokens)
            elif keyword == "NETS":
                layout.sections.add(keyword)
                for tokens in statements(lines, keyword):
                    read_net(layout, tokens)
            elif keyword in ("SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                             "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
                for line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
    if not layout.die:
        raise Unreadable(f"DEF {path}: no DIEAREA")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in layout.sections:
            raise Unreadable(f"DEF {path}: no {name} section")
    missing = sorted({component.master for component in layout.components.values()} - set(macros))
    if missing:
        raise Unreadable(f"DEF {path}: no LEF for {', '.join(missing[:5])}")
    for component in layout.components.values():
        component.place(macros[component.master])
    return layout


def read_row(layout, words, macros):
    # ROW name site x y orient DO columns BY rows STEP dx dy ;
    try:
        x, y = float(words[3]) / layout.units, float(words[4]) / layout.units
        columns, rows = int(words[7]), int(words[9])
        step_x = float(words[11]) / layout.units if len(words) > 12 else 0.0
        step_y = float(words[12]) / layout.units if len(words) > 12 else 0.0
    except (IndexError, ValueError):
        raise Unreadable(f"unparsed row: {' '.join(words)}")
    site = macros.get(words[2])
    if site is None or site.kind != "SITE":
        raise Unreadable(f"row {words[1]} uses site {words[2]}, which no LEF defines")
    width = columns * step_x if step_x else site.width
    height = rows * step_y if step_y else site.height
    layout.rows.append((x, y, x + width, y + height))


def read_component(layout, tokens):
    if tokens[0] != "-":
        raise Unreadable(f"unparsed component: {' '.join(tokens[:8])}")
    name, master = tokens[1], tokens[2]
    x = y = None
    orientation = "N"
    status = "UNPLACED"
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            x = float(tokens[index + 2]) / layout.units
            y = float(tokens[index + 3]) / layout.units
            orientation = tokens[index + 5]
            status = token
    layout.components[name] = Component(name, master, x, y, orientation, status)


def read_pin(layout, tokens):
    if tokens[0] != "-":
        raise Unreadable(f"unparsed pin: {' '.join(tokens[:8])}")
    pin = {"name": tokens[1], "net": tokens[1], "direction": "", "use": "SIGNAL", "rects": [], "placed": False}
    local = []
    layer = ""
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            pin["net"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            numbers = [float(word) / layout.units for word in tokens[index + 2:index + 12]
                       if re.fullmatch(r"-?\d+", word)][:4]
            local.append((layer, tuple(numbers)))
        elif token in ("PLACED", "FIXED", "COVER"):
            x = float(tokens[index + 2]) / layout.units
            y = float(tokens[index + 3]) / layout.units
            orientation = tokens[index + 5]
            for shape_layer, rect in local:
                x0, y0, x1, y1 = orient_rect(rect, orientation)
                pin["rects"].append((shape_layer, x + x0, y + y0, x + x1, y + y1))
            local = []
            pin["placed"] = True
        index += 1
    layout.pins[pin["name"]] = pin


def read_net(layout, tokens):
    if tokens[0] != "-":
        raise Unreadable(f"unparsed net: {' '.join(tokens[:8])}")
    name = tokens[1]
    connections = []
    index = 2
    while index + 3 < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise Unreadable(f"unparsed net {name}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    layout.nets[name] = connections


# connectivity

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.net_of = {}
        self.sinks = {}
        self.drivers = {}
        self.ports = {}
        for net, connections in layout.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    continue
                component = layout.components.get(owner)
                if component is None:
                    raise Unreadable(f"net {net} names a missing instance {owner}")
                self.net_of[(owner, pin)] = net
                direction = self.direction(owner, pin)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((owner, pin))
                else:
                    self.sinks.setdefault(net, []).append((owner, pin))

    def master(self, instance):
        return self.macros[self.layout.components[instance].master]

    def direction(self, instance, pin):
        macro = self.master(instance)
        if pin not in macro.pins:
            raise Unreadable(f"{instance} ({macro.name}) has no pin {pin} in its LEF")
        return macro.pins[pin]["direction"]

    def is_repeater(self, instance):
        macro = self.master(instance)
        if macro.kind.startswith("BLOCK") or "CLK" in macro.pins:
            return False
        return len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1

    def output_net(self, instance):
        outputs = self.master(instance).signal_pins("OUTPUT")
        if len(outputs) != 1:
            return None
        return self.net_of.get((instance, outputs[0]["name"]))

    def clock_root(self, net):
        for _ in range(64):
            if net is None:
                return None
            inputs = [port for port in self.ports.get(net, [])
                      if self.layout.pins.get(port, {}).get("direction") == "INPUT"]
            if inputs:
                return inputs[0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance = drivers[0][0]
            macro = self.master(instance)
            if "CLK" in macro.pins:
                net = self.net_of.get((instance, "CLK"))
            elif len(macro.signal_pins("INPUT")) == 1:
                net = self.net_of.get((instance, macro.signal_pins("INPUT")[0]["name"]))
            else:
                return None
        return None

    def driven_by_tie(self, net):
        for instance, _ in self.drivers.get(net, []):
            if self.master(instance).kind.startswith("CORE TIE"):
                return True
        return False


# settings

def read_settings(path):
    values = {}
    pattern = re.compile(r"set\s+(\w+\(\w+\)|\w+)\s+(\{.*\}|\S+)\s*$")
    # a grade's settings start from the level's own, sourced from the same folder, and override some
    base = re.compile(r"source\s+\[file join \[file dirname \[info script\]\]\s+([\w.]+)\]")
    try:
        lines = resolve(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        sourced = base.fullmatch(text)
        if sourced:
            if values:
                raise Unreadable(f"{path}:{number}: the base settings must be sourced before any setting")
            values.update(read_settings(str(Path(path).parent / sourced.group(1))))
            continue
        match = pattern.fullmatch(text)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line '{text}'")
        value = match.group(2)
        values[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return values


def setting_number(settings, key, path):
    if key not in settings:
        raise Unreadable(f"settings {path} have no {key}")
    try:
        return float(settings[key])
    except ValueError:
        raise Unreadable(f"settings {path}: {key} = {settings[key]} is not a number")


# rules

def check_outline(layout, macros, rules):
    outline = section(rules, "outline")
    x0, y0, x1, y1 = layout.die_box()
    if len(layout.die) != 4:
        return [f"die is a polygon of {len(layout.die)} points, not a rectangle"], ""
    aspect = (x1 - x0) / (y1 - y0)
    target = outline["aspect"]
    note = f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f}"
    if abs(aspect - target) > outline["tolerance"] * target:
        return [f"{note}, not {target}:1 within {100 * outline['tolerance']:g}%"], note
    return [], note


def utilization(layout, macros):
    x0, y0, x1, y1 = layout.core_box()
    core = (x1 - x0) * (y1 - y0)
    cells = blocks = 0.0
    for component in layout.components.values():
        macro = macros[component.master]
        area = macro.width * macro.height
        if macro.kind.startswith("BLOCK"):
            blocks += area
        elif macro.kind.startswith("CORE") and not macro.kind.startswith("CORE SPACER"):
            cells += area
    return (cells + blocks) / core, cells, blocks, core


def check_utilization(layout, macros, rules, stage):
    window = section(rules, "utilization", stage)
    share, cells, blocks, core = utilization(layout, macros)
    note = (f"{100 * share:.2f}% ({cells:.0f} um2 cells and {blocks:.0f} um2 macros over "
            f"{core:.0f} um2 core), {stage} window {100 * window[0]:g} to {100 * window[1]:g}%")
    if not window[0] <= share <= window[1]:
        return [f"utilization {note}"], note
    return [], note


def pin_side(component, macro):
    pins = macro.signal_pins()
    if not pins:
        return None
    sides = set()
    for pin in pins:
        for _, a0, b0, a1, b1 in pin["rects"]:
            box = component.transform((a0, b0, a1, b1), macro)
            x0, y0, x1, y1 = component.box
            if box[0] <= x0 + TOLERANCE:
                sides.add("west")
            elif box[2] >= x1 - TOLERANCE:
                sides.add("east")
            elif box[1] <= y0 + TOLERANCE:
                sides.add("south")
            elif box[3] >= y1 - TOLERANCE:
                sides.add("north")
            else:
                sides.add("inside")
    return sides.pop() if len(sides) == 1 else "/".join(sorted(sides))


def check_macros(layout, macros, rules):
    rule = section(rules, "macros")
    failures = []
    rams = sorted((component for component in layout.components.values() if component.master == rule["master"]),
                  key=lambda component: component.name)
    if len(rams) != rule["count"]:
        return [f"{len(rams)} instances of {rule['master']}, expected {rule['count']}"], ""
    settings_path = section(rules, "settings")
    gap = setting_number(read_settings(settings_path), rule["stack_gap"], settings_path)
    cx0, cy0, cx1, cy1 = layout.core_box()
    centre = (cx0 + cx1) / 2
    stacks = {"west": [], "east": []}
    for ram in rams:
        if ram.status != "FIXED":
            failures.append(f"{ram.name} is {ram.status}, not FIXED")
        side = "west" if (ram.box[0] + ram.box[2]) / 2 < centre else "east"
        stacks[side].append(ram)
    for side, members in stacks.items():
        members.sort(key=lambda ram: ram.box[1])
        if len(members) != rule["per_stack"]:
            failures.append(f"{side} stack holds {len(members)} macros, expected {rule['per_stack']}")
            continue
        expected = rule["orientation"][side]
        toward = "east" if side == "west" else "west"
        edge = cx0 if side == "west" else cx1
        bottom = cy0
        for ram in members:
            macro = macros[ram.master]
            outer = ram.box[0] if side == "west" else ram.box[2]
            if abs(outer - edge) > TOLERANCE:
                failures.append(f"{ram.name} is {abs(outer - edge):.3f} um off the {side} core edge")
            if abs(ram.box[1] - bottom) > TOLERANCE:
                failures.append(f"{ram.name} starts at y {ram.box[1]:.3f} um, the {side} stack needs "
                                f"{bottom:.3f} um (south-{side} corner, {gap:.3f} um apart)")
            bottom = ram.box[3] + gap
            if ram.orientation != expected:
                failures.append(f"{ram.name} is {ram.orientation}, the {side} stack is {expected}")
            pins = pin_side(ram, macro)
            if pins != toward:
                failures.append(f"{ram.name} has its pins on its {pins} edge, not facing the centre ({toward})")
    note = ", ".join(f"{side} stack {' '.join(ram.orientation for ram in members)}"
                     for side, members in stacks.items())
    return failures, note


def shorten(failures, limit=30):
    if len(failures) <= limit:
        return failures
    return failures[:limit] + [f"and {len(failures) - limit} more"]


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE
            and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE)


def check_halo(layout, macros, rules):
    rule = section(rules, "halo")
    settings_path = section(rules, "settings")
    settings = read_settings(settings_path)
    halo_x = setting_number(settings, rule["x"], settings_path)
    halo_y = setting_number(settings, rule["y"], settings_path)
    blocks = [component for component in layout.components.values()
              if macros[component.master].kind.startswith("BLOCK")]
    if not blocks:
        return ["no macro in the DEF"], ""
    zones = [(block, (block.box[0] - halo_x, block.box[1] - halo_y, block.box[2] + halo_x, block.box[3] + halo_y))
             for block in blocks]
    failures = []
    for component in layout.components.values():
        if not macros[component.master].kind.startswith("CORE") or component.x is None:
            continue
        for block, zone in zones:
            if overlap(component.box, zone):
                failures.append(f"{component.name} ({component.master}) at ({component.x:.3f}, {component.y:.3f}) "
                                f"is inside the keep-out of {block.name}")
    note = f"{len(blocks)} macros, keep-out {halo_x:g} x {halo_y:g} um"
    return shorten(failures), note


def notch_of(layout):
    x0, y0, x1, y1 = layout.die_box()
    corners = [(x, y) for x, y in layout.die if x0 + TOLERANCE < x < x1 - TOLERANCE]
    if len(corners) != 4:
        return None
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs)


def pin_edge(layout, rects):
    x0, y0, x1, y1 = layout.die_box()
    a0 = min(rect[1] for rect in rects)
    b0 = min(rect[2] for rect in rects)
    a1 = max(rect[3] for rect in rects)
    b1 = max(rect[4] for rect in rects)
    centre = ((a0 + a1) / 2, (b0 + b1) / 2)
    notch = notch_of(layout)
    if notch is not None:
        west, floor, east = notch
        if west - TOLERANCE <= centre[0] <= east + TOLERANCE and abs(b1 - floor) <= TOLERANCE:
            return "notch", centre
        if floor - TOLERANCE <= centre[1] <= y1 and (abs(a1 - west) <= TOLERANCE or abs(a0 - east) <= TOLERANCE):
            return "notch", centre
    if abs(b1 - y1) <= TOLERANCE:
        return "north", centre
    if abs(b0 - y0) <= TOLERANCE:
        return "south", centre
    if abs(a0 - x0) <= TOLERANCE:
        return "west", centre
    if abs(a1 - x1) <= TOLERANCE:
        return "east", centre
    return "inside", centre


def check_pins(layout, macros, rules):
    groups = section(rules, "pins", "group")
    netlist = Netlist(layout, macros)
    x0, y0, x1, y1 = layout.die_box()
    failures = []
    counts = [0] * len(groups)
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        index = next((i for i, group in enumerate(groups)
                      if any(fnmatch.fnmatchcase(base, pattern) for pattern in group["ports"])), None)
        if index is None:
            failures.append(f"{name} belongs to no pin group")
            continue
        group = groups[index]
        counts[index] += 1
        if not pin["placed"] or not pin["rects"]:
            failures.append(f"{name} is not placed")
            continue
        edge, (x, y) = pin_edge(layout, pin["rects"])
        if group["edge"] != "any" and edge != group["edge"]:
            failures.append(f"{name} is on the {edge} edge, its group is on the {group['edge']}")
            continue
        if "span" in group:
            low, high = group["span"]
            along = (x - x0) / (x1 - x0) if edge in ("north", "south") else (y - y0) / (y1 - y0)
            if not low - 1e-9 <= along <= high + 1e-9:
                failures.append(f"{name} lies at {100 * along:.1f}% of the {edge} edge, outside "
                                f"{100 * low:g} to {100 * high:g}%")
        if "above" in group:
            target = above_target(netlist, pin["net"], group["above"])
            if target is None:
                failures.append(f"{name} reaches no {group['above']} pin")
                continue
            instance, slice_pin = target
            component = layout.components[instance]
            macro = macros[component.master]
            boxes = [component.transform(rect[1:], macro) for rect in macro.pins[slice_pin]["rects"]]
            middle = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            if abs(middle - x) > group["tolerance_um"]:
                failures.append(f"{name} at x {x:.3f} um is not above {instance}/{slice_pin} at x {middle:.3f} um")
    for group, count in zip(groups, counts):
        if count == 0:
            failures.append(f"no port matches group {', '.join(group['ports'])}")
    note = ", ".join(f"{'/'.join(group['ports'][:2])} {count}" for group, count in zip(groups, counts))
    return shorten(failures), note


def above_target(netlist, net, master):
    seen = set()
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in netlist.sinks.get(current, []) + netlist.drivers.get(current, []):
                if netlist.layout.components[instance].master == master:
                    return instance, pin
                if netlist.is_repeater(instance):
                    for other in netlist.master(instance).signal_pins():
                        following.append(netlist.net_of.get((instance, other["name"])))
        frontier = [current for current in following if current is not None]
    return None


def slice_rows(layout, macros, rules):
    rule = section(rules, "slices")
    notch = notch_of(layout)
    if notch is None:
        raise Unreadable("the die has no notch in its north edge")
    rows = []
    for names in rule["rows"]:
        row = []
        for name in names:
            component = layout.components.get(name)
            if component is None or component.master != rule["master"]:
                raise Unreadable(f"no {rule['master']} instance {name}")
            row.append(component)
        rows.append(row)
    return rule, notch, rows


def channels(layout, macros, rules):
    rule, notch, rows = slice_rows(layout, macros, rules)
    west, _, east = notch
    widths = []
    for side, row in zip(("west", "east"), rows):
        ordered = sorted(row, key=lambda component: component.box[0])
        for left, right in zip(ordered, ordered[1:]):
            widths.append((f"{left.name} to {right.name}", right.box[0] - left.box[2]))
        if side == "west":
            widths.append((f"{ordered[-1].name} to the notch", west - ordered[-1].box[2]))
        else:
            widths.insert(len(widths) - len(ordered) + 1, (f"the notch to {ordered[0].name}", ordered[0].box[0] - east))
    return widths


def check_slices(layout, macros, rules):
    rule, notch, rows = slice_rows(layout, macros, rules)
    west, _, east = notch
    failures = []
    instances = [component for component in layout.components.values() if component.master == rule["master"]]
    if len(instances) != rule["count"]:
        failures.append(f"{len(instances)} instances of {rule['master']}, expected {rule['count']}")
    if len(rows) != 2:
        return [f"{len(rows)} rows of slices, expected two"], ""
    tops = set()
    for side, row in zip(("west", "east"), rows):
        if len(row) != rule["per_row"]:
            failures.append(f"the {side} row holds {len(row)} slices, expected {rule['per_row']}")
        order = sorted(row, key=lambda component: component.box[0])
        if [component.name for component in order] != [component.name for component in row]:
            failures.append(f"the {side} row runs {' '.join(component.name for component in order)} from west to east")
        for component in row:
            if component.orientation != rule["orientation"]:
                failures.append(f"{component.name} is {component.orientation}, not {rule['orientation']}")
            if component.status not in ("FIXED", "LOCKED"):
                failures.append(f"{component.name} is {component.status}")
            if side == "west" and component.box[2] > west + TOLERANCE:
                failures.append(f"{component.name} reaches past the notch's west wall")
            if side == "east" and component.box[0] < east - TOLERANCE:
                failures.append(f"{component.name} starts west of the notch's east wall")
            tops.add(round(component.box[3], 3))
    if len(tops) != 1:
        failures.append(f"slices are not north-aligned, their north edges lie at {sorted(tops)} um")
    for name, width in channels(layout, macros, rules):
        if width < -TOLERANCE:
            failures.append(f"{name} overlaps by {-width:.3f} um")
        elif width > rule["max_channel_um"] + TOLERANCE:
            failures.append(f"channel {name} is {width:.3f} um wide, more than {rule['max_channel_um']:g} um")
    widest = max(width for _, width in channels(layout, macros, rules))
    return failures, f"{len(instances)} slices in two rows, widest channel {widest:.3f} um"


def uncovered(segments, low, high):
    gaps = []
    at = low
    for start, end in sorted(segments):
        if start > at + TOLERANCE:
            gaps.append((at, min(start, high)))
        at = max(at, end)
        if at >= high - TOLERANCE:
            return gaps
    return gaps + [(at, high)]


def north_ports(layout):
    names = []
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        edge, (x, _) = pin_edge(layout, pin["rects"])
        if edge == "north":
            names.append((name, x))
    return names


def strip_path(netlist, net, master):
    layout = netlist.layout
    first = netlist.sinks.get(net, []) + netlist.drivers.get(net, [])
    cells, ends, others = [], [], []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.sinks.get(current, []) + netlist.drivers.get(current, []):
            if layout.components[instance].master == master:
                ends.append(f"{instance}/{pin}")
            elif instance in cells or instance in others:
                continue
            elif netlist.is_repeater(instance):
                cells.append(instance)
                frontier += [netlist.net_of.get((instance, other["name"]))
                             for other in netlist.master(instance).signal_pins()]
            else:
                others.append(instance)
    return first, cells, ends, others


def check_strip(layout, macros, rules, stage):
    rule = section(rules, "strip")
    settings_path = section(rules, "settings")
    settings = read_settings(settings_path)
    count = setting_number(settings, rule["rows"], settings_path)
    height = setting_number(settings, rule["row_height"], settings_path)
    keep_out = setting_number(settings, section(rules, "halo", "y"), settings_path)
    if count != int(count) or count < 1:
        raise Unreadable(f"settings {settings_path}: {rule['rows']} = {count:g} is not a row count")
    count = int(count)
    slice_rule, notch, rows = slice_rows(layout, macros, rules)
    west, _, east = notch
    slices = [component for row in rows for component in row]
    south = min(component.box[1] for component in slices)
    north = max(component.box[3] for component in slices)
    top = north + count * height
    failures = []

    # rows by band
    levels = {}
    for row in layout.rows:
        x0, y0, x1, y1 = row
        if y1 <= south + TOLERANCE:
            continue
        if y0 < north - TOLERANCE:
            failures.append(f"a row stands in the slice band at y {y0:.3f} um, from x {x0:.3f} to {x1:.3f} um")
            continue
        levels.setdefault(round(y0, 3), []).append(row)
    expected = [round(north + index * height, 3) for index in range(count)]
    for y in sorted(set(levels) - set(expected)):
        failures.append(f"a row at y {y:.3f} um is off the {count} strip rows of {height:g} um from {north:.3f} um")

    # strip rows
    # the tap step cuts the rows inside the slices' keep-out, so the lowest rows of the strip only need
    # to stand on both sides of the notch, and the rows above them must cover every slice
    clear = 0
    for index, y in enumerate(expected):
        found = levels.get(y, [])
        if not found:
            failures.append(f"strip row {index} at y {y:.3f} um is missing")
            continue
        for x0, y0, x1, y1 in found:
            if abs(y1 - y0 - height) > TOLERANCE:
                failures.append(f"the row at y {y:.3f} um from x {x0:.3f} um is {y1 - y0:.3f} um tall, "
                                f"not {height:g} um")
        for side, present in (("west", any(row[2] <= west + TOLERANCE for row in found)),
                              ("east", any(row[0] >= east - TOLERANCE for row in found))):
            if not present:
                failures.append(f"strip row {index} at y {y:.3f} um has no row on the {side} side of the notch")
        if y < north + keep_out - TOLERANCE:
            continue
        clear += 1
        segments = [(row[0], row[2]) for row in found]
        for component in slices:
            for low, high in uncovered(segments, component.box[0], component.box[2]):
                failures.append(f"strip row {index} at y {y:.3f} um leaves x {low:.3f} to {high:.3f} um "
                                f"over {component.name} without a row")
    if not clear:
        failures.append(f"no strip row clears the slices' keep-out of {keep_out:g} um")

    # north port paths
    ports = north_ports(layout)
    if not ports:
        failures.append("no port stands on the north edge")
    netlist = Netlist(layout, macros)
    paths = {name: strip_path(netlist, layout.pins[name]["net"], slice_rule["master"]) for name, _ in ports}
    buffered = sum(1 for first, *_ in paths.values()
                   if any(layout.components[instance].master != slice_rule["master"] for instance, _ in first))
    if stage != "routed" and not buffered:
        note = (f"{count} rows from {north:.3f} to {top:.3f} um, {clear} clear of the keep-out, "
                f"{len(ports)} north ports without port buffers at the {stage} stage")
        return shorten(failures), note
    for name, x in ports:
        first, cells, ends, others = paths[name]
        straight = [f"{instance}/{pin}" for instance, pin in first if layout.components[instance].master ==
                    slice_rule["master"]]
        if straight:
            failures.append(f"{name} is wired straight to {straight[0]}, with no port buffer")
        elif len(first) != 1:
            failures.append(f"the net of {name} meets {len(first)} cells at the port, not one port buffer")
        elif first[0][0] in cells:
            buffer = layout.components[first[0][0]]
            if buffer.box is not None and abs((buffer.box[0] + buffer.box[2]) / 2 - x) > rule["buffer_tolerance_um"]:
                failures.append(f"port buffer {buffer.name} of {name} stands "
                                f"{abs((buffer.box[0] + buffer.box[2]) / 2 - x):.3f} um from its pin in x, "
                                f"more than {rule['buffer_tolerance_um']:g} um")
        if len(ends) != 1:
            failures.append(f"{name} reaches {len(ends) or 'no'} slice pins{': ' + ', '.join(ends[:4]) if ends else ''}")
        for instance in others:
            failures.append(f"{name} reaches {instance} ({layout.components[instance].master}), which is not a buffer")
        for instance in cells:
            box = layout.components[instance].box
            if box is None:
                failures.append(f"{instance} on the path of {name} is not placed")
            elif box[1] < south - TOLERANCE:
                failures.append(f"{instance} on the path of {name} stands in the spine band at y {box[1]:.3f} um")
            elif box[1] < north - TOLERANCE or box[3] > top + TOLERANCE:
                failures.append(f"{instance} on the path of {name} stands at y {box[1]:.3f} um, outside the strip "
                                f"({north:.3f} to {top:.3f} um)")
    cells = sum(len(path[1]) for path in paths.values())
    note = (f"{count} rows from {north:.3f} to {top:.3f} um, {clear} clear of the keep-out, "
            f"{buffered} of {len(ports)} north ports through a port buffer, {cells} cells on their paths")
    return shorten(failures), note


def spans(numbers):
    parts = []
    for number in numbers:
        if parts and parts[-1][1] == number - 1:
            parts[-1][1] = number
        else:
            parts.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in parts) or "none"


def chain_range(value):
    if isinstance(value, int):
        return [value]
    low, high = (int(part) for part in str(value).split("-"))
    return list(range(low, high + 1))


def check_scan(layout, macros, rules):
    rule = section(rules, "scan")
    netlist = Netlist(layout, macros)
    clock_of = {}
    for clock, chains in rule["clocks"].items():
        for value in chains:
            for chain in chain_range(value):
                clock_of[chain] = clock
    through = rule.get("through")
    failures = []
    scan_ins = sorted(int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", name) for name in layout.pins) if m)
    scan_outs = sorted(int(m.group(1)) for m in (re.fullmatch(r"scan_out\[(\d+)\]", name) for name in layout.pins) if m)
    expected = list(range(rule["chains"]))
    if scan_ins != expected or scan_outs != expected:
        failures.append(f"scan inputs {spans(scan_ins)} and outputs {spans(scan_outs)}, "
                        f"expected chains 0 to {rule['chains'] - 1}")
    if sorted(clock_of) != expected:
        failures.append(f"the rules give a clock to chains {sorted(clock_of)}, expected 0 to {rule['chains'] - 1}")
    members = set()
    lengths = {}
    for chain in scan_ins:
        net = layout.pins[f"scan_in[{chain}]"]["net"]
        flops = []
        clocks = set()
        end = f"scan_out[{chain}]"
        for _ in range(len(layout.components) + 2):
            step = scan_step(netlist, net, rule["cells"], through)
            if isinstance(step, str):
                failures.append(f"chain {chain} {step} after {len(flops)} flops")
                break
            kind, instance, pin = step
            if kind == "port":
                if instance != end:
                    failures.append(f"chain {chain} ends at {instance}, not {end}")
                break
            if kind == "through":
                index = int(re.search(r"(\d+)$", instance).group(1))
                inner = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
                per = through["chains"]
                if (index, inner) != divmod(chain, per):
                    failures.append(f"chain {chain} enters {instance}/{pin}, the plan has chain {chain % per} "
                                    f"of slice {chain // per}")
                clocks.add(netlist.clock_root(netlist.net_of.get((instance, through["clock_pin"]))))
                net = netlist.net_of.get((instance, f"scan_out[{inner}]"))
                flops.append(instance)
                continue
            if instance in members:
                failures.append(f"chain {chain} reaches {instance} a second time")
                break
            members.add(instance)
            flops.append(instance)
            clocks.add(netlist.clock_root(netlist.net_of.get((instance, "CLK"))))
            net = netlist.output_net(instance)
        lengths[chain] = len(flops)
        if None in clocks:
            failures.append(f"chain {chain} holds a flop whose clock does not trace back to a port")
            clocks.discard(None)
        if len(clocks) > 1:
            failures.append(f"chain {chain} mixes the clocks {', '.join(sorted(clocks))}")
        elif clocks and chain in clock_of and clocks != {clock_of[chain]}:
            failures.append(f"chain {chain} is on {clocks.pop()}, the plan puts it on {clock_of[chain]}")
    spares = 0
    for component in layout.components.values():
        if not fnmatch.fnmatchcase(component.master, rule["cells"]) or component.name in members:
            continue
        if netlist.driven_by_tie(netlist.net_of.get((component.name, "D"))):
            spares += 1
            continue
        failures.append(f"scan flop {component.name} is on no chain")
    note = (f"{len(lengths)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} "
            f"elements, {len(members)} flops, {spares} spare flops left off")
    return shorten(failures), note


def scan_step(netlist, net, cells, through):
    if net is None:
        return "stops on an unconnected output"
    found = []
    seen = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.ports.get(current, []):
            if netlist.layout.pins[port]["direction"] == "OUTPUT" and port.startswith("scan_out["):
                found.append(("port", port, None))
        for instance, pin in netlist.sinks.get(current, []):
            master = netlist.layout.components[instance].master
            if pin == "SI" and fnmatch.fnmatchcase(master, cells):
                found.append(("flop", instance, pin))
            elif through and master == through["master"] and pin.startswith("scan_in["):
                found.append(("through", instance, pin))
            elif netlist.is_repeater(instance):
                frontier.append(netlist.output_net(instance))
    if not found:
        return f"stops at net {net}"
    if len(found) > 1:
        return f"forks at net {net} into {', '.join(f'{item[1]}/{item[2]}' if item[2] else item[1] for item in found[:4])}"
    return found[0]


def range_of(text, where):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise Unreadable(f"{where}: unparsed layer range '{text}'")
    return int(match.group(1)), int(match.group(2))


def script_files(rules, key):
    paths = []
    for pattern in section(rules, key, "files"):
        matches = sorted(glob.glob(str(resolve(pattern))))
        if not matches:
            raise Unreadable(f"no flow file matches {pattern}")
        paths.extend(matches)
    return paths


def check_layers(layout, macros, rules):
    rule = section(rules, "layers")
    low, high = range_of(rule["signal"], "rules")
    failures = []
    found = 0
    settings_path = section(rules, "settings")
    settings = read_settings(settings_path)
    # arrays that the scripts fill themselves are not settings
    arrays = {name.split("(")[0] for name in settings}
    for path in script_files(rules, "layers"):
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.split("#", 1)[0]
            where = f"{os.path.relpath(path, ROOT)}:{number}"
            for name in re.findall(r"\$(\w+\(\w+\))", text):
                if name.split("(")[0] not in arrays:
                    continue
                if name not in settings:
                    raise Unreadable(f"{where}: ${name} is not in the settings {settings_path}")
                text = text.replace(f"${name}", settings[name])
            if "set_routing_layers" in text:
                options = dict(re.findall(r"-(signal|clock)\s+(\S+)", text))
                if not options or len(re.findall(r"(?<!\S)-[a-z_]+", text)) != len(options):
                    raise Unreadable(f"{where}: unparsed '{text.strip()}'")
                for kind, value in options.items():
                    first, last = range_of(value, where)
                    found += 1
                    if first < low or last > high:
                        failures.append(f"{where} routes {kind} nets on {value}, outside {rule['signal']}")
            for option, value in re.findall(r"-(bottom_routing_layer|top_routing_layer|min_routing_layer|"
                                            r"max_routing_layer)\s+(\S+)", text):
                layer = re.fullmatch(r"M(\d+)", value)
                if not layer:
                    raise Unreadable(f"{where}: unparsed -{option} {value}")
                found += 1
                if not low <= int(layer.group(1)) <= high:
                    failures.append(f"{where} sets -{option} {value}, outside {rule['signal']}")
    if not found:
        failures.append("no flow script of this level sets its routing layers")
    return failures, f"{found} layer settings within {rule['signal']}"


def check_threads(layout, macros, rules):
    rule = section(rules, "threads")
    paths = script_files(rules, "threads")
    makefiles = [path for path in paths if path.endswith(".mk") or Path(path).name == "Makefile"]
    scripts = [path for path in paths if path not in makefiles]
    make_text = "\n".join(Path(path).read_text() for path in makefiles)
    failures = []
    counts = []
    resolving = set()

    def pinned(value, where):
        if re.fullmatch(r"\d+", value):
            counts.append(int(value))
            if not 1 <= int(value) <= rule["max"]:
                failures.append(f"{where} asks for {value} threads, more than {rule['max']}")
            return
        variable = re.fullmatch(r"\$::env\((\w+)\)|\$\((\w+)\)", value)
        if not variable:
            failures.append(f"{where} takes its thread count from '{value}'")
            return
        name = variable.group(1) or variable.group(2)
        if name not in resolving:
            resolving.add(name)
            make_values(name, where)
            resolving.discard(name)

    def make_values(name, where):
        assignments = re.findall(rf"(?m)(?:^|\s){name}\s*(?:\?=|:=|=)\s*(\$\([^)]*\)|\S+)", make_text)
        assignments = [value for value in assignments if value != f"$({name})"]
        if not assignments:
            failures.append(f"{where} reads {name}, which no make file of this level sets")
            return
        for value in assignments:
            argument = re.fullmatch(r"\$\((\d+)\)", value)
            if argument:
                call_arguments(name, int(argument.group(1)), where)
            else:
                pinned(value, f"{where} ({name})")

    def call_arguments(name, position, where):
        macros_using = re.findall(rf"(?m)^(\w+)\s*=.*\b{name}=\$\({position}\)", make_text)
        calls = []
        for macro in macros_using:
            calls += re.findall(rf"\$\(call {macro},([^)]*)\)", make_text)
        if not calls:
            failures.append(f"{where}: {name} comes from a make argument that no call gives")
        for call in calls:
            values = call.split(",")
            value = values[position - 1].strip() if len(values) >= position else ""
            pinned(value, f"{where} ({name} in $(call {call}))")

    for path in scripts:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.split("#", 1)[0]
            where = f"{os.path.relpath(path, ROOT)}:{number}"
            for value in re.findall(r"set_thread_count\s+(\S+)", text):
                pinned(value, where)
    for path in makefiles:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            where = f"{os.path.relpath(path, ROOT)}:{number}"
            if re.search(r"\bnproc\b|cpu_count|-threads\s+max", line):
                failures.append(f"{where} takes the thread count from the machine")
            for value in re.findall(r"-threads\s+(\S+)", line):
                pinned(value, where)
    if not counts:
        failures.append("no thread count is set for this level")
    return failures, (f"{len(counts)} fixed thread counts, {min(counts)} to {max(counts)}" if counts else "")


CHECKS = {
    "partition": ["outline", "utilization", "macros", "halo", "pins", "scan", "layers", "threads"],
    "top": ["slices", "strip", "halo", "pins", "scan", "layers", "threads"],
}


def run(rules, layout, macros, stage):
    kind = rules.get("kind")
    if kind not in CHECKS:
        print(f"FAIL rules: kind '{kind}' is neither partition nor top")
        return 1
    functions = {
        "outline": check_outline, "macros": check_macros, "halo": check_halo, "pins": check_pins,
        "slices": check_slices, "scan": check_scan, "layers": check_layers, "threads": check_threads,
        "utilization": lambda layout, macros, rules: check_utilization(layout, macros, rules, stage),
        "strip": lambda layout, macros, rules: check_strip(layout, macros, rules, stage),
    }
    failed = 0
    for name in CHECKS[kind]:
        try:
            failures, note = functions[name](layout, macros, rules)
        except Unreadable as error:
            failures = [f"cannot be evaluated: {error}"]
        except (KeyError, IndexError, TypeError, ValueError) as error:
            failures = [f"cannot be evaluated: {type(error).__name__} {error}"]
        if not failures:
            print(f"pass {name}: {note}")
            continue
        failed += 1
        for message in failures:
            print(f"FAIL {name}: {message}")
    print(f"floorplan {rules.get('level', '?')}: {'FAIL' if failed else 'PASS'}"
          f"{f' ({failed} of {len(CHECKS[kind])} rules)' if failed else ''}")
    return 1 if failed else 0


def open_level(arguments):
    rules = load_rules(arguments.rules)
    lefs = list(section(rules, "lefs")) + [str(Path(path).resolve()) for path in arguments.lef or []]
    macros = read_lefs(lefs)
    def_file = str(Path(arguments.def_file).resolve()) if arguments.def_file else section(rules, "def")
    layout = read_def(def_file, macros)
    return rules, layout, macros


def parser(description):
    options = argparse.ArgumentParser(description=description)
    options.add_argument("rules", help="rules file of the level")
    options.add_argument("--def", dest="def_file", help="placed DEF, in place of the rules' own")
    options.add_argument("--lef", action="append", help="further LEF, read last")
    return options


def main():
    options = parser("Holds a placed DEF and the flow's settings to the floorplan and scan rules of its level.")
    options.add_argument("--stage", choices=["placed", "routed"], default="placed",
                         help="layout stage, routed also requiring a port buffer on every north-edge port")
    arguments = options.parse_args()
    try:
        rules, layout, macros = open_level(arguments)
    except Unreadable as error:
        print(f"FAIL input: {error}")
        print("floorplan: FAIL (inputs unreadable)")
        return 1
    return run(rules, layout, macros, arguments.stage)


if __name__ == "__main__":
    sys.exit(main())
