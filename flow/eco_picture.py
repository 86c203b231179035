#!/usr/bin/env python3
# ============================================================================
# eco_picture.py    Picture of the cells that the ECO added
# ============================================================================
"""Draw the ECO layout's cells in a window, the added ones in red.

Cells are read from the DEF with their sizes from the cell LEF, and the
added, moved and resized ones from the list that checks/eco_cells.py
writes. Moved and resized cells are orange. The window is a region of the
DEF with a margin, the damping region unless --region names another or
the die. On a die-wide picture --mark draws each changed cell at least
that wide, so that single cells show.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for match in re.finditer(pattern, section, re.M | re.S):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    regions = {}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        regions["die"] = tuple(int(value) / units for value in die.groups())
    region_section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if region_section:
        for match in re.finditer(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 region_section.group(1)):
            regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    return cells, regions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
    parser.add_argument("--changes", required=True, help="list of changed cells from checks/eco_cells.py")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--region", default="damping", help="region that sets the window, or die")
    parser.add_argument("--margin", type=float, default=40.0, help="margin around the region, um")
    parser.add_argument("--mark", type=float, default=0.0, help="least drawn size of a changed cell, um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells, regions = read_def(args.def_file)
    added = set()
    changed = set()
    with open(args.changes) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "added":
                added.add(fields[1])
            elif fields[0] in ("moved", "resized"):
                changed.add(fields[1])
    if not added:
        sys.exit(f"{args.changes}: no added cell listed")
    if args.region not in regions:
        sys.exit(f"{args.def_file}: no region {args.region}")
    x0, y0, x1, y1 = regions[args.region]
    window = db.DBox(x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin)

    # Base cells, added cells and the region outline on layers of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    base_layer = layout.layer(1, 0)
    added_layer = layout.layer(2, 0)
    region_layer = layout.layer(3, 0)
    changed_layer = layout.layer(4, 0)
    drawn = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        if name in added or name in changed:
            grow = max(0.0, args.mark - min(width, height)) / 2
            box = box.enlarged(grow, grow)
            top.shapes(added_layer if name in added else changed_layer).insert(box)
        else:
            top.shapes(base_layer).insert(box)
        drawn += name in added
    top.shapes(region_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                              db.DPoint(x0, y1), db.DPoint(x0, y0)], 1.0))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for layer, colour in ((base_layer, 0xd4d4d4), (added_layer, 0xe0202a), (changed_layer, 0xf08c10),
                          (region_layer, 0x2060e0)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, height)
    print(f"{drawn} of {len(added)} added cells lie in the window; picture {args.out}")


if __name__ == "__main__":
    main()
