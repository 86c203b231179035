#!/usr/bin/env python3
# ============================================================================
# gds.py    Final DEF merged with the kit's cell and SRAM GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

SRAM_MASTER = os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Bit-cell kit cells of the SRAM that hold no shapes of their own.
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
)


def arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="talca_ve")
    parser.add_argument("--platform",
                        default=os.environ.get("PLATFORM_DIR",
                                               os.path.join(flow_home, "platforms", "ihp-sg13g2")))
    return parser.parse_args()


def main():
    args = arguments()
    platform = os.path.abspath(args.platform)

    # Reader options from the kit's technology
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology names no LEF, and KLayout would look for LEFs beside the
    # DEF. Absolute paths are given instead, because a DEF streamed without
    # them loses its vias with no more than a warning.
    lefdef.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", SRAM_MASTER + ".lef"),
    ]
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.join(platform, "sg13g2.map")

    # Cells stay empty from LEF and are filled from the GDS below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cell and SRAM layouts
    for name in ("sg13g2_stdcell.gds", SRAM_MASTER + ".gds"):
        layout.read(os.path.join(platform, "gds", name))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every placed cell must have a layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    sram = layout.cell(SRAM_MASTER)
    sram_count = 0
    if sram is not None:
        sram_count = sum(1 for inst in top.each_inst() if inst.cell_index == sram.cell_index())
    if sram_count == 0 or sram.is_empty():
        sys.exit(f"gds: {SRAM_MASTER} is missing or empty")

    # Without dates the same layout always gives the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}, top {args.top}, {len(list(top.called_cells()))} cells below it, "
          f"{sram_count} instances of {SRAM_MASTER}")


if __name__ == "__main__":
    main()
