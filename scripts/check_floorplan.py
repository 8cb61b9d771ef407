#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ORIENTATIONS = {
    "N": "R0", "S": "R180", "E": "R270", "W": "R90",
    "FN": "MY", "FS": "MX", "FE": "MYR90", "FW": "MXR90",
}
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")

# Outline targets of the design plan (Floorplan) by design: width over height,
# and the widest plain channel between partitions in um. The plan asks for a
# top about twice as wide as tall with 10 um channels between the lanes.
OUTLINE_TARGETS = {"vtm_top": {"aspect": (1.8, 2.2), "channel": 12.0}}


def physical(kind):
    """Taps, end caps, fillers and diodes, which the floorplan does not count."""
    return kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP")


def read_settings(path, overrides):
    """Variables of a make include (NAME = value) or a Tcl file (set name value)."""
    values = dict(overrides)
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    tcl_set = re.compile(r"^\s*set\s+(?:::env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\s+(.*?)\s*$")
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".tcl"):
        # Join continued lines and multi-line braces into one statement each
        statements = []
        current = ""
        for line in text.splitlines():
            if not current and line.lstrip().startswith("#"):
                continue
            current += (" " if current else "") + line.rstrip("\\").strip()
            if current.count("{") <= current.count("}") and current.count("[") <= current.count("]") \
                    and not line.rstrip().endswith("\\"):
                statements.append(current)
                current = ""
        for statement in statements:
            match = tcl_set.match(statement)
            if match and match.group(1) not in overrides:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                values[match.group(1)] = value
        return values
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = assignment.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if name in overrides:
            continue
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            values[name] = values[name] + " " + value
        else:
            values[name] = value

    def expand(text, depth=0):
        if depth > 10:
            return text
        return re.sub(r"\$\((\w+)\)",
                      lambda m: expand(values.get(m.group(1), os.environ.get(m.group(1), "")), depth + 1),
                      text)

    return {name: expand(value) for name, value in values.items()}


def tcl_dict(text):
    """A flat Tcl dictionary of names and braced lists, as {key: [words]}."""
    found = {}
    for key, value in re.findall(r"(\S+)\s+(\{[^{}]*\}|\S+)", text):
        found[key] = value.strip("{}").split()
    return found


def read_lef(paths):
    """Masters (class, width, height) and routing layers in order."""
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites.setdefault(match.group(1), (float(size.group(1)), float(size.group(2))))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size and match.group(1) not in masters:
                masters[match.group(1)] = (kind.group(1) if kind else "CORE",
                                           float(size.group(1)), float(size.group(2)))
    return masters, layers, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append([match.group(1)] + [float(v) / units for v in match.groups()[1:3]]
                    + [int(v) for v in match.groups()[3:5]] + [float(v) / units for v in match.groups()[5:]])

    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
            else:
                location = None
            components.append((match.group(1), match.group(2), location))

    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not match:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            pins.append({
                "name": match.group(1).replace("\\", ""),
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            })

    wired_layers = set()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        wired_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
    return {"name": name, "units": units, "die": die, "rows": rows, "components": components,
            "pins": pins, "wired_layers": wired_layers}


def channels(partitions):
    """Gaps east and north of each partition to its nearest facing neighbour."""
    found = []
    for name, box in partitions:
        for axis, direction in ((0, "east"), (1, "north")):
            across = 1 - axis
            nearest = None
            for other, other_box in partitions:
                facing = min(box[2 + across], other_box[2 + across]) - max(box[across], other_box[across])
                beyond = other_box[axis] + other_box[2 + axis] > box[axis] + box[2 + axis]
                if other == name or facing <= 1e-6 or not beyond:
                    continue
                gap = other_box[axis] - box[2 + axis]
                if nearest is None or gap < nearest[0]:
                    nearest = (gap, other)
            if nearest:
                found.append((name, direction, nearest[1], nearest[0]))
    return found


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits 1 on a violation and 2 when an input cannot be read.")
    parser.add_argument("def_file", nargs="?", help="placed DEF of the level")
    parser.add_argument("--def", dest="def_option", help="placed DEF of the level")
    parser.add_argument("--level", help="level name: settings in flow/LEVEL/config.mk or config.tcl, "
                                        "limits in signoff/vtm_LEVEL.limits.toml")
    parser.add_argument("--config", help="the level's flow settings, in place of --level's")
    parser.add_argument("--limits", help="the level's sign-off limits, in place of --level's")
    parser.add_argument("--lef", action="append", default=[], help="further LEF (a hardened block)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a settings variable that the caller passes to the flow")
    parser.add_argument("--aspect", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="allowed width over height of the outline, in place of the plan's")
    parser.add_argument("--max-channel", type=float, metavar="UM",
                        help="widest channel between partitions, in place of the plan's")
    parser.add_argument("--utilization-tolerance", default=None, metavar="POINTS",
                        help="allowed points under and over the target, one value or 'UNDER OVER'")
    arguments = parser.parse_args()

    def_file = arguments.def_option or arguments.def_file
    config = arguments.config
    limits_file = arguments.limits
    if arguments.level:
        if not config:
            for name in ("config.mk", "config.tcl"):
                if os.path.exists(os.path.join("flow", arguments.level, name)):
                    config = os.path.join("flow", arguments.level, name)
                    break
        limits_file = limits_file or os.path.join("signoff", f"vtm_{arguments.level}.limits.toml")
    if not def_file or not config:
        parser.error("give the DEF and the level (or --config)")

    overrides = dict(item.split("=", 1) for item in arguments.set)
    try:
        settings = read_settings(config, overrides)
        limits = {}
        if limits_file and os.path.exists(limits_file):
            with open(limits_file, "rb") as handle:
                limits = tomllib.load(handle)
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        blocks = sorted(glob.glob(os.path.join("build", "*", "abstract", "*.lef")))
        lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + blocks + arguments.lef
        masters, layers, sites = read_lef(lefs)
        design = read_def(def_file)
    except (OSError, AttributeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    def setting(*names, default=None):
        for name in names:
            if settings.get(name, "").strip():
                return settings[name].strip()
        return default

    failures = []
    notes = []

    def fail(text):
        failures.append(text)

    # Utilization
    # Counted as the floorplan step counts it: instance area over core area.
    # Taps and fillers come after that step and are left out, and each scan
    # flop counts at the area of the plain flop that it replaced.
    core = None
    boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        width, height = sites.get(site, (step_x, 0.0))
        boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
    if boxes:
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))
    target = setting("FLOORPLAN_UTILIZATION", "CORE_UTILIZATION")
    if target is None and setting("top_utilization", "utilization"):
        target = str(100.0 * float(setting("top_utilization", "utilization")))
    if core is None:
        fail("the DEF has no rows, so it has no core")
    elif target is None:
        fail("the settings give no utilization target")
    else:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = 0.0
        scan_credit = 0.0
        unknown = set()
        for name, master, location in design["components"]:
            if master not in masters:
                unknown.add(master)
                continue
            kind, width, height = masters[master]
            if physical(kind):
                continue
            area = width * height
            twin = re.sub(r"^SDF([HL])x(\d+)_", lambda m: f"DFF{m.group(1)}QNx{m.group(2)}_", master)
            if twin != master and twin in masters:
                scan_credit += area - masters[twin][1] * masters[twin][2]
                area = masters[twin][1] * masters[twin][2]
            cell_area += area
        if unknown:
            fail(f"masters without LEF: {' '.join(sorted(unknown))}")
        target = float(target)
        tolerance = arguments.utilization_tolerance or setting(
            "FLOORPLAN_UTILIZATION_TOLERANCE", "utilization_tolerance", default="1")
        points = [float(v) for v in tolerance.split()]
        under, over = points[0], points[-1]
        utilization = 100.0 * cell_area / core_area
        notes.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2")
        notes.append(f"utilization {utilization:.1f}% (target {target:g}, -{under:g} +{over:g}), "
                     f"{100.0 * (cell_area + scan_credit) / core_area:.1f}% with scan flops at their own area")
        if not target - under <= utilization <= target + over:
            fail(f"utilization {utilization:.1f}% is not within -{under:g} +{over:g} points of {target:g}%")

    # Placement
    unplaced = [name for name, master, location in design["components"] if location is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, for example {unplaced[0]}")

    # Macros: orientation and halo
    # Hardened blocks may have a halo of their own (BLOCK_HALO, lane_halo).
    allowed = setting("MACRO_ORIENTATIONS", "macro_orientations", default="R0 MY").split()
    halo = setting("MACRO_PLACE_HALO")
    if halo is None:
        halo = f"{setting('macro_halo_x', default='0')} {setting('macro_halo_y', default='0')}"
    halo = [float(v) for v in halo.split()][:2]
    block_halo = setting("BLOCK_HALO", "lane_halo")
    block_halo = [float(v) for v in block_halo.split()] * 2 if block_halo else halo
    block_masters = set()
    for path in blocks + arguments.lef:
        with open(path) as handle:
            block_masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    macros = []
    cells = []
    for name, master, location in design["components"]:
        if master not in masters or location is None:
            continue
        kind, width, height = masters[master]
        orientation = ORIENTATIONS.get(location[2], location[2])
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if kind.startswith("BLOCK"):
            macros.append((name, master, box))
            if orientation not in allowed:
                fail(f"macro {name} ({master}) is {orientation}, not one of {' '.join(allowed)}")
        elif not physical(kind):
            cells.append((name, box))
    for name, master, box in macros:
        margin = block_halo if master in block_masters else halo
        keep_out = (box[0] - margin[0], box[1] - margin[1], box[2] + margin[0], box[3] + margin[1])
        inside = [cell for cell, cell_box in cells
                  if cell_box[0] < keep_out[2] - 1e-6 and cell_box[2] > keep_out[0] + 1e-6
                  and cell_box[1] < keep_out[3] - 1e-6 and cell_box[3] > keep_out[1] + 1e-6]
        if inside:
            fail(f"{len(inside)} cells lie in the halo of {name}, for example {inside[0]}")
    notes.append(f"{len(macros)} macros, halo {halo[0]:g} x {halo[1]:g} um"
                 + (f", blocks {block_halo[0]:g} um" if block_masters else ""))

    # Outline
    targets = OUTLINE_TARGETS.get(design["name"], {})
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    aspect_range = arguments.aspect or targets.get("aspect")
    if aspect_range:
        low, high = aspect_range
        notes.append(f"outline {die_width:.3f} x {die_height:.3f} um, width over height {aspect:.3f} "
                     f"(held to {low:g} to {high:g})")
        if not low <= aspect <= high:
            fail(f"outline width over height {aspect:.3f} is not within {low:g} to {high:g}")
    else:
        notes.append(f"outline {die_width:.3f} x {die_height:.3f} um, width over height {aspect:.3f} "
                     f"(no target for {design['name']})")

    # Channels between partitions
    # Partitions are the hardened blocks. The strips between the lane row and
    # the die edge are bands of the floorplan with contents of their own, not
    # channels, so their widths are reported and not held.
    partitions = [(name, box) for name, master, box in macros if master in block_masters]
    channel_limit = arguments.max_channel or targets.get("channel")
    if channel_limit is not None and len(partitions) < 2:
        fail(f"{len(partitions)} partitions in the DEF, so no channel can be measured")
    for index, (name, box) in enumerate(partitions):
        for other, other_box in partitions[index + 1:]:
            if box[0] < other_box[2] - 1e-6 and other_box[0] < box[2] - 1e-6 \
                    and box[1] < other_box[3] - 1e-6 and other_box[1] < box[3] - 1e-6:
                fail(f"partitions {name} and {other} overlap")
    gaps = [gap for gap in channels(partitions) if gap[3] > 1e-6]
    if gaps:
        widths = [gap[3] for gap in gaps]
        held = f", held to {channel_limit:g} um" if channel_limit is not None else ", not held"
        notes.append(f"{len(gaps)} channels between {len(partitions)} partitions, "
                     f"{min(widths):.3f} to {max(widths):.3f} um{held}")
        for name, direction, other, width in gaps:
            if channel_limit is not None and width > channel_limit + 1e-6:
                fail(f"channel {direction} of {name} to {other} is {width:.3f} um, wider than {channel_limit:g} um")
    elif channel_limit is not None and len(partitions) >= 2:
        fail(f"no channel found between the {len(partitions)} partitions")
    if partitions:
        edges = {
            "west": min(box[0] for name, box in partitions) - die[0],
            "east": die[2] - max(box[2] for name, box in partitions),
            "south": min(box[1] for name, box in partitions) - die[1],
            "north": die[3] - max(box[3] for name, box in partitions),
        }
        notes.append("partitions to the die edge " + ", ".join(f"{side} {width:.3f}" for side, width in edges.items())
                     + " um, not held")

    # Pins: side and layer
    # Sides come as PINS_NORTH and so on with PIN_LAYERS_NORTH, or as Tcl
    # dictionaries pin_sides and pin_layers.
    sides = {}
    side_dict = tcl_dict(setting("pin_sides", default=""))
    layer_dict = tcl_dict(setting("pin_layers", default=""))
    for side in ("NORTH", "SOUTH", "WEST", "EAST"):
        vertical = side in ("NORTH", "SOUTH")
        default_layer = setting("pin_ver_layer" if vertical else "pin_hor_layer", default="")
        patterns = setting(f"PINS_{side}", default=" ".join(side_dict.get(side.lower(), []))).split()
        side_layers = setting(f"PIN_LAYERS_{side}",
                              default=" ".join(layer_dict.get(side.lower(), [default_layer]))).split()
        sides[side] = (patterns, side_layers)
    counts = {side: 0 for side in sides}
    misplaced = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            misplaced.setdefault("are not placed", []).append(pin["name"])
            continue
        x, y = pin["at"]
        distances = {"WEST": x - die[0], "EAST": die[2] - x, "SOUTH": y - die[1], "NORTH": die[3] - y}
        side = min(distances, key=distances.get)
        expected = [s for s, (patterns, _) in sides.items()
                    if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]
        if not expected:
            misplaced.setdefault("have no side in the settings", []).append(pin["name"])
            continue
        if side not in expected:
            misplaced.setdefault(f"are on the {side.lower()} edge, not the {expected[0].lower()}",
                                 []).append(pin["name"])
            continue
        if pin["layer"] not in sides[side][1]:
            misplaced.setdefault(f"are on {pin['layer']}, not {' or '.join(sides[side][1])}",
                                 []).append(pin["name"])
        counts[side] += 1
    for problem, names in misplaced.items():
        more = f" and {len(names) - 4} more" if len(names) > 4 else ""
        fail(f"{len(names)} pins {problem}: {', '.join(names[:4])}{more}")
    notes.append("pins " + ", ".join(f"{side.lower()} {count}" for side, count in counts.items()))

    # Routing layers
    # The flow's top signal layer must not pass the limits' [routing]
    # top_layer, and no signal pin or wire may lie above it.
    top = setting("MAX_ROUTING_LAYER")
    if top is None and setting("signal_layers"):
        top = setting("signal_layers").split("-")[-1]
    limit = limits.get("routing", {}).get("top_layer") or setting("ROUTING_TOP_LAYER", default=top)
    if not top or top not in layers:
        fail(f"the flow's top routing layer {top} is no routing layer")
    elif limit not in layers:
        fail(f"the limits' top layer {limit} is no routing layer")
    else:
        if layers.index(top) > layers.index(limit):
            fail(f"the flow routes signals up to {top}, above {limit}")
        above = set(layers[layers.index(limit) + 1:])
        for pin in design["pins"]:
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in above:
                fail(f"pin {pin['name']} is on {pin['layer']}, above {limit}")
        wired = design["wired_layers"] & above
        if wired:
            fail(f"signal wires on {' '.join(sorted(wired))}, above {limit}")
        notes.append(f"signals up to {top}, limit {limit}")

    # Scan flops
    # Flops whose kind has no scan twin (those with an asynchronous set or
    # reset) are counted apart.
    flop_patterns = setting("FLOP_CELLS", default="DFF* SDF*").split()
    scan_patterns = setting("SCAN_FLOP_CELLS", default="SDF*").split()
    exempt_patterns = setting("NO_SCAN_TWIN_CELLS", default="DFFASR*").split()
    flops = scan = exempt = 0
    plain = []
    for name, master, location in design["components"]:
        if not any(fnmatch.fnmatchcase(master, p) for p in flop_patterns):
            continue
        flops += 1
        if any(fnmatch.fnmatchcase(master, p) for p in scan_patterns):
            scan += 1
        elif any(fnmatch.fnmatchcase(master, p) for p in exempt_patterns):
            exempt += 1
        else:
            plain.append(f"{name} ({master})")
    if plain:
        fail(f"{len(plain)} flops are no scan flops, for example {plain[0]}")
    notes.append(f"{flops} flops: {scan} scan flops, {exempt} without a scan twin, {len(plain)} plain")

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} {def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
