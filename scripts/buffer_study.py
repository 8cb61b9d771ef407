#!/usr/bin/env python3
"""Repair buffers, hold delay cells and SLVT cells of the routed top, by the nets they serve."""

import argparse
import collections
import csv
import gzip
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds  # noqa: E402


class StudyError(Exception):
    pass


REPAIR_NAME = re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|fanout)\d+$")
REMAP_NAME = re.compile(r"remap\d+$")
HOLD_NAME = re.compile(r"hold\d+$")
INPUT_DELAY_NAME = re.compile(r"input_delay\d+$")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
UNPLACED_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CLOCK_TREE_NAME = re.compile(
    r"(clkbuf_.*|clkload\d+|core_trunk_\w+|core_(leaf|leaf_north|lane_clock|balance)\d+|core_north_feed\d+.*"
    r"|scan_clk_(root|west|east).*|(scan_balance|lane_pin_delay)\d+|u_\w*clock_mux\d*\.u_mux)$")
LONG_WIRE = 50.0
SETUP_MARGIN = 15.0
HOLD_MARGIN = 15.0
STAGES = ["place", "cts", "groute", "droute", "eco/eco"]
STAGE_NAMES = {"synthesis": "synthesis", "place": "placement", "cts": "clock tree stage", "groute": "global route",
               "droute": "detailed route", "eco/eco": "ECO", "final/vtm_top": "fill"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Classes in the order of the tables, each with the rule that picks it. The
# rules run in this order on a tree's sources (backward through logic to
# registers, blocks and ports) and sinks (forward the same way).
CLASSES = [
    ("test_controls", "scan_en and test_mode trees",
     "the root is the scan_en or test_mode port, through buffers and inverters"),
    ("reset", "resets",
     "the root is a reset port or a reset synchronizer, through buffers and inverters, or every sink is a reset "
     "pin, or a tree of 32 loads or more has a reset synchronizer among its sources"),
    ("scan_chain", "scan chains",
     "every sink is a scan input (SI, a lane's scan_in, a scan_out port), or the root is a scan_in port or a "
     "scan stage, relay or lockup cell"),
    ("high_fanout", "high fan-out selects",
     "a tree of 32 loads or more that no rule above takes"),
    ("bank_write_data", "bank bus write data, lane to wrapper", "a source is a lane's bk_wdata or hs_wdata pin"),
    ("bank_address", "bank bus address, lane to wrapper", "a source is a lane's bk_addr, hs_waddr or hs_raddr pin"),
    ("bank_control", "bank bus controls, lane to wrapper", "a source is a lane's bk_ce, bk_we, hs_wen or hs_ren pin"),
    ("wrapper_to_memory", "wrapper registers to memory pins", "a sink is a memory input pin"),
    ("memory_to_wrapper", "memory pins to wrapper registers", "the root is a memory output pin"),
    ("read_data", "read data, wrapper to lane", "a sink is a lane's bk_rdata or hs_rdata pin"),
    ("flip_bitmap", "flip bitmaps north", "a source is a lane's fb pin, or a sink is an fb port or fb register"),
    ("readout", "readout", "a source or sink is a lane's ro pin, a readout register (u_ro_*) or an ro port"),
    ("ring", "ring", "a source or sink is a ring port, the ring head, a ring register or a lane's ring pin"),
    ("rx_input", "rx inputs", "a source is an rx port"),
    ("gate_control", "clock gate controls", "a source or sink is a gate controller (u_gate_ctl*), a lane's gate pin "
                                            "or a clock gate's enable"),
    ("other", "other", "none of the above"),
]
HIGH_FANOUT = 32
CLASS_TITLES = {key: title for key, title, _ in CLASSES}
CLASS_RULES = {key: rule for key, _, rule in CLASSES}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def need_file(path):
    if not os.path.isfile(path):
        raise StudyError(f"no file {path}")
    return path


def read_tsv(path, columns):
    with open(need_file(path)) as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != columns:
            raise StudyError(f"{path}: header {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise StudyError(f"{path}:{number}: unparsed line: {row}")
            yield dict(zip(columns, row))


# Design from the dump

class Design:
    def __init__(self, dump_dir):
        self.cells = {}
        for row in read_tsv(os.path.join(dump_dir, "cells.tsv"), ["cell", "master", "block", "x", "y", "dont_touch"]):
            self.cells[plain(row["cell"])] = row
        self.net_driver = {}
        self.net_loads = collections.defaultdict(list)
        self.net_type = {}
        self.pin_net = {}
        self.position = {}
        self.cell_inputs = collections.defaultdict(list)
        self.cell_outputs = collections.defaultdict(list)
        self.odb_name = {}
        for row in read_tsv(os.path.join(dump_dir, "pins.tsv"), ["net", "type", "pin", "direction", "x", "y"]):
            net = plain(row["net"])
            pin = plain(row["pin"])
            self.odb_name[pin] = row["pin"]
            self.net_type[net] = row["type"]
            self.pin_net[pin] = net
            self.position[pin] = (float(row["x"]), float(row["y"]))
            port = "/" not in pin
            if row["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                raise StudyError(f"pins.tsv: unknown direction {row['direction']}")
            drives = (row["direction"] == "OUTPUT") != port and row["direction"] != "INOUT"
            if drives:
                if net in self.net_driver:
                    raise StudyError(f"net {net} has two drivers")
                self.net_driver[net] = pin
            else:
                self.net_loads[net].append(pin)
            if not port:
                cell = pin.rpartition("/")[0]
                if cell not in self.cells:
                    raise StudyError(f"pins.tsv: pin {pin} of no known cell")
                (self.cell_outputs if drives else self.cell_inputs)[cell].append(pin)

    def master(self, cell):
        return self.cells[cell]["master"]

    def is_block(self, cell):
        return self.master(cell) == "vtm_lane"

    def is_memory(self, cell):
        return self.master(cell).startswith("fake")

    def tree_buffer(self, cell):
        """Cells that a buffer tree passes through: repair buffers and hold delay cells."""
        return bool(REPAIR_NAME.match(cell) or HOLD_NAME.match(cell) or INPUT_DELAY_NAME.match(cell))



def cell_of(pin):
    return pin.rpartition("/")[0] if "/" in pin else None


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def register_group(cell):
    """The part of the top that a register belongs to."""
    head = cell.split(".")[0]
    stem = re.sub(r"(\[.*|\$.*)$", "", head)
    if re.match(r"u_mem\d+$", head):
        return "wrapper"
    if stem.startswith("fb_"):
        return "fb"
    if stem.startswith("u_ro"):
        return "ro"
    if stem.startswith(("u_ring_head", "ring_", "return_")):
        return "ring"
    if stem.startswith("u_gate_ctl"):
        return "gate"
    if stem in ("u_core_reset_sync", "u_ring_reset_sync"):
        return "reset_sync"
    if re.match(r"scan_(stage|relay|lockup)", stem):
        return "scan"
    return "top"


def port_group(port):
    name = bus(port)
    if name in ("core_rst_n", "ring_rst_n", "rx_rst_n"):
        return "reset"
    for prefix in ("rx_", "fb_", "ro_", "ring_"):
        if name.startswith(prefix):
            return prefix[:-1]
    return name


SEQUENTIAL_ROLES = {"D": "D", "SI": "SI", "SE": "SE", "RESETN": "reset", "SETN": "reset", "CLK": "clock",
                    "E": "enable", "SE_": "SE"}


def point(design, pin):
    """What a source or sink pin is: (kind, group, role)."""
    cell = cell_of(pin)
    if cell is None:
        return ("port", port_group(pin), bus(pin))
    terminal = pin.rpartition("/")[2]
    master = design.master(cell)
    if design.is_block(cell):
        return ("lane", bus(terminal), cell)
    if design.is_memory(cell):
        kind = "bank" if "u_bank" in cell else "hist"
        return ("memory", kind, bus(terminal))
    if SEQUENTIAL_MASTER.match(master):
        role = SEQUENTIAL_ROLES.get(terminal, terminal)
        if master.startswith("ICG"):
            role = {"ENA": "enable", "SE": "SE", "CLK": "clock"}.get(terminal, terminal)
        if CLOCK_TREE_NAME.match(cell):
            return ("clock", cell, role)
        return ("register", register_group(cell), role)
    if TIE_MASTER.match(master):
        return ("tie", master, terminal)
    if CLOCK_TREE_NAME.match(cell):
        return ("clock", cell, terminal)
    return None


def sources(design, pin, limit=48, depth=8, logic=True):
    """Registers, blocks and ports behind a driver pin, through logic or through inverters alone."""
    found = set()
    seen = set()
    stack = [(pin, 0)]
    while stack and len(seen) < limit:
        pin, level = stack.pop()
        if pin in seen:
            continue
        seen.add(pin)
        what = point(design, pin)
        if what is not None:
            found.add(what)
            continue
        inputs = design.cell_inputs[cell_of(pin)]
        if level >= depth or (not logic and len(inputs) != 1):
            continue
        for input_pin in inputs:
            driver = design.net_driver.get(design.pin_net[input_pin])
            if driver is not None:
                stack.append((driver, level + 1))
    return found


def sinks(design, pins, limit=96, depth=8):
    """Registers, blocks and ports that load pins reach, through logic."""
    found = set()
    seen = set()
    stack = [(pin, 0) for pin in pins]
    while stack and len(seen) < limit:
        pin, level = stack.pop()
        if pin in seen:
            continue
        seen.add(pin)
        what = point(design, pin)
        if what is not None:
            found.add(what)
            continue
        if level >= depth:
            continue
        for output_pin in design.cell_outputs[cell_of(pin)]:
            for load in design.net_loads[design.pin_net[output_pin]]:
                stack.append((load, level + 1))
    return found


def classify(root_points, source_points, sink_points, load_count):
    """The class of a net or tree: the points at its root (through buffers and inverters), its sources and its
    sinks (through logic), and its number of loads."""
    def groups(points, kind):
        return {(group, role) for k, group, role in points if k == kind}

    root_ports = {role for _, role in groups(root_points, "port")}
    root_registers = {group for group, _ in groups(root_points, "register")}
    source_ports = {group for group, _ in groups(source_points, "port")}
    sink_ports = {group for group, _ in groups(sink_points, "port")}
    source_lane = {group for group, _ in groups(source_points, "lane")}
    sink_lane = {group for group, _ in groups(sink_points, "lane")}
    source_registers = {group for group, _ in groups(source_points, "register")}
    functional_sinks = {item for item in sink_points
                        if not (item[0] == "register" and item[2] in ("SI", "SE"))
                        and not (item[0] == "lane" and item[1] in ("scan_in", "scan_en"))
                        and not (item[0] == "port" and item[1] == "scan_out")}
    sink_registers = {group for kind, group, _ in functional_sinks if kind == "register"}

    if root_ports & {"scan_en", "test_mode"}:
        return "test_controls"
    if ("reset" in {group for group, _ in groups(root_points, "port")} or "reset_sync" in root_registers
            or (load_count >= HIGH_FANOUT and "reset_sync" in source_registers)):
        return "reset"
    if sink_points and all((k == "register" and role == "reset") or (k == "lane" and group.endswith("rst_n"))
                           for k, group, role in sink_points):
        return "reset"
    if not functional_sinks or "scan_in" in root_ports or "scan" in root_registers:
        return "scan_chain"
    if load_count >= HIGH_FANOUT:
        return "high_fanout"
    if source_lane & {"bk_wdata", "hs_wdata"}:
        return "bank_write_data"
    if source_lane & {"bk_addr", "hs_waddr", "hs_raddr"}:
        return "bank_address"
    if source_lane & {"bk_ce", "bk_we", "hs_wen", "hs_ren"}:
        return "bank_control"
    if any(kind == "memory" and not role.endswith("_out") for kind, _, role in functional_sinks):
        return "wrapper_to_memory"
    if any(kind == "memory" and role.endswith("_out") for kind, _, role in root_points):
        return "memory_to_wrapper"
    if sink_lane & {"bk_rdata", "hs_rdata"}:
        return "read_data"
    if any(group.startswith("fb_") for group in source_lane) or "fb" in sink_ports or "fb" in sink_registers:
        return "flip_bitmap"
    if (any(group.startswith("ro_") for group in source_lane | sink_lane) or "ro" in source_ports | sink_ports
            or "ro" in source_registers | sink_registers):
        return "readout"
    if (any(group.startswith("ring_") for group in source_lane | sink_lane) or "ring" in source_ports | sink_ports
            or "ring" in source_registers | sink_registers):
        return "ring"
    if "rx" in source_ports:
        return "rx_input"
    if (any(group.startswith("gate_") for group in source_lane | sink_lane) or "gate" in source_registers
            or "gate" in sink_registers or any(kind == "register" and role == "enable"
                                               for kind, _, role in sink_points)):
        return "gate_control"
    return "other"


# Buffer trees

class Tree:
    def __init__(self, root):
        self.root = root
        self.nets = []
        self.buffers = []
        self.loads = []


def build_trees(design):
    output_of = {}
    for cell, pins in design.cell_outputs.items():
        if design.tree_buffer(cell):
            if len(pins) != 1 or len(design.cell_inputs[cell]) != 1:
                raise StudyError(f"buffer {cell} has {len(design.cell_inputs[cell])} inputs, {len(pins)} outputs")
            output_of[cell] = pins[0]
    trees = {}
    for net, driver in design.net_driver.items():
        cell = cell_of(driver)
        if cell is not None and design.tree_buffer(cell):
            continue
        if not any(design.tree_buffer(cell_of(load) or "") for load in design.net_loads[net]):
            continue
        tree = Tree(driver)
        pending = [net]
        while pending:
            current = pending.pop()
            tree.nets.append(current)
            for load in design.net_loads[current]:
                cell = cell_of(load)
                if cell is not None and design.tree_buffer(cell):
                    tree.buffers.append(cell)
                    pending.append(design.pin_net[output_of[cell]])
                else:
                    tree.loads.append(load)
        trees[driver] = tree
    return trees


# Routed wires by layer, from the routed DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
# Points of one wire, then at most a via at its end
ROUTE = re.compile(r"\s*(?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*)*(?:\w+\s*)?")


def routed_lengths(path, wanted):
    lengths = {}
    units = None
    with open(need_file(path)) as handle:
        section = False
        statement = []
        for number, line in enumerate(handle, 1):
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not section:
                if line.startswith("NETS "):
                    section = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                raise StudyError(f"{path}:{number}: unparsed net: {text[:80]}")
            net = plain(match.group(1))
            if net not in wanted:
                continue
            per_layer = collections.Counter()
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                part = re.sub(r"\+ USE \w+|;", " ", part)
                words = part.split()
                layer = words[0]
                if layer not in LAYERS:
                    raise StudyError(f"{path}:{number}: unparsed layer {layer} in net {net}")
                rest = " ".join(words[1:])
                rest = re.sub(r"RECT\s*\([^)]*\)", " ", rest)
                rest = re.sub(r"MASK\s+\d+", " ", rest)
                if not ROUTE.fullmatch(rest):
                    raise StudyError(f"{path}:{number}: unparsed route in net {net}: {part.strip()[:80]}")
                points = POINT.findall(rest)
                previous = None
                for x, y in points:
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    per_layer[layer] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                    previous = current
            lengths[net] = per_layer
    if units is None:
        raise StudyError(f"{path}: no UNITS line")
    return {net: {layer: value / units for layer, value in counts.items()} for net, counts in lengths.items()}


# Edge limits at the loads

def liberty_pin_limits(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need_file(path), "rt") as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not unit:
        raise StudyError(f"{path}: no time_unit")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
    limits = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\bbus\s*\(|\Z)', text, re.S):
        value = re.search(r"\bmax_transition\s*:\s*([\d.]+)", match.group(2))
        if value:
            limits[match.group(1)] = float(value.group(1)) * scale
    return limits, float(default.group(1)) * scale if default else None


class Limits:
    def __init__(self, lane_lib, memory_libs, cell_libs):
        self.lane, _ = liberty_pin_limits(lane_lib)
        self.memory = {}
        for path in memory_libs:
            pins, default = liberty_pin_limits(path)
            if default is None:
                raise StudyError(f"{path}: no default_max_transition")
            self.memory[os.path.basename(path).split(".")[0]] = (pins, default)
        self.cell_default = set()
        for path in cell_libs:
            pins, default = liberty_pin_limits(path)
            self.cell_default.update(pins.values())
            if default is not None and not pins:
                self.cell_default.add(default)

    def at(self, design, pin):
        cell = cell_of(pin)
        if cell is None:
            return None, "port, no limit in the SDC"
        terminal = pin.rpartition("/")[2]
        master = design.master(cell)
        if design.is_block(cell):
            if terminal not in self.lane:
                raise StudyError(f"lane Liberty has no max_transition for {terminal}")
            return self.lane[terminal], "lane abstract Liberty pin max_transition"
        if master in self.memory:
            pins, default = self.memory[master]
            if terminal in pins:
                return pins[terminal], "memory Liberty pin max_transition"
            return default, "memory Liberty default_max_transition"
        if len(self.cell_default) != 1:
            raise StudyError(f"cell Liberty limits differ: {sorted(self.cell_default)}")
        return next(iter(self.cell_default)), "cell Liberty max_transition"


# Stages and thresholds

def stage_masters(release):
    masters = {"synthesis": cell_kinds.read_netlist(need_file(os.path.join(release, "synth/vtm_top/vtm_top.v")))}
    for stage in STAGES + ["final/vtm_top"]:
        components, _ = cell_kinds.read_def(need_file(os.path.join(release, "top", stage + ".def")))
        masters[stage] = components
    return masters


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def first_stage(name, masters):
    for stage in ["synthesis"] + STAGES:
        if name in masters[stage]:
            return stage
    return None


def chosen_stage(name, masters, wanted="SL"):
    """The stage after which a cell is of the wanted threshold to the end."""
    order = ["synthesis"] + STAGES + ["final/vtm_top"]
    chosen = None
    for stage in order:
        master = masters[stage].get(name)
        if master is not None and threshold(master) == wanted:
            if chosen is None:
                chosen = stage
        else:
            chosen = None
    return chosen


# classify

def median(values):
    return statistics.median(values) if values else None


def command_classify(options):
    release = options.release
    design = Design(options.dump)
    trees = build_trees(design)
    os.makedirs(options.out, exist_ok=True)

    # Classes of trees
    tree_class = {}
    tree_points = {}
    for root, tree in trees.items():
        found_sources = sources(design, root)
        found_sinks = sinks(design, tree.loads)
        tree_points[root] = (found_sources, found_sinks)
        tree_class[root] = classify(sources(design, root, logic=False), found_sources, found_sinks,
                                    len(tree.loads))

    # Classes of the other nets, for cells outside trees
    net_class = {}
    for net, driver in design.net_driver.items():
        if design.net_type.get(net) == "CLOCK":
            net_class[net] = "clock"
            continue
        if driver in trees:
            net_class[net] = tree_class[driver]
            continue
        net_class[net] = classify(sources(design, driver, logic=False), sources(design, driver),
                                  sinks(design, design.net_loads[net]), len(design.net_loads[net]))

    masters = stage_masters(release)
    final = masters["final/vtm_top"]

    limits = Limits(need_file(os.path.join(release, "lane/abstract/vtm_lane_SS.lib")),
                    [need_file(os.path.join(options.platform, "lib/NLDM", name))
                     for name in ("fakeram_256x128.lib", "fakeregfile_128x64.lib")],
                    [need_file(os.path.join(options.platform, "lib/NLDM", name))
                     for name in sorted(os.listdir(os.path.join(options.platform, "lib/NLDM")))
                     if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_SS_", name)])

    wanted_nets = {net for tree in trees.values() for net in tree.nets}
    routed = routed_lengths(os.path.join(release, "top/eco/eco.def"), wanted_nets)

    # One row a tree
    tree_rows = []
    for index, (root, tree) in enumerate(sorted(trees.items())):
        x0, y0 = design.position[root]
        distances = [abs(design.position[load][0] - x0) + abs(design.position[load][1] - y0) for load in tree.loads]
        length = max(distances) if distances else 0.0
        layers = collections.Counter()
        for net in tree.nets:
            layers.update(routed.get(net, {}))
        limit_values = [limits.at(design, load) for load in tree.loads]
        numeric = [(value, source) for value, source in limit_values if value is not None]
        limit, source = min(numeric) if numeric else (None, limit_values[0][1] if limit_values else "")
        repair = [cell for cell in tree.buffers if REPAIR_NAME.match(cell)]
        hold = [cell for cell in tree.buffers if HOLD_NAME.match(cell)]
        delay = [cell for cell in tree.buffers if INPUT_DELAY_NAME.match(cell)]
        tree_rows.append({
            "tree": f"t{index}", "class": tree_class[root], "root": root, "root_odb": design.odb_name[root],
            "repair": len(repair), "hold": len(hold), "input_delay": len(delay), "loads": len(tree.loads),
            "length": length, "limit": limit, "limit_source": source,
            "layers": {layer: layers.get(layer, 0.0) for layer in LAYERS},
            "buffers": tree.buffers, "load_pins": tree.loads, "load_limits": [value for value, _ in limit_values],
            "nets": tree.nets})

    # One row a cell of the tree and of the repair names
    tree_of_buffer = {}
    for row in tree_rows:
        for cell in row["buffers"]:
            tree_of_buffer[cell] = row
    buffer_rows = []
    for cell in sorted(design.cells):
        kind = None
        if REPAIR_NAME.match(cell):
            kind = "repair buffer"
        elif REMAP_NAME.match(cell):
            kind = "remap"
        elif HOLD_NAME.match(cell):
            kind = "hold delay cell"
        elif INPUT_DELAY_NAME.match(cell):
            kind = "input delay cell"
        if kind is None:
            continue
        if cell in tree_of_buffer:
            row = tree_of_buffer[cell]
            klass, tree = row["class"], row["tree"]
        else:
            outputs = design.cell_outputs[cell]
            klass = net_class.get(design.pin_net[outputs[0]], "other") if outputs else "other"
            tree = ""
        following = set()
        for output in design.cell_outputs[cell]:
            for load in design.net_loads[design.pin_net[output]]:
                what = point(design, load)
                if what is not None:
                    following.add(f"{what[0]} {what[2] if what[0] in ('register', 'memory') else what[1]}")
                elif design.tree_buffer(cell_of(load)):
                    following.add("buffer")
                else:
                    following.add("logic")
        buffer_rows.append({"next": ", ".join(sorted(following)), "cell": cell, "odb": design.odb_name[design.cell_inputs[cell][0]].rpartition("/")[0]
                            if design.cell_inputs[cell] else cell, "kind": kind, "class": klass, "tree": tree,
                            "master": design.master(cell), "stage": STAGE_NAMES[first_stage(cell, masters) or "eco/eco"],
                            "dont_touch": design.cells[cell]["dont_touch"]})

    # SLVT cells of the final top, placed cells alone
    slvt_rows = []
    for cell, master in sorted(final.items()):
        if threshold(master) != "SL" or UNPLACED_MASTER.match(master):
            continue
        if cell not in design.cells:
            raise StudyError(f"final SLVT cell {cell} is not in the routed database")
        if CLOCK_TREE_NAME.match(cell) or master.startswith("ICG") or design.net_type.get(
                design.pin_net.get(design.cell_outputs[cell][0] if design.cell_outputs[cell] else "", ""), "") == "CLOCK":
            klass = "clock"
        elif cell in tree_of_buffer:
            klass = tree_of_buffer[cell]["class"]
        else:
            outputs = design.cell_outputs[cell]
            klass = net_class.get(design.pin_net[outputs[0]], "other") if outputs else "other"
        if REPAIR_NAME.match(cell):
            kind = "repair buffer"
        elif REMAP_NAME.match(cell):
            kind = "remap"
        elif HOLD_NAME.match(cell) or INPUT_DELAY_NAME.match(cell):
            kind = "hold delay cell"
        elif klass == "clock":
            kind = "clock tree"
        else:
            kind = "logic"
        stage = chosen_stage(cell, masters)
        slvt_rows.append({"cell": cell, "master": master, "class": klass, "kind": kind,
                          "chosen": STAGE_NAMES[stage] if stage else "unknown",
                          "added": STAGE_NAMES[first_stage(cell, masters) or "final/vtm_top"]})

    write_classify(options.out, tree_rows, buffer_rows, slvt_rows, tree_points)
    print(f"buffer study: {len(tree_rows)} trees, {len(buffer_rows)} cells of repair and hold names, "
          f"{len(slvt_rows)} SLVT cells; files in {options.out}")
    return 0


def describe_points(points):
    return " ".join(sorted({"/".join(item) for item in points}))[:400]


def write_classify(out, tree_rows, buffer_rows, slvt_rows, tree_points):
    with open(os.path.join(out, "trees.tsv"), "w") as handle:
        handle.write("tree\tclass\troot\trepair\thold\tinput_delay\tloads\tlength\tlimit\tlimit_source\t"
                     + "\t".join(LAYERS) + "\tsources\tsinks\n")
        for row in tree_rows:
            found_sources, found_sinks = tree_points[row["root"]]
            handle.write("\t".join([row["tree"], row["class"], row["root"], str(row["repair"]), str(row["hold"]),
                                    str(row["input_delay"]), str(row["loads"]), f"{row['length']:.2f}",
                                    "" if row["limit"] is None else f"{row['limit']:.1f}", row["limit_source"]]
                                   + [f"{row['layers'][layer]:.2f}" for layer in LAYERS]
                                   + [describe_points(found_sources), describe_points(found_sinks)]) + "\n")
    with open(os.path.join(out, "tree_pins.tsv"), "w") as handle:
        handle.write("tree\tpin\trole\tlimit\n")
        for row in tree_rows:
            handle.write(f"{row['tree']}\t{row['root']}\troot\t\n")
            for pin, limit in zip(row["load_pins"], row["load_limits"]):
                handle.write(f"{row['tree']}\t{pin}\tload\t{'' if limit is None else f'{limit:.2f}'}\n")
            for cell in row["buffers"]:
                handle.write(f"{row['tree']}\t{cell}\tbuffer\t\n")
    with open(os.path.join(out, "timing_trees.tsv"), "w") as handle:
        handle.write("tree\tclass\tpin\n")
        for row in tree_rows:
            handle.write(f"{row['tree']}\t{row['class']}\t{row['root_odb']}\n")
    with open(os.path.join(out, "buffers.tsv"), "w") as handle:
        handle.write("cell\tkind\tclass\ttree\tmaster\tstage\tdont_touch\tnext\n")
        for row in buffer_rows:
            handle.write("\t".join(row[key] for key in ("cell", "kind", "class", "tree", "master", "stage",
                                                         "dont_touch", "next")) + "\n")

    # Sample paths through hold delay cells, the first cell of each class, kind and load
    picked = {}
    for row in buffer_rows:
        if row["kind"] in ("hold delay cell", "input delay cell"):
            picked.setdefault((row["class"], row["kind"], row["next"]), row)
    with open(os.path.join(out, "samples.tsv"), "w") as handle:
        handle.write("class\tpin\n")
        for (klass, kind, following), row in sorted(picked.items()):
            handle.write(f"{klass}\t{row['odb']}/A\n")
    with open(os.path.join(out, "slvt.tsv"), "w") as handle:
        handle.write("cell\tmaster\tclass\tkind\tchosen\tadded\n")
        for row in slvt_rows:
            handle.write("\t".join(row[key] for key in ("cell", "master", "class", "kind", "chosen", "added")) + "\n")

    # Removal lists, repair buffers alone, in the database's own names
    for name in os.listdir(out):
        if name.startswith("remove_") and name.endswith(".txt"):
            os.remove(os.path.join(out, name))
    by_class = collections.defaultdict(list)
    for row in buffer_rows:
        if row["kind"] == "repair buffer":
            by_class[row["class"]].append(row["odb"])
    for klass, cells in by_class.items():
        with open(os.path.join(out, f"remove_{klass}.txt"), "w") as handle:
            handle.write("\n".join(cells) + "\n")
    with open(os.path.join(out, "all_repair_buffers.txt"), "w") as handle:
        handle.write("\n".join(cell for klass in sorted(by_class) for cell in by_class[klass]) + "\n")
    with open(os.path.join(out, "rules.txt"), "w") as handle:
        for key, title, rule in CLASSES:
            handle.write(f"{key}\t{title}\t{rule}\n")


# report

SESSION_CLASSES = [key for key, _, _ in CLASSES] + ["all_classes"]


def read_session(runs, tag, pin_limit):
    summary = {row["item"]: row["value"] for row in read_tsv(os.path.join(runs, f"{tag}.summary.tsv"),
                                                               ["item", "value"])}
    endpoints = {plain(row["endpoint"]): float(row["slack"])
                 for row in read_tsv(os.path.join(runs, f"{tag}.endpoints.tsv"), ["endpoint", "slack"])}
    trees = {}
    for row in read_tsv(os.path.join(runs, f"{tag}.trees.tsv"), ["tree", "slack"]):
        trees[row["tree"]] = None if row["slack"] == "unconstrained" else float(row["slack"])
    paths = [(plain(row["endpoint"]), float(row["slack"]), [plain(pin) for pin in row["pins"].split()])
             for row in read_tsv(os.path.join(runs, f"{tag}.paths.tsv"), ["endpoint", "slack", "pins"])]
    slew = {}
    with open(need_file(os.path.join(runs, f"{tag}.slew.txt"))) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] in ("max", "Pin") or set(words[0]) == {"-"}:
                continue
            if len(words) != 5 or words[4] not in ("(VIOLATED)", "(MET)"):
                raise StudyError(f"{tag}.slew.txt: unparsed line: {line.strip()}")
            slew[plain(words[0])] = (float(words[1]), float(words[2]))
    block_over = 0
    for row in read_tsv(os.path.join(runs, f"{tag}.block_edges.tsv"), ["pin", "slew"]):
        pin = plain(row["pin"])
        if pin in pin_limit and float(row["slew"]) > pin_limit[pin] and pin not in slew:
            slew[pin] = (pin_limit[pin], float(row["slew"]))
            block_over += 1
    summary["block_over"] = block_over
    return {"summary": summary, "endpoints": endpoints, "trees": trees, "paths": paths, "slew": slew}


def read_samples(path):
    """Launch and capture clock arrivals, hold time and slack of each sample path."""
    samples = []
    with open(need_file(path)) as handle:
        text = handle.read()
    for block in re.split(r"^sample ", text, flags=re.M)[1:]:
        head, _, body = block.partition("\n")
        klass, pin = head.split(" ", 1)
        start = re.search(r"^Startpoint: (\S+)", body, re.M)
        end = re.search(r"^Endpoint: (\S+)", body, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        if not (start and end and slack):
            raise StudyError(f"{path}: unparsed sample {head}")
        launch, _, capture = body.partition("data arrival time")
        rows = re.findall(r"^[\s\d.-]*?(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+)", launch, re.M)
        launch_clock = next((float(time) for _, time, name in rows if name.startswith(start.group(1) + "/")), None)
        external = re.search(r"^\s*-?[\d.]+\s+(-?[\d.]+) [\^v] input external delay", launch, re.M)
        if launch_clock is None and external:
            launch_clock = float(external.group(1))
        cell = plain(pin.rpartition("/")[0])
        cell_delay = next((float(delay) for delay, _, name in rows if plain(name) == cell + "/Y"), None)
        capture_rows = re.findall(r"^[\s\d.-]*?(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+)", capture, re.M)
        capture_clock = next((float(time) for _, time, name in reversed(capture_rows)
                              if name.startswith(end.group(1).split("/")[0] + "/")), None)
        hold = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+library (hold|setup) time", capture, re.M)
        samples.append({"class": klass, "cell": cell, "start": plain(start.group(1)), "end": plain(end.group(1)),
                        "launch": launch_clock, "capture": capture_clock, "cell_delay": cell_delay,
                        "library": float(hold.group(1)) if hold else None, "slack": float(slack.group(1))})
    return samples


def share(values):
    total = sum(values.values())
    return {key: (100.0 * value / total if total else 0.0) for key, value in values.items()}


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def command_report(options):
    study = options.study
    trees = list(read_tsv(os.path.join(study, "trees.tsv"),
                          ["tree", "class", "root", "repair", "hold", "input_delay", "loads", "length", "limit",
                           "limit_source"] + LAYERS + ["sources", "sinks"]))
    buffers = list(read_tsv(os.path.join(study, "buffers.tsv"),
                            ["cell", "kind", "class", "tree", "master", "stage", "dont_touch", "next"]))
    slvt = list(read_tsv(os.path.join(study, "slvt.tsv"), ["cell", "master", "class", "kind", "chosen", "added"]))
    pin_tree = {}
    tree_pins = collections.defaultdict(set)
    pin_limit = {}
    for row in read_tsv(os.path.join(study, "tree_pins.tsv"), ["tree", "pin", "role", "limit"]):
        if row["limit"]:
            pin_limit[row["pin"]] = float(row["limit"])
        if row["role"] == "buffer":
            for terminal in ("A", "Y"):
                pin_tree[f"{row['pin']}/{terminal}"] = row["tree"]
        else:
            pin_tree[row["pin"]] = row["tree"]
            tree_pins[row["tree"]].add(row["pin"])
    tree_class = {row["tree"]: row["class"] for row in trees}
    classes = [key for key, _, _ in CLASSES if any(row["class"] == key for row in buffers)]

    sessions = {}
    for corner in ("ss", "ff"):
        for tag in ["reference", "extracted"] + [klass for klass in SESSION_CLASSES if klass in classes
                                                  or klass == "all_classes"]:
            path = os.path.join(options.runs, f"{tag}_{corner}.summary.tsv")
            if tag in classes and not any(row["class"] == tag and row["kind"] == "repair buffer"
                                          for row in buffers):
                continue
            sessions[(tag, corner)] = read_session(options.runs, f"{tag}_{corner}", pin_limit)

    lines = []
    out = lines.append
    out("Repair buffers, hold delay cells and SLVT cells of the routed top (eco/eco.odb)")
    out("")

    out("Classes, in the order their rules are tried")
    for klass in classes:
        out(f"{klass:20} {CLASS_TITLES[klass]}: {CLASS_RULES[klass]}")
    out("")

    # Cells by class
    kinds = collections.Counter((row["class"], row["kind"]) for row in buffers)
    slvt_count = collections.Counter(row["class"] for row in slvt)
    out("Cells by class")
    out(f"{'class':20} {'trees':>6} {'repair':>7} {'remap':>6} {'hold':>6} {'in.dly':>6} {'SLVT':>6}")
    totals = collections.Counter()
    for klass in classes:
        count = sum(1 for row in trees if row["class"] == klass)
        values = [count, kinds[(klass, "repair buffer")], kinds[(klass, "remap")], kinds[(klass, "hold delay cell")],
                  kinds[(klass, "input delay cell")], slvt_count[klass]]
        totals.update(dict(zip(range(6), values)))
        out(f"{klass:20} " + " ".join(f"{value:>{width}}" for value, width in zip(values, (6, 7, 6, 6, 6, 6))))
    for klass in sorted(set(slvt_count) - set(classes)):
        out(f"{klass:20} {'':>6} {'':>7} {'':>6} {'':>6} {'':>6} {slvt_count[klass]:>6}   "
            + ("clock network (trees, trunk, muxes, gates)" if klass == "clock" else "logic outside every tree"))
        totals[5] += slvt_count[klass]
    out(f"{'total':20} " + " ".join(f"{totals[index]:>{width}}" for index, width in enumerate((6, 7, 6, 6, 6, 6))))
    out("")

    # Stage that added the buffers
    out("Repair buffers and hold delay cells by the stage that added them (names compared across the stage DEFs)")
    stage_order = ["placement", "clock tree stage", "global route", "detailed route", "ECO"]
    out(f"{'class':20} {'kind':17} " + " ".join(f"{stage[:12]:>12}" for stage in stage_order))
    added = collections.Counter((row["class"], row["kind"], row["stage"]) for row in buffers)
    for klass in classes:
        for kind in ("repair buffer", "remap", "hold delay cell", "input delay cell"):
            if kinds[(klass, kind)]:
                out(f"{klass:20} {kind:17} " + " ".join(f"{added[(klass, kind, stage)]:>12}" for stage in stage_order))
    names = collections.Counter((re.match(r"[a-z_]+", row["cell"]).group(0), row["stage"]) for row in buffers)
    out("by name: " + ", ".join(f"{name} {stage} {count}" for (name, stage), count in sorted(names.items())))
    out("")

    # Lengths, layers, limits
    out("Buffered nets: length from the root driver to the farthest load (Manhattan, um), routed layers of the "
        f"nets of {LONG_WIRE:.0f} um or more (share of wire length), lowest edge limit at the loads")
    out(f"{'class':20} {'min':>6} {'median':>7} {'max':>6} {'long':>5} " + " ".join(f"{layer:>4}" for layer in LAYERS)
        + "   limit (ps) and source")
    for klass in classes:
        rows = [row for row in trees if row["class"] == klass]
        if not rows:
            continue
        lengths = [float(row["length"]) for row in rows]
        long_rows = [row for row in rows if float(row["length"]) >= LONG_WIRE]
        layers = share({layer: sum(float(row[layer]) for row in long_rows) for layer in LAYERS})
        limits = collections.Counter()
        for row in rows:
            if row["limit"]:
                limits[(float(row["limit"]), row["limit_source"])] += 1
        lowest = min(limits) if limits else None
        sources_seen = sorted({source for _, source in limits})
        limit_text = (f"{lowest[0]:.0f} ({lowest[1]}); sources: {', '.join(sources_seen)}" if lowest
                      else "no limit at the loads")
        out(f"{klass:20} {min(lengths):6.1f} {median(lengths):7.1f} {max(lengths):6.1f} {len(long_rows):5d} "
            + " ".join(f"{layers[layer]:4.0f}" for layer in LAYERS) + f"   {limit_text}")
    out("")

    # Whole-design timing of each session
    out("Timing on the global route with each class's repair buffers removed (setup at SS, hold at FF)")
    out(f"{'session':20} {'listed':>7} {'kept':>5} {'SS worst':>9} {'SS total':>11} {'SS <15':>7} {'SS <0':>6} "
        f"{'FF worst':>9} {'FF <15':>7} {'FF <0':>6} {'slew SS':>8} {'slew FF':>8}")
    for tag in ["extracted", "reference"] + [klass for klass in SESSION_CLASSES if (klass, "ss") in sessions]:
        setup = sessions.get((tag, "ss"))
        hold = sessions.get((tag, "ff"))
        if setup is None or hold is None:
            continue
        setup_slacks = setup["endpoints"].values()
        hold_slacks = hold["endpoints"].values()
        out(f"{tag:20} {setup['summary']['listed']:>7} {setup['summary']['kept']:>5} "
            f"{float(setup['summary']['worst_slack']):9.1f} {float(setup['summary']['total_negative_slack']):11.1f} "
            f"{sum(1 for value in setup_slacks if value < SETUP_MARGIN):7d} {sum(1 for value in setup_slacks if value < 0):6d} "
            f"{float(hold['summary']['worst_slack']):9.1f} {sum(1 for value in hold_slacks if value < HOLD_MARGIN):7d} "
            f"{sum(1 for value in hold_slacks if value < 0):6d} {len(setup['slew']):8d} {len(hold['slew']):8d}")
    out("slew: pins over their max_transition limit, from the timer's check and, for memory inputs, which that "
        "check leaves out, from the study's own comparison with default_max_transition")
    memory_limit = min(limit for pin, limit in pin_limit.items() if "u_ram/" in pin)
    for tag in ("reference", "wrapper_to_memory", "all_classes"):
        for corner in ("ss", "ff"):
            edges_file = os.path.join(options.runs, f"{tag}_{corner}.block_edges.tsv")
            memory = [float(row["slew"]) for row in read_tsv(edges_file, ["pin", "slew"]) if "u_ram/" in row["pin"]]
            out(f"memory inputs, {tag} {corner}: {len(memory)} pins, slowest edge {max(memory):.1f} ps, "
                f"{sum(1 for value in memory if value > memory_limit)} over {memory_limit:.0f} ps")
    out("")

    # Nets of each class that keep the margins
    out("Buffered nets of each class that keep the margin, on the unchanged top and with the class's repair "
        "buffers removed (slack through the root pin; edges: every pin of the net within its limit)")
    out(f"{'class':20} {'nets':>6} | {'SS>=15':>7} {'SS>=0':>6} {'FF>=15':>7} {'FF>=0':>6} {'edges':>6} | "
        f"{'SS>=15':>7} {'SS>=0':>6} {'FF>=15':>7} {'FF>=0':>6} {'edges':>6} {'all':>6} {'all0':>6} | "
        f"{'every':>6} {'every0':>6}")
    for klass in classes:
        if (klass, "ss") not in sessions:
            continue
        members = [row["tree"] for row in trees if row["class"] == klass]

        def kept_margin(session, margin):
            return sum(1 for tree in members if session["trees"][tree] is None or session["trees"][tree] >= margin)

        def edges(session_ss, session_ff):
            return sum(1 for tree in members if not any(
                pin in session_ss["slew"] or pin in session_ff["slew"] for pin in tree_pins[tree]))

        def everything(session_ss, session_ff, setup_margin, hold_margin):
            return sum(1 for tree in members
                       if (session_ss["trees"][tree] is None or session_ss["trees"][tree] >= setup_margin)
                       and (session_ff["trees"][tree] is None or session_ff["trees"][tree] >= hold_margin)
                       and not any(pin in session_ss["slew"] or pin in session_ff["slew"] for pin in tree_pins[tree]))
        reference_ss, reference_ff = sessions[("reference", "ss")], sessions[("reference", "ff")]
        removed_ss, removed_ff = sessions[(klass, "ss")], sessions[(klass, "ff")]
        every_ss, every_ff = sessions[("all_classes", "ss")], sessions[("all_classes", "ff")]
        out(f"{klass:20} {len(members):6d} | {kept_margin(reference_ss, SETUP_MARGIN):7d} {kept_margin(reference_ss, 0):6d} "
            f"{kept_margin(reference_ff, HOLD_MARGIN):7d} {kept_margin(reference_ff, 0):6d} "
            f"{edges(reference_ss, reference_ff):6d} | {kept_margin(removed_ss, SETUP_MARGIN):7d} "
            f"{kept_margin(removed_ss, 0):6d} {kept_margin(removed_ff, HOLD_MARGIN):7d} {kept_margin(removed_ff, 0):6d} "
            f"{edges(removed_ss, removed_ff):6d} {everything(removed_ss, removed_ff, SETUP_MARGIN, HOLD_MARGIN):6d} "
            f"{everything(removed_ss, removed_ff, 0, 0):6d} | "
            f"{everything(every_ss, every_ff, SETUP_MARGIN, HOLD_MARGIN):6d} {everything(every_ss, every_ff, 0, 0):6d}")
    out("all: nets that keep 15 ps at both corners and their edges; all0: the same at 0 ps; every, every0: the same "
        "with the repair buffers of every class removed at once")
    out("")

    # Repair buffers on the nets that keep the margin without them
    out("Repair buffers on buffered nets that keep 15 ps at both corners and their edges without them, with their "
        "class removed and with every class removed")
    out(f"{'class':20} {'repair':>7} {'class':>7} {'every':>7}")
    repair_of = {row["tree"]: int(row["repair"]) for row in trees}
    sums = [0, 0, 0]
    for klass in classes:
        if (klass, "ss") not in sessions:
            continue
        members = [row["tree"] for row in trees if row["class"] == klass]
        counts = [sum(repair_of[tree] for tree in members)]
        for tag in (klass, "all_classes"):
            session_ss, session_ff = sessions[(tag, "ss")], sessions[(tag, "ff")]
            counts.append(sum(repair_of[tree] for tree in members
                              if (session_ss["trees"][tree] is None or session_ss["trees"][tree] >= SETUP_MARGIN)
                              and (session_ff["trees"][tree] is None or session_ff["trees"][tree] >= HOLD_MARGIN)
                              and not any(pin in session_ss["slew"] or pin in session_ff["slew"]
                                          for pin in tree_pins[tree])))
        sums = [total + count for total, count in zip(sums, counts)]
        out(f"{klass:20} {counts[0]:7d} {counts[1]:7d} {counts[2]:7d}")
    out(f"{'total':20} {sums[0]:7d} {sums[1]:7d} {sums[2]:7d}")
    out("")

    # Paths through several de-buffered nets
    out("Endpoints under 15 ps with the class's buffers removed, by the number of the class's buffered nets on "
        "the worst path, with the median loss against the unchanged top (ps)")
    out(f"{'session':24} {'paths':>6} " + " ".join(f"{'k=' + str(k):>14}" for k in ("0", "1", "2", "3-5", "6+")))
    for tag in [klass for klass in SESSION_CLASSES if (klass, "ss") in sessions]:
        for corner in ("ss", "ff"):
            session = sessions[(tag, corner)]
            reference = sessions[("reference", corner)]
            groups = collections.defaultdict(list)
            for endpoint, slack, pins in session["paths"]:
                crossed = {pin_tree[pin] for pin in pins if pin in pin_tree
                           and (tag == "all_classes" or tree_class[pin_tree[pin]] == tag)}
                count = len(crossed)
                key = "0" if count == 0 else "1" if count == 1 else "2" if count == 2 else "3-5" if count <= 5 else "6+"
                loss = reference["endpoints"].get(endpoint)
                groups[key].append(None if loss is None else loss - slack)
            if not session["paths"]:
                continue
            cells = []
            for key in ("0", "1", "2", "3-5", "6+"):
                losses = [value for value in groups[key] if value is not None]
                cells.append(f"{len(groups[key]):>6} {figure(median(losses)):>7}" if groups[key] else f"{'':>14}")
            out(f"{tag + ' ' + corner:24} {len(session['paths']):6d} " + " ".join(cells))
    out("")

    # One tree at a time against its whole class and against every class
    if options.single:
        picked = list(read_tsv(os.path.join(options.single, "picked.tsv"), ["tree", "class", "reason"]))

        def keeps(session_ss, session_ff, tree, margin):
            setup, hold = session_ss["trees"][tree], session_ff["trees"][tree]
            return ((setup is None or setup >= margin) and (hold is None or hold >= margin)
                    and not any(pin in session_ss["slew"] or pin in session_ff["slew"] for pin in tree_pins[tree]))
        out("Single trees: the tree's repair buffers removed alone, with its whole class, and with every class "
            "(nets that keep 15 ps at SS and FF and their edges; 0 ps in brackets)")
        out(f"{'sample':12} {'class':20} {'trees':>6} {'alone':>10} {'class':>10} {'all':>10}   "
            "median setup loss alone / with class (ps)")
        groups = collections.defaultdict(list)
        for row in picked:
            groups[(row["reason"], row["class"])].append(row["tree"])
            groups[(row["reason"], "every class")].append(row["tree"])
        for (reason, klass), members in sorted(groups.items(), key=lambda item: (item[0][0] != "spread",
                                                                                 item[0][1] == "every class",
                                                                                 item[0][1])):
            cells = []
            losses_alone, losses_class = [], []
            for scope in ("alone", "class", "all"):
                strict = loose = 0
                for tree in members:
                    tag = {"alone": tree, "class": tree_class[tree], "all": "all_classes"}[scope]
                    runs = options.single_runs if scope == "alone" else options.runs
                    key = (scope, tag)
                    if key not in sessions:
                        sessions[key] = [read_session(runs, f"{tag}_{corner}", pin_limit) for corner in ("ss", "ff")]
                    session_ss, session_ff = sessions[key]
                    strict += keeps(session_ss, session_ff, tree, SETUP_MARGIN)
                    loose += keeps(session_ss, session_ff, tree, 0)
                    reference = sessions[("reference", "ss")]["trees"][tree]
                    if scope in ("alone", "class") and reference is not None and session_ss["trees"][tree] is not None:
                        (losses_alone if scope == "alone" else losses_class).append(
                            reference - session_ss["trees"][tree])
                cells.append(f"{strict:>4} ({loose:>3})")
            out(f"{reason:12} {klass:20} {len(members):6d} {cells[0]:>10} {cells[1]:>10} {cells[2]:>10}   "
                f"{figure(median(losses_alone))} / {figure(median(losses_class))}")
        out("")

    # Method offset, global route against extraction
    out("Offset of the method: slack through the root pin on the global route minus that on the extracted wires "
        "(eco.spef), unchanged top")
    out(f"{'class':20} {'SS median':>10} {'SS min':>8} {'SS max':>8} {'FF median':>10} {'FF min':>8} {'FF max':>8}")
    for klass in classes:
        cells = []
        for corner in ("ss", "ff"):
            reference = sessions[("reference", corner)]["trees"]
            extracted = sessions[("extracted", corner)]["trees"]
            differences = [reference[row["tree"]] - extracted[row["tree"]] for row in trees if row["class"] == klass
                           and reference[row["tree"]] is not None and extracted[row["tree"]] is not None]
            cells += [figure(median(differences)), figure(min(differences) if differences else None),
                      figure(max(differences) if differences else None)]
        out(f"{klass:20} {cells[0]:>10} {cells[1]:>8} {cells[2]:>8} {cells[3]:>10} {cells[4]:>8} {cells[5]:>8}")
    out("")

    # Hold delay cells
    out("Hold delay cells by class, the pin they drive and the stage that added them")
    groups = collections.Counter((row["class"], row["kind"], row["next"], row["stage"]) for row in buffers
                                 if row["kind"] in ("hold delay cell", "input delay cell"))
    for (klass, kind, following, stage), count in sorted(groups.items(), key=lambda item: (item[0][0], -item[1])):
        out(f"{klass:20} {kind:17} {count:6d}  before {following:34} {stage}")
    out("")
    out("Sample hold paths through a delay cell at FF on the global route (ps): launch clock at the start "
        "register's pin or the input delay at a port, capture clock at the end pin, library hold time, the cell's delay, slack")
    out(f"{'class':18} {'cell':14} {'launch':>7} {'capture':>8} {'hold':>6} {'cell':>6} {'slack':>7}  start -> end")
    for sample in read_samples(os.path.join(options.runs, "reference_ff.samples.txt")):
        out(f"{sample['class']:18} {sample['cell']:14} {figure(sample['launch']):>7} {figure(sample['capture']):>8} "
            f"{figure(sample['library']):>6} {figure(sample['cell_delay']):>6} {figure(sample['slack']):>7}  "
            f"{sample['start']} -> {sample['end']}")
    out("")

    if options.shift_samples:
        out("Sample hold paths through an input delay cell at FF in shift mode (ps), as above")
        for sample in read_samples(options.shift_samples):
            out(f"{sample['class']:18} {sample['cell']:14} {figure(sample['launch']):>7} "
                f"{figure(sample['capture']):>8} {figure(sample['library']):>6} {figure(sample['cell_delay']):>6} "
                f"{figure(sample['slack']):>7}  {sample['start']} -> {sample['end']}")
        out("")

    # SLVT
    out("SLVT cells of the final top by class and the stage that chose the threshold (placed cells, taps, fill "
        "and decap left out)")
    stages = ["synthesis", "placement", "clock tree stage", "global route", "detailed route", "ECO", "fill"]
    out(f"{'class':20} {'kind':14} " + " ".join(f"{stage[:11]:>11}" for stage in stages) + f" {'total':>6}")
    table = collections.Counter((row["class"], row["kind"], row["chosen"]) for row in slvt)
    pairs = sorted({(row["class"], row["kind"]) for row in slvt}, key=lambda pair: (pair[0] == "clock", pair))
    for klass, kind in pairs:
        counts = [table[(klass, kind, stage)] for stage in stages]
        out(f"{klass:20} {kind:14} " + " ".join(f"{count:>11}" for count in counts) + f" {sum(counts):>6}")
    counts = [sum(1 for row in slvt if row["chosen"] == stage) for stage in stages]
    out(f"{'total':20} {'':14} " + " ".join(f"{count:>11}" for count in counts) + f" {len(slvt):>6}")
    unknown = sum(1 for row in slvt if row["chosen"] not in stages)
    if unknown:
        raise StudyError(f"{unknown} SLVT cells with no stage")
    out("")

    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


# single

def command_single(options):
    """Removal lists of single trees: a spread sample of all trees with repair buffers, and trees that missed
    the margin or their edges with their whole class removed."""
    study = options.study
    trees = list(read_tsv(os.path.join(study, "trees.tsv"),
                          ["tree", "class", "root", "repair", "hold", "input_delay", "loads", "length", "limit",
                           "limit_source"] + LAYERS + ["sources", "sinks"]))
    repair = collections.defaultdict(list)
    for row in read_tsv(os.path.join(study, "buffers.tsv"),
                        ["cell", "kind", "class", "tree", "master", "stage", "dont_touch", "next"]):
        if row["kind"] == "repair buffer" and row["tree"]:
            repair[row["tree"]].append(row["cell"])
    tree_pins = collections.defaultdict(set)
    pin_limit = {}
    for row in read_tsv(os.path.join(study, "tree_pins.tsv"), ["tree", "pin", "role", "limit"]):
        if row["limit"]:
            pin_limit[row["pin"]] = float(row["limit"])
        if row["role"] != "buffer":
            tree_pins[row["tree"]].add(row["pin"])
    candidates = [row for row in trees if repair[row["tree"]]]

    # Every n-th tree in name order
    step = max(1, len(candidates) // options.spread)
    picked = {row["tree"]: "spread" for row in candidates[::step][:options.spread]}

    # Trees of each class that missed with their class removed
    for klass in {row["class"] for row in candidates}:
        sessions = [read_session(options.runs, f"{klass}_{corner}", pin_limit) for corner in ("ss", "ff")]
        missed = [row for row in candidates if row["class"] == klass and (
            any(session["trees"][row["tree"]] is not None and session["trees"][row["tree"]] < SETUP_MARGIN
                for session in sessions)
            or any(pin in session["slew"] for session in sessions for pin in tree_pins[row["tree"]]))]
        if missed:
            step = max(1, len(missed) // options.missed)
            for row in missed[::step][:options.missed]:
                picked.setdefault(row["tree"], "missed")
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "picked.tsv"), "w") as handle:
        handle.write("tree\tclass\treason\n")
        for row in candidates:
            if row["tree"] in picked:
                handle.write(f"{row['tree']}\t{row['class']}\t{picked[row['tree']]}\n")
                with open(os.path.join(options.out, f"remove_{row['tree']}.txt"), "w") as listing:
                    listing.write("\n".join(repair[row["tree"]]) + "\n")
    print(f"buffer study: {len(picked)} single trees in {options.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("classify")
    step.add_argument("--release", required=True, help="build folder of the release (synth/, lane/, top/)")
    step.add_argument("--dump", required=True, help="folder of the connectivity dump")
    step.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    step.add_argument("--out", required=True)
    step = commands.add_parser("report")
    step.add_argument("--study", required=True, help="folder of classify's files")
    step.add_argument("--runs", required=True, help="folder of the timing sessions' files")
    step.add_argument("--single", help="folder of single's files")
    step.add_argument("--single-runs", help="folder of the single trees' sessions")
    step.add_argument("--shift-samples", help="sample paths of a shift-mode session at FF")
    step.add_argument("--out", required=True, help="report file")
    step = commands.add_parser("single")
    step.add_argument("--study", required=True, help="folder of classify's files")
    step.add_argument("--runs", required=True, help="folder of the class sessions' files")
    step.add_argument("--spread", type=int, default=100, help="trees spread over all trees")
    step.add_argument("--missed", type=int, default=6, help="trees of each class that missed")
    step.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        if options.command == "classify":
            return command_classify(options)
        if options.command == "single":
            return command_single(options)
        return command_report(options)
    except (OSError, StudyError, cell_kinds.LayoutError) as error:
        print(f"buffer study: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
