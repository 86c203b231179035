#!/usr/bin/env python3
# ============================================================================
# design_compare.py    Revision's design description against the base's
# ============================================================================

import argparse
import json
import os
import sys

# Keys that a revision may change, with the rule that each must follow
FREE_KEYS = {"files", "flow"}


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError("cannot read %s: %s" % (path, error))


def compare(base, other, revision_folder, renamed=None, macros=None, own_bench=False):
    renamed = renamed or {}
    macros = macros or {}
    faults = []
    for key in sorted(set(base) | set(other)):
        if key in FREE_KEYS or (key == "bench" and own_bench) or (key == "macros" and macros):
            continue
        if base.get(key) != other.get(key):
            faults.append("%s differs" % key)

    # Macros: the base's, each named one replaced by its stated successor
    if macros:
        expected = [macros.get(name, name) for name in base.get("macros", [])]
        if other.get("macros") != expected:
            faults.append("macros: %s, expected %s" % (other.get("macros"), expected))

    # A bench of its own keeps the base's top, timescale and workload run.
    if own_bench:
        mine, theirs = base.get("bench", {}), other.get("bench", {})
        for key in ("top", "timescale", "inc"):
            if mine.get(key) != theirs.get(key):
                faults.append("bench.%s differs" % key)
        workload = [run for run in mine.get("plusargs", []) if "test=workload" in run]
        if not workload:
            faults.append("the base's bench has no workload run")
        elif [run for run in theirs.get("plusargs", []) if "test=workload" in run] != workload:
            faults.append("bench: the workload run differs from the base's %s" % workload)
        if len(theirs.get("plusargs", [])) < len(mine.get("plusargs", [])):
            faults.append("bench: fewer runs than the base's")

    # Files: the base's list, where a file may be replaced by the one of the
    # same name in the revision's folder, in the same place of the list
    base_files = base.get("files", [])
    other_files = other.get("files", [])
    replaced = []
    if len(base_files) != len(other_files):
        faults.append("files: %d in the base, %d in the revision" % (len(base_files), len(other_files)))
    else:
        for mine, theirs in zip(base_files, other_files):
            if mine == theirs:
                continue
            expected = os.path.join(revision_folder, os.path.basename(mine))
            if renamed.get(mine) == theirs:
                replaced.append(theirs)
            elif theirs != expected:
                faults.append("files: %s stands for %s" % (theirs, mine))
            else:
                replaced.append(theirs)

    # Flow: the same constraints, and a settings file of its own
    base_flow = base.get("flow", {})
    other_flow = other.get("flow", {})
    if base_flow.get("sdc") != other_flow.get("sdc"):
        faults.append("flow.sdc differs")
    if set(base_flow) != set(other_flow):
        faults.append("flow keys differ")
    return faults, replaced


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold a revision's design description to the base's.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--other", required=True)
    parser.add_argument("--folder", required=True, help="folder of the revision's replacement sources")
    parser.add_argument("--renamed", action="append", default=[], metavar="BASE=OTHER",
                        help="a base file that the revision replaces by one of another name")
    parser.add_argument("--macro", action="append", default=[], metavar="BASE=OTHER",
                        help="a base macro that the revision replaces")
    parser.add_argument("--own-bench", action="store_true",
                        help="the revision has a bench of its own, which keeps the base's top, timescale "
                             "and workload run")
    args = parser.parse_args(argv)
    pairs = {}
    for option in ("renamed", "macro"):
        pairs[option] = {}
        for text in getattr(args, option):
            if text.count("=") != 1:
                print("FAIL design compare: --%s %s is not BASE=OTHER" % (option, text))
                return 1
            mine, theirs = text.split("=")
            pairs[option][mine] = theirs

    try:
        base = load(args.base)
        other = load(args.other)
    except ValueError as error:
        print("FAIL design compare: %s" % error)
        return 1
    faults, replaced = compare(base, other, args.folder.rstrip("/"), pairs["renamed"], pairs["macro"], args.own_bench)
    for path in replaced:
        print("replaced: %s" % path)
    if not replaced:
        faults.append("no file is replaced")
    for fault in faults:
        print("fault: %s" % fault)
    if faults:
        print("FAIL design compare: %s against %s" % (args.other, args.base))
        return 1
    kept = "workload run" if args.own_bench else "bench, runs, plusargs"
    print("PASS design compare: %s keeps the base's %s, clocks and resets, %d files replaced"
          % (args.other, kept, len(replaced)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
