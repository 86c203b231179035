#!/usr/bin/env python3
# ============================================================================
# lef_compare.py    A configuration's abstract LEF against the base's
# ============================================================================
"""Compare the abstract LEF of a layout configuration with the base's.

A configuration that takes the base revision's place in a chip must show
the design above the same abstract. Both files are parsed in full (an
unknown statement in the macro, a pin, a port or the obstructions stops
the check) and compared item by item: the macro's class, origin, size,
symmetry and site, the set of pins, each pin's direction, use and port
shapes, and the obstruction shapes of each layer. Coordinates are compared
exactly as written, in microns.

The pins' antenna figures follow each layout's own wiring, so they are
compared and their differences listed as notes, which do not fail the
check: the chip's antenna check takes each configuration's own abstract.

Exit status: 0 when every compared item is equal, 1 when any differs, 2
when a file cannot be read or parsed.
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

DETAIL_LIMIT = 20

# Groups whose differences are listed but do not fail the check
NOTED = {"antenna"}

# Antenna figures that hold for every oxide model of a pin
MODEL_FREE = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
              "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA"}
MODEL_BOUND = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR"}

# Simple statements kept as they are written
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                     "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE",
                     "NOWIREEXTENSIONATPIN"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE",
                    "SOURCE", "EEQ", "LEQ", "POWER", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "TAPERRULE",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}

TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.attrs = {}
        self.antenna = {}
        self.ports = []

    def shapes(self):
        return {shape for _, port in self.ports for shape in port}


class Macro:
    def __init__(self, name):
        self.name = name
        self.attrs = {}
        self.pins = {}
        self.obs = {}
        self.units = None


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

def tokens(text):
    out = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in TOKEN.finditer(line):
            tok = match.group(0)
            if tok.startswith("#"):
                break
            out.append((tok, number))
    return out


def number(tok):
    try:
        value = Decimal(tok)
    except InvalidOperation:
        raise LefError(f"{tok!r} is not a number")
    if not value.is_finite():
        raise LefError(f"{tok!r} is not a number")
    return value.normalize() if value else Decimal(0)


def text(value):
    return format(value, "f")


class Parser:
    def __init__(self, content):
        self.toks = tokens(content)
        self.pos = 0

    def line(self):
        if self.pos < len(self.toks):
            return self.toks[self.pos][1]
        return self.toks[-1][1] if self.toks else 0

    def fail(self, message):
        raise LefError(f"line {self.line()}: {message}")

    def peek(self):
        return self.toks[self.pos][0] if self.pos < len(self.toks) else None

    def take(self):
        if self.pos >= len(self.toks):
            self.fail("unexpected end of file")
        self.pos += 1
        return self.toks[self.pos - 1][0]

    def statement(self):
        words = []
        while True:
            tok = self.take()
            if tok == ";":
                return words
            words.append(tok)

    def end(self, name):
        tok = self.take()
        if tok != "END":
            self.fail(f"expected END {name}, found {tok!r}")
        if name is not None:
            found = self.take()
            if found != name:
                self.fail(f"expected END {name}, found END {found}")

    # Top level

    def library(self):
        macros = []
        units = None
        while self.peek() is not None:
            keyword = self.take()
            if keyword in HEADER_STATEMENTS:
                self.statement()
            elif keyword == "UNITS":
                units = self.units()
            elif keyword == "PROPERTYDEFINITIONS":
                while self.peek() not in ("END", None):
                    self.statement()
                self.end("PROPERTYDEFINITIONS")
            elif keyword == "MACRO":
                macros.append(self.macro(self.take()))
            elif keyword == "END" and self.peek() == "LIBRARY":
                break
            else:
                self.pos -= 1
                self.fail(f"unknown statement {keyword!r} at the top level")
        if not macros:
            raise LefError("no MACRO")
        if len(macros) > 1:
            raise LefError(f"{len(macros)} macros, expected one")
        macro = macros[0]
        macro.units = units
        if not macro.pins:
            raise LefError(f"macro {macro.name} has no pins")
        return macro

    def units(self):
        microns = None
        while self.peek() not in ("END", None):
            words = self.statement()
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                microns = number(words[2])
        self.end("UNITS")
        return microns

    # Macro

    def macro(self, name):
        macro = Macro(name)
        while True:
            keyword = self.peek()
            if keyword == "END":
                self.end(name)
                return macro
            self.take()
            if keyword in MACRO_STATEMENTS:
                words = self.statement()
                if keyword == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        self.fail("SIZE must read SIZE width BY height")
                    words = [text(number(words[0])), "BY", text(number(words[2]))]
                elif keyword == "ORIGIN":
                    if len(words) != 2:
                        self.fail("ORIGIN must have two coordinates")
                    words = [text(number(w)) for w in words]
                value = " ".join(words)
                if keyword in macro.attrs and keyword != "PROPERTY":
                    self.fail(f"second {keyword} in macro {name}")
                macro.attrs[keyword] = (macro.attrs[keyword] + "; " + value
                                        if keyword in macro.attrs else value)
            elif keyword == "PIN":
                pin = self.pin(self.take())
                if pin.name in macro.pins:
                    self.fail(f"pin {pin.name} defined twice")
                macro.pins[pin.name] = pin
            elif keyword == "OBS":
                for layer, shape in self.geometry("OBS"):
                    macro.obs.setdefault(layer, []).append(shape)
                self.end(None)
            else:
                self.pos -= 1
                self.fail(f"unknown statement {keyword!r} in macro {name}")

    # Pin

    def pin(self, name):
        pin = Pin(name)
        model = "OXIDE1"
        while True:
            keyword = self.peek()
            if keyword == "END":
                self.end(name)
                return pin
            self.take()
            if keyword in PIN_STATEMENTS:
                value = " ".join(self.statement())
                if keyword in pin.attrs:
                    self.fail(f"second {keyword} in pin {name}")
                pin.attrs[keyword] = value
            elif keyword == "ANTENNAMODEL":
                words = self.statement()
                if len(words) != 1 or not re.fullmatch(r"OXIDE\d+", words[0]):
                    self.fail(f"bad ANTENNAMODEL in pin {name}")
                model = words[0]
            elif keyword in MODEL_FREE or keyword in MODEL_BOUND:
                words = self.statement()
                if len(words) == 1:
                    layer = ""
                elif len(words) == 3 and words[1] == "LAYER":
                    layer = words[2]
                else:
                    self.fail(f"bad {keyword} in pin {name}")
                key = ("" if keyword in MODEL_FREE else model, keyword, layer)
                pin.antenna.setdefault(key, []).append(number(words[0]))
            elif keyword == "PORT":
                port_class = ""
                if self.peek() == "CLASS":
                    self.take()
                    port_class = " ".join(self.statement())
                pin.ports.append((port_class, frozenset(self.geometry(f"pin {name}"))))
                self.end(None)
            else:
                self.pos -= 1
                self.fail(f"unknown statement {keyword!r} in pin {name}")

    # Shapes of a port or of the obstructions

    def geometry(self, owner):
        shapes = []
        layer = None
        width = None
        while self.peek() != "END":
            keyword = self.take()
            words = self.statement()
            mask = ""
            if keyword in ("RECT", "POLYGON", "PATH", "VIA") and words[:1] == ["MASK"]:
                if len(words) < 2:
                    self.fail(f"bad MASK in {owner}")
                mask = words[1]
                words = words[2:]
            if keyword == "LAYER":
                if not words:
                    self.fail(f"LAYER without a name in {owner}")
                layer = " ".join(words)
                width = None
                continue
            if keyword == "WIDTH":
                if len(words) != 1:
                    self.fail(f"bad WIDTH in {owner}")
                width = number(words[0])
                continue
            if keyword == "VIA":
                if len(words) != 3:
                    self.fail(f"bad VIA in {owner}")
                shape = ("VIA", words[2], number(words[0]), number(words[1]), mask)
                shapes.append(("", shape))
                continue
            if keyword not in ("RECT", "POLYGON", "PATH"):
                self.pos -= 1
                self.fail(f"unknown statement {keyword!r} in {owner}")
            if layer is None:
                self.fail(f"{keyword} before any LAYER in {owner}")
            if "ITERATE" in words:
                self.fail(f"{keyword} ITERATE in {owner} is not supported")
            values = [number(w) for w in words]
            if keyword == "RECT":
                if len(values) != 4:
                    self.fail(f"RECT needs four coordinates in {owner}")
                x1, y1, x2, y2 = values
                shape = ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), mask)
            else:
                if len(values) % 2 or len(values) < (6 if keyword == "POLYGON" else 2):
                    self.fail(f"{keyword} with a bad point list in {owner}")
                points = tuple(zip(values[0::2], values[1::2]))
                if keyword == "POLYGON":
                    shape = ("POLYGON", points, mask)
                else:
                    if width is None:
                        self.fail(f"PATH without WIDTH in {owner}")
                    shape = ("PATH", width, points, mask)
            shapes.append((layer, shape))
        return shapes


def read_lef(path):
    try:
        with open(path) as f:
            content = f.read()
    except (OSError, UnicodeDecodeError) as err:
        raise LefError(f"{path}: {err}")
    try:
        return Parser(content).library()
    except LefError as err:
        raise LefError(f"{path}: {err}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_text(layer, shape):
    kind = shape[0]
    mask = f" MASK {shape[-1]}" if shape[-1] else ""
    if kind == "RECT":
        body = " ".join(text(v) for v in shape[1:5])
    elif kind == "VIA":
        body = f"{text(shape[2])} {text(shape[3])} {shape[1]}"
    else:
        points = shape[1] if kind == "POLYGON" else shape[2]
        body = " ".join(f"{text(x)} {text(y)}" for x, y in points)
        if kind == "PATH":
            body = f"width {text(shape[1])} {body}"
    return f"{layer + ' ' if layer else ''}{kind}{mask} {body}"


def points_of(shape):
    if shape[0] == "RECT":
        return [(shape[1], shape[2]), (shape[3], shape[4])]
    if shape[0] == "VIA":
        return [(shape[2], shape[3])]
    return list(shape[1] if shape[0] == "POLYGON" else shape[2])


def bounding_box(shapes):
    points = [p for shape in shapes for p in points_of(shape)]
    if not points:
        return "none"
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return f"({text(min(xs))} {text(min(ys))}) ({text(max(xs))} {text(max(ys))})"


def covered_area(shapes):
    """Area of the union of rectangles, or None when other shapes take part"""
    if any(shape[0] != "RECT" for shape in shapes):
        return None
    rects = [shape[1:5] for shape in set(shapes)]
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = Decimal(0)
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = Decimal(0)
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def shape_difference(base_shapes, other_shapes):
    only_base = sorted(base_shapes - other_shapes, key=str)
    only_other = sorted(other_shapes - base_shapes, key=str)
    detail = f"{len(only_base)} only in base, {len(only_other)} only in other"
    examples = []
    if only_base:
        examples.append("base has " + shape_text(*only_base[0]))
    if only_other:
        examples.append("other has " + shape_text(*only_other[0]))
    return detail + (" (" + "; ".join(examples) + ")" if examples else "")


def attribute_difference(base, other):
    return [f"{k} base {base.attrs.get(k, 'none')}, other {other.attrs.get(k, 'none')}"
            for k in sorted(set(base.attrs) | set(other.attrs))
            if base.attrs.get(k) != other.attrs.get(k)]


def port_list(pin):
    return sorted((port_class, sorted(map(str, shapes))) for port_class, shapes in pin.ports)


def pin_shape_difference(base, other):
    if base.shapes() != other.shapes():
        return [shape_difference(base.shapes(), other.shapes())]
    if port_list(base) != port_list(other):
        return [f"ports grouped differently ({len(base.ports)} in base, {len(other.ports)} in other)"]
    return []


def antenna_difference(base_pin, other_pin):
    base, other = base_pin.antenna, other_pin.antenna
    parts = []
    for key in sorted(set(base) | set(other)):
        model, keyword, layer = key
        name = " ".join(w for w in (keyword, f"LAYER {layer}" if layer else "", model) if w)
        have = [" ".join(text(v) for v in sorted(side.get(key, []))) or "none"
                for side in (base, other)]
        if have[0] != have[1]:
            parts.append(f"{name} base {have[0]}, other {have[1]}")
    if len(parts) > 2:
        parts = [f"{len(parts)} figures differ, first {parts[0]}", parts[1], "..."]
    return parts


def compare(base, other):
    """List of (passed, group, item, detail) for every compared item"""
    items = []

    def item(passed, name, detail, group=None):
        items.append((passed, group or name, name, detail))

    item(base.name == other.name, "macro name", f"base {base.name}, other {other.name}")
    units = [text(m.units) if m.units is not None else "none" for m in (base, other)]
    item(units[0] == units[1], "database units", f"base {units[0]}, other {units[1]}")
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        have = [m.attrs.get(keyword, "none") for m in (base, other)]
        detail = have[0] if have[0] == have[1] else f"base {have[0]}, other {have[1]}"
        item(have[0] == have[1], keyword.lower(), detail)
    extra = sorted((set(base.attrs) | set(other.attrs)) - {"CLASS", "FOREIGN", "ORIGIN", "SIZE",
                                                            "SYMMETRY", "SITE"})
    for keyword in extra:
        have = [m.attrs.get(keyword, "none") for m in (base, other)]
        item(have[0] == have[1], keyword.lower(), f"base {have[0]}, other {have[1]}")

    # Pin set
    only_base = sorted(set(base.pins) - set(other.pins))
    only_other = sorted(set(other.pins) - set(base.pins))
    common = sorted(set(base.pins) & set(other.pins))
    if only_base or only_other:
        detail = f"{len(common)} in both"
        if only_base:
            detail += f", {len(only_base)} only in base ({' '.join(only_base[:10])})"
        if only_other:
            detail += f", {len(only_other)} only in other ({' '.join(only_other[:10])})"
        item(False, "pins", detail)
    else:
        item(True, "pins", f"{len(common)} in both")

    # Each pin in both
    for label, check in (("direction and use", attribute_difference),
                         ("shapes", pin_shape_difference),
                         ("antenna", antenna_difference)):
        differing = 0
        for name in common:
            parts = check(base.pins[name], other.pins[name])
            if parts:
                differing += 1
                item(False, f"pin {name} {label}", "; ".join(parts), label)
        if not differing:
            item(True, f"pin {label}", f"{len(common)} pins equal", label)

    # Obstructions by layer
    layers = sorted(set(base.obs) | set(other.obs))
    if not layers:
        item(True, "obstructions", "none in either")
    for layer in layers:
        shapes = [m.obs.get(layer, []) for m in (base, other)]
        sets = [set(s) for s in shapes]
        counts = f"base {len(shapes[0])}, other {len(shapes[1])} shapes"
        if sets[0] == sets[1] and len(shapes[0]) == len(shapes[1]):
            item(True, f"obstruction {layer}", counts)
            continue
        detail = counts + ", " + shape_difference({(layer, s) for s in sets[0]},
                                                  {(layer, s) for s in sets[1]})
        areas = [covered_area(s) for s in shapes]
        if None not in areas:
            detail += f", area {text(areas[0])} against {text(areas[1])} um2"
        boxes = [bounding_box(s) for s in shapes]
        if boxes[0] != boxes[1]:
            detail += f", bounding box {boxes[0]} against {boxes[1]}"
        item(False, f"obstruction {layer}", detail)
    return items


def size_of(macro):
    words = str(macro.attrs.get("SIZE", "")).split()
    if len(words) != 3 or words[1] != "BY":
        raise LefError(f"macro {macro.name} has no SIZE x BY y")
    return number(words[0]), number(words[2])


def edge_order(macro):
    """Signal pins on each edge of the macro, in order along it"""
    width, height = size_of(macro)
    edges = {}
    for name, pin in macro.pins.items():
        if str(pin.attrs.get("USE", "SIGNAL")).upper() in ("POWER", "GROUND"):
            continue
        points = [p for _, shape in pin.shapes() for p in points_of(shape)]
        if not points:
            raise LefError(f"pin {name} has no shape")
        x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        side = min(distances, key=distances.get)
        edges.setdefault(side, []).append((y if side in ("east", "west") else x, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}


def compare_order(base, other):
    """Items of a wider abstract held to the base's pins, edges and order"""
    items = []

    def item(passed, name, detail):
        items.append((passed, name, name, detail))

    item(base.name == other.name, "macro name", f"base {base.name}, other {other.name}")
    for keyword in ("CLASS", "SITE"):
        have = [m.attrs.get(keyword, "none") for m in (base, other)]
        item(have[0] == have[1], keyword.lower(), have[0] if have[0] == have[1] else f"base {have[0]}, other {have[1]}")
    sizes = [size_of(m) for m in (base, other)]
    item(sizes[0][1] == sizes[1][1], "height", f"base {text(sizes[0][1])}, other {text(sizes[1][1])} um")
    only = sorted(set(base.pins) ^ set(other.pins))
    item(not only, "pins", f"{len(set(base.pins) & set(other.pins))} in both" +
         (f", {len(only)} in one only ({' '.join(only[:10])})" if only else ""))
    differing = [name for name in sorted(set(base.pins) & set(other.pins))
                 if attribute_difference(base.pins[name], other.pins[name])]
    item(not differing, "pin direction and use",
         f"{len(differing)} pins differ ({' '.join(differing[:10])})" if differing else "equal")
    orders = [edge_order(m) for m in (base, other)]
    for side in ("north", "south", "east", "west"):
        ours, theirs = orders[1].get(side, []), orders[0].get(side, [])
        if ours == theirs:
            item(True, f"{side} edge", f"{len(ours)} pins in the base's order")
        else:
            moved = [n for n, m in zip(theirs, ours) if n != m]
            item(False, f"{side} edge", f"base {len(theirs)}, other {len(ours)} pins; first differing "
                 f"{moved[0] if moved else 'count'}")
    return items


def summary(macro):
    shapes = sum(len(pin.shapes()) for pin in macro.pins.values())
    obs = sum(len(s) for s in macro.obs.values())
    return (f"macro {macro.name}, size {macro.attrs.get('SIZE', 'none')}, {len(macro.pins)} pins "
            f"with {shapes} shapes, {obs} obstruction shapes on {len(macro.obs)} layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="abstract LEF of the base revision")
    parser.add_argument("--other", required=True, help="abstract LEF of the configuration")
    parser.add_argument("--name", default="other", help="label of the configuration in the report")
    parser.add_argument("--pin-order-only", action="store_true",
                        help="for a wider outline: compare height, pins and their edges and order, not shapes")
    opts = parser.parse_args()

    try:
        base = read_lef(opts.base)
        other = read_lef(opts.other)
    except LefError as err:
        print(f"ERROR {err}")
        print("VERDICT FAIL: unreadable abstract")
        return 2

    print(f"base   {opts.base}: {summary(base)}")
    print(f"{opts.name:6s} {opts.other}: {summary(other)}")
    try:
        items = compare_order(base, other) if opts.pin_order_only else compare(base, other)
    except LefError as err:
        print(f"ERROR {err}")
        print("VERDICT FAIL: unreadable abstract")
        return 2
    totals = {}
    for passed, group, _, _ in items:
        totals[group] = totals.get(group, 0) + (not passed)
    shown = {}
    for passed, group, name, detail in items:
        if not passed:
            shown[group] = shown.get(group, 0) + 1
            if shown[group] == DETAIL_LIMIT + 1:
                print(f"     ... and {totals[group] - DETAIL_LIMIT} more pins differ in {group}")
            if shown[group] > DETAIL_LIMIT:
                continue
        word = "PASS" if passed else "NOTE" if group in NOTED else "DIFF"
        print(f"{word} {name}: {detail}")

    noted = sum(1 for passed, group, _, _ in items if not passed and group in NOTED)
    if noted:
        print(f"NOTE antenna figures differ on {noted} pins; the chip's antenna check takes this abstract")
    differences = sum(1 for passed, group, _, _ in items if not passed and group not in NOTED)
    if differences:
        print(f"VERDICT FAIL: {differences} differences")
        return 1
    print("VERDICT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
