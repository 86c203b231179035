#!/usr/bin/env python3
# ============================================================================
# eco_places.py    ECO changed cells and density by region
# ============================================================================
"""Place the changed cells of an ECO by window and give density before and after.

Removed cells and the old place of moved cells are located in the base
DEF, every other changed cell in the ECO DEF. A cell belongs to the first
window that holds its origin, and to "elsewhere" when no window does.
Density is the area of placed standard cells whose origin lies in the
window over the area of the window. Filler, decap and block masters (the
SRAMs) are left out of it.
"""

import argparse
import re
import sys

KINDS = ("added", "moved", "resized", "removed")
COLUMNS = ("added", "moved to", "moved from", "resized", "removed")
LEFT_OUT = re.compile(r"sg13g2_(fill|decap)_\w+")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_text(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = [None, None]
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro][0] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                sizes[macro][1] = words[1].rstrip(";")
    return sizes


class Layout:

    def __init__(self, path):
        self.path = path
        text = read_text(path)

        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            fail(f"{path}: no UNITS DISTANCE MICRONS line")
        self.units = int(units.group(1))

        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        points = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))] if die else []
        if len(points) != 2:
            fail(f"{path}: DIEAREA is missing or not a rectangle")
        self.die = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                    max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))

        self.regions = {}
        section = re.search(r"^\s*REGIONS\s+\d+\s*;(.*?)^\s*END\s+REGIONS", text, re.M | re.S)
        if section:
            for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
                self.regions[name] = [(int(x), int(y)) for x, y in POINT.findall(body)]

        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        self.cells = {}
        seen = 0
        for match in COMPONENT.finditer(section.group(2)):
            seen += 1
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            origin = (int(placement.group(1)), int(placement.group(2))) if placement else None
            self.cells[name.replace("\\", "")] = (master, origin)
        if seen != int(section.group(1)):
            fail(f"{path}: {seen} components read, {section.group(1)} declared")

    def microns(self, value):
        return value / self.units


def read_changes(path, base, eco):
    changes = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in KINDS or not fields[1] or not fields[2]:
            fail(f"{path}:{number}: cannot parse '{line}'")
        kind, name, master = fields

        # where each kind must be found
        layouts = {"added": [eco], "moved": [eco, base], "resized": [eco, base], "removed": [base]}[kind]
        for layout in layouts:
            cell = layout.cells.get(name)
            if cell is None:
                fail(f"{path}:{number}: {kind} cell {name} is not in {layout.path}")
            if cell[1] is None:
                fail(f"{path}:{number}: {kind} cell {name} is not placed in {layout.path}")
        home = layouts[0].cells[name]
        if home[0] != master:
            fail(f"{path}:{number}: {name} is {home[0]} in {layouts[0].path}, not {master}")

        # place of each column entry
        if kind == "moved":
            changes.append(("moved to", name, master, eco, eco.cells[name][1]))
            changes.append(("moved from", name, master, base, base.cells[name][1]))
        else:
            changes.append((kind, name, master, layouts[0], home[1]))
    return changes


def parse_window(text):
    name, equals, numbers = text.rpartition("=")
    try:
        corners = [float(value) for value in numbers.split(",")]
    except ValueError:
        corners = []
    if not equals or not name.strip() or len(corners) != 4:
        fail(f"window '{text}' is not NAME=X0,Y0,X1,Y1")
    return name.strip(), corners


class Ordered(argparse.Action):

    def __call__(self, parser, namespace, value, option=None):
        entries = getattr(namespace, self.dest) or []
        entries.append((self.const, value))
        setattr(namespace, self.dest, entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the start layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--changes", required=True, help="changed cell list written by eco_cells.py")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell sizes (repeatable)")
    parser.add_argument("--window", dest="windows", action=Ordered, const="window",
                        help="NAME=X0,Y0,X1,Y1 in um (repeatable, the first holding a cell wins)")
    parser.add_argument("--region", dest="windows", action=Ordered, const="region",
                        help="REGIONS entry of the ECO DEF used as a window")
    args = parser.parse_args()

    if not args.windows:
        fail("no window given")
    if not args.lef:
        fail("no LEF given")

    sizes = read_lef(args.lef)
    base = Layout(args.base)
    eco = Layout(args.eco)
    for layout in (base, eco):
        for name, (master, origin) in layout.cells.items():
            if sizes.get(master, [None])[0] is None:
                fail(f"{layout.path}: master {master} of {name} has no SIZE in the LEF")

    # windows in DEF units of the ECO layout
    windows = []
    for source, text in args.windows:
        if source == "region":
            boxes = eco.regions.get(text)
            if boxes is None:
                fail(f"region {text} is not in {eco.path}")
            if len(boxes) != 2:
                fail(f"region {text} of {eco.path} is not a single box")
            (x0, y0), (x1, y1) = boxes
            name = text
        else:
            name, corners = parse_window(text)
            x0, y0, x1, y1 = (round(value * eco.units) for value in corners)
        if any(name == window[0] for window in windows) or name == "elsewhere":
            fail(f"window name {name} is used twice")
        if x1 <= x0 or y1 <= y0:
            fail(f"window {name} has no area")
        for layout in (base, eco):
            scale = layout.units / eco.units
            box = [value * scale for value in (x0, y0, x1, y1)]
            die = layout.die
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                fail(f"window {name} is not inside the die of {layout.path}")
        windows.append((name, (x0, y0, x1, y1)))

    def holds(box, layout, origin):
        scale = eco.units / layout.units
        x, y = origin[0] * scale, origin[1] * scale
        return box[0] <= x < box[2] and box[1] <= y < box[3]

    def window_of(layout, origin):
        for name, box in windows:
            if holds(box, layout, origin):
                return name
        return "elsewhere"

    changes = read_changes(args.changes, base, eco)
    counts = {name: dict.fromkeys(COLUMNS, 0) for name, box in windows + [("elsewhere", None)]}
    outside = []
    for column, name, master, layout, origin in changes:
        window = window_of(layout, origin)
        counts[window][column] += 1
        if window == "elsewhere":
            outside.append((column, name, master, layout.microns(origin[0]), layout.microns(origin[1])))

    # standard-cell area by window
    def density(layout, box):
        area = 0.0
        for master, origin in layout.cells.values():
            size, kind = sizes[master]
            if origin is None or LEFT_OUT.fullmatch(master) or kind == "BLOCK":
                continue
            if holds(box, layout, origin):
                area += size[0] * size[1]
        window_area = (box[2] - box[0]) * (box[3] - box[1]) / eco.units ** 2
        return 100 * area / window_area

    print(f"base   {base.path}   {len(base.cells)} components")
    print(f"ECO    {eco.path}   {len(eco.cells)} components")
    print(f"changes {args.changes}   " + ", ".join(
        f"{column} {sum(entry[0] == column for entry in changes)}" for column in COLUMNS))
    print()

    width = max(len("Window"), len("elsewhere"), *(len(name) for name, box in windows))
    heading = f"{'Window':<{width}}  {'Box x0,y0,x1,y1 (um)':<34}"
    heading += "".join(f"{column.capitalize():>12}" for column in COLUMNS)
    heading += f"{'Before (%)':>12}{'After (%)':>12}"
    print(heading)
    print("-" * len(heading))
    for name, box in windows + [("elsewhere", None)]:
        row = f"{name:<{width}}  "
        if box:
            row += f"{','.join(f'{eco.microns(value):.2f}' for value in box):<34}"
        else:
            row += f"{'-':<34}"
        row += "".join(f"{counts[name][column]:>12}" for column in COLUMNS)
        if box:
            row += f"{density(base, box):>12.2f}{density(eco, box):>12.2f}"
        else:
            row += f"{'-':>12}{'-':>12}"
        print(row)

    print()
    print(f"Changed cells outside every window: {len(outside)}")
    if outside:
        width = max(len("Instance"), *(len(entry[1]) for entry in outside))
        print(f"{'Kind':<12}{'Instance':<{width}}  {'Master':<32}{'X (um)':>10}{'Y (um)':>10}")
        for column, name, master, x, y in outside:
            print(f"{column:<12}{name:<{width}}  {master:<32}{x:>10.2f}{y:>10.2f}")


if __name__ == "__main__":
    main()
