#!/usr/bin/env python3
# ============================================================================
# congestion_windows.py    Global route overflow by die window
# ============================================================================
"""Sum the global router's congestion reports over the die and over windows.

Each report entry is one gcell in one direction, with the tracks that its
layers need over their adjusted capacity. An entry counts in a window when
the centre of its gcell lies in it, lower edges included and upper edges
left out. The script fails on a report it cannot read in full, an entry
without overflow, a gcell and direction listed twice, a bad window or none,
and a report without entries unless --allow-empty is given.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from congestion_picture import ENTRY  # noqa: E402

WHOLE_DIE = "whole die"


class WindowError(Exception):
    pass


def parse_window(text):
    name, equals, numbers = text.rpartition("=")
    name = name.strip()
    if not equals or not name:
        raise WindowError(f"window '{text}' is not NAME=X0,Y0,X1,Y1")
    try:
        box = tuple(float(value) for value in numbers.split(","))
    except ValueError:
        raise WindowError(f"window '{text}' has a coordinate that is not a number")
    if len(box) != 4:
        raise WindowError(f"window '{text}' needs four coordinates, not {len(box)}")
    if box[0] >= box[2] or box[1] >= box[3]:
        raise WindowError(f"window '{name}' has no area")
    return name, box


def read_entries(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as err:
        raise WindowError(f"{path}: {err.strerror}")
    entries = []
    seen = set()
    position = 0
    for match in ENTRY.finditer(text):
        if text[position:match.start()].strip():
            raise WindowError(f"{path}: unparsed text at offset {position}")
        position = match.end()
        kind, over = match.group(1), int(match.group(4))
        box = tuple(float(value) for value in match.group(5, 6, 7, 8))
        if over <= 0:
            raise WindowError(f"{path}: entry at offset {match.start()} has no overflow")
        if (kind, box) in seen:
            raise WindowError(f"{path}: {kind.lower()} gcell {box} is listed twice")
        seen.add((kind, box))
        entries.append((kind, over, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if text[position:].strip():
        raise WindowError(f"{path}: unparsed text at offset {position}")
    return entries


def sums(entries, box=None):
    totals = {"edges": 0, "Horizontal": 0, "Vertical": 0}
    for kind, over, x, y in entries:
        if box is None or (box[0] <= x < box[2] and box[1] <= y < box[3]):
            totals["edges"] += 1
            totals[kind] += over
    totals["overflow"] = totals["Horizontal"] + totals["Vertical"]
    return totals


def tabulate(reports, windows):
    areas = [(WHOLE_DIE, None)] + windows
    table = {}
    for label, entries in reports:
        table[label] = {name: sums(entries, box) for name, box in areas}
    return [name for name, _ in areas], table


def write(reports, windows, areas, table, out):
    width = max(len(name) for name in areas) + 2
    out.write("Global route overflow by window\n\n")
    out.write("Overflow is the sum of the tracks over the adjusted capacity, edges the count of\n"
              "report entries (one per gcell and direction, all layers summed). An entry counts\n"
              "in the window that holds its gcell's centre.\n\n")

    out.write("Windows, um\n")
    out.write(f"{'Window':<{width}}{'x0':>10}{'y0':>10}{'x1':>10}{'y1':>10}\n")
    for name, box in windows:
        out.write(f"{name:<{width}}" + "".join(f"{value:>10.2f}" for value in box) + "\n")

    for label, path in reports:
        out.write(f"\n{label} ({path})\n")
        out.write(f"{'Area':<{width}}{'edges':>8}{'horizontal':>12}{'vertical':>10}{'overflow':>10}\n")
        for name in areas:
            row = table[label][name]
            out.write(f"{name:<{width}}{row['edges']:>8}{row['Horizontal']:>12}{row['Vertical']:>10}"
                      f"{row['overflow']:>10}\n")

    if len(reports) > 1:
        first, last = reports[0][0], reports[-1][0]
        column = max(18, max(len(label) for label, _ in reports) + 2)
        out.write(f"\nSide by side, edges / overflow, change of {last} against {first}\n")
        out.write(f"{'Area':<{width}}" + "".join(f"{label:>{column}}" for label, _ in reports)
                  + f"{'change':>{column}}\n")
        for name in areas:
            cells = [f"{table[label][name]['edges']} / {table[label][name]['overflow']}" for label, _ in reports]
            edges = table[last][name]["edges"] - table[first][name]["edges"]
            overflow = table[last][name]["overflow"] - table[first][name]["overflow"]
            cells.append(f"{edges:+d} / {overflow:+d}")
            out.write(f"{name:<{width}}" + "".join(f"{cell:>{column}}" for cell in cells) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="congestion reports of global routing")
    parser.add_argument("--window", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="window in um, repeatable")
    parser.add_argument("--label", action="append", default=[], help="name of each report, in order")
    parser.add_argument("--allow-empty", action="store_true", help="accept a report without entries")
    args = parser.parse_args(argv)

    try:
        if not args.window:
            raise WindowError("no --window given")
        windows = [parse_window(text) for text in args.window]
        names = [name for name, _ in windows]
        for name in names:
            if names.count(name) > 1 or name == WHOLE_DIE:
                raise WindowError(f"window name '{name}' is taken")
        if args.label and len(args.label) != len(args.reports):
            raise WindowError(f"{len(args.label)} labels for {len(args.reports)} reports")
        labels = args.label or [os.path.basename(path) for path in args.reports]
        if len(set(labels)) != len(labels):
            raise WindowError("two reports have the same label")
        reports = []
        for label, path in zip(labels, args.reports):
            entries = read_entries(path)
            if not entries and not args.allow_empty:
                raise WindowError(f"{path}: no congestion entry")
            reports.append((label, entries))
    except WindowError as err:
        sys.exit(f"FAIL: {err}")

    areas, table = tabulate(reports, windows)
    write(list(zip(labels, args.reports)), windows, areas, table, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
