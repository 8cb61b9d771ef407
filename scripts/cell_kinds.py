#!/usr/bin/env python3
"""Cells of a final layout by kind, against the level's synthesized netlist."""

import argparse
import collections
import re
import sys

PLACED_KINDS = [
    "logic from synthesis",
    "scan and lockup",
    "clock tree",
    "repair buffers and remaps",
    "hold delay cells",
    "port buffers",
    "tie cells",
    "spares",
    "other",
]
UNCOUNTED_KINDS = ["taps and end caps", "fill", "decap", "partitions and memories"]

# Masters that the placed count leaves out, as the SLVT check does
TAP_MASTER = re.compile(r"^TAPCELL")
FILL_MASTER = re.compile(r"^FILLER")
DECAP_MASTER = re.compile(r"^DECAP")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
GATE_MASTER = re.compile(r"^ICG")
SCAN_MASTER = re.compile(r"^SDF")
FLOP_MASTER = re.compile(r"^DFF")

# Names that the layout steps give the cells they add
ADDED_NAMES = [
    ("spares", r"spare_.*"),
    # repair_timing -hold, and the top's shift-mode delay cells before inputs
    ("hold delay cells", r"hold\d+"),
    ("hold delay cells", r"input_delay\d+"),
    # repair_design and repair_timing
    ("repair buffers and remaps", r"(rebuffer|split|load_slew|max_cap|max_length|fanout|remap|wire)\d+"),
    # the tree builder, and the top's trunk, leaves, balance and shift-mode legs
    ("clock tree", r"clkbuf_.*"),
    ("clock tree", r"clkload\d+"),
    ("clock tree", r"core_trunk_\w+"),
    ("clock tree", r"core_(leaf|leaf_north|lane_clock|balance)\d+"),
    ("clock tree", r"core_north_feed\d+(_repeater\d+)?"),
    ("clock tree", r"core_access_balance\d+"),
    ("clock tree", r"scan_clk_(root|west|east)(_repeater\d+)?"),
    ("clock tree", r"(scan_balance|lane_pin_delay)\d+"),
    # chain stitching, and the top's scan_en and test_mode chains per lane
    ("scan and lockup", r"scan_lockup_\d+_\d+"),
    ("scan and lockup", r"scan_(relay|relay_in|stage_in|stage_out)_\d+"),
    ("scan and lockup", r"(scan_en|test_mode)_lane\d+"),
    # the grade's buffers on long scan hops and repeaters on the test port trees
    ("scan and lockup", r"scan_hop\d+"),
    ("scan and lockup", r"test_repeater\d+"),
    # the flow's port buffering and the lane's scan port buffers
    ("port buffers", r"(input|output)\d+"),
    ("port buffers", r"scan_port\d*"),
]
ADDED_PATTERNS = [(kind, re.compile(pattern + "$")) for kind, pattern in ADDED_NAMES]

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                 "supply1", "tri", "parameter", "localparam"}


class LayoutError(Exception):
    pass


def plain(name):
    """An instance name as DEF and Verilog both mean it, without escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    ports = []
    declared = None
    section = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    if section == "COMPONENTS":
                        declared = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise LayoutError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-" or len(words) < 3:
                raise LayoutError(f"{path}:{number}: unparsed {section} line: {line.strip()}")
            if section == "PINS":
                ports.append(words[1])
                continue
            status = next((word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            if status in (None, "UNPLACED"):
                raise LayoutError(f"{path}:{number}: instance {words[1]} is not placed")
            components[plain(words[1])] = words[2]
    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if section is not None:
        raise LayoutError(f"{path}: section {section} does not end")
    if len(components) != declared:
        raise LayoutError(f"{path}: COMPONENTS declares {declared} instances, {len(components)} read")
    return components, ports


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise LayoutError(f"{path}: one module expected in a synthesized level")
    body = text.split(";", 1)[1]
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in VERILOG_WORDS:
            instances[plain(match.group(2))] = match.group(1)
    if not instances:
        raise LayoutError(f"{path}: no instances")
    return instances


def classify(components, ports, synthesized, cell_suffix):
    # A buffer named after its port, by the top's placement (stem_buffer) or
    # the lane's repair (stem_port, made unique with a number)
    port_buffers = set()
    for port in ports:
        stem = port.replace("[", "_").replace("]", "")
        port_buffers.update({stem + "_buffer", stem + "_port"})

    kinds = {kind: [] for kind in PLACED_KINDS + UNCOUNTED_KINDS}
    from_synthesis = collections.Counter()
    for name, master in components.items():
        if cell_suffix not in master:
            kind = "partitions and memories"
        elif TAP_MASTER.match(master):
            kind = "taps and end caps"
        elif FILL_MASTER.match(master):
            kind = "fill"
        elif DECAP_MASTER.match(master):
            kind = "decap"
        elif name.startswith("spare_"):
            kind = "spares"
        elif TIE_MASTER.match(master):
            kind = "tie cells"
        elif name in synthesized:
            kind = "logic from synthesis"
            if GATE_MASTER.match(master):
                kind = "clock tree"
            elif SCAN_MASTER.match(master) and FLOP_MASTER.match(synthesized[name]):
                kind = "scan and lockup"
        elif re.sub(r"(_port)\d+$", r"\1", name) in port_buffers:
            kind = "port buffers"
        else:
            kind = next((kind for kind, pattern in ADDED_PATTERNS if pattern.match(name)), "other")
        kinds[kind].append(name)
        if name in synthesized:
            from_synthesis[kind] += 1
    return kinds, from_synthesis


def table(level, def_path, netlist_path, components, kinds, from_synthesis, synthesized):
    placed = sum(len(kinds[kind]) for kind in PLACED_KINDS)
    kept = sum(from_synthesis[kind] for kind in PLACED_KINDS)
    present = sum(1 for name in synthesized if name in components)
    lines = [f"{level}: {def_path}", f"synthesized netlist: {netlist_path}", ""]
    lines.append(f"{'kind':28} {'cells':>8} {'synthesized':>12} {'added':>8}")
    for kind in PLACED_KINDS:
        count = len(kinds[kind])
        lines.append(f"{kind:28} {count:8d} {from_synthesis[kind]:12d} {count - from_synthesis[kind]:8d}")
    lines.append(f"{'placed cells':28} {placed:8d} {kept:12d} {placed - kept:8d}")
    lines.append("")
    lines.append("left out of the placed count")
    for kind in UNCOUNTED_KINDS:
        lines.append(f"{kind:28} {len(kinds[kind]):8d} {from_synthesis[kind]:12d}")
    lines.append("")
    lines.append(f"synthesized instances {len(synthesized)}, {present} of them in the layout, "
                 f"{len(synthesized) - present} gone")
    return lines, placed


def read_power(path):
    """Internal, switching and leakage power of each instance, in watts, from sign-off's power listing."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise LayoutError(f"{path}: unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                power[fields[0]] = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise LayoutError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    if not power:
        raise LayoutError(f"{path}: no instances")
    return power


def power_table(path, kinds, power):
    """Power of the level's own cells by kind, in mW; each placed instance must have a row."""
    lines = [f"power by kind from {path}, mW", "",
             f"{'kind':28} {'internal':>9} {'switching':>10} {'leakage':>9} {'total':>9}"]
    missing = []
    sums = {}
    for kind in PLACED_KINDS + UNCOUNTED_KINDS:
        figures = [0.0, 0.0, 0.0, 0.0]
        for name in kinds[kind]:
            if name not in power:
                missing.append(name)
                continue
            figures = [total + 1e3 * value for total, value in zip(figures, power[name])]
        sums[kind] = figures
    own = [sum(sums[kind][index] for kind in PLACED_KINDS + UNCOUNTED_KINDS if kind != "partitions and memories")
           for index in range(4)]
    for kind in PLACED_KINDS + UNCOUNTED_KINDS:
        lines.append(f"{kind:28} " + " ".join(f"{value:9.3f}" for value in sums[kind]))
    lines.append(f"{'standard cells':28} " + " ".join(f"{value:9.3f}" for value in own))
    return lines, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "NETLIST"),
                        help="a level's final DEF and synthesized netlist")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=CELLS",
                        help="placed count that a level must have")
    parser.add_argument("--cell-suffix", default="_ASAP7_75t_", help="part of every standard cell's master name")
    parser.add_argument("--power", action="append", default=[], metavar="NAME=LISTING",
                        help="sign-off's power listing of a level (instances.tsv), split by kind")
    parser.add_argument("--report", help="report file")
    options = parser.parse_args()

    listings = {}
    for item in options.power:
        name, _, listing = item.partition("=")
        listings[name] = listing

    expected = {}
    for item in options.expect:
        name, _, cells = item.partition("=")
        expected[name] = int(cells)

    lines = []
    failures = []
    for level, def_path, netlist_path in options.level:
        try:
            components, ports = read_def(def_path)
            synthesized = read_netlist(netlist_path)
        except (OSError, ValueError, LayoutError) as error:
            failures.append(f"{level}: {error}")
            continue
        kinds, from_synthesis = classify(components, ports, synthesized, options.cell_suffix)
        level_lines, placed = table(level, def_path, netlist_path, components, kinds, from_synthesis, synthesized)
        lines += level_lines + [""]
        if kinds["other"]:
            shown = ", ".join(sorted(kinds["other"])[:10])
            failures.append(f"{level}: {len(kinds['other'])} cells of no known kind, such as {shown}")
        if level in listings:
            try:
                power = read_power(listings[level])
            except (OSError, LayoutError) as error:
                failures.append(f"{level}: {error}")
            else:
                power_lines, missing = power_table(listings[level], kinds, power)
                lines += power_lines + [""]
                if missing:
                    failures.append(f"{level}: {len(missing)} instances have no power row, such as "
                                    + ", ".join(sorted(missing)[:5]))
        if level in expected and expected[level] != placed:
            failures.append(f"{level}: {placed} placed cells, {expected[level]} expected")
    for level in (set(expected) | set(listings)) - {level for level, _, _ in options.level}:
        failures.append(f"{level}: a count or power listing given, but no such level read")

    lines += [f"FAIL  cell kinds: {failure}" for failure in failures]
    lines.append("FAIL  cell kinds" if failures else "pass  cell kinds")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
