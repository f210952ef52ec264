#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import Unreadable, load_rules, resolve, section

CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_def(path):
    masters = []
    inside = False
    with open(resolve(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    raise Unreadable(f"DEF {path} has no COMPONENTS section")


def masters_of_netlist(path):
    text = resolve(path).read_text()
    if "module" not in text:
        raise Unreadable(f"netlist {path} holds no module")
    return re.findall(r"(?m)^\s*(\w+)\s+(?:\\\S+|[\w$.\[\]]+)\s*\(", text)


def main():
    options = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a level.")
    options.add_argument("rules", help="rules file of the level")
    source = options.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", help="placed or routed DEF, in place of the rules' own")
    source.add_argument("--netlist", help="gate-level Verilog")
    arguments = options.parse_args()
    try:
        rules = load_rules(arguments.rules)
        limit = section(rules, "cells", "slvt_max_pct")
        if arguments.netlist:
            masters = masters_of_netlist(arguments.netlist)
        else:
            masters = masters_of_def(arguments.def_file or section(rules, "def"))
    except Unreadable as error:
        print(f"slvt: cannot be measured: {error}")
        return 1
    except OSError as error:
        print(f"slvt: cannot be measured: {error.filename}: {error.strerror}")
        return 1
    flavours = {}
    for master in masters:
        match = CELL.search(master)
        if match and not master.startswith(PHYSICAL):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    total = sum(flavours.values())
    if not total:
        print("slvt: the input holds no standard cell")
        return 1
    print(", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    share = 100.0 * flavours.get("SL", 0) / total
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > limit:
        print(f"slvt: {share:.2f}% of {total} cells, more than {limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
