#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py    Setup endpoints grouped by class of path
# ============================================================================

import argparse
import re
import sys

COLUMNS = ["slack", "start", "end", "start_kind", "end_kind", "start_clock",
           "end_clock", "depth", "cell_ns", "wire_ns"]


def unit(pin):
    """Instance path of the register or macro that owns a pin, indexes folded."""
    instance = pin.rsplit("/", 1)[0]
    owner = instance.rsplit(".", 1)[0] if "." in instance else "(top)"
    return re.sub(r"\[\d+\]", "[*]", owner)


def path_class(row):
    if row["start_clock"] != row["end_clock"]:
        return f"crossing {row['start_clock']} to {row['end_clock']}"
    if row["start_kind"] == "port":
        return "input port to " + unit(row["end"])
    if row["end_kind"] == "port":
        return unit(row["start"]) + " to output port"
    if row["start_kind"] == "sram":
        return "SRAM read to " + unit(row["end"])
    if row["end_kind"] == "sram":
        return unit(row["start"]) + " to SRAM"
    return unit(row["start"]) + " to " + unit(row["end"])


def read_rows(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for name in ("slack", "cell_ns", "wire_ns"):
                    row[name] = float(row[name])
                row["depth"] = int(row["depth"])
            except ValueError:
                sys.exit(f"{path}:{number}: a number does not parse")
            if row["start_kind"] not in ("register", "sram", "port") or \
               row["end_kind"] not in ("register", "sram", "port"):
                sys.exit(f"{path}:{number}: unknown kind of start or end")
            rows.append(row)
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="table of endpoint_paths.tcl")
    parser.add_argument("--near", type=float, default=0.3,
                        help="slack below which a passing endpoint counts as near, in ns")
    args = parser.parse_args()

    classes = {}
    for row in read_rows(args.paths):
        classes.setdefault(path_class(row), []).append(row)

    lines = []
    for name, rows in classes.items():
        worst = min(rows, key=lambda row: row["slack"])
        failing = sum(1 for row in rows if row["slack"] < 0)
        near = sum(1 for row in rows if 0 <= row["slack"] < args.near)
        delay = worst["cell_ns"] + worst["wire_ns"]
        wire_share = 100.0 * worst["wire_ns"] / delay if delay > 0 else 0.0
        lines.append((worst["slack"], name, failing, near, worst["depth"], wire_share))
    lines.sort()

    width = max(len(line[1]) for line in lines)
    rule = f"{'=' * width}  =======  =======  ====  =====  ====="
    print(rule)
    print(f"{'Class':<{width}}  {'Worst':>7}  {'Failing':>7}  {'Near':>4}  {'Depth':>5}  {'Wire':>5}")
    print(f"{'':<{width}}  {'(ns)':>7}  {'':>7}  {'':>4}  {'':>5}  {'(%)':>5}")
    print(rule)
    for worst, name, failing, near, depth, wire_share in lines:
        print(f"{name:<{width}}  {worst:>+7.3f}  {failing:>7}  {near:>4}  {depth:>5}  {wire_share:>5.1f}")
    print(rule)


if __name__ == "__main__":
    main()
