#!/usr/bin/env python3
# ============================================================================
# eco_cells.py    Cells an ECO added, moved and removed
# ============================================================================
"""Count the cells that an ECO layout added, moved, resized and removed.

Both layouts are read from DEF. Filler cells are left out, because fill is
placed again after every change. A resized cell has a new master in the
same place, so it counts as a changed cell like an added or moved one. The
check fails when the changed cells exceed the limit, or when a layout has
no placed cell. Masters named by --fixed (the SRAMs) must keep every
instance, its master and its place and orientation.
"""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(path, fill_pattern):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    components = {}
    seen = 0
    for match in COMPONENT.finditer(section.group(2)):
        seen += 1
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if not placement:
            sys.exit(f"{path}: component {name} is not placed")
        if re.fullmatch(fill_pattern, master):
            continue
        components[name.replace("\\", "")] = (master, placement.group(2), placement.group(3), placement.group(4))
    if seen != declared:
        sys.exit(f"{path}: {seen} components read, {declared} declared")
    if not components:
        sys.exit(f"{path}: no placed cell besides fill")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=int, default=300, help="most cells added, moved or resized")
    parser.add_argument("--fill", default=r"sg13g2_fill_\d+", help="masters of filler cells")
    parser.add_argument("--list", help="file for the names of every changed cell")
    parser.add_argument("--fixed", help="masters (a regular expression) whose cells must not change at all")
    args = parser.parse_args()

    base = read_components(args.base, args.fill)
    eco = read_components(args.eco, args.fill)

    added = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    moved = sorted(name for name in eco if name in base and eco[name][1:] != base[name][1:])
    resized = sorted(name for name in eco if name in base and eco[name][0] != base[name][0])

    if args.list:
        with open(args.list, "w") as channel:
            for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
                for name in names:
                    master = (eco.get(name) or base.get(name))[0]
                    channel.write(f"{kind}\t{name}\t{master}\n")

    print(f"base cells {len(base)}, ECO cells {len(eco)} (fill left out)")
    print(f"added {len(added)}, moved {len(moved)}, resized {len(resized)}, removed {len(removed)}")
    changed = len(set(added) | set(moved) | set(resized))
    if args.fixed:
        held = sorted(name for name in base if re.fullmatch(args.fixed, base[name][0]))
        if not held:
            print(f"FAIL: no cell of the base matches the fixed masters {args.fixed}")
            sys.exit(1)
        broken = [name for name in held if eco.get(name) != base[name]]
        broken += [name for name in added if re.fullmatch(args.fixed, eco[name][0])]
        if broken:
            print(f"FAIL: {len(broken)} cells of the fixed masters changed: {' '.join(broken[:10])}")
            sys.exit(1)
        print(f"fixed masters: {len(held)} cells in their places")
    if changed > args.limit:
        print(f"FAIL: {changed} cells added, moved or resized, above the limit of {args.limit}")
        sys.exit(1)
    print(f"PASS: {changed} cells added, moved or resized, within the limit of {args.limit}")


if __name__ == "__main__":
    main()
