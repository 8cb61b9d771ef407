#!/usr/bin/env python3
"""Reads back from a routed DEF the layers of the clock nets that the clock
stage put on the upper layers, and fails where a net's wire lies mostly
elsewhere."""

import argparse
import re
import sys
from collections import Counter


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def asked_range(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected a net and a layer range, got '{line}'")
            nets[fields[0]] = asked_range(fields[1])
    if not nets:
        raise ValueError(f"{path} lists no nets")
    return nets


# One routed segment: a layer, an optional width or rule, then points and vias
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*?)(?=\s+NEW\s|\s*;|\s*$)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segment_length(points):
    length = 0
    last = None
    for x, y in points:
        if last is not None:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            length += abs(x - last[0]) + abs(y - last[1])
        else:
            x, y = int(x), int(y)
        last = (x, y)
    return length


def read_wires(path, wanted):
    units = None
    wires = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                current = name if name in wanted else None
                if current is not None:
                    wires[current] = Counter()
            if current is None:
                continue
            for layer, rest in SEGMENT.findall(text):
                wires[current][layer] += segment_length(POINT.findall(rest))
    if units is None:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not in_nets:
        raise ValueError(f"{path} has no NETS section")
    return {net: Counter({layer: length / units for layer, length in counts.items()})
            for net, counts in wires.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="net and layer range a line, tab apart")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--min-share", type=float, default=0.8,
                        help="least share of each net's wire on its layers")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="routed length in um under which a net is listed but not held to its layers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    nets = read_nets(args.nets)
    wires = read_wires(args.def_file, set(nets))

    lines = []
    failed = 0
    short = 0
    total_asked = 0.0
    total = 0.0
    for net, (low, high) in sorted(nets.items()):
        counts = wires.get(net)
        if not counts or sum(counts.values()) == 0:
            lines.append(f"FAIL  {net}: no routed wire in {args.def_file}")
            failed += 1
            continue
        length = sum(counts.values())
        if length < args.min_length:
            short += 1
            lines.append(f"short {net}: {length:.1f} um, under {args.min_length:.0f} um, layers not held")
            continue
        on_layers = sum(value for layer, value in counts.items() if low <= layer_number(layer) <= high)
        share = on_layers / length
        total += length
        total_asked += on_layers
        layers = " ".join(f"{layer} {value:.1f}" for layer, value in
                          sorted(counts.items(), key=lambda item: layer_number(item[0])) if value >= 0.05)
        verdict = "pass" if share >= args.min_share else "FAIL"
        if verdict == "FAIL":
            failed += 1
        lines.append(f"{verdict}  {net}: {length:.1f} um, {100 * share:.0f}% on M{low}-M{high} ({layers})")

    summary = (f"{'FAIL' if failed else 'pass'}  clock layers: {len(nets)} nets, {short} of them under "
               f"{args.min_length:.0f} um, {total:.0f} um of wire in the others, "
               f"{100 * total_asked / total if total else 0:.1f}% on their layers, "
               f"{failed} under {100 * args.min_share:.0f}%")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  clock layers: {error}")
        sys.exit(1)
