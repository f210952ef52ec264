#!/usr/bin/env python3
import sys

from check_floorplan import Unreadable, channels, open_level, parser, section


def main():
    options = parser("Widths of the channels between the top's slices and beside the notch.")
    arguments = options.parse_args()
    try:
        rules, layout, macros = open_level(arguments)
        limit = section(rules, "slices", "max_channel_um")
        widths = channels(layout, macros, rules)
    except Unreadable as error:
        print(f"channels: cannot be measured: {error}")
        return 1
    for name, width in widths:
        print(f"{width:8.3f} um  {name}")
    widest = max(width for _, width in widths)
    print(f"FIGURE channel_max_um {widest:.3f}")
    if widest > limit:
        print(f"channels: the widest is {widest:.3f} um, more than {limit:g} um")
        return 1
    if min(width for _, width in widths) < 0:
        print("channels: two neighbours overlap")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
