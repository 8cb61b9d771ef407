#!/usr/bin/env python3
"""Routing layers whose shapes differ between two DEFs of one level, and the wire added."""

import argparse
import re
import sys


def read_routes(path):
    """Each net's wire segments and vias, by layer, from the NETS section."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = {}
            if name is None:
                continue
            for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^;]*?)(?=\s+NEW\s|\s*;|$)", line):
                nets[name].setdefault(layer, []).append(rest.strip())
    return nets


def wire_length(shapes, units):
    length = 0
    for layer, items in shapes.items():
        for item in items:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", item)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    length += abs(x - last[0]) + abs(y - last[1])
                else:
                    x, y = int(x), int(y)
                last = (x, y)
    return length / units


def via_layers(item):
    """The cut layers that a via name such as VIA23 stands on."""
    match = re.search(r"VIA(\d)(\d)", item)
    return [f"V{match.group(1)}"] if match else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--units", type=float, default=1000.0)
    arguments = parser.parse_args()
    before = read_routes(arguments.start)
    after = read_routes(arguments.patched)
    changed_layers = set()
    changed_nets = []
    added = 0.0
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name, {}), after.get(name, {})
        if {layer: sorted(items) for layer, items in old.items()} == {layer: sorted(items) for layer, items in new.items()}:
            continue
        changed_nets.append(name)
        added += wire_length(new, arguments.units) - wire_length(old, arguments.units)
        for layer in set(old) | set(new):
            if sorted(old.get(layer, [])) != sorted(new.get(layer, [])):
                changed_layers.add(layer)
                for item in old.get(layer, []) + new.get(layer, []):
                    changed_layers.update(via_layers(item))
    if not before or not after:
        print("def_layer_changes: no NETS section read", file=sys.stderr)
        sys.exit(1)
    print(f"nets with changed wires\t{len(changed_nets)}")
    print(f"wire added (um)\t{added:.1f}")
    print("layers with changed shapes\t" + " ".join(sorted(changed_layers)))


if __name__ == "__main__":
    main()
