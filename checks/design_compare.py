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


def compare(base, other, revision_folder):
    faults = []
    for key in sorted(set(base) | set(other)):
        if key in FREE_KEYS:
            continue
        if base.get(key) != other.get(key):
            faults.append("%s differs" % key)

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
            if theirs != expected:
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
    args = parser.parse_args(argv)

    try:
        base = load(args.base)
        other = load(args.other)
    except ValueError as error:
        print("FAIL design compare: %s" % error)
        return 1
    faults, replaced = compare(base, other, args.folder.rstrip("/"))
    for path in replaced:
        print("replaced: %s" % path)
    if not replaced:
        faults.append("no file is replaced")
    for fault in faults:
        print("fault: %s" % fault)
    if faults:
        print("FAIL design compare: %s against %s" % (args.other, args.base))
        return 1
    print("PASS design compare: %s keeps the base's bench, runs, plusargs, clocks and resets, %d files replaced"
          % (args.other, len(replaced)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
