#!/usr/bin/env python3
# ============================================================================
# wire_classes.py    Routed wire length by net class and layer
# ============================================================================

import argparse
import collections
import os
import re
import sys

KIT_LEFS = ["sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

CLASSES = [
    ("lane bus",   "Lane buses"),
    ("lane",       "Lanes, inside"),
    ("sequencer",  "ROM decoder and sequencer"),
    ("fit engine", "Fit engine, the rest"),
    ("clock",      "Clock trees (clk, pclk)"),
    ("scan",       "Scan, enable and reset"),
    ("other",      "Other"),
]
REGIONS = ["west lanes", "centre column", "east lanes"]
BANDS = ["south band", "SRAM rows", "north band"]

CLOCK_PORTS = ("clk", "pclk")
ROM_REGISTERS = (re.compile(r"^u_fit_engine\.u_sequencer\.fields_q"), re.compile(r"^u_fit_engine\.u_sequencer\.op_q"))
CONTROL_PINS = {"SCD", "SCE", "RESET_B", "SET_B", "CLK"}
FLOP = re.compile(r"^sg13g2_\w*df\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp\w*$")
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\w+$")

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
               "ORIGINAL": 1, "FREQUENCY": 1, "XTALK": 1}


class WireError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pins and sizes
# ----------------------------------------------------------------------------

def read_lefs(paths):
    directions = {}
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise WireError(f"LEF {path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def statements(numbered):
    text = []
    for number, line in numbered:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise WireError(f"line {number}: statement cut off by {stripped}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)[:-1].split()
            text = []
    raise WireError("file ends inside a section")


def route_lengths(name, words, number):
    lengths = collections.Counter()
    segments = []
    element = None
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word in ("+", "NEW") and element is not None:
            lengths_of_element(name, element, number, lengths, segments)
            element = None
        if word == "+" and following in WIRING:
            element = []
            index += 2
        elif word == "NEW":
            element = []
            index += 1
        elif word == "+" and following in NET_OPTIONS:
            index += 2 + NET_OPTIONS[following]
        elif word == "+" or element is None:
            raise WireError(f"line {number}: net {name}: unparsed statement at {' '.join(words[index:index + 4])}")
        else:
            element.append(word)
            index += 1
    if element is not None:
        lengths_of_element(name, element, number, lengths, segments)
    return lengths, segments


def lengths_of_element(name, element, number, lengths, segments):
    if not element:
        raise WireError(f"line {number}: net {name}: empty route element")
    layer = element[0]
    position = 1
    if position < len(element) and element[position] == "TAPER":
        position += 1
    elif position < len(element) and element[position] in ("TAPERRULE", "STYLE"):
        position += 2
    last = None
    after_via = False
    while position < len(element):
        word = element[position]
        if word == "(":
            close = element.index(")", position)
            values = element[position + 1:close]
            if len(values) not in (2, 3) or after_via:
                raise WireError(f"line {number}: net {name}: unparsed route {' '.join(element)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                if x != last[0] and y != last[1]:
                    raise WireError(f"line {number}: net {name}: diagonal route {' '.join(element)}")
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                segments.append((layer, last, (x, y)))
            last = (x, y)
            position = close + 1
        elif word == "RECT":
            if element[position + 1] != "(" or element[position + 6] != ")":
                raise WireError(f"line {number}: net {name}: unparsed route {' '.join(element)}")
            position += 7
        elif word == "MASK":
            position += 2
        elif word in ("VIRTUAL", "TAPER", "TAPERRULE", "STYLE") or word.startswith("+"):
            raise WireError(f"line {number}: net {name}: unparsed route {' '.join(element)}")
        elif re.match(r"^[A-Za-z_][\w\[\]\-]*$", word) and last is not None:
            after_via = True
            position += 1
        else:
            raise WireError(f"line {number}: net {name}: unparsed route {' '.join(element)}")


def read_def(path):
    if not os.path.isfile(path):
        raise WireError(f"DEF {path} is missing")
    units = None
    components = {}
    places = {}
    nets = {}
    declared = None
    with open(path) as handle:
        numbered = enumerate(handle, 1)
        for number, line in numbered:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                for number, statement in statements(numbered):
                    if statement[0] != "-":
                        raise WireError(f"{path} line {number}: unparsed component")
                    components[statement[1]] = statement[2]
                    if "PLACED" in statement or "FIXED" in statement:
                        at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                        places[statement[1]] = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            elif words[0] == "NETS":
                declared = int(words[1])
                for number, statement in statements(numbered):
                    if statement[0] != "-":
                        raise WireError(f"{path} line {number}: unparsed net")
                    name = statement[1]
                    pins = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        close = statement.index(")", index)
                        if close != index + 3:
                            raise WireError(f"{path} line {number}: net {name}: unparsed pin")
                        pins.append((statement[index + 1], statement[index + 2]))
                        index = close + 1
                    try:
                        lengths, segments = route_lengths(name, statement[index:], number)
                    except WireError as error:
                        raise WireError(f"{path} {error}")
                    nets[name] = (pins, lengths, segments)
            elif words[0] in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                              "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES"):
                for number, _ in statements(numbered):
                    pass
    if declared is None:
        raise WireError(f"{path} has no NETS section")
    if declared != len(nets):
        raise WireError(f"{path} declares {declared} nets and holds {len(nets)}")
    if units is None:
        raise WireError(f"{path} has no UNITS")
    return units, components, places, nets


# ----------------------------------------------------------------------------
# Units of instances
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def named_unit(name):
    name = plain(name)
    match = re.match(r"^g_lane\[(\d+)\]\.", name)
    if match:
        return f"lane {match.group(1)}"
    if name.startswith("u_fit_engine.u_sequencer."):
        return "sequencer"
    if name.startswith("u_fit_engine."):
        return "fit engine"
    if "." in name:
        return "other"
    return None


def drivers_and_loads(nets, components, directions):
    driver = {}
    loads = {}
    for net, (pins, _, _) in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst)
            if master is None:
                raise WireError(f"net {net} reaches {inst}, which is not a component")
            if master not in directions:
                raise WireError(f"master {master} of {inst} is in no LEF")
            direction = directions[master].get(pin)
            if direction is None:
                raise WireError(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                driver.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return driver, loads


def clock_nets(nets, components, driver, loads):
    found = set()
    front = [net for net in CLOCK_PORTS if net in nets]
    if len(front) != len(CLOCK_PORTS):
        raise WireError("the clk or pclk net is missing")
    while front:
        net = front.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in loads.get(net, []):
            master = components[inst]
            if TREE_CELL.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                front.extend(driver.get(inst, []))
    return found


def inputs_of(loads):
    inputs = collections.defaultdict(list)
    for net, items in loads.items():
        for inst, _ in items:
            inputs[inst].append(net)
    return inputs


def rom_register(inst, components):
    return FLOP.match(components.get(inst, "")) and any(pattern.match(plain(inst)) for pattern in ROM_REGISTERS)


def unit_labels(nets, components, driver, loads):
    labels = {}
    for inst in components:
        unit = named_unit(inst)
        if unit:
            labels[inst] = unit

    # Program ROM, as placement pads it: the logic cone into the
    # sequencer's field and opcode registers
    front = [net for net, (pins, _, _) in nets.items()
             if any(pin == "D" and rom_register(inst, components) for inst, pin in pins)]
    inputs = inputs_of(loads)
    rom_cells = set()
    seen = set()
    drivers_of = {}
    for inst, outs in driver.items():
        for net in outs:
            drivers_of.setdefault(net, []).append(inst)
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst in drivers_of.get(net, []):
            master = components[inst]
            if FLOP.match(master) or master.startswith("RM_") or inst in rom_cells:
                continue
            rom_cells.add(inst)
            front.extend(inputs[inst])
    for inst in rom_cells:
        if inst not in labels:
            labels[inst] = "sequencer"

    # Other unnamed cells take the unit that most of their loads have,
    # counting data pins only, so that scan and reset wiring decides nothing

    pending = [inst for inst in components if inst not in labels and inst in driver]
    while pending:
        changed = {}
        for inst in pending:
            votes = collections.Counter()
            for net in driver[inst]:
                for load, pin in loads.get(net, []):
                    if load in labels and (named_unit(load) is None or pin not in CONTROL_PINS):
                        votes[labels[load]] += 1
            if votes:
                changed[inst] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not changed:
            break
        labels.update(changed)
        pending = [inst for inst in pending if inst not in changed]
    return labels, len(rom_cells), len(pending)


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

def net_classes(nets, components, driver, loads, labels, clocks):
    parent = {net: net for net in nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    # Buffers and delay cells join their nets into one, so a repaired bus
    # keeps the class of its ends
    inputs = inputs_of(loads)
    for inst, outs in driver.items():
        if not TRANSPARENT.match(components[inst]):
            continue
        for out in outs:
            for net in inputs[inst]:
                if out not in clocks and net not in clocks:
                    parent[root(out)] = root(net)

    groups = collections.defaultdict(list)
    for net in nets:
        groups[root(net)].append(net)

    classes = {}
    for members in groups.values():
        units = set()
        data_loads = control_loads = 0
        for net in members:
            load_pins = set(loads.get(net, []))
            for inst, pin in nets[net][0]:
                if inst != "PIN" and TRANSPARENT.match(components[inst]):
                    continue
                if (inst, pin) in load_pins and pin in CONTROL_PINS and named_unit(inst) is not None:
                    control_loads += 1
                    continue
                data_loads += (inst, pin) in load_pins
                units.add("port " + pin if inst == "PIN" else labels.get(inst, "unknown"))
        kind = "scan" if control_loads and not data_loads else net_class(units)
        for net in members:
            classes[net] = "clock" if net in clocks else kind
    return classes


def net_class(units):
    lanes = {unit for unit in units if unit.startswith("lane ")}
    if lanes and (len(lanes) > 1 or units - lanes):
        return "lane bus"
    if lanes:
        return "lane"
    if "sequencer" in units:
        return "sequencer"
    if "fit engine" in units:
        return "fit engine"
    return "other"


# ----------------------------------------------------------------------------
# Regions from the SRAM places
# ----------------------------------------------------------------------------

def region_edges(components, places, sizes, units):
    boxes = []
    for inst, master in components.items():
        if master.startswith("RM_"):
            if inst not in places:
                raise WireError(f"SRAM {inst} is not placed")
            x, y, orient = places[inst]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + round(width * units), y + round(height * units)))
    if not boxes:
        raise WireError("no SRAMs in the layout")
    middle = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    west = max(box[2] for box in boxes if box[2] <= middle)
    east = min(box[0] for box in boxes if box[0] >= middle)
    south = min(box[1] for box in boxes)
    north = max(box[3] for box in boxes)
    return (west, east), (south, north)


def split(low, high, edges):
    # lengths of [low, high] below, between and above the two edges
    low, high = min(low, high), max(low, high)
    cuts = [low] + [min(max(edge, low), high) for edge in edges] + [high]
    return [cuts[index + 1] - cuts[index] for index in range(3)]


def region_lengths(segments, xs, ys):
    lengths = collections.Counter()
    for _, start, end in segments:
        if start[1] == end[1]:
            band = BANDS[band_of(start[1], ys)]
            for region, length in zip(REGIONS, split(start[0], end[0], xs)):
                lengths[(region, band)] += length
        else:
            region = REGIONS[band_of(start[0], xs)]
            for band, length in zip(BANDS, split(start[1], end[1], ys)):
                lengths[(region, band)] += length
    return lengths


def band_of(value, edges):
    return 0 if value < edges[0] else 1 if value <= edges[1] else 2


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def measure(path, directions, sizes):
    units, components, places, nets = read_def(path)
    driver, loads = drivers_and_loads(nets, components, directions)
    clocks = clock_nets(nets, components, driver, loads)
    labels, rom_cells, unlabelled = unit_labels(nets, components, driver, loads)
    classes = net_classes(nets, components, driver, loads, labels, clocks)
    xs, ys = region_edges(components, places, sizes, units)

    by_class = collections.Counter()
    by_layer = collections.Counter()
    by_both = collections.Counter()
    counts = collections.Counter()
    by_region = collections.Counter()
    by_class_region = collections.Counter()
    for net, (_, lengths, segments) in nets.items():
        kind = classes[net]
        counts[kind] += 1
        for layer, length in lengths.items():
            by_class[kind] += length / units / 1e6
            by_layer[layer] += length / units / 1e6
            by_both[(kind, layer)] += length / units / 1e6
        for place, length in region_lengths(segments, xs, ys).items():
            by_region[place] += length / units / 1e6
            by_class_region[(kind, place[0])] += length / units / 1e6
    return {
        "path": path, "nets": len(nets), "clocks": len(clocks), "rom cells": rom_cells,
        "unlabelled": unlabelled, "class": by_class, "layer": by_layer, "both": by_both, "count": counts,
        "region": by_region, "class region": by_class_region,
        "edges": (xs, ys), "units": units,
    }


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(results, out):
    first, second = results[0], results[-1]
    total = [sum(result["class"].values()) for result in (first, second)]
    names = [os.path.dirname(result["path"]) or result["path"] for result in (first, second)]
    for result, name in zip((first, second), names):
        xs, ys = result["edges"]
        print(f"{name}: {result['nets']} nets, {result['clocks']} clock nets, {result['rom cells']} ROM cone cells, "
              f"{result['unlabelled']} cells of no unit; column x {xs[0] / result['units']:.2f} to "
              f"{xs[1] / result['units']:.2f} um, SRAM rows y {ys[0] / result['units']:.2f} to "
              f"{ys[1] / result['units']:.2f} um", file=out)
    print(file=out)

    print("Wire by net class, m", file=out)
    print(f"{'Class':<28} {'Nets A':>7} {'A (m)':>8} {'A %':>6} {'Nets B':>7} {'B (m)':>8} {'B %':>6} "
          f"{'B-A (m)':>8} {'of diff':>7}", file=out)
    difference = total[1] - total[0]
    for key, title in CLASSES:
        values = [first["class"][key], second["class"][key]]
        print(f"{title:<28} {first['count'][key]:>7} {values[0]:>8.3f} {share(values[0], total[0]):>6.1f} "
              f"{second['count'][key]:>7} {values[1]:>8.3f} {share(values[1], total[1]):>6.1f} "
              f"{values[1] - values[0]:>+8.3f} {share(values[1] - values[0], difference):>7.1f}", file=out)
    print(f"{'All nets':<28} {first['nets']:>7} {total[0]:>8.3f} {100.0:>6.1f} {second['nets']:>7} "
          f"{total[1]:>8.3f} {100.0:>6.1f} {difference:>+8.3f} {100.0:>7.1f}", file=out)
    print(file=out)

    layers = sorted(set(first["layer"]) | set(second["layer"]), key=layer_order)
    print("Wire by layer, m", file=out)
    print(f"{'Layer':<12} {'A (m)':>8} {'B (m)':>8} {'B-A (m)':>8}", file=out)
    for layer in layers:
        print(f"{layer:<12} {first['layer'][layer]:>8.3f} {second['layer'][layer]:>8.3f} "
              f"{second['layer'][layer] - first['layer'][layer]:>+8.3f}", file=out)
    print(file=out)

    print("Difference B-A by class and layer, m", file=out)
    print(f"{'Class':<28} " + " ".join(f"{layer:>9}" for layer in layers), file=out)
    for key, title in CLASSES:
        print(f"{title:<28} " + " ".join(
            f"{second['both'][(key, layer)] - first['both'][(key, layer)]:>+9.3f}" for layer in layers), file=out)
    print(file=out)

    print("Wire by region, m (columns split at the inner SRAM edges, bands at the SRAM rows)", file=out)
    print(f"{'Region':<32} {'A (m)':>8} {'B (m)':>8} {'B-A (m)':>8}", file=out)
    for region in REGIONS:
        for band in BANDS:
            values = [first["region"][(region, band)], second["region"][(region, band)]]
            print(f"{region + ', ' + band:<32} {values[0]:>8.3f} {values[1]:>8.3f} {values[1] - values[0]:>+8.3f}",
                  file=out)
    print(file=out)

    print("Difference B-A by class and column, m", file=out)
    print(f"{'Class':<28} " + " ".join(f"{region:>14}" for region in REGIONS), file=out)
    for key, title in CLASSES:
        print(f"{title:<28} " + " ".join(
            f"{second['class region'][(key, region)] - first['class region'][(key, region)]:>+14.3f}"
            for region in REGIONS), file=out)


def layer_order(layer):
    match = re.match(r"^Metal(\d+)$", layer)
    if match:
        return (0, int(match.group(1)), layer)
    return (1, 0, layer)


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Routed wire length by net class, layer and region of two DEFs")
    parser.add_argument("defs", nargs=2, metavar="DEF", help="routed layouts, A then B")
    parser.add_argument("--lef", action="append", help="cell and SRAM LEFs (default: the kit's)")
    args = parser.parse_args()
    try:
        directions, sizes = read_lefs(args.lef or [os.path.join(platform, "lef", name) for name in KIT_LEFS])
        results = [measure(path, directions, sizes) for path in args.defs]
    except (WireError, OSError, ValueError, IndexError) as error:
        print(f"wire_classes: {error}", file=sys.stderr)
        return 1
    report(results, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
