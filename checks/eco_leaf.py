#!/usr/bin/env python3
# ============================================================================
# eco_leaf.py    The ECO's new flop on the control register's clock leaf
# ============================================================================
"""Check the clock leaf that an ECO's new flop joins.

join   reads a routed DEF and passes when the new flop's clock pin is on
       the same net as the control register's, and that net drives no more
       sink pins than the fanout limit.
shift  reads two leaf tables of leaf_arrival.tcl, the revision's and the
       ECO's, and passes when no sink of the revision arrives later in the
       ECO by more than the bound.

Every failure, an unreadable file or a line of a table that does not parse
exits 1.
"""

import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    """Each net's (instance, pin) connections, from the NETS section."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path}: no NETS section")
    nets = {}
    for match in NET.finditer(section.group(1)):
        name, body = match.groups()
        body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", body)[0]
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in PIN.findall(body)]
    return nets


def join(args):
    nets = read_nets(args.def_path)
    clock_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == args.clock_pin and inst in (args.register, args.flop):
                clock_net[inst] = net
    for inst in (args.register, args.flop):
        if inst not in clock_net:
            print(f"FAIL: {inst}/{args.clock_pin} is on no net")
            return 1
    leaf = clock_net[args.register]
    outputs = set(args.driver_pins.split(","))
    sinks = [(inst, pin) for inst, pin in nets[leaf] if inst != "PIN" and pin not in outputs]
    drivers = [(inst, pin) for inst, pin in nets[leaf] if pin in outputs]
    print(f"{args.register} on {leaf}, driven by {', '.join(f'{i}/{p}' for i, p in drivers) or 'nothing'}, "
          f"{len(sinks)} sink pins")
    print(f"{args.flop} on {clock_net[args.flop]}")
    failed = 0
    if clock_net[args.flop] != leaf:
        print(f"FAIL: {args.flop} is on {clock_net[args.flop]}, not on {args.register}'s leaf {leaf}")
        failed = 1
    if len(sinks) > args.limit:
        print(f"FAIL: {leaf} drives {len(sinks)} sink pins, over the fanout limit of {args.limit}")
        failed = 1
    if len(drivers) != 1:
        print(f"FAIL: {leaf} has {len(drivers)} drivers")
        failed = 1
    if not failed:
        print(f"PASS: {args.flop} joins {leaf} with {len(sinks)} sink pins, limit {args.limit}")
    return failed


HEADER = re.compile(r"^Leaf (\S+), driven by (\S+), (\w+) mode, (\w+) corner$")
COLUMNS = re.compile(r"^Sink\s+x \(um\)\s+y \(um\)\s+arr \(ns\)\s+slew \(ns\)$")
ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")


def read_table(path):
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if len(lines) < 3 or not HEADER.match(lines[0]) or not COLUMNS.match(lines[1]):
        sys.exit(f"FAIL: {path}: not a leaf table")
    arrivals = {}
    for number, line in enumerate(lines[2:], start=3):
        match = ROW.match(line)
        if not match:
            sys.exit(f"FAIL: {path}, line {number}: cannot parse: {line!r}")
        arrivals[match.group(1)] = float(match.group(4))
    return HEADER.match(lines[0]).groups(), arrivals


def shift(args):
    (leaf_before, _, mode_before, corner_before), before = read_table(args.before)
    (leaf_after, _, mode_after, corner_after), after = read_table(args.after)
    if (mode_before, corner_before) != (mode_after, corner_after):
        print(f"FAIL: the tables are of {mode_before}/{corner_before} and {mode_after}/{corner_after}")
        return 1
    if leaf_before != leaf_after:
        print(f"FAIL: the tables are of leaves {leaf_before} and {leaf_after}")
        return 1
    missing = sorted(set(before) - set(after))
    if missing:
        print(f"FAIL: sinks of the revision missing in the ECO: {', '.join(missing)}")
        return 1
    for sink in sorted(set(after) - set(before)):
        print(f"new sink {sink}: {after[sink]:.4f} ns")
    shifts = {sink: (after[sink] - before[sink]) * 1000.0 for sink in before}
    for sink in sorted(shifts):
        print(f"{sink:50s} {before[sink]:9.4f} {after[sink]:9.4f} {shifts[sink]:+8.2f} ps")
    worst = max(shifts.values())
    summary = (f"{leaf_after}, {mode_after} mode, {corner_after} corner: the revision's sinks "
               f"{min(shifts.values()):+.2f} to {worst:+.2f} ps, bound {args.bound_ps:.1f} ps")
    if worst > args.bound_ps:
        print(f"FAIL: {summary}")
        return 1
    print(f"PASS: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    join_parser = commands.add_parser("join")
    join_parser.add_argument("--def", dest="def_path", required=True)
    join_parser.add_argument("--register", required=True, help="the control register's flop")
    join_parser.add_argument("--flop", required=True, help="the ECO's new flop")
    join_parser.add_argument("--clock-pin", default="CLK")
    join_parser.add_argument("--driver-pins", default="X,Y", help="output pins of the leaf's driver")
    join_parser.add_argument("--limit", type=int, default=8)
    shift_parser = commands.add_parser("shift")
    shift_parser.add_argument("--before", required=True, help="the revision's leaf table")
    shift_parser.add_argument("--after", required=True, help="the ECO's leaf table")
    shift_parser.add_argument("--bound-ps", type=float, required=True)
    args = parser.parse_args()
    return join(args) if args.command == "join" else shift(args)


if __name__ == "__main__":
    sys.exit(main())
