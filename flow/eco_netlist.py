#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py    Scan-ready netlist of the ECO revision
# ============================================================================
"""Give the ECO revision's synthesized netlist the base layout's scan.

Every flop of the base chains takes its master from the routed base
netlist and its scan pins from the chain order, so that the netlist
differs from the base layout only where the RTL changed. A flop that the
base lacks joins the chain of the flop named by --after, directly behind
it. The scan outputs join the nets of the last flop of each chain in place
of the tie cells of the RTL. The new chain file is written beside it.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ )|[^()]*?)\)")


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_masters(text):
    masters = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        masters[unescape(match.group(2))] = match.group(1)
    return masters


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances[unescape(match.group(2))] = (match.group(1), pins, match.span())
    return instances


def read_chains(path):
    chains = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                chains.append({"index": int(fields[1]), "scan_in": fields[2],
                               "scan_out": fields[3], "clock": fields[4],
                               "length": int(fields[5]), "flops": []})
            else:
                chains[-1]["flops"].append(fields[0])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {chain['index']}: {len(chain['flops'])} flops, header says {chain['length']}")
    return chains


def read_scan_cells(path):
    text = open(path).read()
    block = re.search(r"set scan_cells \{(.*?)\}", text, re.S)
    if not block:
        sys.exit(f"{path}: no scan_cells list")
    words = block.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def write_chains(path, chains, header):
    with open(path, "w") as channel:
        channel.write(header)
        for chain in chains:
            channel.write(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} "
                          f"{chain['clock']} {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                channel.write(f"  {flop}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--base", required=True, help="routed netlist of the base revision")
    parser.add_argument("--chains", required=True, help="scan chain file of the base revision")
    parser.add_argument("--settings", required=True, help="flow settings with the scan_cells list")
    parser.add_argument("--after", help="flop that a new flop follows in its chain")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="cell of the netlist that takes the name of a base cell")
    parser.add_argument("--drop", help="pattern of chained base flops that the netlist may lack")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for pair in args.rename:
        old_name, new_name = pair.split("=", 1)
        pattern = re.compile(r"(^  \S+ )" + re.escape(escape(old_name)) + r"( \()", re.M)
        text, replaced = pattern.subn(lambda match: match.group(1) + escape(new_name) + match.group(2), text)
        if replaced != 1:
            sys.exit(f"--rename {pair}: {replaced} cells of that name")
    instances = read_instances(text)
    base = read_masters(open(args.base).read())
    chains = read_chains(args.chains)
    scan_cells = read_scan_cells(args.settings)
    scan_masters = set(scan_cells.values())

    # Flops of the base chains, and the ECO's flops that the base lacks
    chained = {flop for chain in chains for flop in chain["flops"]}
    flops = {name for name, (master, _, _) in instances.items() if master in scan_cells}
    if args.drop:
        dropped = {flop for flop in chained - flops if re.fullmatch(args.drop, flop)}
        for chain in chains:
            chain["flops"] = [flop for flop in chain["flops"] if flop not in dropped]
        chained -= dropped
        print(f"chained flops dropped: {len(dropped)}")
    missing = sorted(chained - flops)
    if missing:
        sys.exit(f"{len(missing)} chained flops are not in the ECO netlist, such as {missing[0]}")
    added = sorted(flops - chained)
    if len(added) > 1:
        sys.exit(f"{len(added)} new flops, more than the one the ECO may add: {added}")
    if added and not args.after:
        sys.exit(f"new flop {added[0]} and no --after to place it in a chain")
    for name in added:
        for chain in chains:
            if args.after in chain["flops"]:
                chain["flops"].insert(chain["flops"].index(args.after) + 1, name)
                break
        else:
            sys.exit(f"{args.after} is in no chain")
    print(f"new flops: {added if added else 'none'}")

    # Masters and scan pins, chain by chain
    edits = {}
    port_drivers = {}
    for chain in chains:
        previous = chain["scan_in"]
        for flop in chain["flops"]:
            master, pins, span = instances[flop]
            if flop in base:
                scan_master = base[flop]
                if scan_master not in scan_masters:
                    sys.exit(f"{flop} is a {scan_master} in the base, not a scan flop")
            else:
                scan_master = scan_cells[master]
            pins = dict(pins)
            pins["SCD"] = previous
            pins["SCE"] = args.scan_enable
            edits[flop] = (scan_master, pins, span)
            previous = pins["Q"]
        port_drivers[chain["scan_out"]] = previous

    # Tie cells of the scan outputs go, and the last flops drive the ports
    ties = {}
    for name, (master, pins, span) in instances.items():
        for net in pins.values():
            if net.strip() in port_drivers:
                if not master.startswith("sg13g2_tie"):
                    sys.exit(f"{net.strip()} is driven by {name} ({master}), not a tie cell")
                ties[name] = span
    if len(ties) != len(port_drivers):
        sys.exit(f"{len(ties)} tie cells for {len(port_drivers)} scan outputs")
    pieces = []
    position = 0
    for name, (master, pins, span) in sorted(instances.items(), key=lambda item: item[1][2][0]):
        pieces.append(text[position:span[0]])
        position = span[1]
        if name in ties:
            continue
        if name in edits:
            master, pins, _ = edits[name]
        lines = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        pieces.append(f"  {master} {escape(name)} (\n{lines}\n  );\n")
    pieces.append(text[position:])
    netlist = "".join(pieces)

    # The scan outputs join the last flops' nets, as in the base layout
    assigns = "".join(f"  assign {port} = {driver.strip() if not driver.startswith(chr(92)) else driver};\n"
                      for port, driver in sorted(port_drivers.items()))
    end = netlist.rindex("endmodule")
    netlist = netlist[:end] + assigns + netlist[end:]

    with open(args.out, "w") as channel:
        channel.write(f"// Generated by flow/eco_netlist.py from {args.netlist}\n")
        channel.write(netlist)
    header = "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out\n" \
             "# flop names are netlist identifiers without escapes\n"
    write_chains(args.chains_out, chains, header)
    print(f"{len(edits)} flops on {len(chains)} chains, {len(ties)} scan output ties removed")


if __name__ == "__main__":
    main()
