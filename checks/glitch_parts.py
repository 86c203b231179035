#!/usr/bin/env python3
# ============================================================================
# glitch_parts.py    Multiplier glitch power by array part
# ============================================================================
"""Split the multipliers' power and glitch power by multiplier and by part.

The multipliers are the cells that checks/glitch_power.py counts: the
multiplier units of the power breakdown and the cells outside them that
reach the D pin of one of their registers without passing another
register. Every cell is placed in one part by connectivity, in this order:

  product registers        registers of the multiplier units whose output
                           reaches a data input outside them (scan, reset
                           and clock pins do not count)
  operand registers        the other registers of the multiplier units
  reset and scan           combinational cells that reach no D pin of a
                           multiplier register
  operand register select  combinational cells that reach the D pins of
                           operand registers only
  operand fanout, select   array cells (those that reach a product register
                           D pin) that are buffers or inverters with an
                           operand net at their input, and the cells whose
                           inputs are all operand nets and which depend on a
                           select register (--select) and on at most two
                           other source registers. Operand nets are the nets
                           that the array takes from outside itself and the
                           outputs of this part.
  partial products         other array logic cells with at least one operand
                           net at an input
  final adder              other array logic cells whose shortest path to a
                           product register D pin passes at most
                           --adder-levels logic cells, itself included
                           (buffers and inverters are not counted)
  reduction tree           the remaining array logic cells

Array buffers and inverters outside the operand fanout take the part of the
logic cell that drives them. A cell belongs to multiplier k when every
multiplier register it reaches is in g_multiplier[k], and is shared when it
reaches registers of several multipliers.

The first run given is the reference (zero delay) and the glitch power of
each other run is its power less the reference's. With --def and --spef
the operand arrival at the partial-product pins that take operand nets is
measured with flow/operand_arrival.tcl at the typical corner.

The check fails when a file is missing or has an unparsed line, when a
cell of the multipliers has no power row or no activity on its output pin
in a run, when a power row names another cell type than the netlist, when
a multiplier cell falls in no part, or when a pin has no
arrival.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

import glitch_power
import power_breakdown as breakdown

ARRIVAL_SCRIPT = os.path.join(glitch_power.ROOT, "flow", "operand_arrival.tcl")
MULTIPLIER = re.compile(r"^g_multiplier\[(\d+)\]\.")
ARRIVAL_LINE = re.compile(r"^(\S+) (-?[\d.eE+-]+) (-?[\d.eE+-]+) (-?[\d.eE+-]+) (-?[\d.eE+-]+)$")

PRODUCT_REGISTERS = "product registers"
OPERAND_REGISTERS = "operand registers"
RESET_SCAN = "reset and scan"
REGISTER_SELECT = "operand register select"
FANOUT = "operand fanout, select"
PARTIAL = "partial products"
TREE = "reduction tree"
ADDER = "final adder"
PARTS = (REGISTER_SELECT, OPERAND_REGISTERS, FANOUT, PARTIAL, TREE, ADDER, PRODUCT_REGISTERS, RESET_SCAN)
SHARED = "shared"

CheckError = glitch_power.CheckError


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

class Parts:
    def __init__(self):
        self.part = {}
        self.multiplier = {}
        self.operand_pins = []
        self.depth = {}


def data_loads(design, net):
    """Loads of a net that carry data: every input but a register's non-D pins."""
    for name, pin in design.loads.get(net, []):
        cell = design.cell_of[name]
        if pin in cell.clock_pins:
            continue
        if cell.kind in ("flop", "latch") and pin != "D":
            continue
        yield name, pin


def is_buffer(design, name):
    return design.cell_of[name].kind in ("buffer", "inverter")


def classify(design, units, cells, select, adder_levels):
    parts = Parts()
    registers = {name for name in cells if design.cell_of[name].kind in ("flop", "latch")}
    logic = cells - registers
    strange = sorted(name for name in logic if design.cell_of[name].kind not in ("logic", "buffer", "inverter"))
    if strange:
        raise CheckError(f"{len(strange)} multiplier cells are neither registers nor logic, "
                         f"first {strange[0]} ({design.cell_of[strange[0]].name})")

    # Registers
    for name in registers:
        leaves = any(load not in cells for _, net in design.outputs(name) for load, _ in data_loads(design, net))
        leaves = leaves or any(design.port_loads.get(net) for _, net in design.outputs(name))
        parts.part[name] = PRODUCT_REGISTERS if leaves else OPERAND_REGISTERS
    products = {name for name in registers if parts.part[name] == PRODUCT_REGISTERS}
    if not products:
        raise CheckError("no product register among the multiplier cells")

    # Registers each cell reaches through logic
    reached = collections.defaultdict(set)
    for register in registers:
        stack = [design.pins[register].get("D")]
        while stack:
            net = stack.pop()
            driver = design.driver.get(net, (None, None))[0]
            if driver in logic and register not in reached[driver]:
                reached[driver].add(register)
                stack.extend(net for _, net in design.inputs(driver))

    for name in cells:
        targets = {name} if name in registers else reached.get(name, set())
        indices = set()
        for register in targets:
            match = MULTIPLIER.match(register)
            if not match:
                raise CheckError(f"multiplier register {register} is not under g_multiplier[k]")
            indices.add(match[1])
        if not indices:
            unit = units.get(name, breakdown.UNASSIGNED)[1]
            indices = {unit.split()[-1]} if unit.startswith("multiplier") else {SHARED}
        parts.multiplier[name] = indices.pop() if len(indices) == 1 else SHARED

    array = set()
    for name in logic:
        if not reached.get(name):
            parts.part[name] = RESET_SCAN
        elif reached[name] & products:
            array.add(name)
        else:
            parts.part[name] = REGISTER_SELECT

    # Operand fanout and select, in order from the array's inputs
    def driver(net):
        return design.driver.get(net, (None, None))[0]

    support = {}
    pending = {name: sum(1 for _, net in design.inputs(name) if driver(net) in array) for name in array}
    ready = [name for name, count in pending.items() if count == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for _, net in design.outputs(name):
            for load, _ in design.loads.get(net, []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(order) != len(array):
        raise CheckError(f"{len(array) - len(order)} array cells lie on a combinational loop")

    def operand_support(net):
        source = driver(net)
        if source in array:
            return support.get(source)
        return {source or net}

    fanout = set()
    for name in order:
        inputs = [net for _, net in design.inputs(name)]
        supports = [operand_support(net) for net in inputs]
        if not inputs or any(item is None for item in supports):
            continue
        sources = set().union(*supports)
        controls = {source for source in sources if select.search(source)}
        if is_buffer(design, name) or (controls and len(sources - controls) <= 2):
            fanout.add(name)
            support[name] = sources
    for name in fanout:
        parts.part[name] = FANOUT
    for name in array - fanout:
        if not is_buffer(design, name) and any(
                driver(net) not in array or driver(net) in fanout for _, net in design.inputs(name)):
            parts.part[name] = PARTIAL
            parts.operand_pins += [(name, pin) for pin, net in design.inputs(name)
                                   if driver(net) not in array or driver(net) in fanout]

    # Shortest logic depth to a product register
    depth = {}
    for name in reversed(order):
        best = None
        for _, net in design.outputs(name):
            for load, pin in data_loads(design, net):
                if load in products and pin == "D":
                    step = 0
                elif load in array:
                    step = depth[load]
                else:
                    continue
                best = step if best is None else min(best, step)
        depth[name] = best + (0 if is_buffer(design, name) else 1)
    parts.depth = depth
    for name in order:
        if name in parts.part or is_buffer(design, name):
            continue
        parts.part[name] = ADDER if depth[name] <= adder_levels else TREE

    # Buffers take the part of the logic that drives them
    for name in order:
        if name not in parts.part:
            parts.part[name] = parts.part[driver(next(net for _, net in design.inputs(name)))]
    return parts


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def read_run(design, cells, activity_path, instances_path):
    try:
        activity = breakdown.read_activity(activity_path)
        rows = breakdown.read_instances(instances_path)
    except breakdown.InputError as err:
        raise CheckError(str(err))
    power, toggles = {}, {}
    for name in design.cell_of:
        if name not in rows:
            raise CheckError(f"{instances_path}: no power for {name}")
        if rows[name][0] != design.cell_of[name].name:
            raise CheckError(f"{instances_path}: {name} is a {rows[name][0]}, the netlist has "
                             f"{design.cell_of[name].name}")
        power[name] = rows[name][1]
    for name in cells:
        density = 0.0
        for pin, net in design.outputs(name):
            key = f"{name}.{pin}"
            if key not in activity:
                raise CheckError(f"{activity_path}: no activity for {key} (net {net})")
            density += activity[key][0]
        toggles[name] = density
    return power, toggles


# ----------------------------------------------------------------------------
# Operand arrival
# ----------------------------------------------------------------------------

def arrivals(parts, args):
    os.makedirs(args.work, exist_ok=True)
    pins_path = os.path.join(args.work, "operand_pins.txt")
    result_path = os.path.join(args.work, "operand_arrival.txt")
    with open(pins_path, "w") as handle:
        for name, pin in sorted(parts.operand_pins):
            handle.write(f"{name}/{pin}\n")
    environment = dict(os.environ, DEF=args.def_file, SPEF=args.spef, PINS=pins_path, ARRIVAL_OUT=result_path)
    log = os.path.join(args.work, "operand_arrival.log")
    if os.path.exists(result_path):
        os.remove(result_path)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                                 ARRIVAL_SCRIPT], cwd=glitch_power.ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(result_path):
        raise CheckError(f"arrival measurement failed, log {log}")
    return read_arrivals(result_path, parts.operand_pins)


def read_arrivals(path, pins):
    found = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ARRIVAL_LINE.match(line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line {line[:80]!r}")
        values = [float(value) for value in match.groups()[1:]]
        if any(abs(value) > 1e6 for value in values):
            raise CheckError(f"{path}:{number}: no arrival at {match[1]}")
        found[match[1]] = values
    wanted = {f"{name}/{pin}" for name, pin in pins}
    missing = sorted(wanted - set(found))
    if missing:
        raise CheckError(f"{path}: no arrival for {len(missing)} pins, first {missing[0]}")
    return {key: found[key] for key in wanted}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def unit_group(unit):
    group, part = unit
    if part.startswith("multiplier"):
        return "multipliers"
    if part.startswith("gate accumulator"):
        return "gate accumulators"
    if part.startswith("shot accumulator"):
        return "shot accumulators"
    if part.startswith("SRAM"):
        return "SRAMs and wrappers"
    if group in ("front end", "fit engine", "clock tree"):
        return group
    return "rest"


UNIT_GROUPS = ("front end", "multipliers", "gate accumulators", "shot accumulators", "SRAMs and wrappers",
               "fit engine", "clock tree", "rest")


def report(args, design, units, cells, parts, runs, arrival):
    labels = list(runs)
    reference = labels[0]
    lines = [f"# Generated by checks/glitch_parts.py from {args.netlist}",
             f"# Runs: " + ", ".join(f"{label} ({activity}, {instances})" for label, activity, instances in args.run),
             f"# Final adder: at most {args.adder_levels} logic cells to a product register D pin. "
             f"Select registers: /{args.select}/.", ""]
    indices = sorted({parts.multiplier[name] for name in cells}, key=lambda key: (key == SHARED, key))

    def total(label, names):
        return sum(runs[label][0][name] for name in names)

    def density(label, names):
        return sum(runs[label][1][name] for name in names)

    members = collections.defaultdict(set)
    for name in cells:
        members[(parts.part[name], parts.multiplier[name])].add(name)
        members[(parts.part[name], None)].add(name)
        members[(None, parts.multiplier[name])].add(name)
    whole = set(cells)

    # Cells
    lines += ["1. Cells by part and multiplier", ""]
    rows = []
    for part in PARTS + (None,):
        row = [part or "all"] + [len(members[(part, index)]) for index in indices]
        rows.append(row + [len(members[(part, None)]) if part else len(whole)])
    lines += breakdown.table(["part"] + [f"k={index}" if index != SHARED else SHARED for index in indices]
                             + ["all"], rows, set(range(1, len(indices) + 2))) + [""]
    kinds = collections.Counter()
    for name in cells:
        kinds[(parts.part[name], design.cell_of[name].name.replace("sg13g2_", ""))] += 1
    lines.append("Commonest cell types by part:")
    for part in PARTS:
        common = sorted(((count, cell) for (owner, cell), count in kinds.items() if owner == part), reverse=True)
        if common:
            lines.append(f"  {part}: " + ", ".join(f"{cell} {count}" for count, cell in common[:6]))
    lines.append("")

    # Power by part
    lines += ["2. Power by part (mW, sum of four multipliers)", ""]
    headers = ["part", f"{reference}"] + [label for label in labels[1:]] \
        + [f"glitch {label}" for label in labels[1:]] + [f"toggles x {label}" for label in labels[1:]]
    rows = []
    for part in PARTS + (None,):
        names = members[(part, None)] if part else whole
        base = total(reference, names)
        row = [part or "all", milliwatts(base)]
        row += [milliwatts(total(label, names)) for label in labels[1:]]
        row += [milliwatts(total(label, names) - base) for label in labels[1:]]
        zero_toggles = density(reference, names)
        row += [f"{density(label, names) / zero_toggles:.2f}" if zero_toggles else "-" for label in labels[1:]]
        rows.append(row)
    lines += breakdown.table(headers, rows, set(range(1, len(headers)))) + [""]

    # Glitch by multiplier and part
    for label in labels[1:]:
        lines += [f"3. Glitch power by multiplier and part, {label} less {reference} (mW)", ""]
        rows = []
        for part in PARTS + (None,):
            row = [part or "all"]
            for index in indices + [None]:
                names = members[(part, index)] if part else (members[(None, index)] if index else whole)
                row.append(milliwatts(total(label, names) - total(reference, names)))
            rows.append(row)
        lines += breakdown.table(["part"] + [f"k={index}" if index != SHARED else SHARED for index in indices]
                                 + ["all"], rows, set(range(1, len(indices) + 2))) + [""]

    # Depth profile
    lines += ["4. Tree and adder logic by shortest depth to a product register", ""]
    rows = []
    profile = collections.defaultdict(set)
    for name in cells:
        if parts.part[name] in (TREE, ADDER):
            profile[parts.depth[name]].add(name)
    for level in sorted(profile):
        names = profile[level]
        row = [level, len(names), milliwatts(total(reference, names))]
        row += [milliwatts(total(label, names) - total(reference, names)) for label in labels[1:]]
        rows.append(row)
    lines += breakdown.table(["depth", "cells", reference] + [f"glitch {label}" for label in labels[1:]],
                             rows, set(range(len(labels) + 2))) + [""]

    # Other units
    lines += ["5. Block by unit (mW)", ""]
    grouped = collections.defaultdict(set)
    for name in design.cell_of:
        grouped[unit_group(units.get(name, breakdown.UNASSIGNED))].add(name)
    rows = []
    for group in UNIT_GROUPS + ("block",):
        names = set(design.cell_of) if group == "block" else grouped[group]
        base = total(reference, names)
        rows.append([group, len(names), milliwatts(base)]
                    + [milliwatts(total(label, names)) for label in labels[1:]]
                    + [milliwatts(total(label, names) - base) for label in labels[1:]])
    lines += breakdown.table(["unit", "cells", reference] + labels[1:] + [f"change {label}" for label in labels[1:]],
                             rows, set(range(1, 2 * len(labels) + 1))) + [""]
    extra = whole - grouped["multipliers"]
    lines.append(f"The multiplier units hold {len(cells) - len(extra)} of the {len(cells)} multiplier cells; "
                 f"the other {len(extra)} stay in their units here.")
    lines.append("")

    # Arrival
    if arrival is not None:
        lines += ["6. Operand arrival at the partial-product pins (ns, typical corner)", "",
                  "Each pin's earliest arrival is the least of its min rise and fall, its latest the",
                  "greatest of its max rise and fall. Spread is the latest less the earliest over the pins",
                  "of one multiplier; late spread is the same over the pins' latest arrivals only.", ""]
        rows = []
        by_index = collections.defaultdict(list)
        for name, pin in parts.operand_pins:
            by_index[parts.multiplier[name]].append(arrival[f"{name}/{pin}"])
        for index in indices + [None]:
            values = [value for key, items in by_index.items() if index in (None, key) for value in items]
            if not values:
                continue
            early = [min(value[0], value[1]) for value in values]
            late = [max(value[2], value[3]) for value in values]
            rows.append([f"k={index}" if index not in (None, SHARED) else (index or "all"), len(values),
                         f"{min(early):.3f}", f"{max(late):.3f}", f"{max(late) - min(early):.3f}",
                         f"{min(late):.3f}", f"{max(late) - min(late):.3f}"])
        lines += breakdown.table(["multiplier", "pins", "earliest", "latest", "spread", "least late",
                                  "late spread"], rows, {1, 2, 3, 4, 5, 6}) + [""]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description=__doc__.split("\n\n")[0],
        epilog="\n\n".join(__doc__.split("\n\n")[1:]),
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="routed gate netlist")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "ACTIVITY", "INSTANCES"),
                        help="run label, pin activity (*_activity.tcl) and instance power (*_instances.tsv); "
                             "the first run is the reference")
    parser.add_argument("--select", default="sample_valid", help="regular expression for select registers")
    parser.add_argument("--adder-levels", type=int, default=2, help="logic cells to a product register")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to measure operand arrival")
    parser.add_argument("--spef", help="nominal extraction, to measure operand arrival")
    parser.add_argument("--work", help="folder for the arrival measurement")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args(argv)
    if len(args.run) < 2:
        parser.error("give a reference run and at least one more")
    if bool(args.def_file) != bool(args.spef) or (args.def_file and not args.work):
        parser.error("--def, --spef and --work go together")
    try:
        try:
            cell_types = breakdown.read_liberty([glitch_power.LIBERTY], breakdown.DEFAULT_SLEW_NS)
            design = breakdown.Design(breakdown.parse_netlist(args.netlist), cell_types, args.netlist)
            clocks = breakdown.walk_clocks(design, breakdown.DEFAULT_CLOCKS)
        except breakdown.InputError as err:
            raise CheckError(str(err))
        design.clock_macro_pins = clocks.macro_pins
        units = glitch_power.units_by_cell(design, clocks)
        multipliers = {name for name, unit in units.items() if unit[1].startswith("multiplier")}
        cells = multipliers | glitch_power.multiplier_cone(design, clocks, multipliers)
        parts = classify(design, units, cells, re.compile(args.select), args.adder_levels)
        unplaced = sorted(cells - set(parts.part))
        if unplaced:
            raise CheckError(f"{len(unplaced)} multiplier cells have no part, first {unplaced[0]}")
        runs = {}
        for label, activity, instances in args.run:
            if label in runs:
                raise CheckError(f"run {label} given twice")
            runs[label] = read_run(design, cells, activity, instances)
        arrival = arrivals(parts, args) if args.def_file else None
        text = report(args, design, units, cells, parts, runs, arrival)
    except CheckError as err:
        print(f"glitch_parts: {err}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print(f"glitch_parts: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
