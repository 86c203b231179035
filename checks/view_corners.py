#!/usr/bin/env python3
# ============================================================================
# view_corners.py    The three timing views of one layout against each other
# ============================================================================
"""Compare the slow, typical and fast timing views of one layout.

A timing view written while another corner was loaded takes that corner's
delays, which at the fast corner hides hold misses in the design above.
This check reads the three Liberty views of one layout and fails unless

* each view's operating point is its own corner's (voltage and
  temperature of the kit's slow, typical and fast corners),
* the three views have the same pins and the same timing arcs,
* every delay arc (clock to output, combinational, and the clock tree's
  shortest and longest insertion) is strictly faster at the fast corner
  than at the typical one, and there faster than at the slow one, in both
  the smallest and the largest entry of each of its tables,
* at least one such arc was compared.
"""

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")

# Operating points of the kit's corners: voltage in V, temperature in C
OPERATING = {
    "slow": (1.08, 125.0),
    "typical": (1.20, 25.0),
    "fast": (1.32, -40.0),
}

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational",
               "combinational_rise", "combinational_fall",
               "min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    pos = 0
    out = []
    while pos < len(text):
        m = TOKEN.match(text, pos)
        if not m:
            raise LibertyError(f"unreadable text at offset {pos}: {text[pos:pos + 40]!r}")
        tok = m.group(0)
        pos = m.end()
        if tok.isspace() or tok.startswith("/*") or tok == "\\\n":
            continue
        out.append(tok)
    return out


def unquote(tok):
    return tok[1:-1] if tok.startswith('"') else tok


def parse(text):
    toks = tokens(text)
    pos = 0

    def expect(tok):
        nonlocal pos
        if pos >= len(toks) or toks[pos] != tok:
            found = toks[pos] if pos < len(toks) else "end of file"
            raise LibertyError(f"expected {tok!r}, found {found!r}")
        pos += 1

    def args():
        nonlocal pos
        expect("(")
        values = []
        while toks[pos] != ")":
            if toks[pos] != ",":
                values.append(unquote(toks[pos]))
            pos += 1
        pos += 1
        return values

    def body(group):
        nonlocal pos
        while True:
            if pos >= len(toks):
                raise LibertyError(f"group {group.kind} has no end")
            tok = toks[pos]
            if tok == "}":
                pos += 1
                return
            name = tok
            pos += 1
            if toks[pos] == ":":
                pos += 1
                value = []
                while toks[pos] != ";":
                    value.append(unquote(toks[pos]))
                    pos += 1
                pos += 1
                group.attrs[name] = " ".join(value)
            elif toks[pos] == "(":
                values = args()
                if pos < len(toks) and toks[pos] == "{":
                    pos += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if pos < len(toks) and toks[pos] == ";":
                        pos += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"unexpected {toks[pos]!r} after {name!r}")

    if len(toks) < 2 or toks[0] != "library":
        raise LibertyError("no library group")
    pos = 1
    lib = Group("library", args())
    expect("{")
    body(lib)
    if pos != len(toks):
        raise LibertyError("text after the library group")
    return lib


def numbers(values):
    out = []
    for row in values:
        for item in row.split(","):
            item = item.strip()
            if item:
                out.append(float(item))
    return out


def read_view(path):
    try:
        lib = parse(open(path).read())
    except (OSError, LibertyError, IndexError, ValueError) as err:
        raise LibertyError(f"{path}: {err}")
    try:
        voltage = float(lib.attrs["nom_voltage"])
        temperature = float(lib.attrs["nom_temperature"])
    except (KeyError, ValueError):
        raise LibertyError(f"{path}: no nominal voltage or temperature")
    cells = [g for g in lib.groups if g.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    arcs = {}
    for pin in cells[0].groups:
        if pin.kind not in ("pin", "bus"):
            continue
        members = [pin] if pin.kind == "pin" else [g for g in pin.groups if g.kind == "pin"] or [pin]
        for member in members:
            name = member.args[0] if member.args else "?"
            pins[name] = member.attrs.get("direction", "")
            seen = {}
            for timing in member.groups:
                if timing.kind != "timing":
                    continue
                key = (name, timing.attrs.get("related_pin", ""),
                       timing.attrs.get("timing_type", "combinational"),
                       timing.attrs.get("sdf_cond", ""))
                seen[key] = seen.get(key, 0) + 1
                full = key + (seen[key],)
                tables = {}
                for table in timing.groups:
                    values = table.complex.get("values")
                    if values:
                        tables[table.kind] = numbers(values[0])
                arcs[full] = tables
    return (voltage, temperature), pins, arcs


def compare(views):
    faults = []
    for corner in CORNERS:
        point, _, _ = views[corner]
        want = OPERATING[corner]
        if abs(point[0] - want[0]) > 1e-6 or abs(point[1] - want[1]) > 1e-6:
            faults.append(f"{corner} view is at {point[0]} V, {point[1]} C, not {want[0]} V, {want[1]} C")
    pins = {c: views[c][1] for c in CORNERS}
    arcs = {c: views[c][2] for c in CORNERS}
    for corner in CORNERS[1:]:
        if pins[corner] != pins["slow"]:
            faults.append(f"{corner} view has other pins than the slow view")
        if set(arcs[corner]) != set(arcs["slow"]):
            missing = len(set(arcs["slow"]) - set(arcs[corner]))
            extra = len(set(arcs[corner]) - set(arcs["slow"]))
            faults.append(f"{corner} view lacks {missing} and adds {extra} timing arcs of the slow view")
    compared = 0
    for key in sorted(set(arcs["slow"]) & set(arcs["typical"]) & set(arcs["fast"])):
        if key[2] not in DELAY_TYPES:
            continue
        for table in DELAY_TABLES:
            have = [arcs[c][key].get(table) for c in CORNERS]
            if not all(have):
                if any(have):
                    faults.append(f"{key[0]} from {key[1]} ({key[2]}): {table} missing in a view")
                continue
            compared += 1
            for pick, fn in (("smallest", min), ("largest", max)):
                slow, typical, fast = (fn(v) for v in have)
                if not fast < typical < slow:
                    faults.append(f"{key[0]} from {key[1]} ({key[2]} {key[3]}) {table} {pick}: "
                                  f"slow {slow:.4f}, typical {typical:.4f}, fast {fast:.4f} ns")
    if compared == 0:
        faults.append("no delay arc was compared")
    return compared, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"{corner} corner Liberty view")
    opts = parser.parse_args()
    views = {}
    try:
        for corner in CORNERS:
            views[corner] = read_view(getattr(opts, corner))
    except LibertyError as err:
        print(f"FAIL {err}")
        return 1
    compared, faults = compare(views)
    for corner in CORNERS:
        point, pins, arcs = views[corner]
        print(f"{corner:8s} {point[0]:.2f} V {point[1]:6.1f} C  {len(pins)} pins  {len(arcs)} arcs")
    print(f"delay tables compared: {compared}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more")
    if faults:
        print(f"FAIL {len(faults)} faults")
        return 1
    print("PASS every delay arc is faster at the fast corner than at the typical, "
          "and there faster than at the slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
