#!/usr/bin/env python3
"""Labelled floorplan picture of a placed vtm_top, drawn from its DEF."""

import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MEMORY_KINDS = {
    "fakeram_256x128": "bank SRAM",
    "fakeregfile_128x64": "histogram register file",
}
ROOT_MUX = "u_core_clock_mux.u_mux"
LANE = re.compile(r"u_lane(\d+)$")
TRUNK = re.compile(r"core_trunk_")
PARTITION_GATE = re.compile(r"u_partition_gate(\d+)\.u_cell$")
SRAM_GATE = re.compile(r"u_sram_gate(\d+)\.u_cell$")
NORTH_ROOT = re.compile(r"core_leaf_north(\d+)$")
NORTH_FEED = re.compile(r"core_north_feed\d+")
LEAF = re.compile(r"core_leaf(\d+)$")
BALANCE = re.compile(r"core_balance\d+$")

SWAPPED = {"E", "W", "FE", "FW"}

# Colours as fill and frame
STYLES = {
    "die": (0xffffff, 0xffffff),
    "band": (0xfbe9a0, 0xd8b440),
    "cell": (0xc8c8c8, 0xc8c8c8),
    "detail_cell": (0xd4d4d4, 0xa8a8a8),
    "block": (0xdddddd, 0x808080),
    "bank": (0xf3c48f, 0x9a5b22),
    "histogram": (0xb5dca5, 0x41803a),
    "lane": (0xbcd0e8, 0x34577f),
    "outline": (0x303030, 0x303030),
    "leaf_net": (0xe07800, 0xe07800),
    "north_net": (0x12883a, 0x12883a),
    "trunk_net": (0xc81010, 0xc81010),
    "balance": (0x606060, 0x606060),
    "leaf": (0xffa030, 0x603000),
    "north_feed": (0x58c878, 0x0a4a1e),
    "north_root": (0x12883a, 0x052810),
    "partition_gate": (0x2f6fe0, 0x0a1f50),
    "sram_gate": (0xd040b0, 0x4a0a3c),
    "trunk": (0xe02020, 0x400000),
    "root": (0x202020, 0x000000),
    "text": (0x202020, 0x202020),
    "lane_text": (0x1a3050, 0x1a3050),
}


def fail(message):
    sys.exit(f"plan_picture: {message}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "outputs": set()}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        macro = None
    return masters


def statements(handle):
    """DEF statements of one section, each joined into one string."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    design = None
    dbu = None
    die = None
    components = {}
    nets = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = points
            elif words[0] == "COMPONENTS":
                for statement in statements(handle):
                    match = COMPONENT.match(statement)
                    if not match:
                        fail(f"unparsed component in {path}: {statement[:80]}")
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    location = None
                    if place:
                        location = (int(place.group(1)), int(place.group(2)), place.group(3))
                    components[name] = (master, location)
            elif words[0] == "NETS":
                # Only the connections before the first property are read, so
                # the wiring of a routed DEF is skipped.
                for statement in statements(handle):
                    head = statement.split("+", 1)[0]
                    pins = [pair for pair in CONNECTION.findall(head) if pair[0] != "PIN"]
                    nets.append(pins)
    if design is None or dbu is None or die is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line")
    xs, ys = die[0::2], die[1::2]
    die_box = db.DBox(min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
    return design, dbu, die_box, components, nets


class Design:
    def __init__(self, def_path, lef_paths):
        masters = read_lefs(lef_paths)
        self.name, dbu, self.die, components, nets = read_def(def_path)

        missing = sorted({master for master, _ in components.values() if master not in masters})
        if missing:
            fail(f"no LEF gives the masters {', '.join(missing[:6])}" + (" and more" if len(missing) > 6 else ""))

        self.masters = {}
        self.boxes = {}
        self.unplaced = 0
        for name, (master, location) in components.items():
            self.masters[name] = master
            if location is None:
                self.unplaced += 1
                continue
            x, y, orient = location
            width, height = masters[master]["size"]
            if orient in SWAPPED:
                width, height = height, width
            self.boxes[name] = db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        self.block_names = {name for name in self.boxes if masters[self.masters[name]]["class"] == "BLOCK"}

        self.fanout = {}
        for pins in nets:
            unknown = [inst for inst, _ in pins if inst not in self.masters]
            if unknown:
                fail(f"a net connects {unknown[0]}, which is no component")
            drivers = [inst for inst, pin in pins if pin in masters[self.masters[inst]]["outputs"]]
            if len(drivers) == 1:
                self.fanout[drivers[0]] = [inst for inst, pin in pins if inst != drivers[0]]

    def find(self, pattern):
        return sorted(name for name in self.boxes if pattern.match(name))

    def centre(self, name):
        return self.boxes[name].center()


def index_of(pattern, name):
    return int(pattern.match(name).group(1))


class Canvas:
    """Shapes in microns on named layers, sized in pixels of the final image."""

    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.order = list(STYLES)
        self.generator = db.TextGenerator.default_generator()
        self.view()

    def view(self, transform=None, clip=None):
        """Later shapes go through a transform, clipped to a window of the design."""
        self.transform = transform or db.DCplxTrans()
        self.clip = clip

    def visible(self, box):
        return self.clip is None or box.overlaps(self.clip)

    def shapes(self, style):
        return self.cell.shapes(self.layout.layer(self.order.index(style) + 1, 0))

    def insert(self, style, polygon):
        if self.clip is None:
            self.shapes(style).insert(polygon.transformed(self.transform))
            return
        dbu = self.layout.dbu
        region = db.Region(polygon.to_itype(dbu)) & db.Region(self.clip.to_itype(dbu))
        magnification = self.transform.mag
        displacement = self.transform.disp
        region.transform(db.ICplxTrans(magnification, 0, False, displacement.x / dbu, displacement.y / dbu))
        self.shapes(style).insert(region)

    def um(self, pixels):
        """Pixels of the image in microns of the current view."""
        return pixels / self.scale / self.transform.mag

    def box(self, style, box):
        if self.visible(box):
            self.insert(style, db.DPolygon(box))

    def line(self, style, points, pixels):
        path = db.DPath([db.DPoint(*point) for point in points], self.um(pixels), 0, 0, True)
        if self.visible(path.bbox()):
            self.insert(style, path.polygon())

    def marker(self, style, shape, x, y, pixels):
        half = self.um(pixels) / 2
        if shape == "square":
            outline = [(-1, -1), (-1, 1), (1, 1), (1, -1)]
        elif shape == "diamond":
            outline = [(0, -1.3), (-1.3, 0), (0, 1.3), (1.3, 0)]
        elif shape == "up":
            outline = [(-1.1, -0.8), (0, 1.1), (1.1, -0.8)]
        elif shape == "down":
            outline = [(-1.1, 0.8), (1.1, 0.8), (0, -1.1)]
        else:
            outline = [(math.cos(step * math.pi / 8), math.sin(step * math.pi / 8)) for step in range(16)]
        self.insert(style, db.DPolygon([db.DPoint(x + half * dx, y + half * dy) for dx, dy in outline]))

    def text(self, style, string, x, y, pixels, anchor="left"):
        """Text in KLayout's stroke font, which has capitals only."""
        dbu = self.layout.dbu
        region = self.generator.text(string.upper(), dbu, pixels / self.scale / 0.7)
        region = region.sized(int(pixels * 0.04 / self.scale / dbu))
        bbox = region.bbox()
        dx = {"left": -bbox.left, "centre": -bbox.center().x, "right": -bbox.right}[anchor]
        dy = -bbox.center().y
        region.move(int(round(x / dbu)) + dx, int(round(y / dbu)) + dy)
        self.shapes(style).insert(region)

    def text_width(self, string, pixels):
        region = self.generator.text(string.upper(), self.layout.dbu, pixels / self.scale / 0.7)
        return region.bbox().width() * self.layout.dbu

    def save(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, style in enumerate(self.order, 1):
            fill, frame = STYLES[style]
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * view_box.height() / view_box.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, view_box, False)


NET_WIDTHS = {"leaf_net": 2.5, "north_net": 3.5, "trunk_net": 4}


def draw_plan(canvas, design, found_bands, lanes, special, edges, chain_cells, detail):
    """Bands, cells, blocks and clock nets, in the canvas's current view."""
    die = design.die
    for _, low, high in found_bands:
        canvas.box("band", db.DBox(die.left, low, die.right, high))
    cell_style = "detail_cell" if detail else "cell"
    for name, box in design.boxes.items():
        if name in design.block_names or name in special or not canvas.visible(box):
            continue
        canvas.box(cell_style, box)
    for name in sorted(design.block_names):
        kind = MEMORY_KINDS.get(design.masters[name])
        style = "lane" if name in lanes else {"bank SRAM": "bank", "histogram register file": "histogram"}.get(kind, "block")
        canvas.box(style, design.boxes[name])
    for kind in ("leaf_net", "north_net", "trunk_net"):
        for driver, load in edges[kind]:
            start, end = design.centre(driver), design.centre(load)
            canvas.line(kind, [(start.x, start.y), (end.x, end.y)], NET_WIDTHS[kind] * (0.6 if detail else 1))


def detail_window(design, gates, edges, gate_strip):
    """The gate strip from the lowest-numbered lane's gates to the trunk node that drives them."""
    if not gates:
        return None
    number = min(int(re.search(r"(\d+)\.u_cell$", name).group(1)) for name in gates)
    names = [name for name in gates if name.endswith(f"gate{number}.u_cell")]
    names += [driver for driver, load in edges["trunk_net"] if load in names]
    names += [name for name in (f"core_leaf{number}", f"core_leaf_north{number}") if name in design.boxes]
    _, low, high = gate_strip
    xs = [design.centre(name).x for name in names if low <= design.centre(name).y <= high]
    return db.DBox(min(xs) - 6, low - 1.5, max(xs) + 6, high + 1.5)


def clock_network(design):
    """Edges of the core_clk spine by kind, from the root mux to the leaf buffers."""
    if ROOT_MUX not in design.boxes:
        fail(f"no root mux {ROOT_MUX}")
    trunk = set(design.find(TRUNK))
    if not trunk:
        fail("no trunk buffers core_trunk_*")

    trunk_edges = []
    taps = []
    reached = set()
    pending = [ROOT_MUX]
    while pending:
        driver = pending.pop()
        for load in design.fanout.get(driver, []):
            if load in trunk and load not in reached:
                reached.add(load)
                pending.append(load)
                trunk_edges.append((driver, load))
            elif load not in trunk:
                taps.append((driver, load))
    if not reached:
        fail("the root mux drives no trunk buffer")
    unreached = sorted(trunk - reached)
    if unreached:
        print(f"plan_picture: trunk buffers not driven from the root: {' '.join(unreached)}")

    # Chains of feed and balance buffers from a tap to a leaf buffer
    edges = {"trunk_net": trunk_edges, "north_net": [], "leaf_net": []}
    chain_cells = set()
    for driver, tap in taps:
        if PARTITION_GATE.match(tap) or SRAM_GATE.match(tap):
            edges["trunk_net"].append((driver, tap))
            continue
        path = [driver, tap]
        while not (LEAF.match(path[-1]) or NORTH_ROOT.match(path[-1])):
            if not (NORTH_FEED.match(path[-1]) or BALANCE.match(path[-1])):
                break
            loads = design.fanout.get(path[-1], [])
            if len(loads) != 1:
                break
            path.append(loads[0])
        if NORTH_ROOT.match(path[-1]):
            kind = "north_net"
        elif LEAF.match(path[-1]):
            kind = "leaf_net"
        else:
            edges["trunk_net"].append((driver, tap))
            continue
        edges[kind].extend(zip(path, path[1:]))
        chain_cells.update(path[1:-1])
    return edges, chain_cells


def bands(design, lanes, memories):
    lane_low = min(design.boxes[name].bottom for name in lanes)
    lane_high = max(design.boxes[name].top for name in lanes)
    above = [design.boxes[name].bottom for name in memories if design.boxes[name].bottom >= lane_high]
    if not above:
        fail("no memory lies north of the lanes, so the gate strip cannot be found")
    memory_high = max(design.boxes[name].top for name in memories)
    found = [
        ("south strip", design.die.bottom, lane_low),
        ("gate strip", lane_high, min(above)),
        ("north strip", memory_high, design.die.top),
    ]
    for label, low, high in found:
        if high <= low:
            fail(f"the {label} is empty ({low:.3f} to {high:.3f} um)")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of vtm_top")
    parser.add_argument("--lef", action="append", default=[], help="LEF with master sizes, repeatable")
    parser.add_argument("--stage", help="stage name for the title (default: the DEF's file name)")
    parser.add_argument("--width", type=int, default=2000, help="image width in pixels")
    parser.add_argument("-o", "--output", required=True, help="PNG to write")
    args = parser.parse_args()
    lef_paths = [path for argument in args.lef for path in argument.split()]
    if not lef_paths:
        fail("no LEF given")
    stage = args.stage or os.path.splitext(os.path.basename(args.def_path))[0]

    design = Design(args.def_path, lef_paths)

    # Objects by name and master
    lanes = [name for name in design.find(LANE) if name in design.block_names]
    memories = sorted(name for name in design.boxes if design.masters[name] in MEMORY_KINDS)
    if not lanes:
        fail(f"no placed lanes u_lane<N> in {args.def_path}")
    if not memories:
        fail(f"no placed memories ({', '.join(MEMORY_KINDS)}) in {args.def_path}")
    edges, chain_cells = clock_network(design)
    found_bands = bands(design, lanes, memories)
    trunk = design.find(TRUNK)
    partition_gates = design.find(PARTITION_GATE)
    sram_gates = design.find(SRAM_GATE)
    north_roots = design.find(NORTH_ROOT)
    north_feeds = design.find(NORTH_FEED)
    leaves = design.find(LEAF)
    special = {ROOT_MUX, *trunk, *partition_gates, *sram_gates, *north_roots, *north_feeds, *leaves, *chain_cells}

    # Image scale from the width, with a margin for the band labels
    label_pixels = 26
    left_pixels = 290
    right_pixels = 30
    scale = (args.width - left_pixels - right_pixels) / design.die.width()
    canvas = Canvas(scale)
    um = canvas.um
    die = design.die
    picture_left = die.left - um(left_pixels - 20)
    picture_right = die.right + um(right_pixels - 20)

    canvas.box("die", die)
    for label, low, high in found_bands:
        canvas.text("text", label, die.left - um(16), (low + high) / 2, label_pixels, "right")
    draw_plan(canvas, design, found_bands, lanes, special, edges, chain_cells, False)
    for name in lanes:
        box = design.boxes[name]
        canvas.text("lane_text", f"lane {index_of(LANE, name)}", box.center().x, box.center().y, 32, "centre")
    outline = [(die.left, die.bottom), (die.left, die.top), (die.right, die.top), (die.right, die.bottom)]
    canvas.line("outline", outline + outline[:1], 3)

    # Clock cells as markers, small ones on top
    for name in sorted(chain_cells - set(north_feeds)):
        centre = design.centre(name)
        canvas.marker("balance", "circle", centre.x, centre.y, 7)
    markers = [
        ("trunk", "square", trunk, 15),
        ("north_root", "circle", north_roots, 18),
        ("north_feed", "square", north_feeds, 12),
        ("partition_gate", "up", partition_gates, 15),
        ("sram_gate", "down", sram_gates, 15),
        ("leaf", "circle", leaves, 10),
        ("root", "diamond", [ROOT_MUX], 20),
    ]
    for style, shape, names, pixels in markers:
        for name in names:
            centre = design.centre(name)
            canvas.marker(style, shape, centre.x, centre.y, pixels)

    # Detail of the gate strip by the first lane's gates, at true cell size
    next_top = die.bottom - um(40)
    window = detail_window(design, partition_gates + sram_gates, edges, found_bands[1])
    if window is None:
        print("plan_picture: no regional gates, so no detail of the gate strip is drawn")
    else:
        zoom = (picture_right - picture_left) / window.width()
        caption = (f"detail of the gate strip, x {window.left:.0f} to {window.right:.0f} um, "
                   f"cells at true size, {zoom * scale:.0f} pixels per um")
        canvas.text("text", caption, picture_left, next_top - um(12), label_pixels)
        canvas.line("outline", [(window.left, window.bottom), (window.left, window.top), (window.right, window.top),
                                (window.right, window.bottom), (window.left, window.bottom)], 2)
        inset_top = next_top - um(36)
        origin = db.DVector(picture_left - window.left * zoom, inset_top - window.top * zoom)
        canvas.view(db.DCplxTrans(zoom, 0, False, origin), window)
        canvas.box("die", window)
        draw_plan(canvas, design, found_bands, lanes, special, edges, chain_cells, True)
        for style, _, names, _ in markers + [("balance", None, sorted(chain_cells - set(north_feeds)), None)]:
            for name in names:
                canvas.box(style, design.boxes[name])
        transform = canvas.transform
        canvas.view()

        # Names of the groups in the detail
        number = min(index_of(PARTITION_GATE if name in partition_gates else SRAM_GATE, name)
                     for name in partition_gates + sram_gates)
        groups = [
            (f"gates {number}", [name for name in partition_gates + sram_gates if name.endswith(f"gate{number}.u_cell")], 1),
            ("trunk buffers", trunk, 1),
            (f"leaf buffer {number}", [name for name in leaves if name == f"core_leaf{number}"], -1),
            ("north feed buffers", north_feeds, -1),
            (f"north tree root {number}", [name for name in north_roots if name == f"core_leaf_north{number}"], -2),
        ]
        for label, names, side in groups:
            inside = [design.boxes[name] for name in names if window.contains(design.centre(name))]
            if not inside:
                continue
            bounds = db.DBox()
            for box in inside:
                bounds += box.transformed(transform)
            y = bounds.top + um(18) if side > 0 else bounds.bottom - um(18) + (side + 1) * um(28)
            canvas.text("text", label, bounds.center().x, y, 22, "centre")
        inset_bottom = inset_top - window.height() * zoom
        canvas.line("outline", [(picture_left, inset_bottom), (picture_left, inset_top), (picture_right, inset_top),
                                (picture_right, inset_bottom), (picture_left, inset_bottom)], 2)
        next_top = inset_bottom - um(20)

    # Title
    title_y = die.top + um(90)
    title = f"{design.name} floorplan, {stage} stage ({os.path.basename(args.def_path)})"
    canvas.text("text", title, picture_left, title_y, 36)
    summary = f"die {die.width():.1f} x {die.height():.1f} um, standard cells in grey, clock nets drawn from driver to load"
    canvas.text("text", summary, picture_left, title_y - um(44), 24)

    # Legend in three columns below the die
    kinds = [MEMORY_KINDS.get(design.masters[name]) for name in memories]
    def counted(label, count):
        return f"{label} ({count})" if count else f"{label} (none)"
    entries = [
        ("box", "lane", counted("lane", len(lanes))),
        ("box", "bank", counted("bank SRAM", kinds.count("bank SRAM"))),
        ("box", "histogram", counted("histogram register file", kinds.count("histogram register file"))),
        ("box", "cell", "standard cell"),
        ("box", "band", "strip between blocks"),
        ("diamond", "root", "core_clk root mux"),
        ("square", "trunk", counted("trunk buffer", len(trunk))),
        ("up", "partition_gate", counted("partition gate", len(partition_gates))),
        ("down", "sram_gate", counted("SRAM gate", len(sram_gates))),
        ("circle", "north_root", counted("north tree root", len(north_roots))),
        ("square", "north_feed", counted("north feed buffer", len(north_feeds))),
        ("circle", "leaf", counted("leaf buffer", len(leaves))),
        ("line", "trunk_net", "trunk net"),
        ("line", "north_net", "north feed net"),
        ("line", "leaf_net", "leaf feed net"),
    ]
    rows = 5
    row_pitch = um(44)
    legend_top = next_top - um(30)
    columns = [entries[start:start + rows] for start in range(0, len(entries), rows)]
    widths_used = [um(60) + max(canvas.text_width(label, label_pixels) for _, _, label in column) for column in columns]
    gap = (picture_right - picture_left - sum(widths_used)) / (len(columns) - 1)
    x_columns = [picture_left + sum(widths_used[:number]) + number * gap for number in range(len(columns))]
    for number, (shape, style, label) in enumerate(entries):
        x = x_columns[number // rows]
        y = legend_top - (number % rows) * row_pitch
        if shape == "box":
            canvas.box(style, db.DBox(x, y - um(12), x + um(44), y + um(12)))
        elif shape == "line":
            canvas.line(style, [(x, y), (x + um(44), y)], NET_WIDTHS[style])
        else:
            canvas.marker(style, shape, x + um(22), y, 18)
        canvas.text("text", label, x + um(60), y, label_pixels)

    legend_bottom = legend_top - (rows - 1) * row_pitch - um(30)
    view_box = db.DBox(die.left - um(left_pixels), legend_bottom, die.right + um(right_pixels), title_y + um(40))
    canvas.save(args.output, view_box, args.width)
    if not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        fail(f"no picture written to {args.output}")

    print(f"plan_picture: {args.output}: {len(lanes)} lanes, {len(memories)} memories, {len(trunk)} trunk buffers, "
          f"{len(partition_gates)} partition gates, {len(sram_gates)} SRAM gates, {len(north_roots)} north roots, "
          f"{len(north_feeds)} north feed buffers, {len(leaves)} leaf buffers, "
          f"{sum(len(value) for value in edges.values())} clock connections, "
          f"{len(design.boxes) - len(design.block_names) - len(special)} other cells, {design.unplaced} unplaced")


if __name__ == "__main__":
    main()
