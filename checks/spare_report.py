#!/usr/bin/env python3
# ============================================================================
# spare_report.py    Spare cells of a layout, free and used
# ============================================================================
"""Report the spare cells of a layout and whether each is free or used.

Spare cells are named spare_<place>_<cluster>_<slot> and their tie cells
spare_<place>_<cluster>_tie<k>, where the place is damping, rom, csr or
spread. A tie net is a net driven by a spare tie cell. Pin directions come
from the cell LEF. A spare gate is free when every input is on a tie net
and no output drives a net, and used when every input is on another net
and an output drives one. A spare flop is free when D is on a tie net and
used when D is on another net. Cells that are not spares, whose every input
is on a tie net and whose outputs drive nothing, are listed as other unused
cells.

The report also gives, for every unit of the design, the Manhattan distance
from the unit's cells to the nearest free spare of each spare type, as the
median and the largest over the cells. A named cell takes its unit from the
first level of its instance name, or the first two inside u_fit_engine.
Every other logic cell takes the unit that most of its signal nets lead to,
one vote per net shared among the net's cells that already have a unit,
round by round until no cell changes, and a tied vote goes to the unit of
the nearest such cell. Clock and tie nets carry no vote, and cells that
drive a clock net belong to the clock tree and to no unit.

The check fails when

* the DEF has no spare cell, or a COMPONENTS or NETS statement is not read,
* a spare gate is neither free nor used,
* a spare flop has D open, CLK off a clock net, RESET_B open, or SCD or
  SCE open or tied (so not in the scan chain),
* a tie net has more loads than the fanout limit, or another driver,
* a spare of the damping place lies outside the damping region,
* no cell carries a unit name.
"""

import argparse
import bisect
import json
import math
import os
import re
import statistics
import sys

PLACES = ("damping", "band", "rom", "csr", "spread")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SPARE = re.compile(r"spare_(damping|band|rom|csr|spread)_(\d+)_(\d+)")
TIE = re.compile(r"spare_(damping|band|rom|csr|spread)_(\d+)_tie(\d+)")
REGION = "damping"
TIE_FANOUT = 8
SPREAD_PITCH = 150.0
UNIT_ORDER = ("u_frontend", "g_multiplier", "g_lane", "g_accumulator", "u_fit_engine",
              "u_result_fifo", "u_csr", "u_apb_bridge")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTEHALO",
                      "PROPERTY", "MASKSHIFT", "GENERATE", "FOREIGN"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT",
                "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN",
                "ESTCAP", "ORIGINAL", "FREQUENCY", "PROPERTY", "SHAPE", "MASK"}

PIN_GROUP = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"\s\+\s")
NET_KEYWORD = re.compile(r"(?:^|\s)\+\s+(\S+)")
ROUTING_LINE = re.compile(r"\n[ \t]*(?!\+|NEW\b)\S")

# Property definitions also start with MACRO, so a block must open on a
# line of its own
LEF_MACRO = re.compile(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
LEF_PIN = re.compile(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)


def default_lef():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as err:
            raise DefError(f"{path}: {err}")
        for macro in LEF_MACRO.finditer(text):
            pins = {}
            for pin in LEF_PIN.finditer(macro.group(2)):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[macro.group(1)] = pins
    if not masters:
        raise DefError(f"no MACRO in {', '.join(paths)}")
    return masters


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as err:
            raise DefError(f"{path}: {err}")
        for macro in LEF_MACRO.finditer(text):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def find_section(text, keyword):
    return re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)


def statements(text, section, keyword):
    body = section.group(2)
    start = section.start(2)
    end = 0
    for item in re.finditer(r"[^;]*;", body):
        end = item.end()
        yield start + item.start(), item.group(0)[:-1]
    if body[end:].strip():
        raise DefError(f"line {line_of(text, start + end)}: unparsed {keyword} text "
                       f"{body[end:].strip()[:60]!r}")


def parse_component(statement):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        return None
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            return None
        keyword = tokens[index + 1]
        if keyword in PLACEMENTS:
            fields = tokens[index + 2:index + 7]
            if len(fields) != 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                return None
            try:
                place = (int(fields[1]), int(fields[2]), fields[4])
            except ValueError:
                return None
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in COMPONENT_KEYWORDS:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            return None
    return name, master, place


def parse_net(statement):
    end = HEADER_END.search(statement)
    header = statement[:end.start()] if end else statement
    attributes = statement[end.start():] if end else ""
    head = re.match(r"\s*-\s+(\S+)", header)
    if not head:
        return None
    pins_text = header[head.end():]
    if PIN_GROUP.sub("", pins_text).strip():
        return None
    if any(keyword not in NET_KEYWORDS for keyword in NET_KEYWORD.findall(attributes)):
        return None
    if ROUTING_LINE.search(attributes):
        return None
    use = re.search(r"\+\s+USE\s+(\w+)", attributes)
    return head.group(1), PIN_GROUP.findall(pins_text), use.group(1) if use else "SIGNAL"


class Design:
    def __init__(self, text):
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise DefError("no UNITS DISTANCE MICRONS statement")
        self.units = int(units.group(1))
        self.die = None
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if die:
            self.die = tuple(int(value) / self.units for value in die.groups())
        self.regions = self.read_regions(text)
        self.components = self.read_components(text)

    def read_regions(self, text):
        regions = {}
        section = find_section(text, "REGIONS")
        if section:
            for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)",
                                     section.group(2)):
                numbers = [int(value) / self.units for value in re.findall(r"-?\d+", match.group(2))]
                regions[match.group(1)] = [tuple(numbers[k:k + 4]) for k in range(0, len(numbers), 4)]
        return regions

    def read_components(self, text):
        section = find_section(text, "COMPONENTS")
        if not section:
            raise DefError("no COMPONENTS section")
        components = {}
        for offset, statement in statements(text, section, "COMPONENTS"):
            parsed = parse_component(statement)
            if parsed is None:
                raise DefError(f"line {line_of(text, offset)}: unparsed COMPONENTS statement "
                               f"{statement.strip()[:80]!r}")
            name, master, place = parsed
            if place is not None:
                place = (place[0] / self.units, place[1] / self.units, place[2])
            components[name] = (master, place)
        if len(components) != int(section.group(1)):
            raise DefError(f"{len(components)} components read, {section.group(1)} declared")
        return components

    def read_nets(self, text):
        section = find_section(text, "NETS")
        if not section:
            raise DefError("no NETS section")
        self.net_pins = {}
        self.pin_net = {}
        self.clock_nets = set()
        for offset, statement in statements(text, section, "NETS"):
            parsed = parse_net(statement)
            if parsed is None:
                raise DefError(f"line {line_of(text, offset)}: unparsed NETS statement "
                               f"{statement.strip()[:80]!r}")
            name, pins, use = parsed
            self.net_pins[name] = pins
            for pin in pins:
                self.pin_net[pin] = name
            if use == "CLOCK":
                self.clock_nets.add(name)
        if len(self.net_pins) != int(section.group(1)):
            raise DefError(f"{len(self.net_pins)} nets read, {section.group(1)} declared")

    def net_of(self, instance, pin):
        net = self.pin_net.get((instance, pin))
        if net is None or len(self.net_pins[net]) < 2:
            return None
        return net


def read_design(path, with_nets=True):
    try:
        text = open(path).read()
    except OSError as err:
        raise DefError(f"{path}: {err}")
    design = Design(text)
    if with_nets:
        design.read_nets(text)
    return design


def spare_cells(design):
    spares = []
    ties = []
    for name, (master, place) in design.components.items():
        for pattern, group in ((SPARE, spares), (TIE, ties)):
            match = pattern.fullmatch(name)
            if match:
                group.append({"name": name, "type": master, "place": match.group(1),
                              "cluster": int(match.group(2)), "slot": int(match.group(3)),
                              "location": place})
    order = {place: index for index, place in enumerate(PLACES)}
    for group in (spares, ties):
        group.sort(key=lambda cell: (order[cell["place"]], cell["cluster"], cell["slot"]))
    return spares, ties


def inside(regions, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in regions)


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

def analyse(design, masters, tie_fanout):
    faults = []
    spares, ties = spare_cells(design)
    if not spares:
        faults.append("no spare cell in the DEF")

    def pins_of(name, master):
        if master not in masters:
            faults.append(f"{name}: no LEF macro {master}")
            return None
        return masters[master]

    # Tie nets and their loads
    tie_nets = {}
    for tie in ties:
        tie["loads"] = 0
        for pin, direction in (pins_of(tie["name"], tie["type"]) or {}).items():
            if direction != "OUTPUT":
                continue
            net = design.net_of(tie["name"], pin)
            if net is None:
                continue
            tie_nets[net] = tie["name"]
            loads = [entry for entry in design.net_pins[net] if entry != (tie["name"], pin)]
            tie["loads"] += len(loads)
            if len(loads) > tie_fanout:
                faults.append(f"tie net {net} drives {len(loads)} loads, more than {tie_fanout}")
            for instance, load_pin in loads:
                if instance == "PIN":
                    continue
                load_master = design.components.get(instance, ("", None))[0]
                if masters.get(load_master, {}).get(load_pin) == "OUTPUT":
                    faults.append(f"tie net {net} is also driven by {instance} {load_pin}")

    # Spares, free or used
    region = design.regions.get(REGION)
    for spare in spares:
        name = spare["name"]
        spare["state"] = "unclear"
        if spare["location"] is None:
            faults.append(f"{name}: not placed")
        elif spare["place"] == REGION:
            if region is None:
                faults.append(f"{name}: the DEF has no {REGION} region")
            elif not inside(region, spare["location"][0], spare["location"][1]):
                faults.append(f"{name}: outside the {REGION} region")
        pins = pins_of(name, spare["type"])
        if pins is None:
            continue
        inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        outputs = sorted(pin for pin, direction in pins.items() if direction == "OUTPUT")
        nets = {pin: design.net_of(name, pin) for pin in inputs}
        tied = [pin for pin in inputs if nets[pin] in tie_nets]
        open_inputs = [pin for pin in inputs if nets[pin] is None]
        driving = [pin for pin in outputs if design.net_of(name, pin) is not None]

        if "CLK" in inputs and "D" in inputs:
            if nets["D"] is None:
                faults.append(f"{name}: D is open")
            else:
                spare["state"] = "free" if nets["D"] in tie_nets else "used"
            if nets["CLK"] not in design.clock_nets:
                faults.append(f"{name}: CLK is not on a clock net")
            if "RESET_B" in nets and nets["RESET_B"] is None:
                faults.append(f"{name}: RESET_B is open")
            for pin in ("SCD", "SCE"):
                if pin in nets and (nets[pin] is None or nets[pin] in tie_nets):
                    faults.append(f"{name}: not in the scan chain, {pin} is "
                                  f"{'open' if nets[pin] is None else 'tied'}")
            continue

        if not driving and len(tied) == len(inputs):
            spare["state"] = "free"
        elif driving and not tied and not open_inputs:
            spare["state"] = "used"
        elif driving and INVERTER.match(spare["type"]) and len(tied) == len(inputs) == 1:
            # An inverter whose input stays tied low drives a constant 1.
            spare["state"] = "used"
        else:
            faults.append(f"{name}: neither free nor used, {len(tied)} of {len(inputs)} inputs tied, "
                          f"{len(open_inputs)} open, output {'connected' if driving else 'open'}")

    # Other cells left on tie nets
    known = {cell["name"] for cell in spares + ties}
    candidates = set()
    for net in tie_nets:
        for instance, _ in design.net_pins[net]:
            if instance != "PIN" and instance not in known:
                candidates.add(instance)
    unused = []
    for name in sorted(candidates):
        master, place = design.components.get(name, (None, None))
        if master is None:
            faults.append(f"tie net pin on {name}, which is not a component")
            continue
        pins = pins_of(name, master)
        if pins is None:
            continue
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if inputs and all(design.net_of(name, pin) in tie_nets for pin in inputs) \
                and all(design.net_of(name, pin) is None for pin in outputs):
            unused.append({"name": name, "type": master, "location": place})

    return spares, ties, unused, faults


# ----------------------------------------------------------------------------
# Units and their distance to free spares
# ----------------------------------------------------------------------------

def unit_of(name):
    path = name.replace("\\", "").split(".")
    if len(path) < 2 or not path[0].startswith(("u_", "g_")):
        return None
    if path[0] == "u_fit_engine" and len(path) > 2 and path[1].startswith("u_"):
        return ".".join(path[:2])
    return path[0]


def unit_key(unit):
    top = re.match(r"[^.\[]+", unit).group(0)
    rank = UNIT_ORDER.index(top) if top in UNIT_ORDER else len(UNIT_ORDER)
    return rank, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)]


def centre(sizes, master, location):
    width, height = sizes.get(master, (0.0, 0.0))
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return location[0] + width / 2, location[1] + height / 2


def assign_units(design, masters, spares, ties):
    spare_names = {cell["name"] for cell in spares + ties}
    tie_nets = set()
    for tie in ties:
        for pin, direction in masters.get(tie["type"], {}).items():
            net = design.net_of(tie["name"], pin)
            if direction == "OUTPUT" and net is not None:
                tie_nets.add(net)

    # Logic cells, named or not
    units = {}
    unnamed = set()
    clock_cells = 0
    for name, (master, place) in design.components.items():
        if name in spare_names or place is None or not masters.get(master):
            continue
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit
        elif any(direction == "OUTPUT" and design.net_of(name, pin) in design.clock_nets
                 for pin, direction in masters[master].items()):
            clock_cells += 1
        else:
            unnamed.add(name)
    named = len(units)

    members = {}
    for net, pins in design.net_pins.items():
        if net in design.clock_nets or net in tie_nets:
            continue
        cells = {instance for instance, _ in pins if instance in units or instance in unnamed}
        if len(cells) > 1:
            for cell in cells:
                members.setdefault(cell, []).append(cells)

    # Each round sees only the units of the rounds before it, so that a
    # cell is decided by its nearest named neighbours. A tied vote goes to
    # the unit of the nearest neighbour in the placement.
    def spacing(one, other):
        first, second = design.components[one][1], design.components[other][1]
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    while True:
        found = {}
        for name in unnamed:
            votes = {}
            near = {}
            for cells in members.get(name, ()):
                known = [cell for cell in cells if cell in units]
                for cell in known:
                    unit = units[cell]
                    votes[unit] = votes.get(unit, 0.0) + 1.0 / len(known)
                    near[unit] = min(near.get(unit, math.inf), spacing(name, cell))
            if votes:
                found[name] = min(votes, key=lambda unit: (-round(votes[unit], 6), near[unit], unit_key(unit)))
        if not found:
            break
        units.update(found)
        unnamed -= set(found)
    return units, {"named": named, "assigned": len(units) - named, "without": len(unnamed),
                   "clock": clock_cells}


def nearest(points, x, y):
    # Points are sorted by x, so each side stops once x alone is farther
    # than the best so far.
    start = bisect.bisect_left(points, (x, y))
    best = math.inf
    for step, stop in ((1, len(points)), (-1, -1)):
        index = start if step == 1 else start - 1
        while index != stop and abs(points[index][0] - x) < best:
            best = min(best, abs(points[index][0] - x) + abs(points[index][1] - y))
            index += step
    return best


def unit_distances(design, sizes, spares, units, pitch):
    types = sorted({spare["type"] for spare in spares})
    free = {cell_type: [] for cell_type in types}
    for spare in spares:
        if spare["state"] == "free":
            free[spare["type"]].append(centre(sizes, spare["type"], spare["location"]))
    for points in free.values():
        points.sort()

    places = {}
    for name, unit in units.items():
        master, location = design.components[name]
        places.setdefault(unit, []).append(centre(sizes, master, location))

    table = []
    for unit in sorted(places, key=unit_key):
        row = {"unit": unit, "cells": len(places[unit]),
               "named": sum(1 for name, owner in units.items() if owner == unit and unit_of(name)),
               "median": {}, "largest": {}, "beyond": {}}
        for cell_type in types:
            distances = [nearest(free[cell_type], x, y) for x, y in places[unit]]
            row["median"][cell_type] = statistics.median(distances)
            row["largest"][cell_type] = max(distances)
            row["beyond"][cell_type] = sum(1 for distance in distances if distance > pitch)
        table.append(row)
    return types, table


def count_table(spares, state):
    table = {}
    for spare in spares:
        if spare["state"] != state:
            continue
        row = table.setdefault(spare["type"], {place: 0 for place in PLACES + ("total",)})
        row[spare["place"]] += 1
        row["total"] += 1
    return dict(sorted(table.items()))


def summary(spares, ties, unused):
    states = [spare["state"] for spare in spares]
    return {"spares": len(spares), "tie_cells": len(ties), "free": states.count("free"),
            "used": states.count("used"), "unclear": states.count("unclear"), "other_unused": len(unused)}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def location_text(location):
    if location is None:
        return f"{'-':>10s} {'-':>10s}"
    return f"{location[0]:10.2f} {location[1]:10.2f}"


def write_table(lines, table):
    columns = PLACES + ("total",)
    lines.append(f"{'type':24s}" + "".join(f"{column:>9s}" for column in columns))
    totals = {column: 0 for column in columns}
    for cell_type, row in table.items():
        lines.append(f"{cell_type:24s}" + "".join(f"{row[column]:9d}" for column in columns))
        for column in columns:
            totals[column] += row[column]
    lines.append(f"{'total':24s}" + "".join(f"{totals[column]:9d}" for column in columns))


def short_type(cell_type):
    return cell_type.replace("sg13g2_", "")


def write_matrix(lines, types, table, value):
    widths = [max(len(short_type(cell_type)) + 2, 8) for cell_type in types]
    lines.append(f"{'unit':26s}" + "".join(f"{short_type(cell_type):>{width}s}"
                                            for cell_type, width in zip(types, widths)))
    for row in table:
        lines.append(f"{row['unit']:26s}" + "".join(f"{value(row, cell_type):>{width}s}"
                                                    for cell_type, width in zip(types, widths)))


def distance_text(distance):
    return "-" if math.isinf(distance) else f"{distance:.0f}"


def write_units(lines, section, pitch):
    types, table, tally = section
    lines += ["", "5. Distance from units to free spares", ""]
    lines.append(f"{'unit':26s} {'cells':>7s} {'named':>7s}")
    for row in table:
        lines.append(f"{row['unit']:26s} {row['cells']:7d} {row['named']:7d}")
    lines.append(f"{'no unit':26s} {tally['without']:7d}")
    lines.append(f"{'clock tree, left out':26s} {tally['clock']:7d}")

    lines += ["", "Median distance to the nearest free spare (um)", ""]
    write_matrix(lines, types, table, lambda row, cell_type: distance_text(row["median"][cell_type]))
    lines += ["", "Largest distance to the nearest free spare (um)", ""]
    write_matrix(lines, types, table, lambda row, cell_type: distance_text(row["largest"][cell_type]))
    lines += ["", f"Cells farther than {pitch:.0f} um from a free spare (%)", ""]
    write_matrix(lines, types, table,
                 lambda row, cell_type: f"{100.0 * row['beyond'][cell_type] / row['cells']:.0f}")

    for title, key in (("median", "median"), ("largest distance", "largest")):
        lines += ["", f"Units whose {title} lies farther than {pitch:.0f} um", ""]
        listed = beyond_pitch(types, table, key, pitch)
        for unit, far_types in listed.items():
            names = "every type" if len(far_types) == len(types) else " ".join(map(short_type, far_types))
            lines.append(f"{unit:26s} {names}")
        if not listed:
            lines.append("none")


def beyond_pitch(types, table, key, pitch):
    listed = {}
    for row in table:
        far_types = [cell_type for cell_type in types if row[key][cell_type] > pitch]
        if far_types:
            listed[row["unit"]] = far_types
    return listed


def report(def_path, spares, ties, unused, faults, counts, units=None, pitch=SPREAD_PITCH):
    lines = [f"# Generated by checks/spare_report.py from {def_path}",
             "#",
             "# Section 5: a named cell's unit is the first level of its instance name,",
             "# or the first two inside u_fit_engine (u_fit_engine alone holds the",
             "# engine's own cells). Every other logic cell takes the unit that most of",
             "# its signal nets lead to, each net giving one vote shared among its cells",
             "# with a unit, round by round, and a tie goes to the nearest such cell.",
             "# Clock and tie nets give no vote, and cells driving a clock net are left",
             "# out. Distances are Manhattan, between cell centres, to the free spares",
             "# of every place.",
             ""]

    lines += ["1. Spare cells", ""]
    lines.append(f"{'name':28s} {'type':24s} {'x_um':>10s} {'y_um':>10s} {'place':8s} state")
    for spare in spares:
        lines.append(f"{spare['name']:28s} {spare['type']:24s} {location_text(spare['location'])} "
                     f"{spare['place']:8s} {spare['state']}")
    lines += ["", "Tie cells", ""]
    lines.append(f"{'name':28s} {'type':24s} {'x_um':>10s} {'y_um':>10s} {'place':8s} loads")
    for tie in ties:
        lines.append(f"{tie['name']:28s} {tie['type']:24s} {location_text(tie['location'])} "
                     f"{tie['place']:8s} {tie['loads']:5d}")

    lines += ["", "2. Free spares by type and place", ""]
    write_table(lines, count_table(spares, "free"))
    lines += ["", "3. Used spares by type and place", ""]
    write_table(lines, count_table(spares, "used"))

    lines += ["", "4. Other unused cells", ""]
    if unused:
        lines.append(f"{'name':40s} {'type':24s} {'x_um':>10s} {'y_um':>10s}")
        for cell in unused:
            lines.append(f"{cell['name'].replace(chr(92), ''):40s} {cell['type']:24s} "
                         f"{location_text(cell['location'])}")
        lines.append("")
        by_type = {}
        for cell in unused:
            by_type[cell["type"]] = by_type.get(cell["type"], 0) + 1
        for cell_type, number in sorted(by_type.items()):
            lines.append(f"{cell_type:24s} {number:9d}")
    else:
        lines.append("none")

    if units is not None:
        write_units(lines, units, pitch)

    if faults:
        lines += ["", "6. Faults", ""]
        lines += faults

    lines += ["", summary_line(counts)]
    return "\n".join(lines) + "\n"


def summary_line(counts):
    line = (f"Summary: {counts['spares']} spares, {counts['tie_cells']} tie cells, "
            f"{counts['free']} free, {counts['used']} used")
    if counts["unclear"]:
        line += f", {counts['unclear']} neither"
    return line + f", {counts['other_unused']} other unused cells"


def json_distance(distance):
    return None if math.isinf(distance) else round(distance, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", action="append", help="cell LEF, more than once if needed")
    parser.add_argument("--out", help="report file, else standard output")
    parser.add_argument("--json", help="file for the counts as JSON")
    parser.add_argument("--tie-fanout", type=int, default=TIE_FANOUT, help="most loads on one tie net")
    parser.add_argument("--pitch", type=float, default=SPREAD_PITCH,
                        help="distance in um beyond which a unit is listed")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or [default_lef()])
        sizes = read_sizes(args.lef or [default_lef()])
        design = read_design(args.def_file)
    except DefError as err:
        print(f"FAIL {args.def_file}: {err}")
        return 1
    spares, ties, unused, faults = analyse(design, masters, args.tie_fanout)
    counts = summary(spares, ties, unused)

    units, tally = assign_units(design, masters, spares, ties)
    if not tally["named"]:
        faults.append("no cell carries a unit name, so no unit distance is given")
    types, table = unit_distances(design, sizes, spares, units, args.pitch)

    text = report(args.def_file, spares, ties, unused, faults, counts, (types, table, tally), args.pitch)
    if args.out:
        with open(args.out, "w") as channel:
            channel.write(text)
    else:
        sys.stdout.write(text)
    if args.json:
        data = dict(counts, definition=args.def_file, faults=len(faults),
                    tie_loads_most=max((tie["loads"] for tie in ties), default=0),
                    free_by_type=count_table(spares, "free"), used_by_type=count_table(spares, "used"),
                    other_unused_by_type={})
        for cell in unused:
            data["other_unused_by_type"][cell["type"]] = data["other_unused_by_type"].get(cell["type"], 0) + 1
        data["unit_pitch_um"] = args.pitch
        data["unit_cells"] = tally
        data["units"] = {row["unit"]: {
            "cells": row["cells"], "named": row["named"], "beyond_pitch": row["beyond"],
            "median_um": {cell_type: json_distance(value) for cell_type, value in row["median"].items()},
            "largest_um": {cell_type: json_distance(value) for cell_type, value in row["largest"].items()}}
            for row in table}
        data["units_median_beyond_pitch"] = beyond_pitch(types, table, "median", args.pitch)
        data["units_largest_beyond_pitch"] = beyond_pitch(types, table, "largest", args.pitch)
        with open(args.json, "w") as channel:
            json.dump(data, channel, indent=2, sort_keys=True)
            channel.write("\n")

    if args.out:
        print(summary_line(counts))
        far = [unit for unit, far_types in beyond_pitch(types, table, "median", args.pitch).items()
               if len(far_types) == len(types)]
        print(f"Units whose median lies farther than {args.pitch:.0f} um from a free spare of every type: "
              f"{len(far)} of {len(table)}{': ' + ' '.join(far) if far else ''}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more")
    if faults:
        print(f"FAIL {len(faults)} faults")
        return 1
    print("PASS every spare is free or used, and every tie net is within its fanout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
