#!/usr/bin/env python3
# ============================================================================
# check_sums.py    Gate sums of a trial run against their references
# ============================================================================

import argparse
import re
import sys

SUM_LINE = re.compile(r"^([01]) (\d+) (-?\d+) (-?\d+)$")
BENCH_LINE = re.compile(r"^TRIAL sums even (\d+) odd (\d+) errors (\d+)$", re.M)


class SumsError(Exception):
    pass


def read_sums(path):
    sums = {}
    try:
        handle = open(path)
    except OSError as err:
        raise SumsError(f"{path}: {err.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = SUM_LINE.match(line)
            if not match:
                raise SumsError(f"{path}:{number}: unparsed line {line!r}")
            key = (int(match[1]), int(match[2]))
            if key in sums:
                raise SumsError(f"{path}:{number}: accumulator {key[0]} gate {key[1]} twice")
            sums[key] = (int(match[3]), int(match[4]))
    for parity in (0, 1):
        if not any(key[0] == parity for key in sums):
            raise SumsError(f"{path}: no sums of accumulator {parity}")
    return sums


def check_bench(log_text, sums):
    # The bench's closing line must count exactly the sums it wrote.
    lines = BENCH_LINE.findall(log_text)
    if len(lines) != 1:
        return [f"{len(lines)} closing lines of the bench, not 1"]
    even, odd, errors = map(int, lines[0])
    problems = []
    if errors:
        problems.append(f"the bench saw {errors} unknown outputs")
    counted = (sum(1 for key in sums if key[0] == 0), sum(1 for key in sums if key[0] == 1))
    if (even, odd) != counted:
        problems.append(f"the bench counted {even} and {odd} sums, the file holds {counted[0]} and {counted[1]}")
    return problems


def compare(reference, run):
    problems = []
    if set(reference) != set(run):
        problems.append(f"gates differ: {len(reference)} in the reference, {len(run)} in the run")
    wrong = [key for key in sorted(set(reference) & set(run)) if reference[key] != run[key]]
    if wrong:
        key = wrong[0]
        problems.append(f"{len(wrong)} gate sums differ, first accumulator {key[0]} gate {key[1]}: "
                        f"{reference[key]} against {run[key]}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("sums")
    parser.add_argument("--log", help="simulator log with the bench's closing line")
    parser.add_argument("--reference", action="append", default=[], required=True)
    args = parser.parse_args(argv)

    problems = []
    try:
        run = read_sums(args.sums)
        if args.log:
            with open(args.log) as handle:
                problems += check_bench(handle.read(), run)
        for path in args.reference:
            problems += [f"against {path}: {text}" for text in compare(read_sums(path), run)]
    except (SumsError, OSError) as err:
        problems.append(str(err))
    for problem in problems:
        print(f"check_sums: FAIL: {args.sums}: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"check_sums: {len(run)} gate sums of {args.sums} equal {len(args.reference)} references")
    return 0


if __name__ == "__main__":
    sys.exit(main())
