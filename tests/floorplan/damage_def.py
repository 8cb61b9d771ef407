#!/usr/bin/env python3
"""Copy a placed DEF with one floorplan fault for scripts/check_floorplan.py."""

import argparse
import re
import sys


def widen_channel(lines, instance, shift):
    """Move a placed block west, so that the channel east of it widens."""
    pattern = re.compile(r"^(\s*-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)(\s)")
    moved = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) - shift}{match.group(3)}{line[match.end():]}"
            moved += 1
    return moved


def widen_outline(lines, factor):
    """Stretch the die east, leaving rows, cells and pins where they are."""
    pattern = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            x1 = x0 + round((x1 - x0) * factor)
            lines[index] = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed DEF")
    parser.add_argument("target", help="damaged copy")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--widen-channel", nargs=2, metavar=("INSTANCE", "UM"),
                       help="move INSTANCE west by UM")
    fault.add_argument("--widen-outline", type=float, metavar="FACTOR",
                       help="make the die FACTOR times as wide")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(lines[:100])).group(1))
    if arguments.widen_channel:
        instance, distance = arguments.widen_channel
        changed = widen_channel(lines, instance, round(float(distance) * units))
        what = f"{instance} moved {distance} um west"
    else:
        changed = widen_outline(lines, arguments.widen_outline)
        what = f"die {arguments.widen_outline:g} times as wide"
    if changed != 1:
        print(f"damage_def: {changed} places to change in {arguments.source}, expected 1")
        return 1

    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    print(f"damage_def: {arguments.target}, {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
