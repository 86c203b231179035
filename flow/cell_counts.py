#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_counts.py
# Cell counts of a gate netlist by kind
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

# Kinds in report order, each with the master names that belong to it
KINDS = [
    ("macros",          r"RM_IHPSG13_\w+"),
    ("flops",           r"sg13g2_s?df\w+"),
    ("clock gates",     r"sg13g2_s?lgcp_\w+"),
    ("buffers",         r"sg13g2_(buf|dlygate)\w*"),
    ("inverters",       r"sg13g2_inv_\w+"),
    ("ties",            r"sg13g2_tie(hi|lo)"),
    ("fill and decap",  r"sg13g2_(fill|decap)_\w+"),
    ("antenna diodes",  r"sg13g2_antenna\w*"),
    ("combinational",   r"sg13g2_\w+"),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def count_masters(text):
    return collections.Counter(match.group(1) for match in INSTANCE.finditer(text))


def kind_of(master):
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, master):
            return kind
    raise ValueError(f"no kind for cell {master}")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a gate netlist by kind.")
    parser.add_argument("netlist")
    parser.add_argument("--masters", action="store_true", help="also list every master")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        masters = count_masters(handle.read())
    if not masters:
        sys.exit(f"{arguments.netlist}: no cell instances found")

    kinds = collections.Counter()
    for master, count in masters.items():
        kinds[kind_of(master)] += count

    # Logic cells leave out buffers and ties, as the size bar of sign-off
    # does, because placement builds those anew.
    standard = sum(masters.values()) - kinds["macros"] - kinds["fill and decap"] - kinds["antenna diodes"]
    logic = standard - kinds["buffers"] - kinds["ties"]

    print(f"Cell counts of {arguments.netlist}")
    print()
    print(f"{'Kind':<24}{'Cells':>8}")
    print(f"{'-' * 24}{'-' * 8}")
    for kind, _ in KINDS:
        if kinds[kind]:
            print(f"{kind:<24}{kinds[kind]:>8}")
    print(f"{'-' * 24}{'-' * 8}")
    print(f"{'standard cells':<24}{standard:>8}")
    print(f"{'logic cells':<24}{logic:>8}")

    if arguments.masters:
        print()
        print(f"{'Master':<40}{'Cells':>8}")
        for master, count in sorted(masters.items()):
            print(f"{master:<40}{count:>8}")


if __name__ == "__main__":
    main()
