#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_log.py
# Fails a layout stage on constraints that match nothing
# ----------------------------------------------------------------------------

import re
import sys

# Timer warnings for an SDC object that is not found, and for an exception
# that an empty list leaves without effect.
PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found\."),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
]


def main(paths):
    faults = 0
    for path in paths:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if any(pattern.search(line) for pattern in PATTERNS):
                    print(f"{path}:{number}: {line.rstrip()}")
                    faults += 1
    if faults:
        print(f"{faults} constraint lines match nothing")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_log.py LOG...")
    sys.exit(main(sys.argv[1:]))
