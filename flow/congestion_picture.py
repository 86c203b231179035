#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py    Global route congestion map over the die
# ============================================================================
"""Draw the global router's congestion report over the die and SRAMs.

Each gcell edge of the report is drawn as its box, coloured by the tracks
that the router counts over its adjusted capacity, the larger of its
horizontal and vertical figures where both are listed. The die and SRAMs
come from the DEF. The script fails on a missing input, a report entry it
cannot read, or a report without entries; an empty report is drawn only
with --allow-empty.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import power_picture

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\n"
                   r"(?:\tsrcs:[^\n]*\n)?"
                   r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                   r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer [^\n]*\n?")

STEPS          = [1, 2, 3, 5, 9]
STEP_COLOURS   = [0xfed976, 0xfd8d3c, 0xe31a1c, 0xbd0026, 0x4d0019]
SRAM_COLOUR    = 0x1f5fd0
DIE_COLOUR     = 0x404040
TEXT_COLOUR    = 0x000000


class PictureError(Exception):
    pass


def read_report(path):
    try:
        text = open(path).read()
    except OSError as err:
        raise PictureError(f"{path}: {err.strerror}")
    edges = {}
    position = 0
    for match in ENTRY.finditer(text):
        if text[position:match.start()].strip():
            raise PictureError(f"{path}: unread text before offset {match.start()}")
        position = match.end()
        kind, capacity, usage, over = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        if over <= 0 or usage <= 0 or capacity < 0:
            raise PictureError(f"{path}: entry at offset {match.start()} has no overflow")
        box = tuple(float(value) for value in match.group(5, 6, 7, 8))
        edges.setdefault(box, {})[kind] = over
    if text[position:].strip():
        raise PictureError(f"{path}: unread text at offset {position}")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the layout")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--lef", action="extend", nargs="+", help="LEF files with the cell sizes, else the kit's")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--name", help="configuration named in the title, else the DEF's folder")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    parser.add_argument("--allow-empty", action="store_true", help="draw a report without entries")
    args = parser.parse_args()

    try:
        macros = power_picture.read_macros(args.lef or power_picture.DEFAULT_LEF)
        power_picture.check_end(args.def_file)
        design = power_picture.spare_report.read_design(args.def_file, with_nets=False)
        if design.die is None:
            raise PictureError(f"{args.def_file}: no DIEAREA")
        edges = read_report(args.report)
        if not edges and not args.allow_empty:
            raise PictureError(f"{args.report}: no congestion entry")
    except (PictureError, power_picture.PictureError, power_picture.spare_report.DefError) as err:
        sys.exit(f"error: {err}")
    die = db.DBox(*design.die)
    srams = [power_picture.cell_box(macros, master, location) for master, location in design.components.values()
             if location is not None and master in macros and macros[master][2] == "BLOCK"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    colours = [(f"step{index}", colour) for index, colour in enumerate(STEP_COLOURS)]
    colours += [("sram", SRAM_COLOUR), ("die", DIE_COLOUR), ("text", TEXT_COLOUR)]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(colours)}

    def insert(layer, shape):
        top.shapes(layers[layer]).insert(shape)

    # Gcell edges by overflow
    totals = {"Horizontal": 0, "Vertical": 0}
    for box, kinds in edges.items():
        for kind, over in kinds.items():
            totals[kind] += over
        step = sum(max(kinds.values()) >= edge for edge in STEPS) - 1
        insert(f"step{max(step, 0)}", db.DBox(*box))

    scale = die.width() / args.width
    for box in srams:
        insert("sram", power_picture.outline(box, 2 * scale))
    insert("die", power_picture.outline(die, 2 * scale))

    # Title and key
    text_height = 16 * scale
    name = args.name or os.path.basename(os.path.dirname(os.path.abspath(args.def_file)))
    title = (f"{name}: {len(edges)} gcells over the global router's adjusted capacity, "
             f"{totals['Horizontal']} horizontal and {totals['Vertical']} vertical tracks over")
    insert("text", power_picture.text_shapes(layout, title, die.left, die.top + 14 * scale, text_height))
    key_height = 18 * scale
    key_top = die.bottom - 16 * scale
    key_bottom = key_top - key_height
    x = die.left
    labels = [f"{low}" if high - low == 1 else f"{low}-{high - 1}" for low, high in zip(STEPS, STEPS[1:])]
    labels.append(f"{STEPS[-1]}+")
    for index, text in enumerate(labels):
        box = db.DBox(x, key_bottom, x + 2 * key_height, key_top)
        insert(f"step{index}", box)
        x += 2 * key_height + 6 * scale
        insert("text", power_picture.text_shapes(layout, text, x, key_bottom + (key_height - text_height) / 2,
                                                 text_height))
        x += power_picture.text_width(text, text_height) + 24 * scale
    caption = "tracks over the adjusted capacity in a gcell"
    insert("text", power_picture.text_shapes(layout, caption, x, key_bottom + (key_height - text_height) / 2,
                                             text_height))

    view_box = db.DBox(die.left - 10 * scale, key_bottom - 10 * scale, die.right + 10 * scale, die.top + 40 * scale)
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for layer, colour in colours:
        info = layout.get_info(layers[layer])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(view_box)
    height = int(round(args.width * view_box.height() / view_box.width()))
    view.save_image(args.out, args.width, height)
    print(f"{len(edges)} gcells, {totals['Horizontal']} horizontal and {totals['Vertical']} vertical tracks over; "
          f"picture {args.out}")


if __name__ == "__main__":
    main()
