#!/usr/bin/env python3
# ============================================================================
# spare_picture.py    Picture of the spare cells over the die
# ============================================================================
"""Draw the spare cells of a layout over the whole die or a window.

Cells are read from the DEF with their sizes from the LEF files. Standard
cells are drawn faint, SRAMs and the damping region as outlines, spare
cells as markers coloured by place, and tie cells as small dark markers.
With --used the spares are coloured by state instead, free or used, as
checks/spare_report.py finds it.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import spare_report  # noqa: E402

FILL = re.compile(r"sg13g2_(fill|decap)_\d+")
REGION = "damping"

# Colours
CELL_COLOUR    = 0xd6d6d6
SRAM_COLOUR    = 0xf2ecd8
OUTLINE_COLOUR = 0x5a5a5a
REGION_COLOUR  = 0x10208a
TIE_COLOUR     = 0x202020
TEXT_COLOUR    = 0x000000
PLACE_COLOURS  = {"damping": 0xe07000, "band": 0xc03030, "rom": 0x1a9a3a, "csr": 0xa020c0, "spread": 0x00a0a8}
STATE_COLOURS  = {"free": 0x1a9a3a, "used": 0xe0202a, "unclear": 0xa020c0}


def read_macros(lef_paths):
    macros = {}
    for path in lef_paths:
        text = open(path).read()
        for match in spare_report.LEF_MACRO.finditer(text):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                          kind.group(1) if kind else "CORE")
    return macros


def darker(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.55) << shift for shift in (16, 8, 0))


def cell_box(macros, master, location):
    width, height, _ = macros[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def marker(box, side):
    centre = box.center()
    square = db.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)
    return box + square


def outline(box, width):
    points = [db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom), db.DPoint(box.right, box.top),
              db.DPoint(box.left, box.top), db.DPoint(box.left, box.bottom)]
    return db.DPath(points, width)


def text_shapes(layout, string, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / generator.dheight())
    return region.moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--used", action="store_true", help="colour spares by state, used ones red")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um, else the die")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--marker", type=float, default=7.0, help="least spare marker size in pixels")
    args = parser.parse_args()

    try:
        design = spare_report.read_design(args.def_file, with_nets=args.used)
        masters = spare_report.read_lef(args.lef) if args.used else None
    except spare_report.DefError as err:
        sys.exit(f"{args.def_file}: {err}")
    macros = read_macros(args.lef)
    if args.used:
        spares, ties, _, faults = spare_report.analyse(design, masters, spare_report.TIE_FANOUT)
        for fault in faults:
            print(f"warning: {fault}", file=sys.stderr)
    else:
        spares, ties = spare_report.spare_cells(design)
    if not spares:
        sys.exit(f"{args.def_file}: no spare cell")
    if design.die is None:
        sys.exit(f"{args.def_file}: no DIEAREA")

    die = db.DBox(*design.die)
    window = db.DBox(*args.window) if args.window else die
    if window.empty() or window.width() <= 0 or window.height() <= 0:
        sys.exit("empty window")
    scale = window.width() / args.width
    band = 46 * scale
    view_box = db.DBox(window.left, window.bottom, window.right, window.top + band)

    # Layers, in drawing order
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    colours = [("cells", CELL_COLOUR), ("sram", SRAM_COLOUR), ("outline", OUTLINE_COLOUR),
               ("region", REGION_COLOUR)]
    groups = PLACE_COLOURS if not args.used else STATE_COLOURS
    colours += [(name, colour) for name, colour in groups.items()]
    colours += [("tie", TIE_COLOUR), ("text", TEXT_COLOUR)]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(colours)}

    def insert(layer, shape):
        top.shapes(layers[layer]).insert(shape)

    # Outlines are clipped to the window to keep the title band clear
    clip = db.Region(window.to_itype(layout.dbu))

    def insert_outline(layer, box, width):
        path = outline(box, width).to_itype(layout.dbu)
        insert(layer, db.Region(path.polygon()) & clip)

    # Standard cells and SRAMs
    special = {cell["name"] for cell in spares + ties}
    missing = set()
    for name, (master, location) in design.components.items():
        if location is None or name in special or FILL.fullmatch(master):
            continue
        if master not in macros:
            missing.add(master)
            continue
        box = cell_box(macros, master, location)
        if not box.overlaps(window):
            continue
        if macros[master][2] == "BLOCK":
            insert("sram", box & window)
            insert_outline("outline", box, 1.5 * scale)
        else:
            insert("cells", box & window)
    if missing:
        print(f"warning: no LEF size for {', '.join(sorted(missing))}", file=sys.stderr)

    insert_outline("outline", die, 2 * scale)
    for box in design.regions.get(REGION, []):
        insert_outline("region", db.DBox(*box), 2.5 * scale)

    # Spare and tie cells as markers
    drawn = 0
    for cell in spares + ties:
        if cell["location"] is None or cell["type"] not in macros:
            continue
        box = cell_box(macros, cell["type"], cell["location"])
        if not box.overlaps(window):
            continue
        if spare_report.TIE.fullmatch(cell["name"]):
            insert("tie", marker(box, 2 * scale) & window)
            continue
        group = cell["state"] if args.used else cell["place"]
        insert(group, marker(box, args.marker * scale) & window)
        drawn += 1

    # Title and key
    states = [cell.get("state") for cell in spares]
    source = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(args.def_file))),
                          os.path.basename(args.def_file))
    title = f"{source}: {len(spares)} spare cells, {len(ties)} tie cells"
    if args.used:
        title += f", {states.count('free')} free, {states.count('used')} used"
    if args.window:
        title += f", {drawn} spares in the window"
    text_height = 14 * scale
    text_y = window.top + band - 20 * scale
    insert("text", text_shapes(layout, title, window.left + 6 * scale, text_y, text_height))
    key_x = window.left + 6 * scale + (len(title) + 4) * text_height * 0.75
    for name in list(groups) + ["tie", "region"]:
        if name == "unclear" and "unclear" not in states:
            continue
        insert(name, db.DBox(key_x, text_y, key_x + text_height, text_y + text_height))
        label = {"tie": "tie cells", "region": f"{REGION} region"}.get(name, name)
        insert("text", text_shapes(layout, label, key_x + 1.6 * text_height, text_y, text_height))
        key_x += (len(label) + 4) * text_height * 0.75

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, colour in colours:
        info = layout.get_info(layers[name])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = darker(colour) if args.window and name in groups else colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(view_box)
    height = int(round(args.width * view_box.height() / view_box.width()))
    view.save_image(args.out, args.width, height)
    print(f"{drawn} of {len(spares)} spare cells drawn; picture {args.out}")


if __name__ == "__main__":
    main()
