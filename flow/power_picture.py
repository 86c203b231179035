#!/usr/bin/env python3
# ============================================================================
# power_picture.py    Power density of a layout in square tiles
# ============================================================================
"""Draw the sign-off power of a layout as a density map over the die.

The per-instance power comes from the sign-off run (power/instances.tsv),
the placements from the DEF and the cell sizes from the LEF files. Each
instance's power is spread over the tiles its cell covers in proportion
to the area, so an SRAM's power lies evenly on its whole macro. Tiles are
shown in mW/mm2 on a scale of ten steps up to --max, linear from zero or,
with --log, logarithmic over that many decades. Tiles above the scale take
the overflow colour, and tiles without power stay white. Without --max the
scale ends at the 99th percentile of the tiles that carry power. Give two
layouts the same --max to compare them.

The script fails when an input is missing or not read, when an instance
with power has no placed cell in the DEF, or when its cell differs from
the DEF's. Rows of zero power without a cell (fill) are passed over.
"""

import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

CHECKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks")
sys.path.insert(0, CHECKS)
import power_breakdown  # noqa: E402
import spare_report  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
DEFAULT_LEF = [os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
               os.path.join(PLATFORM, (os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_512x64_c2_bm_bist") + ".lef")]
DEF_ESCAPE = re.compile(r"\\(.)")
PERCENTILE = 0.99

# Colours
STEP_COLOURS     = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c,
                    0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0019]
OVERFLOW_COLOUR  = 0x2b0a5e
SRAM_COLOUR      = 0x1f5fd0
DIE_COLOUR       = 0x404040
TEXT_COLOUR      = 0x000000


class PictureError(Exception):
    pass


def read_macros(lef_paths):
    macros = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as err:
            raise PictureError(f"{path}: {err.strerror}")
        count = len(macros)
        for match in spare_report.LEF_MACRO.finditer(text):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                          kind.group(1) if kind else "CORE")
        if len(macros) == count:
            raise PictureError(f"{path}: no MACRO with a SIZE")
    return macros


def cell_box(macros, master, location):
    width, height, _ = macros[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def outline(box, width):
    points = [db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom), db.DPoint(box.right, box.top),
              db.DPoint(box.left, box.top), db.DPoint(box.left, box.bottom)]
    return db.DPath(points, width)


def text_shapes(layout, string, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / generator.dheight())
    return region.moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))


def text_width(string, height):
    return len(string) * height * 0.75


def label(value):
    return "0" if value == 0 else f"{value:.3g}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The components are read alone, so a DEF cut short after them would pass
def check_end(def_path):
    try:
        with open(def_path, "rb") as channel:
            channel.seek(max(0, os.path.getsize(def_path) - 200))
            tail = channel.read().decode(errors="replace")
    except OSError as err:
        raise PictureError(f"{def_path}: {err.strerror}")
    if not re.search(r"^\s*END\s+DESIGN\s*$", tail, re.M):
        raise PictureError(f"{def_path}: no END DESIGN, the file is cut short")


def placed_cells(def_path, instances_path, macros):
    check_end(def_path)
    try:
        design = spare_report.read_design(def_path, with_nets=False)
    except spare_report.DefError as err:
        raise PictureError(f"{def_path}: {err}")
    if design.die is None:
        raise PictureError(f"{def_path}: no DIEAREA")
    try:
        rows = power_breakdown.read_instances(instances_path)
    except power_breakdown.InputError as err:
        raise PictureError(str(err))

    components = {}
    for name, component in design.components.items():
        plain = DEF_ESCAPE.sub(r"\1", name)
        if plain in components:
            raise PictureError(f"{def_path}: two components named {plain} once unescaped")
        components[plain] = component

    cells = []
    absent = []
    for name, (cell_type, power) in rows.items():
        if power == 0:
            continue
        if name not in components:
            absent.append(name)
            continue
        master, location = components[name]
        if master != cell_type:
            raise PictureError(f"{name} is a {master} in {def_path} but a {cell_type} in {instances_path}")
        if location is None:
            raise PictureError(f"{name} has {power * 1e3:.4g} mW but no placement in {def_path}")
        if master not in macros:
            raise PictureError(f"no LEF size for {master} ({name})")
        cells.append((name, cell_box(macros, master, location), power))
    if absent:
        raise PictureError(f"{len(absent)} of the instances with power in {instances_path} "
                           f"are not in {def_path}, first {absent[0]}")
    if not cells:
        raise PictureError(f"{instances_path}: no instance with power")

    srams = [cell_box(macros, master, location) for master, location in components.values()
             if location is not None and master in macros and macros[master][2] == "BLOCK"]
    total = sum(power for _, power in rows.values())
    return db.DBox(*design.die), cells, srams, total


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def tile_power(die, cells, tile):
    columns = math.ceil(die.width() / tile - 1e-9)
    rows = math.ceil(die.height() / tile - 1e-9)
    power = [[0.0] * columns for _ in range(rows)]
    for name, box, watts in cells:
        if not die.contains(box.p1) or not die.contains(box.p2):
            raise PictureError(f"{name} lies outside the die")
        area = box.width() * box.height()
        first_column = int((box.left - die.left) // tile)
        last_column = min(int((box.right - die.left) // tile), columns - 1)
        first_row = int((box.bottom - die.bottom) // tile)
        last_row = min(int((box.top - die.bottom) // tile), rows - 1)
        for row in range(first_row, last_row + 1):
            bottom = die.bottom + row * tile
            height = min(box.top, bottom + tile) - max(box.bottom, bottom)
            if height <= 0:
                continue
            for column in range(first_column, last_column + 1):
                left = die.left + column * tile
                width = min(box.right, left + tile) - max(box.left, left)
                if width > 0:
                    power[row][column] += watts * width * height / area
    return power


def tile_boxes(die, tile, rows, columns):
    for row in range(rows):
        for column in range(columns):
            left = die.left + column * tile
            bottom = die.bottom + row * tile
            yield row, column, db.DBox(left, bottom, min(left + tile, die.right), min(bottom + tile, die.top))


# mW/mm2 from W/um2
def density(watts, box):
    return watts * 1e3 / (box.width() * box.height() * 1e-6)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--lef", action="extend", nargs="+", help="LEF files with the cell sizes, else the kit's")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--name", help="configuration named in the title, else the DEF's folder")
    parser.add_argument("--max", type=float, help="top of the scale in mW/mm2, else the 99th percentile")
    parser.add_argument("--log", type=float, metavar="DECADES", help="logarithmic scale over DECADES below --max")
    parser.add_argument("--tile", type=float, default=20.0, help="tile side in um")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    args = parser.parse_args()
    if args.tile <= 0 or (args.max is not None and args.max <= 0) or (args.log is not None and args.log <= 0):
        sys.exit("error: --tile, --max and --log must be positive")

    try:
        macros = read_macros(args.lef or DEFAULT_LEF)
        die, cells, srams, total = placed_cells(args.def_file, args.instances, macros)
        power = tile_power(die, cells, args.tile)
    except PictureError as err:
        sys.exit(f"error: {err}")

    # Scale
    tiles = [(density(power[row][column], box), box) for row, column, box
             in tile_boxes(die, args.tile, len(power), len(power[0])) if power[row][column] > 0]
    values = sorted(value for value, _ in tiles)
    percentile = values[min(len(values) - 1, int(PERCENTILE * len(values)))]
    peak, peak_box = max(tiles, key=lambda tile: tile[0])
    top_value = args.max if args.max is not None else percentile
    steps = len(STEP_COLOURS)
    if args.log:
        edges = [top_value * 10 ** (args.log * (index / steps - 1)) for index in range(steps + 1)]
    else:
        edges = [top_value * index / steps for index in range(steps + 1)]
    print(f"99th percentile of {len(values)} tiles with power: {percentile:.4g} mW/mm2")
    print(f"scale {'log' if args.log else 'linear'} {edges[0]:.4g} to {top_value:.4g} mW/mm2"
          f"{'' if args.max is not None else ' (99th percentile)'}")
    print(f"largest tile {peak:.4g} mW/mm2 at ({peak_box.left:.0f}, {peak_box.bottom:.0f}) um, "
          f"{sum(value > top_value for value in values)} tiles above the scale")

    # Layers, in drawing order
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("power")
    colours = [(f"step{index}", colour) for index, colour in enumerate(STEP_COLOURS)]
    colours += [("overflow", OVERFLOW_COLOUR), ("sram", SRAM_COLOUR), ("die", DIE_COLOUR),
                ("text", TEXT_COLOUR)]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(colours)}

    def insert(layer, shape):
        top.shapes(layers[layer]).insert(shape)

    # Tiles, those below a log scale in its first step
    for value, box in tiles:
        step = sum(value > edge for edge in edges[1:])
        insert(f"step{step}" if step < steps else "overflow", box)

    # Outlines
    scale = die.width() / args.width
    for box in srams:
        insert("sram", outline(box, 2 * scale))
    insert("die", outline(die, 2 * scale))

    # Title above the die
    text_height = 16 * scale
    name = args.name or os.path.basename(os.path.dirname(os.path.abspath(args.def_file)))
    title = (f"{name}: sign-off power {total * 1e3:.3f} mW, {len(cells)} cells with power, "
             f"{args.tile:g} um tiles, largest tile {peak:.3g} mW/mm2")
    band = 40 * scale
    insert("text", text_shapes(layout, title, die.left, die.top + 14 * scale, text_height))

    # Colour bar below the die, one box per step with its edges labelled
    key_height = 18 * scale
    labels = [label(edge) for edge in edges]
    key_width = max(64 * scale, max(text_width(text, text_height) for text in labels) + 16 * scale)
    key_top = die.bottom - 16 * scale
    key_bottom = key_top - key_height
    label_y = key_bottom - 8 * scale - text_height
    start = die.left + text_width(labels[0], text_height) / 2
    x = start
    for index in range(steps):
        box = db.DBox(x, key_bottom, x + key_width, key_top)
        insert(f"step{index}", box)
        insert("die", outline(box, scale))
        x += key_width
    for index, text in enumerate(labels):
        left = start + index * key_width - text_width(text, text_height) / 2
        insert("text", text_shapes(layout, text, left, label_y, text_height))

    # Overflow box set apart so its label clears the top value
    x += key_width / 2
    box = db.DBox(x, key_bottom, x + key_width, key_top)
    insert("overflow", box)
    insert("die", outline(box, scale))
    above = "above"
    insert("text", text_shapes(layout, above, x + key_width / 2 - text_width(above, text_height) / 2,
                               label_y, text_height))
    x += key_width
    caption = f"{'log scale, ' if args.log else ''}milliwatts per mm2 in each tile (white: no power)"
    x += 24 * scale
    insert("text", text_shapes(layout, caption, x, key_bottom + (key_height - text_height) / 2, text_height))
    x += text_width(caption, text_height) + 48 * scale
    insert("sram", outline(db.DBox(x, key_bottom, x + 2 * key_height, key_top), 2 * scale))
    x += 2 * key_height + 12 * scale
    insert("text", text_shapes(layout, "SRAM", x, key_bottom + (key_height - text_height) / 2, text_height))
    legend_bottom = label_y - 10 * scale

    view_box = db.DBox(die.left - 10 * scale, legend_bottom, die.right + 10 * scale, die.top + band)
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
    print(f"total {total * 1e3:.3f} mW; picture {args.out}")


if __name__ == "__main__":
    main()
