#!/usr/bin/env python3
# ============================================================================
# trial_table.py    Table of the one-lane power trials
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

NAME = re.compile(r"^(V\w+?)((?:-[spt][\d.]+)*)$")


class TableError(Exception):
    pass


def parse_name(name):
    match = NAME.match(name)
    if not match:
        raise TableError(f"trial name {name!r} is not VARIANT[-sN][-pW][-tP]")
    options = {"s": "0", "p": "", "t": ""}
    seen = set()
    for option in match[2].split("-")[1:]:
        if option[0] in seen:
            raise TableError(f"trial name {name!r} gives {option[0]} twice")
        seen.add(option[0])
        options[option[0]] = option[1:]
    return {"variant": match[1], "seed": int(options["s"]), "power_weight": options["p"],
            "period_ns": options["t"]}


def read_rows(path):
    rows, names = [], set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            label, bar, trials = text.partition("|")
            label, trials = label.strip(), trials.split()
            if not bar or not label or not trials:
                raise TableError(f"{path}:{number}: expected 'label | trials'")
            for name in trials:
                parse_name(name)
                if name in names:
                    raise TableError(f"{path}:{number}: trial {name} in two rows")
                names.add(name)
            rows.append((label, trials))
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def read_trial(build, name):
    path = os.path.join(build, name, "figures.json")
    if not os.path.isfile(path):
        raise TableError(f"trial {name}: no figures ({path}); it is missing or failed")
    with open(path) as handle:
        try:
            figures = json.load(handle)
        except ValueError as err:
            raise TableError(f"trial {name}: {path}: {err}")
    expected = dict(parse_name(name), name=name)
    for key, value in expected.items():
        if figures.get(key) != value:
            raise TableError(f"trial {name}: {key} is {figures.get(key)!r} in its figures, not {value!r}")
    unchecked = {"rtl", "zero_delay", "delayed", "sdf"} - set(figures.get("checked", []))
    if unchecked:
        raise TableError(f"trial {name}: runs not checked: {', '.join(sorted(unchecked))}")
    try:
        values = {
            "cells": int(figures["unit_cells"]),
            "flops": int(figures["unit_flops"]),
            "zero": float(figures["runs"]["zero_delay"]["all_mw"]),
            "delayed": float(figures["runs"]["delayed"]["all_mw"]),
            "unit_zero": float(figures["runs"]["zero_delay"]["unit_mw"]),
            "unit_delayed": float(figures["runs"]["delayed"]["unit_mw"]),
        }
    except (KeyError, TypeError, ValueError) as err:
        raise TableError(f"trial {name}: figures lack {err}")
    for key, value in values.items():
        if not math.isfinite(value) or value <= 0:
            raise TableError(f"trial {name}: {key} is {value}")
    return values


def format_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        rows = read_rows(args.rows)
        summary, detail = [], []
        for label, trials in rows:
            values = [read_trial(args.build, name) for name in trials]
            delayed = [value["delayed"] for value in values]
            summary.append([label, str(len(values)),
                            f"{sum(value['cells'] for value in values) / len(values):.0f}",
                            f"{sum(value['flops'] for value in values) / len(values):.0f}",
                            f"{sum(value['zero'] for value in values) / len(values):.3f}",
                            f"{sum(delayed) / len(values):.3f}",
                            f"{max(delayed) - min(delayed):.3f}"])
            for name, value in zip(trials, values):
                detail.append([name, str(value["cells"]), str(value["flops"]), f"{value['zero']:.3f}",
                               f"{value['delayed']:.3f}", f"{value['unit_zero']:.3f}",
                               f"{value['unit_delayed']:.3f}"])
    except (TableError, OSError) as err:
        print(f"trial_table: FAIL: {err}", file=sys.stderr)
        return 1

    lines = format_table(["Variant", "Seeds", "Cells", "Flops", "No delays (mW)", "SDF max (mW)",
                          "SDF max spread (mW)"], summary)
    lines += [""] + format_table(["Trial", "Cells", "Flops", "No delays (mW)", "SDF max (mW)",
                                  "Unit, no delays (mW)", "Unit, SDF max (mW)"], detail)
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
