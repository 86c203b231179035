#!/usr/bin/env python3
# ============================================================================
# spare_change.py    Functional change as logic for the spare cells
# ============================================================================
"""Cut the logic that a functional change adds out of a netlist.

extract  writes the added combinational cells of each region as a module of
         plain assignments, with the nets that cross its edge as ports, so
         that synthesis can map it again onto the spare cell types alone.
count    counts the cells of the mapped modules by type and region.
"""

import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    instances = {}
    with open(path) as channel:
        text = channel.read()
    for match in INSTANCE.finditer(text):
        pins = {pin: unescape(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        instances[unescape(match.group(2))] = {"master": match.group(1), "pins": pins}
    if not instances:
        sys.exit(f"{path}: no cell instances read")
    return instances


def read_functions(path):
    """Output pin and Boolean function of each combinational cell."""
    with open(path) as channel:
        text = channel.read()
    functions = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
            continue
        found = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body)
        if len(found) == 1 and "int_" not in found[0][1]:
            functions[name] = found[0]
    if not functions:
        sys.exit(f"{path}: no cell functions read")
    return functions


def verilog_expression(function, pins):
    """Liberty function to a Verilog expression over the given nets."""
    def replace(match):
        word = match.group(0)
        if word in ("0", "1"):
            return "1'b" + word
        if word not in pins:
            raise KeyError(word)
        return escape(pins[word]).rstrip() + " "
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|\b[01]\b", replace, function)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def read_places(path):
    """Cell origins and regions of a DEF, in microns."""
    with open(path) as channel:
        text = channel.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    return places, regions


def read_layout(path):
    """Components with master and place, and the pins of each net, of a DEF."""
    with open(path) as channel:
        text = channel.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        name = match.group(1)
        components[name] = {"master": match.group(2),
                            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None}
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        ports[name] = {"direction": direction.group(1) if direction else None,
                       "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name, _, rest = entry.partition(" ")
        pins = re.split(r"\s\+\s|;", rest, maxsplit=1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", pins)
    if not components or not nets:
        sys.exit(f"{path}: no components or nets read")
    return components, ports, nets, units


def read_diff(path):
    """Cells added and removed, and pins moved, by a change."""
    added = {}
    removed = {}
    changed = []
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "added" and len(fields) == 5:
                added[fields[1]] = {"master": fields[2], "place": (float(fields[3]), float(fields[4])), "pins": {}}
            elif fields[0] == "pin" and len(fields) == 4:
                if fields[1] not in added:
                    sys.exit(f"{path}: pin of a cell with no added line: {line.rstrip()}")
                if fields[3] != "-":
                    added[fields[1]]["pins"][fields[2]] = fields[3]
            elif fields[0] == "removed" and len(fields) == 3:
                removed[fields[1]] = fields[2]
            elif fields[0] == "changed" and len(fields) == 5:
                changed.append(tuple(fields[1:]))
            else:
                sys.exit(f"{path}: unread line: {line.rstrip()}")
    return added, removed, changed


def classify(places, regions, anchors, instances, names):
    """Region of each cell: inside a DEF region, else the nearest anchor."""
    anchor_places = {}
    for label, pattern in anchors:
        found = [places[name] for name in places if re.fullmatch(pattern, name)]
        if not found:
            sys.exit(f"anchor {label}: no placed cell matches {pattern}")
        anchor_places[label] = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
    result = {}
    for name in names:
        if name not in places:
            sys.exit(f"{name} has no place in the DEF")
        x, y = places[name]
        label = None
        for region, (lx, ly, ux, uy) in regions.items():
            if lx <= x < ux and ly <= y < uy:
                label = region
        if label is None:
            label = min(anchor_places, key=lambda key: (anchor_places[key][0] - x) ** 2 + (anchor_places[key][1] - y) ** 2)
        result[name] = label
    return result


# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

def write_modules(instances, drivers, loads, cells, functions, out, source):
    """Added logic of each region as a module of assignments."""
    sequential = sorted(name for name in cells if instances[name]["master"] not in functions)
    logic = {name: label for name, label in cells.items() if name not in sequential}
    modules = {}
    for label in sorted(set(logic.values())):
        members = {name for name, value in logic.items() if value == label}
        assigns = []
        inputs = set()
        outputs = set()
        constants = {}
        for name in sorted(members):
            cell = instances[name]
            pin, function = functions[cell["master"]]
            if function in ("0", "1"):
                net = cell["pins"][pin]
                constants[net] = function
                if any(load not in members for load in loads.get(net, [])):
                    outputs.add(net)
                continue
            output = cell["pins"][pin]
            for word in set(re.findall(r"[A-Za-z_]\w*", function)):
                net = cell["pins"].get(word)
                if net is None:
                    sys.exit(f"{name}: pin {word} is not connected")
                if drivers.get(net) not in members:
                    inputs.add(net)
            assigns.append((output, function, cell["pins"]))
            if any(load not in members for load in loads.get(output, [])) or not loads.get(output):
                outputs.add(output)
        inputs -= set(constants)
        ports = sorted(inputs - outputs) + sorted(outputs)
        module = f"change_{label}"
        path = os.path.join(out, module + ".v")
        port_names = {net: f"p{index}" for index, net in enumerate(ports)}
        local = {}
        for output, _, _ in assigns:
            if output not in port_names:
                local[output] = f"n{len(local)}"
        for net in constants:
            if net not in port_names:
                local.setdefault(net, f"n{len(local)}")
        names = dict(port_names)
        names.update(local)
        with open(path, "w") as channel:
            channel.write(f"// Generated by flow/spare_change.py from {source}\n")
            channel.write(f"module {module} (\n")
            channel.write(",\n".join(f"  {'output' if net in outputs else 'input'} wire {port_names[net]}"
                                     for net in ports))
            channel.write("\n);\n")
            for net in sorted(local, key=lambda key: int(local[key][1:])):
                channel.write(f"  wire {local[net]};\n")
            for net, value in sorted(constants.items()):
                channel.write(f"  assign {names[net]} = 1'b{value};\n")
            for output, function, pins in assigns:
                renamed = {pin: names[net] for pin, net in pins.items() if net in names}
                channel.write(f"  assign {names[output]} = {verilog_expression(function, renamed).strip()};\n")
            channel.write("endmodule\n")
        modules[label] = {"module": module, "file": path, "cells": len(members),
                          "ports": {port_names[net]: net for net in ports},
                          "outputs": sorted(port_names[net] for net in outputs)}
    with open(os.path.join(out, "change.json"), "w") as channel:
        json.dump({"modules": modules, "sequential": {name: {"master": instances[name]["master"],
                                                              "region": cells[name],
                                                              "pins": instances[name]["pins"]}
                                                       for name in sequential}}, channel, indent=1, sort_keys=True)
    for label, module in modules.items():
        print(f"{module['module']}: {module['cells']} cells, {len(module['ports'])} ports")
    print(f"sequential cells: {len(sequential)}")


def connectivity(instances):
    drivers = {}
    loads = {}
    for name, cell in instances.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return drivers, loads


def extract(args):
    instances = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    with open(args.added) as channel:
        added = json.load(channel)
    for name in added["cells"]:
        if name not in instances:
            sys.exit(f"added cell {name} is not in {args.netlist}")
    drivers, loads = connectivity(instances)
    write_modules(instances, drivers, loads, added["cells"], functions, args.out, os.path.basename(args.netlist))


def after_change(components, nets, added, removed, changed, keep):
    """Every cell's pins after a change, spares out but those in keep."""
    pins = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            pins.setdefault(inst, {})[pin] = net
    instances = {}
    for name, component in components.items():
        if name in removed or (name.startswith("spare_") and name not in keep):
            continue
        instances[name] = {"master": component["master"], "pins": dict(pins.get(name, {}))}
    for inst, pin, old, new in changed:
        if inst not in instances:
            sys.exit(f"changed pin {inst}/{pin} of a cell that the layout lacks")
        if instances[inst]["pins"].get(pin, "-") != old:
            sys.exit(f"changed pin {inst}/{pin}: the layout has {instances[inst]['pins'].get(pin, '-')}, not {old}")
        if new == "-":
            instances[inst]["pins"].pop(pin, None)
        else:
            instances[inst]["pins"][pin] = new
    for name, cell in added.items():
        instances[name] = {"master": cell["master"], "pins": dict(cell["pins"])}
    return instances


def extract_diff(args):
    functions = read_functions(args.liberty)
    components, ports, nets, _ = read_layout(args.def_file)
    added, removed, changed = read_diff(args.diff)
    instances = after_change(components, nets, added, removed, changed, {args.spare_flop})
    drivers, loads = connectivity(instances)
    _, regions = read_places(args.def_file)
    places = {name: component["place"] for name, component in components.items() if component["place"]}
    places.update({name: cell["place"] for name, cell in added.items()})
    anchors = [tuple(item.split("=", 1)) for item in args.anchor]
    labels = classify(places, regions, anchors, None, sorted(added))
    write_modules(instances, drivers, loads, labels, functions, args.out, os.path.basename(args.diff))
    with open(os.path.join(args.out, "places.json"), "w") as channel:
        json.dump({name: {"place": added[name]["place"], "region": labels[name]} for name in added},
                  channel, indent=1, sort_keys=True)


# ----------------------------------------------------------------------------
# Added cells of a finished change, by region
# ----------------------------------------------------------------------------

def added_from_layout(args):
    cells = []
    with open(args.changes) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) >= 3 and fields[0] in ("added", "resized"):
                cells.append(fields[1])
    if not cells:
        sys.exit(f"{args.changes}: no added cells")
    places, regions = read_places(args.def_file)
    anchors = [tuple(item.split("=", 1)) for item in args.anchor]
    labels = classify(places, regions, anchors, None, cells)
    with open(args.out, "w") as channel:
        json.dump({"cells": labels}, channel, indent=1, sort_keys=True)
    counts = {}
    for label in labels.values():
        counts[label] = counts.get(label, 0) + 1
    print(" ".join(f"{label} {count}" for label, count in sorted(counts.items())))


# ----------------------------------------------------------------------------
# Counts of the mapped change
# ----------------------------------------------------------------------------

def count(args):
    table = {}
    for item in args.mapped:
        label, path = item.split("=", 1)
        for cell in read_netlist(path).values():
            table.setdefault(label, {})
            table[label][cell["master"]] = table[label].get(cell["master"], 0) + 1
    with open(args.change) as channel:
        change = json.load(channel)
    for name, cell in change["sequential"].items():
        table.setdefault(cell["region"], {})
        table[cell["region"]][cell["master"]] = table[cell["region"]].get(cell["master"], 0) + 1
    masters = sorted({master for counts in table.values() for master in counts})
    labels = sorted(table)
    print(f"{'type':20s}" + "".join(f"{label:>10s}" for label in labels) + f"{'total':>10s}")
    for master in masters:
        row = [table[label].get(master, 0) for label in labels]
        print(f"{master:20s}" + "".join(f"{value:10d}" for value in row) + f"{sum(row):10d}")
    totals = [sum(table[label].values()) for label in labels]
    print(f"{'total':20s}" + "".join(f"{value:10d}" for value in totals) + f"{sum(totals):10d}")
    if args.json:
        with open(args.json, "w") as channel:
            json.dump(table, channel, indent=1, sort_keys=True)


# ----------------------------------------------------------------------------
# Spare assignment
# ----------------------------------------------------------------------------

SCAN_PINS = {"SCD", "SCE"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
HELD_PINS = {"CLK", "RESET_B", "SCD", "SCE"}


def read_assigns(path):
    with open(path) as channel:
        text = channel.read()
    return {unescape(left): unescape(right) for left, right in
            re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M)}


def patch(args):
    components, ports, nets, _ = read_layout(args.def_file)
    added, removed, changed = read_diff(args.diff)
    with open(args.change) as channel:
        change = json.load(channel)
    with open(args.places) as channel:
        places = json.load(channel)
    hints = {name: tuple(item["place"]) for name, item in places.items()}
    regions = {name: item["region"] for name, item in places.items()}
    if change["sequential"]:
        sys.exit(f"sequential cells added: {sorted(change['sequential'])}; the new register must be a spare flop")
    if args.spare_flop not in components:
        sys.exit(f"no spare flop {args.spare_flop}")

    # Pins of the layout before the change
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    def place_of(inst):
        if inst == "PIN":
            return None
        return components[inst]["place"]

    # Spares and tie nets
    spares = {name: component for name, component in components.items()
              if name.startswith("spare_") and name != args.spare_flop and not re.search(r"_tie\d+$", name)}
    tie_nets = {}
    for net, members in nets.items():
        drivers = [inst for inst, pin in members if pin in ("L_LO", "L_HI") and inst.startswith("spare_")]
        if drivers:
            tie_nets[net] = {"value": 0 if any(pin == "L_LO" for _, pin in members) else 1,
                             "place": components[drivers[0]]["place"],
                             "loads": sum(1 for inst, pin in members if pin not in ("L_LO", "L_HI"))}
    free = {}
    for name, component in sorted(spares.items()):
        free.setdefault(component["master"], []).append(name)

    operations = []
    touched = set()
    def connect(inst, pin, net):
        old = pin_net.get((inst, pin))
        if old == net:
            return
        if old in tie_nets:
            tie_nets[old]["loads"] -= 1
        if net in tie_nets:
            tie_nets[net]["loads"] += 1
        if old is not None:
            touched.add(old)
        touched.add(net)
        pin_net[(inst, pin)] = net
        operations.append(("connect", inst, pin, net))
    def disconnect(inst, pin):
        old = pin_net.pop((inst, pin), None)
        if old is None:
            return
        if old in tie_nets:
            tie_nets[old]["loads"] -= 1
        touched.add(old)
        operations.append(("disconnect", inst, pin, old))

    # The spare flop keeps its clock, reset and scan nets and its output
    # net, which the scan chain reads; loads of its new output net join it.
    # Cells that serve the scan chains alone (hold buffers on the shift
    # paths, buffers of the scan outputs) keep their pins: the change's
    # netlist has no spare flops in its chains, so it moves them.
    loads_of = {}
    for (inst, pin), net in pin_net.items():
        if inst == "PIN" or not (pin in OUTPUT_PINS or pin.startswith("A_DOUT")):
            loads_of.setdefault(net, []).append((inst, pin))
    output_of = {}
    for (inst, pin), net in pin_net.items():
        if inst != "PIN" and pin in OUTPUT_PINS:
            output_of[inst] = net
    scan_only = set()
    growing = True
    while growing:
        growing = False
        for inst, net in output_of.items():
            if inst in scan_only or not BUFFER.match(components[inst]["master"]):
                continue
            sinks = loads_of.get(net, [])
            if sinks and all(pin == "SCD" or (load == "PIN" and pin.startswith("scan_out")) or load in scan_only
                             for load, pin in sinks):
                scan_only.add(inst)
                growing = True

    alias = {}
    skipped = []
    flop_changes = [item for item in changed if item[0] == args.spare_flop]
    for inst, pin, old, new in flop_changes:
        if pin == "Q" and new != "-":
            alias[new] = old
    # A tie net that the change gives a new driver (the spare flop's D net,
    # say) becomes a net of its own, since its tie cell still drives it.
    after = after_change(components, nets, added, removed, changed, {args.spare_flop})
    reused = {}
    for name, cell in added.items():
        for pin, net in cell["pins"].items():
            if net in tie_nets and pin in OUTPUT_PINS:
                reused[net] = f"spare_eco_{net}"
    for net, fresh in reused.items():
        alias[net] = fresh
    moved_off_ties = [(name, pin, net) for name, cell in after.items() if name not in added
                      for pin, net in cell["pins"].items() if net in reused]
    for inst, pin, old, new in changed:
        if inst == args.spare_flop and pin != "D":
            skipped.append((inst, pin))
            continue
        if pin in SCAN_PINS or inst in scan_only:
            skipped.append((inst, pin))
            continue
        if pin in HELD_PINS:
            sys.exit(f"the change moves {inst}/{pin} from {old} to {new}, a clock or reset pin")

    # Mapped cells and their nets
    mapped = []
    for item in args.mapped:
        label, path = item.split("=", 1)
        module = change["modules"][label]
        for port, net in read_assigns(path).items():
            source = module["ports"].get(net)
            target = module["ports"].get(port)
            if target is None or source is None:
                sys.exit(f"{path}: assign {port} = {net} is not between ports")
            alias[target] = alias.get(source, source)
        for name, cell in sorted(read_netlist(path).items()):
            pins = {}
            for pin, net in cell["pins"].items():
                pins[pin] = module["ports"].get(net, f"spare_eco_{label}_{net.strip('_')}")
            mapped.append({"label": label, "name": name, "master": cell["master"], "pins": pins})

    # Constants: tie-low loads join tie nets, and a constant 1 comes from a
    # spare inverter whose input stays tied low, since a spare cell with no
    # connection at all reads as a new cell once it is connected.
    ties = [cell for cell in mapped if cell["master"] == "sg13g2_tielo"]
    highs = [cell for cell in mapped if cell["master"] == "sg13g2_tiehi"]
    mapped = [cell for cell in mapped if cell["master"] not in ("sg13g2_tielo", "sg13g2_tiehi")]

    # Place of each mapped cell: the mean place of the pins of its nets
    fixed = {}
    for (inst, pin), net in pin_net.items():
        if inst == "PIN" or inst in removed or inst in added or \
                (inst.startswith("spare_") and inst != args.spare_flop):
            continue
        fixed.setdefault(net, []).append(components[inst]["place"])
    for inst, pin, old, new in changed:
        if pin not in HELD_PINS and inst in components:
            fixed.setdefault(alias.get(new, new), []).append(components[inst]["place"])
    for name, cell in added.items():
        for pin, net in cell["pins"].items():
            fixed.setdefault(alias.get(net, net), []).append(hints[name])
    centre = {}
    for label in change["modules"]:
        points = [hints[name] for name in hints if regions[name] == label]
        centre[label] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Each previous pass gives the slack at each spare that it used, and a
    # cell whose spare lay on a path within the margin weighs more, the
    # more so the worse its slack and the more passes found it there.
    slack = {}
    if len(args.slack) != len(args.previous):
        sys.exit("each --slack needs the --previous assignment of its pass")
    for slack_file, previous_file in zip(args.slack, args.previous):
        spare_slack = {}
        with open(slack_file) as channel:
            for line in channel:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    spare_slack[fields[0]] = float(fields[1])
        with open(previous_file) as channel:
            for line in channel:
                fields = line.split()
                if fields and not fields[0].startswith("#") and fields[3] in spare_slack:
                    slack.setdefault((fields[0], fields[1]), []).append(spare_slack[fields[3]])
    weight = {}
    for cell in mapped:
        weight[id(cell)] = 1.0 + sum(args.slack_weight * max(0.0, args.slack_margin - value)
                                     for value in slack.get((cell["label"], cell["name"]), []))
    print(f"cells weighted by the slack of a previous pass: {sum(1 for w in weight.values() if w > 1.0)}")

    targets = {id(cell): centre[cell["label"]] for cell in mapped}
    assigned = {}
    for round_index in range(4):
        positions = {}
        for cell in mapped:
            where = components[assigned[id(cell)]]["place"] if id(cell) in assigned else targets[id(cell)]
            for net in cell["pins"].values():
                positions.setdefault(alias.get(net, net), []).append(where)
        for cell in mapped:
            points = []
            for net in cell["pins"].values():
                net = alias.get(net, net)
                points += fixed.get(net, [])
                points += [point for point in positions.get(net, []) if round_index > 0]
            if points:
                targets[id(cell)] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        order = sorted(mapped, key=lambda cell: (-weight[id(cell)], args.order.index(cell["label"])
                                                 if cell["label"] in args.order else len(args.order),
                                                 cell["label"], cell["name"]))
        pool = {master: list(names) for master, names in free.items()}
        assigned = {}
        for cell in order:
            candidates = pool.get(cell["master"], [])
            if not candidates:
                sys.exit(f"no free spare {cell['master']} for {cell['label']} cell {cell['name']}")
            x, y = targets[id(cell)]
            best = min(candidates, key=lambda name: abs(components[name]["place"][0] - x) +
                       abs(components[name]["place"][1] - y))
            candidates.remove(best)
            assigned[id(cell)] = best

    # Pairs of cells of one type swap spares while that brings both nearer
    # to the mean place of their nets.
    def distance(cell, spare):
        x, y = targets[id(cell)]
        px, py = components[spare]["place"]
        return abs(px - x) + abs(py - y)
    by_type = {}
    for cell in mapped:
        by_type.setdefault(cell["master"], []).append(cell)
    for _ in range(3):
        swaps = 0
        for cells in by_type.values():
            for first in range(len(cells)):
                for second in range(first + 1, len(cells)):
                    a, b = cells[first], cells[second]
                    sa, sb = assigned[id(a)], assigned[id(b)]
                    wa, wb = weight[id(a)], weight[id(b)]
                    if wa * distance(a, sb) + wb * distance(b, sa) < wa * distance(a, sa) + wb * distance(b, sb) - 0.01:
                        assigned[id(a)], assigned[id(b)] = sb, sa
                        swaps += 1
        if not swaps:
            break

    # Operations: removed cells first, then the moved pins, then the spares.
    for name in sorted(removed):
        for (inst, pin) in [key for key in pin_net if key[0] == name]:
            disconnect(inst, pin)
    for inst, pin, old, new in changed:
        if (inst, pin) in skipped:
            continue
        if new == "-":
            disconnect(inst, pin)
        else:
            connect(inst, pin, alias.get(new, new))
    for inst, pin, net in moved_off_ties:
        connect(inst, pin, alias.get(net, net))
    report = []
    used_spares = set(assigned.values())
    for cell in mapped:
        spare = assigned[id(cell)]
        for pin, net in cell["pins"].items():
            connect(spare, pin, alias.get(net, net))
        x, y = targets[id(cell)]
        px, py = components[spare]["place"]
        report.append((cell["label"], cell["master"], spare, abs(px - x) + abs(py - y), cell["name"]))

    def nearest_tie(value, place, needed):
        usable = [net for net, tie in tie_nets.items()
                  if tie["value"] == value and tie["loads"] + needed <= args.max_fanout]
        if not usable:
            sys.exit(f"no tie net of value {value} with room for {needed} more loads")
        return min(usable, key=lambda net: abs(tie_nets[net]["place"][0] - place[0]) +
                   abs(tie_nets[net]["place"][1] - place[1]))
    for cell in ties:
        net = alias.get(cell["pins"]["L_LO"], cell["pins"]["L_LO"])
        loads = [(inst, pin) for (inst, pin), value in pin_net.items() if value == net]
        tie = nearest_tie(0, centre[cell["label"]], len(loads))
        for inst, pin in loads:
            connect(inst, pin, tie)
    for cell in highs:
        net = alias.get(cell["pins"]["L_HI"], cell["pins"]["L_HI"])
        loads = [inst for (inst, pin), value in pin_net.items() if value == net and inst != "PIN"]
        points = [components[inst]["place"] for inst in loads if inst in components] or [centre[cell["label"]]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        candidates = [name for name in free.get(args.inverter, []) if name not in used_spares]
        if not candidates:
            sys.exit(f"no free spare {args.inverter} for a constant 1")
        spare = min(candidates, key=lambda name: abs(components[name]["place"][0] - x) +
                    abs(components[name]["place"][1] - y))
        used_spares.add(spare)
        connect(spare, "Y", net)
        report.append((cell["label"], args.inverter, spare, abs(components[spare]["place"][0] - x) +
                       abs(components[spare]["place"][1] - y), cell["name"] + ":1"))
    for name in sorted(removed):
        master = removed[name]
        inputs = [pin for inst, pin in nets_pins_of(components, name, nets) if pin not in OUTPUT_PINS]
        for pin in inputs:
            connect(name, pin, nearest_tie(0, components[name]["place"], 1))

    # Fanout of every net that the change touches
    loads = {}
    for (inst, pin), net in pin_net.items():
        if net in touched and pin not in OUTPUT_PINS and not pin.startswith("A_DOUT") and inst != "PIN":
            loads[net] = loads.get(net, 0) + 1
    # Nets over the limit hand their loads farthest from the driver to a
    # spare buffer.
    buffered = []
    for net in sorted(net for net, count in loads.items() if count > args.max_fanout):
        members = [(inst, pin) for (inst, pin), value in pin_net.items() if value == net and inst != "PIN"]
        driver = [place_of(inst) for inst, pin in members if pin in OUTPUT_PINS or pin.startswith("A_DOUT")]
        sinks = [(inst, pin) for inst, pin in members if not (pin in OUTPUT_PINS or pin.startswith("A_DOUT"))]
        if len(driver) != 1:
            sys.exit(f"{net}: {len(driver)} drivers")
        dx, dy = driver[0]
        sinks.sort(key=lambda item: -(abs(place_of(item[0])[0] - dx) + abs(place_of(item[0])[1] - dy)))
        moved = sinks[:len(sinks) - args.max_fanout + 1]
        mx = sum(place_of(inst)[0] for inst, _ in moved) / len(moved)
        my = sum(place_of(inst)[1] for inst, _ in moved) / len(moved)
        candidates = [name for name in free.get(args.buffer, []) if name not in used_spares]
        if not candidates:
            sys.exit(f"no free spare {args.buffer} for {net}")
        spare = min(candidates, key=lambda name: abs(components[name]["place"][0] - mx) +
                    abs(components[name]["place"][1] - my))
        used_spares.add(spare)
        branch = f"spare_eco_branch_{len(buffered)}"
        connect(spare, "A", net)
        connect(spare, "X", branch)
        for inst, pin in moved:
            connect(inst, pin, branch)
        buffered.append((net, spare, len(moved)))
        report.append(("fanout", args.buffer, spare, abs(components[spare]["place"][0] - mx) +
                       abs(components[spare]["place"][1] - my), net))
        print(f"{net}: {len(sinks)} loads, {len(moved)} moved behind {spare}")
    loads = {}
    for (inst, pin), net in pin_net.items():
        if net in touched and pin not in OUTPUT_PINS and not pin.startswith("A_DOUT") and inst != "PIN":
            loads[net] = loads.get(net, 0) + 1
    over = {net: count for net, count in loads.items() if count > args.max_fanout}

    # Every touched net ends with one driver if it has loads, and never two.
    drivers = {}
    for (inst, pin), net in pin_net.items():
        if net not in touched:
            continue
        if inst == "PIN" and ports.get(pin, {}).get("direction") == "INPUT":
            drivers[net] = drivers.get(net, 0) + 1
        elif inst != "PIN" and (pin in OUTPUT_PINS or pin.startswith("A_DOUT")):
            drivers[net] = drivers.get(net, 0) + 1
    undriven = sorted(net for net in loads if drivers.get(net, 0) == 0)
    doubled = sorted(net for net, count in drivers.items() if count > 1)
    if undriven or doubled:
        sys.exit(f"the change leaves {len(undriven)} nets with loads and no driver ({', '.join(undriven[:5])}) "
                 f"and {len(doubled)} with two drivers ({', '.join(doubled[:5])})")
    if over:
        sys.exit(f"{len(over)} nets over the fanout limit after the change: " +
                 ", ".join(f"{net} ({count})" for net, count in sorted(over.items())[:10]))

    # Every scan chain still runs through its flops in the layout's order.
    if args.chains:
        check_chains(args.chains, pin_net, components, ports)

    with open(args.out, "w") as channel:
        channel.write("# Generated by flow/spare_change.py: the change on spare cells\n")
        for operation, inst, pin, net in operations:
            if operation == "connect":
                channel.write(f"spare_connect {{{inst}}} {pin} {{{net}}}\n")
            else:
                channel.write(f"spare_disconnect {{{inst}}} {pin}\n")
    used = {}
    for label, master, spare, distance, name in report:
        used[master] = used.get(master, 0) + 1
    with open(args.report, "w") as channel:
        channel.write("# region cell type spare distance_um (from the mean place of its nets)\n")
        for label, master, spare, distance, name in sorted(report):
            channel.write(f"{label:8s} {name:24s} {master:22s} {spare:28s} {distance:8.1f}\n")
    distances = sorted(item[3] for item in report)
    print(f"spares used: {len(report)} ({', '.join(f'{master} {count}' for master, count in sorted(used.items()))})")
    print(f"distance to the mean place of the nets: median {distances[len(distances) // 2]:.1f} um, "
          f"largest {distances[-1]:.1f} um")
    print(f"removed cells tied: {len(removed)}, constants: {len(ties)}, scan and held pins left: {len(skipped)}, "
          f"tie nets given a driver: {len(reused)} ({', '.join(f'{inst}/{pin}' for inst, pin, _ in moved_off_ties)})")
    print(f"operations: {len(operations)}, nets touched: {len(touched)}")


def check_chains(path, pin_net, components, ports):
    """Fail unless each chain of the chain file is whole in pin_net."""
    plain = {inst.replace("\\", ""): inst for inst in components}
    driver = {}
    for (inst, pin), net in pin_net.items():
        if (inst == "PIN" and ports.get(pin, {}).get("direction") == "INPUT") or \
                (inst != "PIN" and pin in OUTPUT_PINS):
            driver.setdefault(net, []).append((inst, pin))
    net_of = dict(pin_net)
    def source(net):
        for _ in range(64):
            found = driver.get(net, [])
            if len(found) != 1:
                return None
            inst, pin = found[0]
            if inst == "PIN":
                return ("PIN", pin)
            if pin == "Q":
                return (inst, "Q")
            if not BUFFER.match(components[inst]["master"]) or (inst, "A") not in net_of:
                return (inst, pin)
            net = net_of[(inst, "A")]
        return None
    chains = []
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chains.append({"scan_in": fields[2], "scan_out": fields[3], "flops": []})
            else:
                if fields[0] not in plain:
                    sys.exit(f"{path}: chained flop {fields[0]} is not in the layout")
                chains[-1]["flops"].append(plain[fields[0]])
    broken = []
    for index, chain in enumerate(chains):
        previous = ("PIN", chain["scan_in"])
        for flop in chain["flops"]:
            if source(net_of.get((flop, "SCD"))) != previous:
                broken.append(f"chain {index} at {flop}")
            previous = (flop, "Q")
        if source(net_of.get(("PIN", chain["scan_out"]))) != previous:
            broken.append(f"chain {index} at {chain['scan_out']}")
    if broken:
        sys.exit(f"the change breaks {len(broken)} scan links: {', '.join(broken[:5])}")
    print(f"scan chains whole: {len(chains)}, {sum(len(chain['flops']) for chain in chains)} flops")


def nets_pins_of(components, name, nets):
    return [(inst, pin) for net, members in nets.items() for inst, pin in members if inst == name]


def spare_flop(args):
    components, _, nets, _ = read_layout(args.def_file)
    register_clock = None
    flops = {}
    for net, members in nets.items():
        for inst, pin in members:
            if pin == "CLK" and inst == args.register:
                register_clock = net
            if pin == "CLK" and inst.startswith("spare_") and components[inst]["master"] == args.master:
                flops[inst] = net
    if register_clock is None:
        sys.exit(f"{args.register} has no clock net")
    found = sorted(name for name, net in flops.items() if net == register_clock)
    if not found:
        sys.exit(f"no spare {args.master} on {register_clock}, the clock of {args.register}")
    found.sort(key=lambda name: not name.startswith(args.prefix))
    print(found[0])


def spare_types(args):
    with open(args.settings) as channel:
        text = channel.read()
    block = re.search(r"^set spare_mix \{(.*?)^\}", text, re.M | re.S)
    if not block:
        sys.exit(f"{args.settings}: no spare_mix")
    types = set(re.findall(r"\b(sg13g2_\w+) \d+", block.group(1)))
    tie = re.search(r"^set spare_tie_cell\s+(\S+)", text, re.M)
    if not tie:
        sys.exit(f"{args.settings}: no spare_tie_cell")
    types = sorted(types | {tie.group(1)})
    print(" ".join(name for name in types if not name.startswith(("sg13g2_sdf", "sg13g2_dlygate"))))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("added", help="added cells of a finished change, by region")
    command.add_argument("--changes", required=True, help="cell list of checks/eco_cells.py")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--anchor", action="append", default=[], help="LABEL=REGEX of cells that mark a place")
    command.add_argument("--out", required=True)
    command.set_defaults(run=added_from_layout)

    command = commands.add_parser("extract", help="added logic as modules of assignments")
    command.add_argument("--netlist", required=True)
    command.add_argument("--added", required=True, help="JSON with cells: {name: region}")
    command.add_argument("--liberty", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=extract)

    command = commands.add_parser("extract-diff", help="added logic of a layout change as modules")
    command.add_argument("--diff", required=True, help="change written by flow/spare_eco_diff.tcl")
    command.add_argument("--def", dest="def_file", required=True, help="layout that the change starts from")
    command.add_argument("--spare-flop", required=True, help="spare flop that takes the new register")
    command.add_argument("--anchor", action="append", default=[], help="LABEL=REGEX of cells that mark a place")
    command.add_argument("--liberty", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=extract_diff)

    command = commands.add_parser("patch", help="the change on spare cells, as connections")
    command.add_argument("--diff", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spare-flop", required=True)
    command.add_argument("--change", required=True, help="change.json of extract-diff")
    command.add_argument("--places", required=True, help="places.json of extract-diff")
    command.add_argument("--order", nargs="+", default=["damping", "rom", "csr"], help="regions in order of choice")
    command.add_argument("--max-fanout", type=int, default=8)
    command.add_argument("--buffer", default="sg13g2_buf_2", help="spare type that splits a net over the limit")
    command.add_argument("--inverter", default="sg13g2_inv_1", help="spare type that gives a constant 1")
    command.add_argument("--chains", help="chain file of the layout, checked whole after the change")
    command.add_argument("--slack", action="append", default=[], help="slack at each used spare in a previous pass")
    command.add_argument("--previous", action="append", default=[], help="assignment report of that pass")
    command.add_argument("--slack-margin", type=float, default=0.3, help="ns")
    command.add_argument("--slack-weight", type=float, default=30.0, help="weight per ns under the margin")
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("mapped", nargs="+", help="REGION=NETLIST")
    command.set_defaults(run=patch)

    command = commands.add_parser("flop", help="spare flop on the clock net of a register")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--master", default="sg13g2_sdfrbpq_1")
    command.add_argument("--prefix", default="spare_csr_")
    command.set_defaults(run=spare_flop)

    command = commands.add_parser("types", help="spare types that a change may be mapped onto")
    command.add_argument("--settings", required=True)
    command.set_defaults(run=spare_types)

    command = commands.add_parser("count", help="mapped cells by type and region")
    command.add_argument("--change", required=True, help="change.json of extract")
    command.add_argument("--json")
    command.add_argument("mapped", nargs="+", help="REGION=NETLIST")
    command.set_defaults(run=count)

    args = parser.parse_args()
    if args.command in ("extract", "extract-diff"):
        os.makedirs(args.out, exist_ok=True)
    args.run(args)


if __name__ == "__main__":
    main()
