#!/usr/bin/env python3
"""Show that check_abstract.py passes the built abstract and fails on bad copies of it.

Each case edits one thing in a copy of the LEF, runs the check on it against the routed DEF, and expects
the check to exit 1 with the named fault (the good copy: exit 0 and a PASS line). A case that cannot be
made, because the LEF lacks the line it edits, counts as failed.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_abstract.py"


class Unmade(Exception):
    pass


def once(text, pattern, replacement, flags=re.M):
    edited, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise Unmade(f"no line matches {pattern!r}")
    return edited


def first_signal_pin(text):
    found = re.search(r"\n  PIN (\S+)\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER (\S+) ;\n"
                      r"        RECT  ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n    END\n  END \1\n", text)
    if not found:
        raise Unmade("no input pin with one rectangle")
    return found


def obstruction_layer(text, layer):
    """The span of one layer's lines inside the OBS group."""
    obs = text.index("\n  OBS\n")
    found = re.compile(rf"\n    LAYER {layer} ;\n(?:      RECT [^\n]*\n)+").search(text, obs)
    if not found:
        raise Unmade(f"no OBS layer {layer}")
    return found


def drop_pin(text):
    pin = first_signal_pin(text)
    return text[:pin.start()] + "\n" + text[pin.end():]


def move_pin(text):
    pin = first_signal_pin(text)
    x0, y0, x1, y1 = (float(value) for value in pin.groups()[2:])
    rect = f"RECT  {x0:g} {y0 + 0.001:g} {x1:g} {y1 + 0.001:g} ;"
    return text[:pin.start(3) - 6] + rect + text[pin.end(6) + 2:]


def turn_pin(text):
    pin = first_signal_pin(text)
    return text[:pin.start()] + pin.group(0).replace("DIRECTION INPUT", "DIRECTION OUTPUT") + text[pin.end():]


def drop_obstruction_layer(layer):
    def edit(text):
        span = obstruction_layer(text, layer)
        return text[:span.start()] + "\n" + text[span.end():]
    return edit


def drop_obstruction_rect(text):
    span = obstruction_layer(text, "M1")
    body = span.group(0)
    rects = re.findall(r"      RECT [^\n]*\n", body)
    if len(rects) < 2:
        raise Unmade("OBS M1 has fewer than two rectangles")
    return text[:span.start()] + body.replace(rects[0], "", 1) + text[span.end():]


def block_pin_window(text):
    pin = first_signal_pin(text)
    layer = pin.group(2)
    span = obstruction_layer(text, layer)
    rect = "      RECT  " + " ".join(pin.groups()[2:]) + " ;\n"
    return text[:span.start()] + span.group(0) + rect + text[span.end():]


def obstruct_notch(text):
    span = obstruction_layer(text, "M1")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    rect = f"      RECT  {width / 2 - 1:g} {height - 2:g} {width / 2 + 1:g} {height - 1:g} ;\n"
    return text[:span.start()] + span.group(0) + rect + text[span.end():]


def drop_supply_strap(text):
    found = re.search(r"\n  PIN VDD\n.*?\n      LAYER M9 ;\n(        RECT [^\n]*\n)", text, re.S)
    if not found:
        raise Unmade("no M9 strap of VDD")
    return text[:found.start(1)] + text[found.end(1):]


def unread_line(text):
    return once(text, r"^  OBS\n", "  OBS\n    SPACING 0.1 ;\n")


def grow_size(text):
    return once(text, r"^(\s*SIZE [\d.]+ BY )([\d.]+) ;", lambda m: f"{m.group(1)}{float(m.group(2)) + 0.054:g} ;")


# name, edit, the fault that the check must report
CASES = [
    ("good", None, "check_abstract: PASS"),
    ("size", grow_size, "SIZE"),
    ("missing_pin", drop_pin, "the signal pins are not the layout's ports"),
    ("moved_pin", move_pin, "with other shapes than in the layout"),
    ("turned_pin", turn_pin, "of another direction than in the layout"),
    ("no_obstruction_m2", drop_obstruction_layer("M2"), "not on every layer up to the highest"),
    ("no_obstruction_m7", drop_obstruction_layer("M7"), "the layout's signal wires reach ['M7']"),
    ("obstruction_gap", drop_obstruction_rect, "the obstructions and pin windows on M1 cover"),
    ("obstruction_on_pin", block_pin_window, "of a pin"),
    ("obstruction_in_notch", obstruct_notch, "leave the die polygon"),
    ("supply_strap", drop_supply_strap, "supply pin VDD is not exactly the layout's straps"),
    ("unread_line", unread_line, "unread line"),
]


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("--lef", required=True)
    options.add_argument("--def", dest="layout", required=True)
    options.add_argument("--tech", required=True)
    options.add_argument("--out", required=True, help="folder for the bad copies and the logs")
    arguments = options.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.lef).read_text()
    passed = failed = 0
    for name, edit, fault in CASES:
        try:
            copy = text if edit is None else edit(text)
        except Unmade as error:
            print(f"FAILED  {name}: the case could not be made: {error}")
            failed += 1
            continue
        if edit is not None and copy == text:
            print(f"FAILED  {name}: the edit left the abstract as it was")
            failed += 1
            continue
        lef = out / f"{name}.lef"
        lef.write_text(copy)
        run = subprocess.run([sys.executable, str(CHECK), "--lef", str(lef), "--def", arguments.layout,
                              "--tech", arguments.tech], capture_output=True, text=True)
        (out / f"{name}.log").write_text(run.stdout + run.stderr)
        want = 0 if edit is None else 1
        lines = run.stdout.splitlines()
        seen = any(fault in line for line in lines if line.startswith("check_abstract: "))
        if run.returncode == want and seen:
            print(f"ok      {name}: exit {want}, {fault}")
            passed += 1
        else:
            print(f"FAILED  {name}: expected exit {want} with '{fault}', got exit {run.returncode}")
            for line in (run.stdout + run.stderr).splitlines()[:10]:
                print(f"        {line}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
