#!/usr/bin/env python3
import sys

from check_floorplan import Unreadable, open_level, parser, section, utilization


def main():
    options = parser("Utilization of a placed or routed partition: cells without fill or decap, plus macros, over the core.")
    options.add_argument("--stage", choices=["placed", "routed"], default="placed")
    arguments = options.parse_args()
    try:
        rules, layout, macros = open_level(arguments)
        low, high = section(rules, "utilization", arguments.stage)
        share, cells, blocks, core = utilization(layout, macros)
    except Unreadable as error:
        print(f"utilization: cannot be measured: {error}")
        return 1
    print(f"cells {cells:.1f} um2, macros {blocks:.1f} um2, core {core:.1f} um2")
    print(f"FIGURE utilization_pct {100 * share:.2f}")
    if not low <= share <= high:
        print(f"utilization: {100 * share:.2f}% is outside the {arguments.stage} window "
              f"{100 * low:g} to {100 * high:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
