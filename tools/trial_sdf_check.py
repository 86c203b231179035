#!/usr/bin/env python3
# ============================================================================
# trial_sdf_check.py    SDF annotation of a delayed trial run
# ============================================================================

import argparse
import re
import sys

# Poppy's summary line of an SDF annotation
SDF_LINE = re.compile(r"^\[sdf\] .*cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\).*"
                      r"empty selected delval components (\d+).*parse errors (\d+)", re.M)


def check(log_text, sdf_text):
    match = SDF_LINE.search(log_text)
    if not match:
        return ["no SDF annotation line in the run log"]
    matched, cells, missing, mismatched, empty, errors = map(int, match.groups())

    # The typical-corner SDF leaves some values empty itself, and no more
    # than those may be empty in the run.
    written = sdf_text.count("()")
    problems = []
    if cells == 0:
        problems.append("no cells annotated")
    if matched != cells or missing or mismatched:
        problems.append(f"{matched} of {cells} cells matched, {missing} not found, {mismatched} of another type")
    if errors:
        problems.append(f"{errors} parse errors")
    if empty > written:
        problems.append(f"{empty} empty delay values, {written} in the file")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    args = parser.parse_args(argv)
    try:
        with open(args.log) as handle:
            log_text = handle.read()
        with open(args.sdf) as handle:
            sdf_text = handle.read()
    except OSError as err:
        print(f"trial_sdf_check: FAIL: {err}", file=sys.stderr)
        return 1
    problems = check(log_text, sdf_text)
    for problem in problems:
        print(f"trial_sdf_check: FAIL: {args.log}: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"trial_sdf_check: {args.log}: every cell annotated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
