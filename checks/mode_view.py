#!/usr/bin/env python3
# ============================================================================
# mode_view.py    Hand-off mode constraints stand alone
# ============================================================================
"""Compares the timing figures of a hand-off SDC view, read from its own
folder, with those of the project's constraints on the same layout, and
looks for anything in the view that reaches outside it."""

import argparse
import re
import sys

TOLERANCE = 0.0005

OUTSIDE = [
    (re.compile(r"^\s*source\b"), "sources another file"),
    (re.compile(r"::env\b|\benv\("), "reads the environment"),
    (re.compile(r"\bat_mean_arrival\b|\bmean_clock_arrival\b"), "calls a procedure of the sign-off installation"),
    (re.compile(r"constraints/|/opt/"), "names a path outside the view"),
    (re.compile(r"^\s*(if|proc|set)\b"), "holds Tcl logic or variables"),
]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("max", "min") and len(fields) in (3, 4):
                key = " ".join(fields[:-1])
                value = fields[-1]
            elif fields[0] == "clocks":
                key, value = "clocks", " ".join(fields[1:])
            elif fields[0] == "period" and len(fields) == 3:
                key, value = " ".join(fields[:2]), fields[2]
            else:
                raise ValueError(f"{path}:{number}: unknown line: {line.strip()}")
            if key in figures:
                raise ValueError(f"{path}:{number}: {key} given twice")
            figures[key] = value
    return figures


def same(left, right):
    if left == right:
        return True
    try:
        return abs(float(left) - float(right)) <= TOLERANCE
    except ValueError:
        return False


def compare(source, view):
    faults = []
    slacks = [key for key in source if key.startswith(("max ", "min ")) and not key.endswith(" total")]
    if len(slacks) != 18 or "clocks" not in source:
        faults.append(f"the project's constraints gave {len(slacks)} slack figures, not 18")
    if all(source[key] == "none" for key in slacks):
        faults.append("the project's constraints time no path")
    for key in sorted(set(source) | set(view)):
        if key not in view:
            faults.append(f"{key}: missing from the view's figures")
        elif key not in source:
            faults.append(f"{key}: missing from the project's figures")
        elif not same(source[key], view[key]):
            faults.append(f"{key}: {view[key]} with the view, {source[key]} with the project's constraints")
    return faults


def scan_view(path):
    faults = []
    commands = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            commands += 1
            for pattern, reason in OUTSIDE:
                if pattern.search(text):
                    faults.append(f"{path}:{number}: {reason}: {text[:80]}")
    if commands == 0:
        faults.append(f"{path}: no constraints")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="hand-off SDC view")
    parser.add_argument("--source-figures", required=True, help="figures with the project's constraints")
    parser.add_argument("--view-figures", required=True, help="figures with the view")
    args = parser.parse_args()

    try:
        faults = scan_view(args.view)
        faults += compare(read_figures(args.source_figures), read_figures(args.view_figures))
    except (OSError, ValueError) as error:
        print(f"mode_view: FAIL: {error}")
        return 1

    for fault in faults:
        print(f"mode_view: {fault}")
    if faults:
        print(f"mode_view: FAIL {args.view}, {len(faults)} faults")
        return 1
    print(f"mode_view: PASS {args.view}, figures equal to the project's constraints and nothing outside the view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
