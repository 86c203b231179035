#!/usr/bin/env python3
# ============================================================================
# mask_compare.py    Layer-by-layer comparison of two GDS layouts
# ============================================================================
"""Compare two GDS layouts of one block layer by layer.

A metal-only ECO must leave every front-end layer of its base untouched.
For each layer and datatype that holds shapes in either file, the top
cell is flattened and the merged shapes of the two files are XORed, so a
layer is identical exactly when the XOR is empty. Layer names come from
the kit's layer table. Texts are not mask shapes and are compared by
count only.

The check fails (exit 1) when a front-end layer differs, holds shapes in
one file only, or when a differing layer is not in the kit's table. It
exits 2 on an unreadable file, a missing top cell or layer table.
"""

import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_TABLE = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Front-end layers by name, every datatype of each
FRONT_END = (
    # wells and buried layers
    "NWell", "PWell", "nBuLay", "nBuLayCut", "RedBuLay", "isoNWell", "INLDPWL",
    # active, gate oxide and poly
    "Activ", "ThickGateOx", "GatPoly", "PolyRes", "SalBlock",
    # source, drain and extension implants
    "pSD", "nSD", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV",
    # contacts
    "Cont",
    # bipolar devices
    "BiWind", "BasPoly", "EmWind", "EmPoly", "DeepCo", "ColOpen", "ColWind",
    "EmWind3", "EmWiHV3", "EmWiHV",
)


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as err:
        raise CompareError(f"layer table {path}: {err}")
    names = {}
    families = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        names[key] = name
        families[key[0]] = name.split(".")[0]
    if not names:
        raise CompareError(f"layer table {path}: no layers")
    return names, families


def layer_name(key, names, families):
    if key in names:
        return names[key], families[key[0]]
    if key[0] in families:
        return f"{families[key[0]]}.{key[1]}", families[key[0]]
    return "unnamed", None


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as err:
        raise CompareError(f"{path}: {err}")
    cell = layout.cell(top)
    if cell is None:
        tops = " ".join(c.name for c in layout.top_cells()) or "none"
        raise CompareError(f"{path}: no cell {top} (top cells: {tops})")
    return layout, cell


def flat_counts(layout, top):
    """Shapes and texts per layer in the flattened top cell"""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for inst in layout.cell(index).each_inst():
            copies = inst.na * inst.nb if inst.is_regular_array() else 1
            placements[inst.cell_index] = placements.get(inst.cell_index, 0) + count * copies
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, count in placements.items():
            held = layout.cell(index).shapes(layer)
            if held.is_empty():
                continue
            label_count = sum(1 for _ in held.each(db.Shapes.STexts))
            shapes += count * (held.size() - label_count)
            texts += count * label_count
        if shapes or texts:
            key = (info.layer, info.datatype)
            old = counts.get(key, (0, 0))
            counts[key] = (old[0] + shapes, old[1] + texts)
    return counts


class AreaSum(db.TileOutputReceiver if db else object):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def xor_areas(base, other, keys, threads, tile):
    """XOR area per layer in square database units, from one tiled pass"""
    processor = db.TilingProcessor()
    processor.dbu = min(base[0].dbu, other[0].dbu)
    processor.tile_size(tile, tile)
    processor.threads = threads
    sums = {}
    script = []
    for number, key in enumerate(keys):
        for side, (layout, cell) in (("a", base), ("b", other)):
            layer = layout.layer(db.LayerInfo(*key))
            processor.input(f"{side}{number}", cell.begin_shapes_rec(layer))
        sums[key] = AreaSum()
        processor.output(f"o{number}", sums[key])
        # The inputs are not clipped to the tile, so each tile counts only
        # the XOR area inside its own box. A layout smaller than one tile is
        # processed without tiles, and _tile is then nil.
        xor = f"(a{number} ^ b{number})"
        script.append(f"_output(o{number}, _tile ? {xor}.area(_tile.bbox) : {xor}.area)")
    processor.queue("; ".join(script))
    processor.execute("mask comparison")
    return {key: sums[key].total for key in keys}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def compare(opts):
    names, families = read_layer_table(LAYER_TABLE)
    front_end = FRONT_END
    if opts.base_layers:
        front_end = tuple(n.strip() for n in opts.base_layers.split(",") if n.strip())
        unknown = sorted(set(front_end) - set(families.values()))
        if unknown:
            raise CompareError(f"front-end layers not in the kit's table: {' '.join(unknown)}")

    start = time.time()
    base = read_layout(opts.base, opts.top)
    other = read_layout(opts.other, opts.top)
    read_time = time.time() - start

    start = time.time()
    counts = [flat_counts(layout, cell) for layout, cell in (base, other)]
    keys = sorted(set(counts[0]) | set(counts[1]))
    if not keys:
        raise CompareError(f"no shapes under {opts.top} in either file")
    count_time = time.time() - start

    start = time.time()
    areas = xor_areas(base, other, keys, opts.threads, opts.tile)
    xor_time = time.time() - start

    square = min(base[0].dbu, other[0].dbu) ** 2
    rows = []
    for key in keys:
        name, family = layer_name(key, names, families)
        (base_shapes, base_texts), (other_shapes, other_texts) = (c.get(key, (0, 0)) for c in counts)
        identical = areas[key] == 0 and base_texts == other_texts
        notes = []
        if family in front_end:
            notes.append("front-end")
        if family is None:
            notes.append("not in the kit's table")
        if not base_shapes + base_texts:
            notes.append("only in other")
        if not other_shapes + other_texts:
            notes.append("only in base")
        if base_texts or other_texts:
            notes.append(f"texts {base_texts} and {other_texts}")
        missing = not (base_shapes + base_texts and other_shapes + other_texts)
        failing = (family in front_end or family is None) and (missing or not identical)
        rows.append({
            "layer": name, "number": f"{key[0]}/{key[1]}",
            "base_shapes": base_shapes, "other_shapes": other_shapes,
            "base_texts": base_texts, "other_texts": other_texts,
            "xor_area_um2": areas[key] * square,
            "result": "IDENTICAL" if identical else "DIFFERS",
            "front_end": family in front_end, "failing": failing, "notes": notes,
        })
    timing = {"read_s": read_time, "count_s": count_time, "xor_s": xor_time,
              "threads": opts.threads, "tile_um": opts.tile}
    return rows, timing


def report(rows, timing, opts):
    lines = [f"base  {opts.base}", f"other {opts.other}", f"top   {opts.top}", ""]
    lines.append(f"{'layer':24s} {'number':>8s} {'base shapes':>12s} {'other shapes':>13s} "
                 f"{'XOR area um2':>14s}  result     notes")
    for row in rows:
        lines.append(f"{row['layer']:24s} {row['number']:>8s} {row['base_shapes']:12d} "
                     f"{row['other_shapes']:13d} {row['xor_area_um2']:14.4f}  "
                     f"{row['result']:9s}  {', '.join(row['notes'])}")
    differing = [r for r in rows if r["result"] == "DIFFERS"]
    failing = [r for r in rows if r["failing"]]
    lines.append("")
    lines.append(f"layers compared: {len(rows)}, differing: {len(differing)}")
    lines.append("differing layers: " + (", ".join(f"{r['layer']} ({r['number']})" for r in differing)
                                         or "none"))
    lines.append(f"time: read {timing['read_s']:.1f} s, counts {timing['count_s']:.1f} s, "
                 f"XOR {timing['xor_s']:.1f} s on {timing['threads']} threads")
    if failing:
        lines.append(f"FAIL {len(failing)} front-end or unnamed layers differ: "
                     + ", ".join(f"{r['layer']} ({r['number']})" for r in failing))
    else:
        lines.append("PASS every front-end layer is identical")
    return "\n".join(lines) + "\n", bool(failing)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--other", required=True, help="GDS of the changed revision")
    parser.add_argument("--top", default="talca_ve", help="top cell in both files")
    parser.add_argument("--base-layers", help="comma-separated front-end layer names, "
                                              "in place of the built-in list")
    parser.add_argument("--report", help="write the report to this file too")
    parser.add_argument("--json", help="write the per-layer results to this file")
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    opts = parser.parse_args()

    if db is None:
        print("ERROR klayout.db cannot be imported by this Python")
        return 2
    try:
        rows, timing = compare(opts)
    except (CompareError, RuntimeError) as err:
        print(f"ERROR {err}")
        return 2

    text, failed = report(rows, timing, opts)
    sys.stdout.write(text)
    if opts.report:
        with open(opts.report, "w") as f:
            f.write(text)
    if opts.json:
        with open(opts.json, "w") as f:
            json.dump({"base": opts.base, "other": opts.other, "top": opts.top,
                       "timing": timing, "layers": rows, "failed": failed}, f, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
