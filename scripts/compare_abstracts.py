#!/usr/bin/env python3
"""Hold a built LEF abstract to the committed one: outline, pins, layers and shapes."""

import argparse
import os
import re
import sys

DEFAULT_TOLERANCE = 0.0005

# Statements of a macro (outside its PIN and OBS sections) that place it:
# each is compared as a whole, with its numbers within the tolerance
OUTLINE_KEYWORDS = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")

# Statements of a macro that say nothing of its place or pins
IGNORED_MACRO_KEYWORDS = ("SOURCE", "EEQ", "PROPERTY", "DENSITY")


class LefError(Exception):
    """The check cannot run on this input."""


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"{where}: '{text}' is not a number") from None


def show(value):
    """A number as the LEF would write it: 21.24, not 21.240000000000002."""
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


class Shape:
    """One shape of a pin's port: a RECT or POLYGON on a layer, or a VIA."""

    def __init__(self, kind, layer, points, mask=None, via=None):
        self.kind = kind          # RECT, POLYGON or VIA
        self.layer = layer        # the layer, or the via's name
        self.points = points      # tuple of coordinates (normalized for RECT)
        self.mask = mask
        self.via = via

    def key(self):
        return (self.kind, self.layer, self.mask or "", self.points)

    def text(self):
        mask = f" MASK {self.mask}" if self.mask else ""
        coords = " ".join(show(v) for v in self.points)
        if self.kind == "RECT":
            return f"{self.layer}{mask} {coords}"
        if self.kind == "VIA":
            return f"VIA {self.layer}{mask} at {coords}"
        return f"{self.layer}{mask} POLYGON {coords}"

    def same_place(self, other, tolerance):
        return (len(self.points) == len(other.points)
                and all(abs(a - b) <= tolerance for a, b in zip(self.points, other.points)))

    def same(self, other, tolerance):
        return (self.kind == other.kind and self.layer == other.layer
                and (self.mask or "") == (other.mask or "") and self.same_place(other, tolerance))

    def size(self):
        if self.kind != "RECT":
            return None
        x1, y1, x2, y2 = self.points
        return (x2 - x1, y2 - y1)


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.attributes = {}      # DIRECTION, USE, SHAPE
        self.ports = []           # list of lists of shapes
        self.port_classes = []

    def shapes(self):
        return [shape for port in self.ports for shape in port]


class Macro:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.outline = {}         # keyword -> list of tokens
        self.pins = {}
        self.obs_layers = 0
        self.obs_shapes = 0
        self.obs_sections = 0
        self.obs_layer_names = []


def statements(path):
    """The lines of a LEF file as (line number, tokens), comments taken out.
    Every statement of an abstract that this check reads is on one line."""
    if not os.path.isfile(path):
        raise LefError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number_, line in enumerate(handle, 1):
            # A comment starts at a '#' at the start of a line or after a blank
            line = re.sub(r"(^|\s)#.*", "", line.rstrip("\n"))
            # A name in quotes keeps its blanks as one token
            tokens = re.findall(r'"[^"]*"|\S+', line)
            if tokens:
                yield number_, tokens


def header_line(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        first = handle.readline().rstrip("\n")
    return first if first.startswith("#") else ""


def statement_body(tokens, where):
    """The tokens of a one-line statement without its closing ';'."""
    if tokens[-1] == ";":
        return tokens[:-1]
    if tokens[-1].endswith(";"):
        return tokens[:-1] + [tokens[-1][:-1]]
    raise LefError(f"{where}: statement '{' '.join(tokens)}' does not end with ';' on its line")


def parse_port_shape(tokens, layer, where):
    """A RECT, POLYGON or VIA line of a port on the current layer."""
    body = statement_body(tokens, where)
    keyword, rest = body[0], body[1:]
    mask = None
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise LefError(f"{where}: MASK without a number")
        mask, rest = rest[1], rest[2:]
    if keyword == "VIA":
        # VIA [MASK n] x y viaName
        if len(rest) != 3:
            raise LefError(f"{where}: cannot parse '{' '.join(tokens)}'")
        x, y = (number(v, where) for v in rest[:2])
        return Shape("VIA", rest[2], (x, y), mask)
    if layer is None:
        raise LefError(f"{where}: {keyword} before any LAYER in the port")
    values = tuple(number(v, where) for v in rest)
    if keyword == "RECT":
        if len(values) != 4:
            raise LefError(f"{where}: RECT needs 4 numbers, has {len(values)}: '{' '.join(tokens)}'")
        x1, y1, x2, y2 = values
        return Shape("RECT", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), mask)
    # POLYGON
    if len(values) < 6 or len(values) % 2:
        raise LefError(f"{where}: POLYGON needs 3 or more points: '{' '.join(tokens)}'")
    return Shape("POLYGON", layer, values, mask)


def read_macro(path, wanted):
    """The macro named wanted (or the file's only macro when wanted is None)."""
    lines = list(statements(path))
    names = [(n, t[1]) for n, t in lines if t[0] == "MACRO" and len(t) >= 2]
    if not names:
        raise LefError(f"{path}: no MACRO in the file")
    if wanted is None:
        if len(names) > 1:
            raise LefError(f"{path}: {len(names)} macros ({', '.join(n for _, n in names)}), name one with --macro")
        wanted = names[0][1]
    starts = [i for i, (n, t) in enumerate(lines) if t[0] == "MACRO" and len(t) >= 2 and t[1] == wanted]
    if not starts:
        raise LefError(f"{path}: macro {wanted} not found (the file has {', '.join(n for _, n in names)})")
    if len(starts) > 1:
        raise LefError(f"{path}: macro {wanted} is defined {len(starts)} times")

    start = starts[0]
    macro = Macro(wanted, path, lines[start][0])
    index = start + 1
    pin = None        # the pin being read
    port = None       # the port being read (a list of shapes)
    layer = None      # the current layer of the port
    in_obs = False
    while index < len(lines):
        line_number, tokens = lines[index]
        where = f"{path}:{line_number}"
        keyword = tokens[0]
        index += 1
        if in_obs:
            if tokens == ["END"]:
                in_obs = False
            elif keyword == "LAYER":
                macro.obs_layers += 1
                if len(tokens) >= 2 and tokens[1] not in macro.obs_layer_names:
                    macro.obs_layer_names.append(tokens[1])
            elif keyword in ("RECT", "POLYGON", "VIA"):
                macro.obs_shapes += 1
            continue
        if port is not None:
            if tokens == ["END"]:
                pin.ports.append(port)
                port, layer = None, None
            elif keyword == "LAYER":
                body = statement_body(tokens, where)
                if len(body) != 2:
                    raise LefError(f"{where}: cannot parse '{' '.join(tokens)}' in the port of pin {pin.name}")
                layer = body[1]
            elif keyword in ("RECT", "POLYGON", "VIA"):
                port.append(parse_port_shape(tokens, layer, where))
            elif keyword == "CLASS":
                body = statement_body(tokens, where)
                if len(body) != 2:
                    raise LefError(f"{where}: cannot parse '{' '.join(tokens)}' in the port of pin {pin.name}")
                pin.port_classes.append(body[1])
            else:
                raise LefError(f"{where}: cannot parse '{' '.join(tokens)}' in the port of pin {pin.name}")
            continue
        if pin is not None:
            if keyword == "END":
                if len(tokens) != 2 or tokens[1] != pin.name:
                    raise LefError(f"{where}: '{' '.join(tokens)}' does not close pin {pin.name}")
                if not pin.ports:
                    raise LefError(f"{where}: pin {pin.name} has no PORT")
                macro.pins[pin.name] = pin
                pin = None
            elif keyword == "PORT":
                if len(tokens) != 1:
                    raise LefError(f"{where}: cannot parse '{' '.join(tokens)}' in pin {pin.name}")
                port, layer = [], None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                body = statement_body(tokens, where)
                if len(body) < 2:
                    raise LefError(f"{where}: cannot parse '{' '.join(tokens)}' in pin {pin.name}")
                if keyword in pin.attributes:
                    raise LefError(f"{where}: pin {pin.name} has a second {keyword}")
                pin.attributes[keyword] = " ".join(body[1:])
            else:
                raise LefError(f"{where}: cannot parse '{' '.join(tokens)}' in pin {pin.name}")
            continue
        # The macro's own statements
        if keyword == "END":
            if len(tokens) == 2 and tokens[1] == macro.name:
                return macro
            raise LefError(f"{where}: '{' '.join(tokens)}' inside macro {macro.name}")
        if keyword == "PIN":
            if len(tokens) != 2:
                raise LefError(f"{where}: cannot parse '{' '.join(tokens)}'")
            if tokens[1] in macro.pins:
                raise LefError(f"{where}: pin {tokens[1]} is defined a second time")
            pin = Pin(tokens[1], line_number)
        elif keyword == "OBS":
            in_obs = True
            macro.obs_sections += 1
        elif keyword in OUTLINE_KEYWORDS:
            body = statement_body(tokens, where)
            if keyword in macro.outline:
                raise LefError(f"{where}: macro {macro.name} has a second {keyword}")
            if keyword == "SIZE" and (len(body) != 4 or body[2] != "BY"):
                raise LefError(f"{where}: cannot parse '{' '.join(tokens)}'")
            if keyword == "ORIGIN" and len(body) != 3:
                raise LefError(f"{where}: cannot parse '{' '.join(tokens)}'")
            for token in body[1:]:
                if re.fullmatch(r"[-+]?[0-9.]+", token):
                    number(token, where)
            macro.outline[keyword] = body[1:]
        elif keyword in IGNORED_MACRO_KEYWORDS:
            statement_body(tokens, where)
        else:
            raise LefError(f"{where}: cannot parse '{' '.join(tokens)}' in macro {macro.name}")
    if pin is not None:
        raise LefError(f"{path}: pin {pin.name} (line {pin.line}) is not closed")
    raise LefError(f"{path}: macro {macro.name} (line {macro.line}) has no END {macro.name}")


def same_tokens(committed, built, tolerance):
    """Two statements' tokens alike, numbers within the tolerance."""
    if len(committed) != len(built):
        return False
    for a, b in zip(committed, built):
        try:
            if abs(float(a) - float(b)) > tolerance:
                return False
        except ValueError:
            if a != b:
                return False
    return True


def compare_shapes(committed, built, tolerance):
    """Pairs each committed shape with a like built one; returns the pairs of
    the shapes left over, matched as well as they go: (committed, built) with
    None where one side has no shape left."""
    left_built = list(built)
    left_committed = []
    for shape in committed:
        match = next((b for b in left_built if shape.same(b, tolerance)), None)
        if match is None:
            left_committed.append(shape)
        else:
            left_built.remove(match)
    pairs = []
    # Pair what is left: first on the same layer, then in order
    for shape in list(left_committed):
        match = next((b for b in left_built if b.kind == shape.kind and b.layer == shape.layer), None)
        if match is not None:
            pairs.append((shape, match))
            left_committed.remove(shape)
            left_built.remove(match)
    while left_committed and left_built:
        pairs.append((left_committed.pop(0), left_built.pop(0)))
    pairs += [(shape, None) for shape in left_committed]
    pairs += [(None, shape) for shape in left_built]
    return pairs


def what_differs(committed, built, tolerance):
    """Names a shape's change: layer, place, size, or shape."""
    if committed is None:
        return "extra shape"
    if built is None:
        return "missing shape"
    if committed.kind != built.kind or (committed.mask or "") != (built.mask or ""):
        return "shape"
    parts = []
    if committed.layer != built.layer:
        parts.append("layer")
    if not committed.same_place(built, tolerance):
        sizes = committed.size(), built.size()
        if None in sizes or len(committed.points) != len(built.points):
            parts.append("shape")
        else:
            if any(abs(a - b) > tolerance for a, b in zip(*sizes)):
                parts.append("size")
            # A rectangle's place is its lower left corner
            if any(abs(a - b) > tolerance for a, b in zip(committed.points[:2], built.points[:2])):
                parts.append("place")
    return " and ".join(parts) or "shape"


def overlaps(pin, macro, tolerance):
    """The rectangles of other pins of the macro that a pin's rectangles
    overlap on the same layer, by more than the tolerance."""
    found = []
    for shape in pin.shapes():
        if shape.kind != "RECT":
            continue
        x1, y1, x2, y2 = shape.points
        for other in macro.pins.values():
            if other is pin:
                continue
            for other_shape in other.shapes():
                if other_shape.kind != "RECT" or other_shape.layer != shape.layer:
                    continue
                u1, v1, u2, v2 = other_shape.points
                if min(x2, u2) - max(x1, u1) > tolerance and min(y2, v2) - max(y1, v1) > tolerance:
                    found.append((shape, other.name, other_shape))
    return found


def compare(committed, built, moved, tolerance):
    """The lines of the comparison and the counts of the summary."""
    fails = []
    allowed = []

    def fail(pin, what, committed_value, built_value):
        fails.append(f"FAIL  {pin}  {what}  committed {committed_value}  built {built_value}")

    for keyword in OUTLINE_KEYWORDS:
        a, b = committed.outline.get(keyword), built.outline.get(keyword)
        if a is None and b is None:
            continue
        if a is None or b is None or not same_tokens(a, b, tolerance):
            fail("(outline)", keyword, " ".join(a) if a else "none", " ".join(b) if b else "none")

    committed_names = set(committed.pins)
    built_names = set(built.pins)
    for name in sorted(committed_names - built_names):
        fail(name, "pin", "present", "missing")
    for name in sorted(built_names - committed_names):
        fail(name, "pin", "missing", "present (extra pin)")
    for name in sorted(moved):
        if name not in committed_names:
            fail(name, "listed as moved", "no such pin", "present" if name in built_names else "no such pin")

    moved_pins = 0
    for name in sorted(committed_names & built_names):
        a, b = committed.pins[name], built.pins[name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            va, vb = a.attributes.get(keyword), b.attributes.get(keyword)
            if va != vb:
                fail(name, keyword, va or "none", vb or "none")
        shape_lines = []
        if len(a.ports) != len(b.ports):
            shape_lines.append(("ports", str(len(a.ports)), str(len(b.ports))))
        if sorted(a.port_classes) != sorted(b.port_classes):
            shape_lines.append(("port CLASS", " ".join(sorted(a.port_classes)) or "none",
                                " ".join(sorted(b.port_classes)) or "none"))
        for shape_a, shape_b in compare_shapes(a.shapes(), b.shapes(), tolerance):
            shape_lines.append((what_differs(shape_a, shape_b, tolerance),
                                shape_a.text() if shape_a else "none", shape_b.text() if shape_b else "none"))
        if name in moved:
            if shape_lines:
                moved_pins += 1
                for what, va, vb in shape_lines:
                    allowed.append(f"MOVED  {name}  {what}  committed {va}  built {vb}  (moved, allowed)")
                # A move is allowed, a move onto another pin is not
                for shape, other, other_shape in overlaps(b, built, tolerance):
                    fail(name, "moved onto another pin", "none", f"{shape.text()} overlaps {other} {other_shape.text()}")
            else:
                fail(name, "listed as moved but did not move", "same shapes", "same shapes")
        else:
            for what, va, vb in shape_lines:
                fail(name, what, va, vb)
    return fails, allowed, moved_pins


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def obs_counts(macro):
    return (f"{counted(macro.obs_sections, 'section')}, {counted(macro.obs_layers, 'layer')}, "
            f"{counted(macro.obs_shapes, 'shape')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("committed", help="the committed abstract (release 1.3's LEF)")
    parser.add_argument("built", help="the built abstract to hold to it")
    parser.add_argument("--macro", help="the macro to compare (default: the committed file's only macro)")
    parser.add_argument("--moved", action="append", default=[], metavar="PIN[,PIN..]",
                        help="pins that a path report called to move (commas or blanks between them)")
    parser.add_argument("--tolerance", type=float, default=DEFAULT_TOLERANCE, help="in um (default 0.0005)")
    parser.add_argument("--report", help="write the lines to this file too")
    args = parser.parse_args()
    if args.tolerance < 0:
        parser.error("the tolerance cannot be negative")
    moved = {name for text in args.moved for name in re.split(r"[,\s]+", text) if name}

    lines = []

    def emit(text):
        lines.append(text)
        print(text)

    def write_report():
        if args.report:
            directory = os.path.dirname(args.report)
            if directory:
                os.makedirs(directory, exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")

    try:
        committed = read_macro(args.committed, args.macro)
        built = read_macro(args.built, args.macro or committed.name)
    except (LefError, OSError, UnicodeError) as error:
        emit(f"compare_abstracts: ERROR {error}")
        emit("compare_abstracts: FAIL, the check could not run")
        write_report()
        return 2

    for role, macro in (("committed", committed), ("built", built)):
        header = header_line(macro.path)
        emit(f"{role}: {macro.path}, macro {macro.name}, {len(macro.pins)} pins"
             + (f", header: {header}" if header else ""))
    # A hair over the tolerance, so that a difference of exactly the
    # tolerance, as read into floats, is within it
    fails, allowed, moved_pins = compare(committed, built, moved, args.tolerance + 1e-9)
    for line in fails + allowed:
        emit(line)
    emit(f"OBS (not compared): committed {obs_counts(committed)}; built {obs_counts(built)}")
    if set(committed.obs_layer_names) != set(built.obs_layer_names):
        emit(f"NOTE  OBS layers differ (not compared)  committed {' '.join(committed.obs_layer_names) or 'none'}"
             f"  built {' '.join(built.obs_layer_names) or 'none'}")
    compared = len(set(committed.pins) & set(built.pins))
    verdict = "FAIL" if fails else "PASS"
    emit(f"compare_abstracts: {verdict} {committed.name}, {counted(len(fails), 'difference')}, "
         f"{moved_pins} of {len(moved)} listed pins moved (allowed), {compared} pins compared, "
         f"tolerance {args.tolerance:g} um")
    write_report()
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
