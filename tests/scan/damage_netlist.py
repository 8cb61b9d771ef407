#!/usr/bin/env python3
"""Swap the scan inputs of two flops of one chain in a stitched netlist."""

import argparse
import re
import sys
from pathlib import Path


def instance_pattern(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        written = re.escape(name) + r"\s"
    else:
        written = re.escape("\\" + name + " ")
    return re.compile(r"^\s*\w+\s+" + written + r"\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    flops = []
    for line in Path(args.map).read_text().splitlines():
        fields = line.split("\t")
        if not line.startswith("#") and int(fields[0]) == args.chain and fields[2] == "flop":
            flops.append(fields[3])
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has too few flops")
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]

    text = Path(args.netlist).read_text()
    found = []
    for name in (first, second):
        match = instance_pattern(name).search(text)
        if not match:
            sys.exit(f"flop {name} not found in {args.netlist}")
        scan_input = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        found.append((match.start(1) + scan_input.start(1), match.start(1) + scan_input.end(1), scan_input.group(1)))

    # The flops between the two places drop out of the chain into a loop of
    # their own. The later span goes first, so that the earlier keeps its place.
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(found)
    text = text[:start_b] + net_a + text[end_b:]
    text = text[:start_a] + net_b + text[end_a:]
    Path(args.out).write_text(text)
    print(f"chain {args.chain}: scan inputs of {first.replace(chr(92), '')} ({flops.index(first) + 1}) and {second.replace(chr(92), '')} "
          f"({flops.index(second) + 1}) swapped")


if __name__ == "__main__":
    main()
