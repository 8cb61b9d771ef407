#!/usr/bin/env python3
"""Picture of a metal-only patch on a routed level, around the spare cells it takes."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layer_changes import read_routes  # noqa: E402

METALS = ["M1", "M2", "M3", "M4", "M5"]

# Fill and frame colours, drawn in this order
STYLES = {
    "cell": (None, 0xdedede),
    "rewired": (0xf6c6f0, 0xa0108c),
    "spare": (0xe010c8, 0x500048),
    "old": (0xbcbcbc, 0xbcbcbc),
    "M1": (0x2860d8, 0x2860d8),
    "M2": (0xd82828, 0xd82828),
    "M3": (0x20a040, 0x20a040),
    "M4": (0xf08c00, 0xf08c00),
    "M5": (0x10b0c8, 0x10b0c8),
    "via": (None, 0x101010),
    "halo": (None, 0xe010c8),
    "leader": (0x707070, 0x707070),
    "frame": (0x303030, 0x303030),
    "text": (0x202020, 0x202020),
}

# Display widths of wires and vias in pixels. True widths are below a pixel at
# any useful scale, so wires are widened in proportion to their LEF widths.
M1_PIXELS = 3.0
VIA_PIXELS = 5.0


FONT = db.TextGenerator.default_generator()


def text_region(string, dbu, height):
    """Text in the stroke font, which has capitals only, with a cap height in database units."""
    cap = FONT.text("E", dbu, 1.0).bbox().height()
    return FONT.text(string.upper(), dbu, height / cap)


def fail(message):
    sys.exit(f"patch_picture: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def read_lefs(paths):
    """Macro sizes and the default wire width of each routing layer, in microns."""
    sizes = {}
    widths = {}
    for path in paths:
        macro = layer = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, layer = words[1], None
                elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == "SIZE" and macro is not None and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["WIDTH"] and len(words) == 3 and layer and layer not in widths:
                    widths[layer] = float(words[1])
    return sizes, widths


def read_components(path):
    units = design = None
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
    if units is None or design is None or not components:
        fail(f"{path} has no DESIGN, UNITS or placed COMPONENTS")
    return design, units, components


def read_table(path, columns):
    rows = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path} line {number} has {len(fields)} fields, not {columns}")
            rows.append(fields)
    if not rows:
        fail(f"{path} lists nothing")
    return rows


def route_shapes(items, width):
    """Wire paths, patch boxes and via points of one layer's route items, in DEF units."""
    wires, patches, vias = [], [], []
    for item in items:
        tokens = re.findall(r"\(([^)]*)\)|(\S+)", item)
        points = []
        position = 0
        while position < len(tokens):
            group, word = tokens[position]
            if group:
                values = group.split()
                last = points[-1] if points else (0, 0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif word == "RECT":
                position += 1
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position][0].split())
                x, y = points[-1]
                patches.append(db.Box(x + dx1, y + dy1, x + dx2, y + dy2))
            elif re.match(r"VIA\d\d", word, re.IGNORECASE):
                vias.append(points[-1])
            position += 1
        if len(points) > 1:
            wires.append(db.Path([db.Point(*point) for point in points], width, width // 2, width // 2))
    return wires, patches, vias


class Picture:
    """Shapes in DEF units on one layout layer per style."""

    def __init__(self, units, scale):
        self.units = units
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell("patch")
        self.regions = {style: db.Region() for style in STYLES}

    def units_of(self, pixels):
        return int(round(pixels / self.scale * self.units))

    def add(self, style, shape):
        self.regions[style].insert(shape)

    def text(self, style, string, x, y, pixels):
        region = text_region(string, self.layout.dbu, self.units_of(pixels))
        box = region.bbox()
        self.add(style, region.moved(x - box.left, y - box.center().y))

    def text_width(self, string, pixels):
        return text_region(string, self.layout.dbu, self.units_of(pixels)).bbox().width()

    def clip(self, styles, window):
        for style in styles:
            self.regions[style] &= db.Region(window)

    def save(self, path, view, width):
        for number, style in enumerate(STYLES, 1):
            self.cell.shapes(self.layout.layer(number, 0)).insert(self.regions[style])
        window = lay.LayoutView()
        window.set_config("background-color", "#ffffff")
        window.set_config("grid-visible", "false")
        window.show_layout(self.layout, False)
        window.clear_layers()
        for number, (style, (fill, frame)) in enumerate(STYLES.items(), 1):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.frame_color = frame
            node.fill_color = frame if fill is None else fill
            node.dither_pattern = 1 if fill is None else 0
            node.width = 2 if style == "halo" else 1
            window.insert_layer(window.end_layers(), node)
        window.max_hier()
        height = int(round(width * view.height() / view.width()))
        window.save_image_with_options(path, width, height, 0, 1, 0, view.to_dtype(self.layout.dbu), False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the released level")
    parser.add_argument("--patched", required=True, help="DEF of the patched level")
    parser.add_argument("--spares", required=True, help="spare list: spare, cell, x, y, pin, net")
    parser.add_argument("--rewired", required=True, help="rewired pins: instance, pin, from net, to net")
    parser.add_argument("--lef", action="append", default=[], help="technology or cell LEF, repeatable")
    parser.add_argument("--margin", type=float, default=5.0, help="margin around the spares in um")
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    lefs = [path for argument in args.lef for path in argument.split()]
    if not lefs:
        flow = os.environ.get("FLOW_HOME")
        if not flow:
            fail("no --lef given and FLOW_HOME is not set")
        folder = os.path.join(flow, "platforms", "asap7", "lef")
        lefs = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    for path in (args.base, args.patched, args.spares, args.rewired):
        need(path)

    sizes, widths = read_lefs(lefs)
    missing = [layer for layer in METALS if layer not in widths]
    if missing:
        fail(f"no LEF gives a width for {' '.join(missing)}")
    design, units, components = read_components(args.patched)
    spares = read_table(args.spares, 6)
    rewired = read_table(args.rewired, 4)

    # Nets whose wires changed
    before = read_routes(args.base)
    after = read_routes(args.patched)
    named = {row[5] for row in spares} | {row[2] for row in rewired} | {row[3] for row in rewired}
    absent = sorted(name for name in named if name not in after)
    if absent:
        fail(f"nets named in the spare or rewired list but not in {args.patched}: {' '.join(absent[:5])}")
    changed = []
    for name in sorted(set(before) | set(after)):
        old = {layer: sorted(items) for layer, items in before.get(name, {}).items()}
        new = {layer: sorted(items) for layer, items in after.get(name, {}).items()}
        if old != new:
            changed.append(name)
    if not changed:
        fail(f"no net's wiring differs between {args.base} and {args.patched}")

    # Window around the taken spares
    def cell_box(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))

    taken = sorted({row[0] for row in spares})
    unknown = [name for name in taken if name not in components]
    if unknown:
        fail(f"spares not placed in {args.patched}: {' '.join(unknown[:5])}")
    window = db.Box()
    for name in taken:
        window += cell_box(name)
    window = window.enlarged(int(round(args.margin * units)))

    label_pixels = 13
    labels = {name: f"{name} {components[name][0].split('_')[0]}" for name in taken}
    side_pixels = 60 + max(text_region(label, 0.001, 1000).bbox().width() for label in labels.values()) * label_pixels / 1000
    scale = (args.width - side_pixels - 20) / (window.width() / units)
    picture = Picture(units, scale)
    px = picture.units_of
    widening = M1_PIXELS / scale / widths["M1"] * units

    # Cells, rewired loads and spares
    loads = {row[0] for row in rewired}
    for name in components:
        box = cell_box(name)
        if box.overlaps(window):
            picture.add("cell", box)
            if name in loads:
                picture.add("rewired", box)
    for name in taken:
        picture.add("spare", cell_box(name))
        picture.add("halo", cell_box(name).enlarged(px(4)))

    # Changed nets, old wires under the new
    shown = 0
    half = px(VIA_PIXELS) // 2
    for source, style in ((before, "old"), (after, None)):
        for name in changed:
            touches = False
            for layer, items in source.get(name, {}).items():
                if layer not in widths:
                    continue
                wires, patches, vias = route_shapes(items, int(round(widths[layer] * widening)))
                target = style or (layer if layer in METALS else "via")
                for shape in wires + patches:
                    picture.add(target, shape)
                    touches = touches or shape.bbox().overlaps(window)
                for x, y in vias:
                    picture.add(style or "via", db.Box(x - half, y - half, x + half, y + half))
                    touches = touches or window.contains(db.Point(x, y))
            if style is None and touches:
                shown += 1
    picture.clip(["cell", "rewired", "old", *METALS, "via"], window)
    picture.add("frame", db.Region(window.enlarged(px(1))) - db.Region(window))

    # Spare names in a column right of the window, joined by leader lines
    pitch = px(label_pixels * 1.9)
    column = window.right + px(40)
    places = []
    for name in sorted(taken, key=lambda name: -cell_box(name).center().y):
        wanted = cell_box(name).center().y
        places.append([name, min(wanted, places[-1][1] - pitch) if places else wanted])
    lowest = window.bottom + px(label_pixels)
    if places[-1][1] < lowest:
        for place in places:
            place[1] += lowest - places[-1][1]
    for name, y in places:
        box = cell_box(name)
        start = db.Point(box.right + px(4), box.center().y)
        leader = db.Path([start, db.Point(window.right + px(12), y), db.Point(column - px(6), y)], px(1))
        picture.add("leader", leader)
        picture.text("text", labels[name], column, y, label_pixels)

    # Title and legend
    title_y = window.top + px(46)
    picture.text("text", f"{design} patch, {len(changed)} nets with new wires ({shown} in view), "
                 f"{len(taken)} spares taken", window.left, title_y, 20)
    picture.text("text", f"window {window.left / units:.1f} to {window.right / units:.1f} um by "
                 f"{window.bottom / units:.1f} to {window.top / units:.1f} um, wire widths not to scale",
                 window.left, title_y - px(28), 13)
    rows = [
        [(layer, layer) for layer in METALS] + [("via", "via"), ("old", "wires before the patch")],
        [("spare", "taken spare"), ("rewired", "rewired load"), ("cell", "other cell")],
    ]
    legend_y = window.bottom - px(34)
    for row in rows:
        x = window.left
        for style, label in row:
            swatch = db.Box(x, legend_y - px(7), x + px(28), legend_y + px(7))
            if style == "via":
                swatch = db.Box(x + px(11), legend_y - px(3), x + px(17), legend_y + px(3))
            picture.add(style, swatch)
            picture.text("text", label, x + px(36), legend_y, 14)
            x += px(36) + picture.text_width(label, 14) + px(26)
        legend_y -= px(28)

    view = db.Box(window.left - px(10), legend_y, window.right + px(side_pixels + 10), title_y + px(24))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    picture.save(args.out, view, args.width)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail(f"no picture written to {args.out}")
    print(f"patch_picture: {args.out}: {design}, {len(changed)} nets with new wires, {shown} of them in view, "
          f"{len(taken)} spares")


if __name__ == "__main__":
    main()
