#!/usr/bin/env python3
# ============================================================================
# price.py    Zero-delay and delayed power of one trial, split by part
# ============================================================================

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RUNS = ("zero_delay", "delayed")
PARTS = ("multiplier", "accumulators", "unit registers", "harness", "clock tree", "other")
UNIT_PARTS = PARTS[:3]

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$", re.M)
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class TrialError(Exception):
    pass


# ----------------------------------------------------------------------------
# Library and netlist
# ----------------------------------------------------------------------------

def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if depth == 1 and text.startswith("cell ("):
                cell = {"area": 0.0, "outputs": set(), "clocks": set(), "sequential": False}
                cells[text.split("(")[1].split(")")[0].strip('" ')] = cell
            elif cell is not None and depth == 2:
                if text.startswith("area"):
                    cell["area"] = float(text.split(":")[1].strip(" ;"))
                elif text.startswith("pin ("):
                    pin = text.split("(")[1].split(")")[0].strip('" ')
                elif re.match(r"(ff|latch|statetable)\s*\(", text) or text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
            elif cell is not None and depth == 3 and pin is not None:
                if re.match(r"direction\s*:\s*\"?output", text):
                    cell["outputs"].add(pin)
                elif re.match(r"(clock\s*:\s*\"?true|clock_gate_clock_pin\s*:\s*\"?true)", text):
                    cell["clocks"].add(pin)
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                pin = None
    if not cells:
        raise TrialError(f"{path}: no cells")
    return cells


def clean(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.cell_of, self.pins = {}, {}
        self.driver, self.loads = {}, collections.defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            name = clean(name)
            if cell not in library:
                raise TrialError(f"{path}: cell {cell} of {name} is not in the library")
            self.cell_of[name] = cell
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                net = clean(net)
                self.pins[name][pin] = net
                if pin in library[cell]["outputs"]:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        if not self.cell_of:
            raise TrialError(f"{path}: no instances")


# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

def unit_part(name, prefixes):
    for part, patterns in prefixes.items():
        if any(name.startswith(pattern) for pattern in patterns):
            return part
    return None


def assign_parts(netlist, library, prefixes):
    sequential = {name for name, cell in netlist.cell_of.items() if library[cell]["sequential"]}

    # Clock network from the clock port through buffers and clock gates
    tree, stack = set(), ["clk"]
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, ()):
            cell = library[netlist.cell_of[name]]
            if name in sequential:
                if pin in cell["clocks"] and cell["outputs"] & {"GCLK"}:
                    stack.append(netlist.pins[name]["GCLK"])
            elif name not in tree:
                tree.add(name)
                stack.extend(netlist.pins[name][out] for out in cell["outputs"] if out in netlist.pins[name])

    # Data cones of the registers, stopped at registers, ports and the tree
    def cone(start):
        found, stack = set(), []
        for name in start:
            cell = library[netlist.cell_of[name]]
            stack.extend(net for pin, net in netlist.pins[name].items()
                         if pin not in cell["outputs"] and pin not in cell["clocks"])
        while stack:
            driver = netlist.driver.get(stack.pop())
            if driver is None or driver in sequential or driver in tree or driver in found:
                continue
            found.add(driver)
            cell = library[netlist.cell_of[driver]]
            stack.extend(net for pin, net in netlist.pins[driver].items() if pin not in cell["outputs"])
        return found

    registers = collections.defaultdict(set)
    for name in sequential:
        registers[unit_part(name, prefixes) or "harness"].add(name)
    unit_registers = registers["multiplier"] | registers["accumulators"]
    unit_cone = cone(unit_registers)
    accumulator_cone = cone(registers["accumulators"])
    harness_cone = cone(registers["harness"])

    # Kinds of register behind each cell of the unit. A cell behind an
    # accumulator register belongs to that accumulator's adder, also where
    # the multiplier's sum and carry reach it without a product register.
    behind = {}

    def kinds(name):
        if name in behind:
            return behind[name]
        order, stack = [], [name]
        while stack:
            current = stack.pop()
            if current in behind:
                continue
            if current in order:
                found = set()
                cell = library[netlist.cell_of[current]]
                for pin, net in netlist.pins[current].items():
                    if pin in cell["outputs"]:
                        continue
                    driver = netlist.driver.get(net)
                    if driver is None or driver in tree:
                        continue
                    if driver in sequential:
                        found.add(unit_part(driver, prefixes) or "harness")
                    else:
                        found |= behind[driver]
                behind[current] = frozenset(found)
                continue
            order.append(current)
            stack.append(current)
            cell = library[netlist.cell_of[current]]
            for pin, net in netlist.pins[current].items():
                driver = netlist.driver.get(net)
                if (pin not in cell["outputs"] and driver is not None and driver not in sequential
                        and driver not in tree and driver not in behind):
                    stack.append(driver)
        return behind[name]

    parts = {}
    for name in netlist.cell_of:
        if name in tree:
            parts[name] = "clock tree"
        elif name in sequential:
            parts[name] = "harness" if name in registers["harness"] else "unit registers"
        elif name in unit_cone:
            found = kinds(name)
            if "accumulators" in found or (name in accumulator_cone and "harness" not in found):
                parts[name] = "accumulators"
            else:
                parts[name] = "multiplier"
        elif name in harness_cone:
            parts[name] = "harness"
        else:
            parts[name] = "other"
    shared = len(unit_cone & harness_cone)
    return parts, sequential, shared


# ----------------------------------------------------------------------------
# Activity and pricing
# ----------------------------------------------------------------------------

def read_saif(path):
    try:
        text = open(path).read()
    except OSError as err:
        raise TrialError(f"{path}: {err.strerror}")
    scale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not scale or not duration:
        raise TrialError(f"{path}: no TIMESCALE or DURATION")
    nanoseconds = int(duration[1]) * int(scale[1]) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale[2]]
    nets = {}
    for name, low, high, _, toggles in SAIF_NET.findall(text):
        known = int(low) + int(high)
        nets[clean(name)] = (int(toggles), int(high) / known if known else 0.0)
    if not nets:
        raise TrialError(f"{path}: no nets")
    return nanoseconds, nets


def tcl_escape(text):
    return re.sub(r"([\[\]$\\\"{}])", r"\\\1", text)


def price(run_dir, label, netlist, limit, timer, platform_dir):
    nanoseconds, nets = read_saif(os.path.join(run_dir, label, "activity.saif"))
    wanted = set(netlist.driver) | set(netlist.loads)
    missing = sorted(net for net in wanted if net not in nets)
    if len(missing) > limit:
        raise TrialError(f"{label}: {len(missing)} nets without activity, first {missing[0]}")
    activity = os.path.join(run_dir, label, "activity.tcl")
    with open(activity, "w") as handle:
        for net in sorted(wanted & set(nets)):
            toggles, duty = nets[net]
            handle.write(f'set "::activity::net({tcl_escape(net)})" {{{toggles / nanoseconds:.6g} {duty:.6g}}}\n')
    power_json = os.path.join(run_dir, label, "power.json")
    unannotated = os.path.join(run_dir, label, "unannotated.txt")
    for stale in (power_json, unannotated):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, PLATFORM_DIR=platform_dir, LAYOUT_DIR=os.path.join(run_dir, "layout"),
                       ACTIVITY=activity, POWER_OUT=power_json, UNANNOTATED=unannotated)
    log = os.path.join(run_dir, label, "power.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(timer) + [os.path.join(HERE, "power.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(power_json):
        raise TrialError(f"{label}: pricing failed, log {log}")
    with open(unannotated) as handle:
        left = [line for line in handle if line.strip()]
    if len(left) > limit:
        raise TrialError(f"{label}: {len(left)} pins without activity, list {unannotated}")
    with open(power_json) as handle:
        rows = json.loads(handle.read().replace("\\", ""))
    power = {row["name"]: float(row["total"]) for row in rows}
    absent = [name for name in netlist.cell_of if name not in power]
    if absent:
        raise TrialError(f"{label}: no power for {len(absent)} instances, first {absent[0]}")
    toggles = {net: nets[net][0] for net in wanted if net in nets}
    return power, toggles, len(left)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--timer", required=True, help="timing tool command that runs power.tcl")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--rtl-passed", required=True, help="marker of the variant's checked RTL run")
    parser.add_argument("--name", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--power-weight", default="")
    parser.add_argument("--period", default="")
    parser.add_argument("--unannotated-limit", type=int, default=0)
    args = parser.parse_args(argv)
    prefixes = {"multiplier": ["u_multiplier."], "accumulators": ["u_accumulator_"]}
    liberty = os.path.join(args.platform_dir, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

    try:
        # Only a trial whose three runs matched the golden sums is priced.
        markers = [args.rtl_passed] + [os.path.join(args.run_dir, label, "passed") for label in RUNS]
        absent = [marker for marker in markers if not os.path.isfile(marker)]
        if absent:
            raise TrialError(f"unchecked runs: {', '.join(absent)}")

        library = read_liberty(liberty)
        netlist = Netlist(os.path.join(args.run_dir, "layout", "placed.v"), library)
        parts, sequential, shared = assign_parts(netlist, library, prefixes)

        counts = collections.Counter(parts.values())
        unit = [name for name, part in parts.items() if part in UNIT_PARTS]
        figures = {
            "name": args.name,
            "variant": args.variant,
            "seed": args.seed,
            "power_weight": args.power_weight,
            "period_ns": args.period,
            "checked": ["rtl", "zero_delay", "delayed", "sdf"],
            "unit_cells": len(unit),
            "unit_flops": sum(1 for name in unit if name in sequential
                              and "GCLK" not in library[netlist.cell_of[name]]["outputs"]),
            "unit_clock_gates": sum(1 for name in unit
                                    if "GCLK" in library[netlist.cell_of[name]]["outputs"]),
            "unit_area_um2": sum(library[netlist.cell_of[name]]["area"] for name in unit),
            "cells_by_part": dict(counts),
            "unit_cells_feeding_harness": shared,
            "runs": {},
        }
        for label in RUNS:
            power, toggles, left = price(args.run_dir, label, netlist, args.unannotated_limit, args.timer,
                                         args.platform_dir)
            by_part = collections.defaultdict(float)
            for name, value in power.items():
                by_part[parts[name]] += value * 1e3
            cone_toggles = sum(toggles.get(netlist.pins[name][pin], 0) for name, part in parts.items()
                               if part == "multiplier"
                               for pin in library[netlist.cell_of[name]]["outputs"] if pin in netlist.pins[name])
            figures["runs"][label] = {
                "parts_mw": {part: by_part[part] for part in PARTS},
                "unit_mw": sum(by_part[part] for part in UNIT_PARTS),
                "all_mw": sum(by_part.values()),
                "multiplier_toggles": cone_toggles,
                "pins_without_activity": left,
            }
        zero, delayed = figures["runs"]["zero_delay"], figures["runs"]["delayed"]
        figures["glitch_mw"] = {part: delayed["parts_mw"][part] - zero["parts_mw"][part] for part in PARTS}
        figures["glitch_mw"]["unit"] = delayed["unit_mw"] - zero["unit_mw"]
    except (TrialError, OSError, ValueError, KeyError) as err:
        print(f"price: FAIL: {args.name}: {err}", file=sys.stderr)
        return 1

    path = os.path.join(args.run_dir, "figures.json")
    with open(path + ".tmp", "w") as handle:
        json.dump(figures, handle, indent=2)
    os.replace(path + ".tmp", path)
    print(f"price: {args.name}: unit {figures['unit_cells']} cells, zero delay {zero['unit_mw']:.3f} mW, "
          f"delayed {delayed['unit_mw']:.3f} mW, glitch {figures['glitch_mw']['unit']:.3f} mW")
    for part in PARTS:
        print(f"  {part:16s} {zero['parts_mw'][part]:8.3f} {delayed['parts_mw'][part]:8.3f} "
              f"{figures['glitch_mw'][part]:+8.3f}  ({counts[part]} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
