#!/usr/bin/env python3
# ============================================================================
# glitch_power.py    Glitch and held-bus power of a routed layout
# ============================================================================
"""Price the workload activity of one routed layout, or sum up two layouts.

For one layout the script reads the SAIF files of three runs of
checks/power_sim.py (zero delay, SDF delays, zero delay with the sample bus
held), writes each run's pin activity, prices it per instance with
flow/glitch_power.tcl at the typical corner on the nominal extraction, and
breaks the zero-delay runs down by unit with checks/power_breakdown.py.

The multipliers are counted twice. The multiplier units are the cells that
the power breakdown gives to a multiplier, by name or by connectivity. The
multiplier cone adds every combinational cell that reaches the D pin of
one of their registers without passing another register, a clock gate or
an SRAM: the delay line's fanout buffers and the lag select, wherever the
breakdown placed them. The glitch power is the cone's power with SDF
delays less its power with zero delay.

With --held the delayed runs hold the sample bus as well (delayed_held
and delayed_held_min), and the glitch power is their power less that of
the zero-delay held-bus run. The goal command then compares the whole
block with delays and the bus held across the base and both low-power
revisions, and fails when the second revision saves less than the goal.

The script fails when a run is missing or did not pass, when the runs
compared a different number of results, when a net of the netlist has no
activity in a SAIF file, when more pins than --unannotated-limit are left
without activity in the pricing, or when the zero-delay power of the
multiplier units or the front end differs from sign-off's breakdown by more
than --signoff-tolerance.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

import power_breakdown as breakdown

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PRICING = os.path.join(ROOT, "flow", "glitch_power.tcl")
LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
RUNS = ("zero_delay", "delayed", "held_bus")
DELAYED = ("delayed", "delayed_min")

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$", re.M)
UNIT_ROW = re.compile(r"^\s*(front end|multiplier \d|gate accumulator \d|Total)\s+\d+\s+\d+\s+\d+\s+([\d.]+)"
                      r"\s+[\d.]+$", re.M)
HELD_RUNS = ("zero_delay", "held_bus", "delayed_held")

# Four complex products of 10 x 10 bits need at least 4 x 4 x 100 partial
# product terms, so a smaller datapath has lost its arrays to another unit.
DATAPATH_LEAST_CELLS = 1600


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_saif(path):
    try:
        text = open(path).read()
    except OSError as err:
        raise CheckError(f"{path}: {err.strerror}")
    scale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not scale or not duration:
        raise CheckError(f"{path}: no TIMESCALE or DURATION")
    seconds = int(duration[1]) * int(scale[1]) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[scale[2]]
    nets = {}
    for name, low, high, unknown, toggles in SAIF_NET.findall(text):
        known = int(low) + int(high)
        nets[name.replace("\\", "")] = (int(toggles), int(high) / known if known else 0.0)
    if not nets:
        raise CheckError(f"{path}: no nets")
    return seconds, nets


def read_run(folder):
    summary = os.path.join(folder, "run.json")
    try:
        with open(summary) as handle:
            run = json.load(handle)
    except (OSError, ValueError) as err:
        raise CheckError(f"{summary}: {err}")
    seconds, nets = read_saif(os.path.join(folder, "activity.saif"))
    return run, seconds, nets


# ----------------------------------------------------------------------------
# Sets of cells
# ----------------------------------------------------------------------------

def units_by_cell(design, clocks):
    """Unit of every cell, as the power breakdown assigns them."""
    fixed, movable = {}, set()
    for name, cell in design.cell_of.items():
        if name in clocks.tree:
            fixed[name] = breakdown.CLOCK_TREE
        elif cell.kind in ("buffer", "inverter") and breakdown.PORT_NAME.match(name):
            fixed[name] = breakdown.PORT_BUFFERS
        elif cell.kind == "physical":
            fixed[name] = breakdown.PHYSICAL
        elif breakdown.unit_of_name(name):
            fixed[name] = breakdown.unit_of_name(name)
        elif cell.kind in ("flop", "latch", "gate", "macro"):
            fixed[name] = ("top level", "registers")
        else:
            movable.add(name)
    units, _ = breakdown.assign_units(design, fixed, movable)
    return units


def multiplier_cone(design, clocks, multipliers):
    """Cells outside the multiplier units in the data cone of their registers."""
    cone, seen = set(), set()
    stack = [name for name in multipliers if design.cell_of[name].kind in ("flop", "latch")]
    while stack:
        name = stack.pop()
        cell = design.cell_of[name]
        for pin, net in design.inputs(name):
            if pin in cell.clock_pins or (cell.kind in ("flop", "latch") and pin != "D"):
                continue
            driver = design.driver.get(net, (None, None))[0]
            if driver is None or driver in seen or driver in clocks.tree:
                continue
            if design.cell_of[driver].kind in ("logic", "buffer", "inverter"):
                seen.add(driver)
                stack.append(driver)
                if driver not in multipliers:
                    cone.add(driver)
    return cone


def lanes_datapath(design, clocks, units, multipliers, least):
    """Multipliers and gate accumulators with every cell that reaches their
    registers' D pins. It compares layouts whose arrays feed a product
    register with one whose arrays feed the accumulators directly."""
    accumulators = {name for name, unit in units.items() if unit[1].startswith("gate accumulator")}
    datapath = multipliers | accumulators | multiplier_cone(design, clocks, multipliers | accumulators)
    if least and len(datapath) < DATAPATH_LEAST_CELLS:
        raise CheckError(f"the lanes' datapath holds {len(datapath)} cells, fewer than the "
                         f"{DATAPATH_LEAST_CELLS} that four multipliers need")
    return datapath


# ----------------------------------------------------------------------------
# Pricing
# ----------------------------------------------------------------------------

def write_activity(design, seconds, nets, path):
    missing = [net for net in set(design.driver) | set(design.loads) if net not in nets]
    lines = []
    for name, pins in design.pins.items():
        for pin, net in pins.items():
            if net in nets:
                toggles, duty = nets[net]
                lines.append(f'set "::so::activity({tcl_escape(name)}.{tcl_escape(pin)})" '
                             f'{{{toggles / seconds:.6g} {duty:.6g}}}')
    for port in design.netlist.ports:
        net = design.root(port)
        if net in nets:
            toggles, duty = nets[net]
            lines.append(f'set "::so::activity({tcl_escape(port)})" {{{toggles / seconds:.6g} {duty:.6g}}}')
    with open(path, "w") as handle:
        handle.write("# Generated by checks/glitch_power.py from a simulator SAIF file\n")
        handle.write("\n".join(lines) + "\n")
    return missing


def tcl_escape(text):
    return re.sub(r"([\[\]$\\\"])", r"\\\1", text)


def price(design, netlist, spef, activity, out_dir, label, limit):
    power_json = os.path.join(out_dir, f"{label}_power.json")
    unannotated = os.path.join(out_dir, f"{label}_unannotated.txt")
    environment = dict(os.environ, NETLIST=netlist, SPEF=spef, ACTIVITY=activity,
                       POWER_OUT=power_json, UNANNOTATED=unannotated)
    log = os.path.join(out_dir, f"{label}_power.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", PRICING],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(power_json):
        raise CheckError(f"pricing failed, log {log}")
    with open(unannotated) as handle:
        left = [line.strip() for line in handle if line.strip()]
    if len(left) > limit:
        raise CheckError(f"{len(left)} pins without activity (limit {limit}), first {left[0]}, list {unannotated}")
    # The report keeps the netlist's escapes in names, which JSON does not allow.
    with open(power_json) as handle:
        rows = json.loads(handle.read().replace("\\", ""))
    instances = {}
    for row in rows:
        name = row["name"]
        if name not in design.cell_of:
            raise CheckError(f"{power_json}: instance {name} is not in {netlist}")
        instances[name] = (design.cell_of[name].name, float(row["internal"]), float(row["switching"]),
                           float(row["leakage"]), float(row["total"]))
    tsv = os.path.join(out_dir, f"{label}_instances.tsv")
    with open(tsv, "w") as handle:
        handle.write("\t".join(breakdown.INSTANCE_HEADER) + "\n")
        for name, (cell, internal, switching, leakage, total) in sorted(instances.items()):
            handle.write(f"{name}\t{cell}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\t{total:.6e}\n")
    return instances, tsv, len(left)


def unit_report(tsv, activity, netlist, out_dir, label):
    report = os.path.join(out_dir, f"{label}_breakdown.rpt")
    code = breakdown.main(["--instances", tsv, "--activity", activity, "--netlist", netlist,
                           "--liberty", LIBERTY, "--out", report])
    if code != 0:
        raise CheckError(f"power breakdown of the {label} run failed")
    return parse_units(open(report).read(), report)


def parse_units(text, where):
    units = {name: float(value) for name, value in UNIT_ROW.findall(text)}
    expected = {"front end", "Total"} | {f"multiplier {index}" for index in range(4)}
    accumulators = {name for name in units if name.startswith("gate accumulator")}
    if set(units) - accumulators != expected or len(accumulators) not in (0, 8):
        raise CheckError(f"{where}: unit rows {sorted(units)} are not {sorted(expected)} "
                         f"with none or eight gate accumulators")
    return units


# ----------------------------------------------------------------------------
# One layout
# ----------------------------------------------------------------------------

def layout(args):
    os.makedirs(args.out, exist_ok=True)
    delayed = "delayed_held" if args.held else "delayed"
    reference = "held_bus" if args.held else "zero_delay"
    delayed_runs = (delayed, delayed + "_min")
    labels = (HELD_RUNS if args.held else RUNS) + ((delayed + "_min",) if args.min_delays else ())
    runs = {label: read_run(os.path.join(args.runs, label)) for label in labels}
    compared = {label: run[0]["results_compared"] for label, run in runs.items()}
    if len(set(compared.values())) != 1 or not all(compared.values()):
        raise CheckError(f"results compared differ between runs: {compared}")
    if any(runs[label][0]["mode"] != "delayed" for label in delayed_runs if label in runs):
        raise CheckError("a delayed run has no SDF")
    if args.held and any(runs[label][0]["hold_bus"] is not True for label in delayed_runs if label in runs):
        raise CheckError("a delayed held-bus run does not hold the bus")
    if runs["held_bus"][0]["hold_bus"] is not True or runs["zero_delay"][0]["mode"] != "zero_delay":
        raise CheckError("the held-bus run does not hold the bus or the zero-delay run has SDF")

    cells = breakdown.read_liberty([LIBERTY], breakdown.DEFAULT_SLEW_NS)
    design = breakdown.Design(breakdown.parse_netlist(args.netlist), cells, args.netlist)
    clocks = breakdown.walk_clocks(design, breakdown.DEFAULT_CLOCKS)
    design.clock_macro_pins = clocks.macro_pins
    units = units_by_cell(design, clocks)
    multipliers = {name for name, unit in units.items() if unit[1].startswith("multiplier")}
    cone = multiplier_cone(design, clocks, multipliers)
    counted = multipliers | cone

    datapath = lanes_datapath(design, clocks, units, multipliers, args.held)
    with open(os.path.join(args.out, "multiplier_cells.txt"), "w") as handle:
        handle.write("# Generated by checks/glitch_power.py: cells of the multiplier cone\n")
        for name in sorted(counted):
            unit = units.get(name, breakdown.UNASSIGNED)
            handle.write(f"{name}\t{design.cell_of[name].name}\t{unit[0]} {unit[1]}".rstrip()
                         + ("\tmultiplier unit\n" if name in multipliers else "\tcone\n"))

    # Activity and power of each run
    figures = {"layout": args.netlist, "held": args.held, "delayed_run": delayed, "reference_run": reference,
               "runs": {}}
    for label, (run, seconds, nets) in runs.items():
        activity = os.path.join(args.out, f"{label}_activity.tcl")
        missing = write_activity(design, seconds, nets, activity)
        if len(missing) > args.unannotated_limit:
            raise CheckError(f"{label}: {len(missing)} nets of the netlist have no activity, "
                             f"first {sorted(missing)[0]}")
        instances, tsv, left = price(design, args.netlist, args.spef, activity, args.out, label,
                                     args.unannotated_limit)
        absent = [name for name in design.cell_of if name not in instances]
        if absent:
            raise CheckError(f"{label}: no power for {len(absent)} instances, first {absent[0]}")

        def total(names):
            return sum(instances[name][4] for name in names)

        entry = {"seconds": seconds, "nets_without_activity": len(missing), "pins_without_activity": left,
                 "block_mw": total(design.cell_of) * 1e3,
                 "multiplier_units_mw": total(multipliers) * 1e3,
                 "multiplier_cone_mw": total(counted) * 1e3,
                 "datapath_mw": total(datapath) * 1e3,
                 "datapath_toggles": sum(nets.get(net, (0, 0))[0] for name in datapath
                                         for _, net in design.outputs(name)),
                 "per_multiplier_mw": {str(index): total(name for name in multipliers
                                                         if units[name][1] == f"multiplier {index}") * 1e3
                                       for index in range(4)},
                 "cone_toggles": sum(nets.get(net, (0, 0))[0] for name in counted
                                     for _, net in design.outputs(name)),
                 "input_delay_ns": run["input_delay_ns"], "sdf": run.get("sdf"),
                 "results_compared": run["results_compared"],
                 "reset_output_errors": run.get("reset_output_errors", 0)}
        if args.held or label not in DELAYED:
            entry["units_mw"] = unit_report(tsv, activity, args.netlist, args.out, label)
        figures["runs"][label] = entry

    # Toggles of every net of the cone
    columns = [label for label in ("zero_delay", reference) + delayed_runs if label in runs]
    columns = sorted(set(columns), key=columns.index)
    with open(os.path.join(args.out, "multiplier_toggles.tsv"), "w") as handle:
        handle.write("\t".join(["net", "driver", "cell"] + columns) + "\n")
        for name in sorted(counted):
            for _, net in design.outputs(name):
                counts = [str(runs[label][2][net][0]) for label in columns]
                handle.write("\t".join([net, name, design.cell_of[name].name] + counts) + "\n")

    def glitch(label, key):
        return figures["runs"][label][key] - figures["runs"][reference][key]

    # Against sign-off's breakdown
    signoff = parse_units(open(args.signoff_breakdown).read(), args.signoff_breakdown)
    mine = figures["runs"]["zero_delay"]["units_mw"]
    kinds = collections.Counter(design.cell_of[name].kind for name in cone)
    figures.update({
        "signoff_units_mw": signoff,
        "cells": {"multiplier_units": len(multipliers), "cone_added": len(cone), "cone_added_kinds": dict(kinds),
                  "datapath": len(datapath)},
        "glitch_datapath_mw": glitch(delayed, "datapath_mw"),
        "glitch_mw": glitch(delayed, "multiplier_cone_mw"),
        "glitch_units_mw": glitch(delayed, "multiplier_units_mw"),
        "glitch_block_mw": glitch(delayed, "block_mw"),
        "held_bus_front_end_mw": figures["runs"]["held_bus"]["units_mw"]["front end"] - mine["front end"],
        "held_bus_block_mw": figures["runs"]["held_bus"]["block_mw"] - figures["runs"]["zero_delay"]["block_mw"],
    })
    if delayed + "_min" in runs:
        figures["glitch_min_delays_mw"] = glitch(delayed + "_min", "multiplier_cone_mw")
        figures["glitch_datapath_min_delays_mw"] = glitch(delayed + "_min", "datapath_mw")
    multipliers_mine = sum(mine[f"multiplier {index}"] for index in range(4))
    multipliers_signoff = sum(signoff[f"multiplier {index}"] for index in range(4))
    compared = [("multiplier units", multipliers_mine, multipliers_signoff),
                ("front end", mine["front end"], signoff["front end"])]

    # In a layout without product registers the arrays fall to the gate
    # accumulators by connectivity, so the lanes' units are compared whole.
    if args.held:
        lanes_mine = multipliers_mine + sum(value for unit, value in mine.items() if unit.startswith("gate accumulator"))
        lanes_signoff = multipliers_signoff + sum(value for unit, value in signoff.items()
                                                  if unit.startswith("gate accumulator"))
        if not any(unit.startswith("gate accumulator") for unit in signoff):
            raise CheckError(f"{args.signoff_breakdown}: no gate accumulator rows")
        compared = [("multiplier and gate accumulator units", lanes_mine, lanes_signoff)] + compared[1:]
        figures["lanes_zero_delay_mw"] = lanes_mine
        figures["lanes_signoff_mw"] = lanes_signoff
    for label, here, there in compared:
        if abs(here - there) > args.signoff_tolerance * there:
            raise CheckError(f"zero-delay {label} {here:.3f} mW against sign-off's {there:.3f} mW, "
                             f"more than {args.signoff_tolerance:.1%} apart")
    with open(os.path.join(args.out, "figures.json"), "w") as handle:
        json.dump(figures, handle, indent=2)
    print(f"glitch_power: {args.out}: multipliers {multipliers_mine:.3f} mW zero delay "
          f"(sign-off {multipliers_signoff:.3f}), cone glitch {figures['glitch_mw']:+.3f} mW, "
          f"held bus front end {figures['held_bus_front_end_mw']:+.3f} mW")


# ----------------------------------------------------------------------------
# Both layouts
# ----------------------------------------------------------------------------

def summary(args):
    figures = {}
    for label, path in (("base", args.base), ("lp", args.lp)):
        try:
            with open(os.path.join(path, "figures.json")) as handle:
                figures[label] = json.load(handle)
        except (OSError, ValueError) as err:
            raise CheckError(f"{path}: {err}")
    lines = ["# Generated by checks/glitch_power.py from the figures of both layouts", ""]

    # Figures of each layout
    rows = []
    for key, text in (("multipliers", "multiplier units, zero delay, mW"),
                      ("multipliers_signoff", "multiplier units, sign-off, mW"),
                      ("zero_toggles", "cone toggles, zero delay"),
                      ("delayed_toggles", "cone toggles, SDF max"),
                      ("glitch", "cone glitch power, SDF max, mW"),
                      ("glitch_min", "cone glitch power, SDF min, mW"),
                      ("front_end", "front end, random bus, mW"),
                      ("front_end_held", "front end, held bus, mW"),
                      ("block", "block, random bus, mW"),
                      ("block_held", "block, held bus, mW")):
        row = [text]
        for label in ("base", "lp"):
            entry = figures[label]
            runs = entry.get("runs", {})
            value = {
                "multipliers": lambda: sum(runs["zero_delay"]["units_mw"][f"multiplier {index}"] for index in range(4)),
                "multipliers_signoff": lambda: sum(entry["signoff_units_mw"][f"multiplier {index}"]
                                                   for index in range(4)),
                "zero_toggles": lambda: runs["zero_delay"]["cone_toggles"],
                "delayed_toggles": lambda: runs["delayed"]["cone_toggles"],
                "glitch": lambda: entry["glitch_mw"],
                "glitch_min": lambda: entry["glitch_min_delays_mw"],
                "front_end": lambda: runs["zero_delay"]["units_mw"]["front end"],
                "front_end_held": lambda: runs["held_bus"]["units_mw"]["front end"],
                "block": lambda: runs["zero_delay"]["block_mw"],
                "block_held": lambda: runs["held_bus"]["block_mw"],
            }[key]
            try:
                number = value()
            except KeyError:
                row.append("-")
                continue
            row.append(f"{number:,}" if isinstance(number, int) else f"{number:.3f}")
        rows.append(row)
    lines += breakdown.table(["figure", "base", "lp"], rows, {1, 2}) + [""]

    # Block power with what sign-off leaves out
    adjusted = {}
    for label in ("base", "lp"):
        entry = figures[label]
        signoff = entry["signoff_units_mw"]["Total"]
        held = entry["held_bus_block_mw"]
        adjusted[label] = {"signoff": signoff,
                           "glitch": signoff + entry["glitch_mw"],
                           "held": signoff + held,
                           "both": signoff + entry["glitch_mw"] + held,
                           "block_delayed": signoff + entry["glitch_block_mw"] + held}
        if "glitch_min_delays_mw" in entry:
            adjusted[label]["both_min"] = signoff + entry["glitch_min_delays_mw"] + held
    rows = []
    for key, text in (("signoff", "sign-off, released"), ("glitch", "with multiplier glitches"),
                      ("held", "with the bus held"), ("both", "with both"),
                      ("both_min", "with both, glitches at min delays"),
                      ("block_delayed", "with the bus held and every cell delayed")):
        if key in adjusted["base"] and key in adjusted["lp"]:
            base, lp = adjusted["base"][key], adjusted["lp"][key]
            rows.append([text, f"{base:.3f}", f"{lp:.3f}", f"{100 * (base - lp) / base:.1f}"])
    lines += breakdown.table(["power at the workload", "base mW", "lp mW", "saving %"], rows, {1, 2, 3})
    saving = 100 * (adjusted["base"]["both"] - adjusted["lp"]["both"]) / adjusted["base"]["both"]
    lines += ["", f"Saving with both counted: {saving:.1f}% "
              f"({'below' if saving < args.goal else 'at or above'} the {args.goal:g}% goal)"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))


# ----------------------------------------------------------------------------
# Goal of the second low-power revision
# ----------------------------------------------------------------------------

def read_held(layouts):
    figures = {}
    for label, path in layouts:
        try:
            with open(os.path.join(path, "figures.json")) as handle:
                figures[label] = json.load(handle)
        except (OSError, ValueError) as err:
            raise CheckError(f"{path}: {err}")
        if figures[label].get("held") is not True or "delayed_held_min" not in figures[label]["runs"]:
            raise CheckError(f"{path}: the figures do not come from the held-bus runs with SDF max and min")
    return figures


def held_rows(figures, labels):
    def run(label, name, key):
        return figures[label]["runs"][name][key]

    rows = []
    for text, value in (
            ("sign-off, mW", lambda label: figures[label]["signoff_units_mw"]["Total"]),
            ("zero delay, random bus, mW", lambda label: run(label, "zero_delay", "block_mw")),
            ("zero delay, bus held, mW", lambda label: run(label, "held_bus", "block_mw")),
            ("SDF max, bus held, mW", lambda label: run(label, "delayed_held", "block_mw")),
            ("SDF min, bus held, mW", lambda label: run(label, "delayed_held_min", "block_mw")),
            ("lanes' multipliers and gate accumulators, zero delay against sign-off, mW",
             lambda label: figures[label]["lanes_zero_delay_mw"] - figures[label]["lanes_signoff_mw"]),
            ("lanes' datapath, bus held, mW", lambda label: run(label, "held_bus", "datapath_mw")),
            ("lanes' datapath, SDF max, bus held, mW", lambda label: run(label, "delayed_held", "datapath_mw")),
            ("lanes' datapath glitch, SDF max, mW", lambda label: figures[label]["glitch_datapath_mw"]),
            ("lanes' datapath glitch, SDF min, mW", lambda label: figures[label]["glitch_datapath_min_delays_mw"]),
            ("lanes' datapath toggles, bus held", lambda label: run(label, "held_bus", "datapath_toggles")),
            ("lanes' datapath toggles, SDF max", lambda label: run(label, "delayed_held", "datapath_toggles")),
            ("lanes' datapath cells", lambda label: figures[label]["cells"]["datapath"])):
        numbers = [value(label) for label in labels]
        rows.append([text] + [f"{number:,}" if isinstance(number, int) else f"{number:.3f}" for number in numbers])
    return rows


def savings(figures, labels):
    base_max = figures["base"]["runs"]["delayed_held"]["block_mw"]
    base_min = figures["base"]["runs"]["delayed_held_min"]["block_mw"]
    rows = []
    for label in labels:
        saving = 100 * (base_max - figures[label]["runs"]["delayed_held"]["block_mw"]) / base_max
        saving_min = 100 * (base_min - figures[label]["runs"]["delayed_held_min"]["block_mw"]) / base_min
        rows.append([label, f"{saving:.1f}", f"{saving_min:.1f}"])
    return rows


def goal(args):
    layouts = (("base", args.base), ("lp", args.lp), ("lp2", args.lp2))
    figures = read_held(layouts)

    def run(label, name, key):
        return figures[label]["runs"][name][key]

    lines = ["# Generated by checks/glitch_power.py from the held-bus figures of three layouts", ""]
    lines += breakdown.table(["figure", "base", "lp", "lp2"], held_rows(figures, ["base", "lp", "lp2"]), {1, 2, 3}) + [""]
    lines += breakdown.table(["saving against the base", "SDF max %", "SDF min %"],
                             savings(figures, ["lp", "lp2"]), {1, 2}) + [""]
    base_max = run("base", "delayed_held", "block_mw")
    saving = 100 * (base_max - run("lp2", "delayed_held", "block_mw")) / base_max
    limit = base_max * (1 - args.goal / 100)
    met = saving >= args.goal
    lines.append(f"Second low-power revision with delays and the bus held: {run('lp2', 'delayed_held', 'block_mw'):.3f} mW "
                 f"against at most {limit:.3f} mW, a saving of {saving:.1f}% "
                 f"({'meets' if met else 'misses'} the {args.goal:g}% goal)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    if not met:
        raise CheckError(f"the second low-power revision saves {saving:.1f}%, below the {args.goal:g}% goal")


# Held-bus figures of further layouts beside the base's, with no goal
def compare(args):
    layouts = [("base", args.base)]
    for entry in args.layout:
        label, _, path = entry.partition("=")
        if not label or not path or label == "base" or label in dict(layouts):
            raise CheckError(f"--layout {entry}: give NAME=FOLDER with a name of its own")
        layouts.append((label, path))
    if len(layouts) < 2:
        raise CheckError("no layout to compare with the base")
    figures = read_held(layouts)
    labels = [label for label, _ in layouts]
    lines = [f"# Generated by checks/glitch_power.py from the held-bus figures of {len(labels)} layouts", ""]
    lines += breakdown.table(["figure"] + labels, held_rows(figures, labels), set(range(1, len(labels) + 1))) + [""]
    lines += breakdown.table(["saving against the base", "SDF max %", "SDF min %"],
                             savings(figures, labels[1:]), {1, 2})
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Glitch and held-bus power of routed layouts.")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("layout", help="price the runs of one layout")
    one.add_argument("--netlist", required=True, help="routed gate netlist")
    one.add_argument("--spef", required=True, help="nominal extraction")
    one.add_argument("--runs", required=True, help="folder of the zero_delay, delayed and held_bus runs")
    one.add_argument("--signoff-breakdown", required=True, help="sign-off's power breakdown of the layout")
    one.add_argument("--min-delays", action="store_true", help="also price the run at the SDF's min values")
    one.add_argument("--held", action="store_true",
                     help="delayed runs hold the sample bus (delayed_held, delayed_held_min)")
    one.add_argument("--out", required=True)
    one.add_argument("--unannotated-limit", type=int, default=0, help="nets or pins left without activity")
    one.add_argument("--signoff-tolerance", type=float, default=0.03, help="relative")
    both = commands.add_parser("summary", help="saving of the low-power revision")
    both.add_argument("--base", required=True, help="output folder of the base layout")
    both.add_argument("--lp", required=True, help="output folder of the low-power layout")
    both.add_argument("--goal", type=float, default=15.0, help="saving goal in %%")
    both.add_argument("--out", required=True)
    three = commands.add_parser("goal", help="saving of the second low-power revision, delays and bus held")
    three.add_argument("--base", required=True, help="output folder of the base layout, --held figures")
    three.add_argument("--lp", required=True, help="output folder of the low-power layout, --held figures")
    three.add_argument("--lp2", required=True, help="output folder of the second low-power layout, --held figures")
    three.add_argument("--goal", type=float, default=15.0, help="saving goal in %%")
    three.add_argument("--out", required=True)
    more = commands.add_parser("compare", help="held-bus figures of layouts beside the base's, no goal")
    more.add_argument("--base", required=True, help="output folder of the base layout, --held figures")
    more.add_argument("--layout", action="append", default=[], metavar="NAME=FOLDER",
                      help="output folder of another layout, --held figures")
    more.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        {"layout": layout, "summary": summary, "goal": goal, "compare": compare}[args.command](args)
    except (CheckError, breakdown.InputError, KeyError) as err:
        print(f"glitch_power: {err}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
