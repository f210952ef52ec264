#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Fault(Exception):
    pass


# DEF pin orientations, as maps of a shape's offset from the pin's place
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def technology(path):
    """Routing layers from the bottom up, each with the largest spacing of its rules in microns."""
    text = Path(path).read_text()
    layers = {}
    for name, body in re.findall(r"\nLAYER (\S+)\n(.*?)\nEND \1\b", text, re.S):
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        body = re.sub(r'PROPERTY \w+\s+"[^"]*"\s*;', "", body)
        values = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
        for row in re.findall(r"^\s*WIDTH ([\d. ]+?)\s*;?\s*$", body, re.M):
            values.extend(float(value) for value in row.split()[1:])
        layers[name] = max(values, default=0.0)
    if not layers:
        raise Fault(f"{path} has no routing layer")
    return layers


def lef_shapes(text, units, where):
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] in ("PORT", "END"):
            continue
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
            found.setdefault(layer, []).append(tuple(round(float(value) * units) for value in words[1:5]))
        elif words[0] == "VIA" and len(words) == 5 and words[4] == ";":
            found.setdefault(f"via {words[3]}", []).append(tuple(round(float(value) * units) for value in words[1:3]))
        else:
            raise Fault(f"{where}: unread line '{line.strip()}'")
    return found


def read_lef(path, units):
    text = Path(path).read_text()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1\n", text, re.S)
    if not macro:
        raise Fault(f"{path} has no macro")
    body = macro.group(2) + "\n"
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size or not re.search(r"^\s*CLASS BLOCK ;", body, re.M):
        raise Fault(f"{path}: {macro.group(1)} has no SIZE or is no CLASS BLOCK")
    pins = {}
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin, re.M)
        if not use or not direction:
            raise Fault(f"{path}: pin {name} has no USE or DIRECTION")
        ports = "\n".join(re.findall(r"\n    PORT\n(.*?)\n    END(?=\n)", pin + "\n", re.S))
        pins[name] = {"use": use.group(1), "direction": direction.group(1), "shapes": lef_shapes(ports, units, f"pin {name}")}
    obstructions = re.findall(r"\n  OBS\n(.*?)\n  END(?=\n)", body, re.S)
    if len(obstructions) != 1:
        raise Fault(f"{path} has {len(obstructions)} OBS groups, not one")
    return {
        "name": macro.group(1), "size": tuple(round(float(value) * units) for value in size.groups()),
        "pins": pins, "obstructions": lef_shapes(obstructions[0], units, "OBS"),
    }


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "pins": {}, "supplies": {}, "wired": set()}
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                    layout["die"] = points
                elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words == ["END", section]:
                section = None
            elif section == "NETS":
                layout["wired"].update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|RECT)\s+(\w+)", line))
            else:
                record.append(line.strip())
                if line.rstrip().endswith(";"):
                    (def_pin if section == "PINS" else def_supply)(" ".join(record), layout)
                    record = []
    if None in (layout["design"], layout["units"], layout["die"]):
        raise Fault(f"{path} has no DESIGN, UNITS or DIEAREA")
    return layout


def def_pin(record, layout):
    name = re.match(r"-\s+(\S+)", record).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", record)
    place = re.findall(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", record)
    if len(place) != 1:
        raise Fault(f"DEF pin {name} has {len(place)} places, not one")
    x, y, orientation = int(place[0][0]), int(place[0][1]), place[0][2]
    found = {}
    pattern = r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for layer, x0, y0, x1, y1 in re.findall(pattern, record):
        corners = [TURNS[orientation](int(x0), int(y0)), TURNS[orientation](int(x1), int(y1))]
        xs = [x + dx for dx, _ in corners]
        ys = [y + dy for _, dy in corners]
        found.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
    if not found:
        raise Fault(f"DEF pin {name} has no shape")
    layout["pins"][name] = {"direction": direction.group(1) if direction else "INPUT", "shapes": found}


def def_supply(record, layout):
    name = re.match(r"-\s+(\S+)", record).group(1)
    use = re.search(r"\+ USE (\w+)", record)
    if not use or use.group(1) not in ("POWER", "GROUND"):
        return
    found = {}
    for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", record)[1:]:
        head = re.match(r"\s*(\S+)\s+(\d+)", segment)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        if not head or len(points) != 2 or int(head.group(2)) == 0:
            continue
        half = int(head.group(2)) // 2
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        elif y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        else:
            raise Fault(f"special net {name} has a diagonal wire")
        found.setdefault(head.group(1), []).append(box)
    layout["supplies"][name] = {"use": use.group(1), "shapes": found}


def polygon_boxes(points):
    walls = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            walls.append((x0, min(y0, y1), max(y0, y1)))
        elif x0 != x1 and y0 != y1:
            raise Fault("the die polygon is not rectilinear")
    heights = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(heights, heights[1:]):
        xs = sorted(x for x, bottom, top in walls if bottom <= low and top >= high)
        boxes.extend((left, low, right, high) for left, right in zip(xs[0::2], xs[1::2]))
    return boxes


def union_area(boxes):
    events = sorted({value for box in boxes for value in (box[0], box[2])})
    starts = sorted(boxes)
    active = []
    area = 0
    index = 0
    for left, right in zip(events, events[1:]):
        while index < len(starts) and starts[index][0] <= left:
            active.append(starts[index])
            index += 1
        active = [box for box in active if box[2] > left]
        reach = None
        for _, bottom, _, top in sorted(active, key=lambda box: box[1]):
            if reach is None or bottom > reach:
                area += (top - bottom) * (right - left)
                reach = top
            elif top > reach:
                area += (top - reach) * (right - left)
                reach = top
    return area


def clip(box, other):
    x0, y0, x1, y1 = max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(box, boxes):
    return union_area([part for other in boxes if (part := clip(box, other))]) == area(box)


def on_edge(box, points):
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) <= box[1] and box[3] <= max(y0, y1) and x0 in (box[0], box[2]):
            return True
        if y0 == y1 and min(x0, x1) <= box[0] and box[2] <= max(x0, x1) and y0 in (box[1], box[3]):
            return True
    return False


def check(lef, layout, spacing):
    faults = []
    units = layout["units"]
    order = list(spacing)
    die = polygon_boxes(layout["die"])
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]

    # outline
    if lef["name"] != layout["design"]:
        faults.append(f"macro {lef['name']} is not the design {layout['design']}")
    if (min(xs), min(ys)) != (0, 0) or lef["size"] != (max(xs), max(ys)):
        faults.append(f"SIZE {lef['size']} is not the die's box from (0, 0) to ({max(xs)}, {max(ys)})")

    # signal pins as placed, on the die's edge, each with its window of clearance on its layer
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signals) != set(layout["pins"]):
        missing = sorted(set(layout["pins"]) - set(signals))[:5]
        extra = sorted(set(signals) - set(layout["pins"]))[:5]
        faults.append(f"the signal pins are not the layout's ports: missing {missing}, extra {extra}")
    windows = {}
    wrong = {"of another direction than in the layout": [], "with other shapes than in the layout": [],
             "not inside the die on its edge": []}
    for name in sorted(set(signals) & set(layout["pins"])):
        ours, theirs = signals[name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            wrong["of another direction than in the layout"].append(name)
        if {layer: sorted(boxes) for layer, boxes in ours["shapes"].items()} != \
                {layer: sorted(boxes) for layer, boxes in theirs["shapes"].items()}:
            wrong["with other shapes than in the layout"].append(name)
        for layer, boxes in ours["shapes"].items():
            clearance = round(spacing.get(layer, 0.0) * units)
            for box in boxes:
                if not inside(box, die) or not on_edge(box, layout["die"]):
                    wrong["not inside the die on its edge"].append(name)
                windows.setdefault(layer, []).append(
                    (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))
    for what, names in wrong.items():
        if names:
            faults.append(f"{len(names)} pins {what}, the first {names[:3]}")

    # obstructions: every routing layer up to the highest one, within the die polygon and clear of the pins
    unknown = sorted(set(lef["obstructions"]) - set(order))
    if unknown:
        faults.append(f"obstructions on layers that are no routing layers: {unknown}")
    blocked = {layer: boxes for layer, boxes in lef["obstructions"].items() if layer in order}
    top = max((order.index(layer) for layer in blocked), default=-1)
    if sorted(blocked, key=order.index) != order[:top + 1]:
        faults.append(f"obstructions on {sorted(blocked, key=order.index)}, not on every layer up to the highest")
    above = sorted(layer for layer in layout["wired"] if layer in order and order.index(layer) > top)
    if above:
        faults.append(f"the layout's signal wires reach {above}, above the obstructed layers")
    die_area = sum(area(box) for box in die)
    for layer, boxes in blocked.items():
        outside = [box for box in boxes if not inside(box, die)]
        if outside:
            faults.append(f"{len(outside)} obstructions on {layer} leave the die polygon, the first at {outside[0]}")
        close = [box for box in boxes if any(clip(box, window) for window in windows.get(layer, []))]
        if close:
            faults.append(f"{len(close)} obstructions on {layer} come within {spacing[layer]:g} um of a pin, the first at {close[0]}")
        opened = [part for window in windows.get(layer, []) for box in die if (part := clip(window, box))]
        covered = union_area(boxes) + union_area(opened)
        if covered != die_area:
            faults.append(f"the obstructions and pin windows on {layer} cover {covered / units ** 2:.6f} um2 "
                          f"of the die's {die_area / units ** 2:.6f} um2")

    # supply pins: exactly the layout's straps above the obstructed layers
    for name, supply in layout["supplies"].items():
        straps = {layer: sorted(boxes) for layer, boxes in supply["shapes"].items() if layer in order and order.index(layer) > top}
        ours = lef["pins"].get(name)
        if not straps:
            faults.append(f"supply {name} has no strap above the obstructed layers")
        elif not ours or ours["use"] != supply["use"]:
            faults.append(f"supply {name} has no pin of use {supply['use']}")
        elif {layer: sorted(boxes) for layer, boxes in ours["shapes"].items()} != straps:
            faults.append(f"supply pin {name} is not exactly the layout's straps on {sorted(straps, key=order.index)}")
    extra = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND") and name not in layout["supplies"])
    if extra:
        faults.append(f"supply pins {extra} are no supply of the layout")
    return faults


def main():
    options = argparse.ArgumentParser(description="Compare a block's LEF abstract with its routed DEF.")
    options.add_argument("--lef", required=True)
    options.add_argument("--def", dest="layout", required=True)
    options.add_argument("--tech", required=True, help="technology LEF, for the order and spacing of the layers")
    arguments = options.parse_args()
    try:
        spacing = technology(arguments.tech)
        layout = read_def(arguments.layout)
        lef = read_lef(arguments.lef, layout["units"])
        faults = check(lef, layout, spacing)
    except (Fault, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"check_abstract: FAIL {error}")
        return 1
    for fault in faults:
        print(f"check_abstract: FAIL {fault}")
    if faults:
        return 1
    order = list(spacing)
    signals = {}
    for pin in lef["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            for layer in pin["shapes"]:
                signals[layer] = signals.get(layer, 0) + 1
    supplies = {name: sum(len(boxes) for boxes in pin["shapes"].values())
                for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    print(f"check_abstract: PASS {lef['name']}: signal pins as placed {dict(sorted(signals.items(), key=lambda item: order.index(item[0])))}, "
          f"supply straps {supplies} on {sorted({layer for pin in lef['pins'].values() if pin['use'] in ('POWER', 'GROUND') for layer in pin['shapes']}, key=order.index)}, "
          f"obstructions on {sorted(lef['obstructions'], key=order.index)} cover the die polygon but the pin windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
