#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Sign-off power by unit, class and clock gate
# ============================================================================
"""Break the sign-off power of one layout down by unit and by class.

The per-instance power comes from the sign-off run (power/instances.tsv),
the toggle densities from the activity it was computed with, the
connectivity from the routed gate netlist and the cell functions from the
Liberty files. Every netlist instance must have a row in instances.tsv.
Rows without a netlist instance are physical cells (fill, decap, antenna,
tap) and must have zero power.

The clock network is found by walking from the clock ports through buffers,
inverters and the clock gates (CLK to GCLK). The clock-pin power of a flop
is an estimate made the way the sign-off timer charges an input pin: each
internal_power group of the clock pin counts with the mean of its rise and
fall entries at the slew given by --clock-slew, weighted by the chance of
its when condition and multiplied by the toggle density of the pin. Note
that the group without a condition is added to the conditional ones, as
the timer does, and not used as their fallback.

Cells without a hierarchical name are placed in a unit by connectivity.
The sources are the non-clock inputs of registers, clock gates, SRAMs and
named logic, and the output ports. A breadth-first walk backwards through
unnamed combinational cells gives each cell the unit of the nearest source
it feeds. Where sources of several units are equally near, the unit with
more fanout pins at that distance wins, then the one listed first.

The check fails when an input is missing or not read, when an instance of
the netlist has no power, when a physical row has power, when a row's
total is not the sum of its parts, when the class or unit sums miss the
total by more than 0.1 %, or when a sign-off report is given and its
total differs by more than 0.1 %.
"""

import argparse
import collections
import json
import math
import re
import sys

TOLERANCE = 1e-3
TOP_GROUPS = 15
DEFAULT_CLOCKS = ("clk", "pclk")
DEFAULT_SLEW_NS = 0.07

SYNTHESIS_NAME = re.compile(r"_\d+_$")
HOLD_NAME = re.compile(r"hold\d+$")
PORT_NAME = re.compile(r"port_buffer\d+$")
INDEX = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def open_text(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as err:
        raise InputError(f"{path}: {err.strerror}")


# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    rows = {}
    lines = open_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
        # Liberty's internal power may be negative (the antenna diode's is),
        # so only switching and leakage must be positive.
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)) \
                or switching < 0 or leakage < 0:
            raise InputError(f"{path}:{number}: power of {fields[0]} is negative or not finite")
        if abs(internal + switching + leakage - total) > TOLERANCE * abs(total) + 1e-15:
            raise InputError(f"{path}:{number}: total of {fields[0]} is not internal + switching + leakage")
        if fields[0] in rows:
            raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], total)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")


def read_activity(path):
    activity = {}
    for number, line in enumerate(open_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue

        # The code that applies the densities follows the last of them
        if line.startswith("foreach ") and activity:
            break
        match = ACTIVITY_LINE.match(line.strip())
        try:
            if not match:
                raise ValueError
            value, duty = float(match[2]), float(match[3])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
        if value < 0 or not 0 <= duty <= 1:
            raise InputError(f"{path}:{number}: density or duty out of range")
        activity[TCL_ESCAPE.sub(r"\1", match[1])] = (value, duty)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/)|("(?:[^"\\\n]|\\.)*"|[(){}:;,])|([^\s(){}:;,"\\]+)|(.)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def name(self):
        return self.args[0] if self.args else ""


def parse_liberty(path):
    text = open_text(path)
    tokens = []
    fresh_line = False
    for match in LIBERTY_TOKEN.finditer(text):
        if match.lastindex == 1:
            fresh_line = fresh_line or ("\n" in match[1] and not match[1].startswith("\\"))
            continue
        if match.lastindex == 4:
            raise InputError(f"{path}:{line_of(text, match.start())}: unexpected character {match[4]!r}")
        value = match[match.lastindex]
        tokens.append((value, match.lastindex == 3 or value.startswith('"'), match.start(), fresh_line))
        fresh_line = False
    tokens.append(("", False, len(text), True))
    position = 0

    def fail(index, message):
        raise InputError(f"{path}:{line_of(text, tokens[index][2])}: {message}")

    def unquote(value):
        return value[1:-1] if value.startswith('"') else value

    def body(group, closed):
        nonlocal position
        while True:
            value, is_word = tokens[position][:2]
            if value == "}" and closed:
                position += 1
                return
            if value == "" and not closed:
                return
            if not is_word:
                fail(position, f"unparsed Liberty text {value!r}")
            start = position
            position += 1
            if tokens[position][0] == ":":
                position += 1
                words = []
                while tokens[position][1] and not (words and tokens[position][3]):
                    words.append(unquote(tokens[position][0]))
                    position += 1

                # Some macro libraries end a line without the semicolon
                if not words or not (tokens[position][0] in (";", "}") or tokens[position][3]):
                    fail(position, f"unparsed value of {value}")
                if tokens[position][0] == ";":
                    position += 1
                group.attributes[value] = " ".join(words)
            elif tokens[position][0] == "(":
                position += 1
                args, words = [], []
                while tokens[position][0] != ")":
                    if tokens[position][0] == ",":
                        args.append("".join(words))
                        words = []
                    elif tokens[position][1] or tokens[position][0] == ":":
                        words.append(unquote(tokens[position][0]))
                    else:
                        fail(position, f"unparsed arguments of {value}")
                    position += 1
                if words or args:
                    args.append("".join(words))
                position += 1
                if tokens[position][0] == "{":
                    position += 1
                    child = Group(value, args, line_of(text, tokens[start][2]))
                    group.groups.append(child)
                    body(child, True)
                else:
                    group.complex.setdefault(value, []).append(args)
                    if tokens[position][0] == ";":
                        position += 1
            else:
                fail(position, f"unparsed Liberty statement at {value!r}")

    top = Group("file", [], 1)
    body(top, False)
    libraries = top.all("library")
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "macro"
        self.directions = {}
        self.clock_pins = set()
        self.gate_out = None
        self.clock_energy = {}
        self.known = False


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]


def table_value(table, templates, slew_ns, where):
    template = templates.get(table.name(), {})
    try:
        values = [numbers(row) for args in table.complex.get("values", []) for row in args]
        indices = {}
        for axis in ("1", "2"):
            if f"index_{axis}" in table.complex:
                indices[axis] = numbers(table.complex[f"index_{axis}"][0][0])
            elif f"index_{axis}" in template:
                indices[axis] = template[f"index_{axis}"]
    except (ValueError, IndexError):
        raise InputError(f"{where}: unparsed table")
    if not values or not values[0]:
        raise InputError(f"{where}: table without values")

    def pick(axis):
        points = indices.get(axis)
        if not points:
            return 0
        if "transition" in template.get(f"variable_{axis}", ""):
            return min(range(len(points)), key=lambda item: abs(points[item] - slew_ns))
        return len(points) // 2

    row, column = pick("1"), pick("2")
    if len(values) == 1 and "2" not in indices:
        row, column = 0, row
    try:
        return values[row][column]
    except IndexError:
        raise InputError(f"{where}: values do not fit the table indices")


def read_liberty(paths, slew_ns):
    cells = {}
    energy_units = {}
    for path in paths:
        for library in parse_liberty(path):
            capacitance = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
            voltage = re.fullmatch(r"([\d.]+)\s*([mu]?)V", library.attributes.get("voltage_unit", "1V").strip())
            farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}.get(capacitance[-1].strip().lower())
            if not voltage or farads is None:
                raise InputError(f"{path}:{library.line}: unknown capacitance or voltage unit")
            volts = float(voltage[1]) * {"": 1, "m": 1e-3, "u": 1e-6}[voltage[2]]
            energy = float(capacitance[0]) * farads * volts * volts
            templates = {}
            for template in library.all("power_lut_template", "lu_table_template"):
                entry = dict(template.attributes)
                for axis in ("1", "2"):
                    if f"index_{axis}" in template.complex:
                        entry[f"index_{axis}"] = numbers(template.complex[f"index_{axis}"][0][0])
                templates[template.name()] = entry
            for group in library.all("cell"):
                cell = Cell(group.name())
                cell.known = True
                energy_units[cell.name] = energy
                pins = group.all("pin")
                for bus in group.all("bus", "bundle"):
                    pins.append(bus)
                    pins.extend(bus.all("pin"))
                functions = {}
                for pin in pins:
                    direction = pin.attributes.get("direction", "")
                    for name in pin.args:
                        if direction in ("input", "output", "inout"):
                            cell.directions[name] = direction
                        if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                            cell.clock_pins.add(name)
                        if pin.attributes.get("clock_gate_out_pin") == "true":
                            cell.gate_out = name
                        if "function" in pin.attributes:
                            functions[name] = plain_function(pin.attributes["function"])
                        if name in cell.clock_pins:
                            cell.clock_energy[name] = [
                                (when, joules * energy) for when, joules
                                in clock_pin_energy(pin, templates, slew_ns, f"{path}:{pin.line}")]
                inputs = sorted(name for name, direction in cell.directions.items() if direction == "input")
                outputs = sorted(name for name, direction in cell.directions.items() if direction == "output")
                if "clock_gating_integrated_cell" in group.attributes:
                    cell.kind = "gate"
                elif group.all("ff", "ff_bank"):
                    cell.kind = "flop"
                elif group.all("latch", "latch_bank"):
                    cell.kind = "latch"
                elif group.all("memory") or group.attributes.get("is_macro_cell") == "true":
                    cell.kind = "macro"
                elif not inputs and not outputs:
                    cell.kind = "physical"
                elif not inputs and all(functions.get(name) in ("0", "1") for name in outputs):
                    cell.kind = "tie"
                elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) == inputs[0]:
                    cell.kind = "buffer"
                elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) in (
                        f"!{inputs[0]}", f"{inputs[0]}'"):
                    cell.kind = "inverter"
                else:
                    cell.kind = "logic"
                cells[cell.name] = cell
    return cells


def plain_function(text):
    text = re.sub(r"\s+", "", text)
    while True:
        simpler = re.sub(r"\(([!]?\w+'?)\)", r"\1", text)
        if simpler == text:
            return text
        text = simpler


def clock_pin_energy(pin, templates, slew_ns, where):
    """[(when, energy per toggle)], the mean of rise and fall, for each group."""
    groups = []
    for group in pin.all("internal_power"):
        if "related_pin" in group.attributes:
            continue
        edges = [table_value(group.all(edge)[0], templates, slew_ns, f"{where} {edge}")
                 for edge in ("rise_power", "fall_power") if group.all(edge)]
        if edges:
            when = group.attributes.get("when")
            groups.append((parse_condition(when, where) if when else None, sum(edges) / len(edges)))
    return groups


CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_condition(text, where):
    """Liberty Boolean expression as nested tuples."""
    tokens = []
    for match in CONDITION_TOKEN.finditer(text):
        if match[1]:
            tokens.append(("pin", match[1]))
        elif match[2]:
            tokens.append(("constant", int(match[2])))
        elif match[3]:
            if match[3] not in "!'*&+|^()":
                raise InputError(f"{where}: unparsed condition {text!r}")
            tokens.append((match[3], None))
    tokens.append(("end", None))
    position = 0

    def either():
        nonlocal position
        left = exclusive()
        while tokens[position][0] in ("+", "|"):
            position += 1
            left = ("or", left, exclusive())
        return left

    def exclusive():
        nonlocal position
        left = both()
        while tokens[position][0] == "^":
            position += 1
            left = ("xor", left, both())
        return left

    def both():
        nonlocal position
        left = single()
        while tokens[position][0] in ("*", "&", "!", "(", "pin", "constant"):
            if tokens[position][0] in ("*", "&"):
                position += 1
            left = ("and", left, single())
        return left

    def single():
        nonlocal position
        kind, value = tokens[position]
        position += 1
        if kind == "!":
            term = ("not", single())
        elif kind == "(":
            term = either()
            if tokens[position][0] != ")":
                raise InputError(f"{where}: unparsed condition {text!r}")
            position += 1
        elif kind in ("pin", "constant"):
            term = (kind, value)
        else:
            raise InputError(f"{where}: unparsed condition {text!r}")
        while tokens[position][0] == "'":
            position += 1
            term = ("not", term)
        return term

    tree = either()
    if tokens[position][0] != "end":
        raise InputError(f"{where}: unparsed condition {text!r}")
    return tree


def probability(tree, duty):
    """Chance that a condition holds, with its pins taken as independent."""
    kind = tree[0]
    if kind == "pin":
        return duty(tree[1])
    if kind == "constant":
        return float(tree[1])
    if kind == "not":
        return 1 - probability(tree[1], duty)
    left, right = probability(tree[1], duty), probability(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1 - right) + right * (1 - left)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []


def parse_netlist(path):
    text = open_text(path)
    kinds, values, offsets = [], [], []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            raise InputError(f"{path}:{line_of(text, match.start())}: unexpected character {match[0]!r}")
        kinds.append(kind)
        values.append(match[0][1:] if match[0].startswith("\\") else match[0])
        offsets.append(match.start())
    kinds.append("end")
    values.append("")
    offsets.append(len(text))
    netlist = Netlist()
    ranges = {}
    position = 0

    def fail(message):
        raise InputError(f"{path}:{line_of(text, offsets[position])}: {message}")

    def take(expected=None, kind=None):
        nonlocal position
        if expected is not None and (values[position] != expected or kinds[position] not in ("symbol", "name")):
            fail(f"expected {expected!r}, found {values[position]!r}")
        if kind is not None and kinds[position] != kind:
            fail(f"expected a {kind}, found {values[position]!r}")
        position += 1
        return values[position - 1]

    def bounds():
        take("[")
        high = int(take(kind="number"))
        take(":")
        low = int(take(kind="number"))
        take("]")
        return high, low

    def bits(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def expression():
        nonlocal position
        if values[position] == "{" and kinds[position] == "symbol":
            position += 1
            items = expression()
            while values[position] == ",":
                position += 1
                items += expression()
            take("}")
            return items
        if kinds[position] == "number":
            literal = take()
            width = re.match(r"(\d+)'", literal)
            if not width:
                fail(f"constant {literal!r} without a width")
            return [None] * int(width[1])
        base = take(kind="name")
        if values[position] == "[" and kinds[position] == "symbol":
            take("[")
            high = int(take(kind="number"))
            if values[position] == ":":
                take(":")
                low = int(take(kind="number"))
                take("]")
                return [f"{base}[{bit}]" for bit in bits(high, low)]
            take("]")
            return [f"{base}[{high}]"]
        if base in ranges:
            return [f"{base}[{bit}]" for bit in bits(*ranges[base])]
        return [base]

    if take(kind="name") != "module":
        position -= 1
        fail("expected 'module'")
    netlist.module = take(kind="name")
    if values[position] == "(":
        take("(")
        while values[position] != ")":
            take(kind="name")
            if values[position] == ",":
                take(",")
        take(")")
    take(";")
    while True:
        if kinds[position] == "end":
            fail("missing 'endmodule'")
        word = take(kind="name")
        if word == "endmodule":
            break
        if word in DECLARATIONS:
            span = bounds() if values[position] == "[" else None
            while True:
                name = take(kind="name")
                if span:
                    ranges[name] = span
                if word in ("input", "output", "inout"):
                    for bit in ([f"{name}[{bit}]" for bit in bits(*span)] if span else [name]):
                        netlist.ports[bit] = word
                if values[position] != ",":
                    break
                take(",")
            take(";")
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assignment of different widths")
            netlist.aliases.extend(zip(left, right))
        else:
            cell = word
            if values[position] == "#":
                fail(f"parameters on {cell} are not supported")
            name = take(kind="name")
            if name in netlist.instances:
                fail(f"instance {name} declared twice")
            take("(")
            connections = []
            while values[position] != ")":
                take(".")
                pin = take(kind="name")
                take("(")
                nets = expression() if values[position] != ")" else []
                take(")")
                if len(nets) == 1:
                    connections.append((pin, nets[0]))
                else:
                    connections.extend((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
                if values[position] == ",":
                    take(",")
                elif values[position] != ")":
                    fail(f"unparsed connection of {name}")
            take(")")
            take(";")
            netlist.instances[name] = (cell, connections)
    if kinds[position] != "end":
        fail("more than one module; a flat netlist is expected")
    return netlist


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """Cells, nets and their drivers and loads, with bus pins by base name."""

    def __init__(self, netlist, cells, path):
        self.netlist = netlist
        self.path = path
        self.cells = cells
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        self.root = root
        self.cell_of = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)
        self.clock_macro_pins = set()
        unresolved = []
        for name, (master, connections) in netlist.instances.items():
            if master not in cells:
                cells[master] = Cell(master)
            cell = cells[master]
            self.cell_of[name] = cell
            pins = {}
            for pin, net in connections:
                if net is None:
                    continue
                net = root(net)
                pins[pin] = net
                direction = cell.directions.get(pin.split("[")[0], cell.directions.get(pin))
                if direction == "output":
                    self.set_driver(net, (name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif not cell.known:
                    unresolved.append((name, pin, net))
                else:
                    raise InputError(f"{path}: pin {pin} of {name} is not a pin of {master} in the Liberty")
            self.pins[name] = pins
        for port, direction in netlist.ports.items():
            net = root(port)
            if direction == "input":
                self.set_driver(net, (None, port))
            elif direction == "output":
                self.port_loads[net].append(port)

        # A macro without Liberty drives a pin's net where nothing else does.
        for name, pin, net in unresolved:
            if net in self.driver:
                self.loads[net].append((name, pin))
            else:
                self.driver[net] = (name, pin)

    def set_driver(self, net, pin):
        if net in self.driver and self.driver[net] != pin:
            first = self.driver[net]
            raise InputError(f"{self.path}: net {net} has two drivers, {first[0] or 'port'} {first[1]} "
                             f"and {pin[0] or 'port'} {pin[1]}")
        self.driver[net] = pin

    def inputs(self, name):
        cell = self.cell_of[name]
        for pin, net in self.pins[name].items():
            if self.driver.get(net) == (name, pin):
                continue
            if cell.known and cell.directions.get(pin.split("[")[0], cell.directions.get(pin)) != "input":
                continue
            yield pin, net

    def outputs(self, name):
        for pin, net in self.pins[name].items():
            if self.driver.get(net) == (name, pin):
                yield pin, net


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

class Clocks:
    def __init__(self):
        self.tree = {}
        self.gates = {}
        self.sinks = {}
        self.macro_pins = set()
        self.data_loads = 0


def walk_clocks(design, roots):
    clocks = Clocks()
    for port in roots:
        if port not in design.netlist.ports or design.netlist.ports[port] != "input":
            raise InputError(f"clock {port} is not an input port of the netlist")
        stack = [(design.root(port), None)]
        while stack:
            net, gate = stack.pop()
            for name, pin in design.loads.get(net, []):
                cell = design.cell_of[name]
                if cell.kind in ("buffer", "inverter"):
                    if name not in clocks.tree:
                        clocks.tree[name] = (port, gate)
                        stack.extend((output, gate) for _, output in design.outputs(name))
                elif cell.kind == "gate" and pin in cell.clock_pins:
                    if name not in clocks.gates:
                        clocks.gates[name] = (port, gate)
                        stack.extend((output, name) for out, output in design.outputs(name)
                                     if cell.gate_out in (None, out))
                elif cell.kind in ("flop", "latch") and pin in cell.clock_pins:
                    clocks.sinks[name] = (port, gate)
                elif cell.kind == "macro":
                    clocks.sinks[name] = (port, gate)
                    clocks.macro_pins.add((name, pin))
                else:
                    clocks.data_loads += 1
    return clocks


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

CLOCK_TREE = ("clock tree", "")
PORT_BUFFERS = ("top level", "port buffers")
UNASSIGNED = ("top level", "unassigned")
OUTPUT_PORTS = ("top level", "output ports")
PHYSICAL = ("physical cells", "")


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    top = parts[0]
    lane = re.fullmatch(r"g_lane\[(\d+)\]", top)
    if lane:
        sram = re.match(r"u_lane\.g_set\[(\d+)\]\.u_sram\.", ".".join(parts[1:]))
        if sram:
            return (f"lane {lane[1]}", f"SRAM {sram[1]}")
        return (f"lane {lane[1]}", "shot accumulator")
    multiplier = re.fullmatch(r"g_multiplier\[(\d+)\]", top)
    if multiplier:
        return (f"lane {multiplier[1]}", f"multiplier {multiplier[1]}")
    accumulator = re.fullmatch(r"g_accumulator\[(\d+)\]", top)
    if accumulator:
        return (f"lane {int(accumulator[1]) // 2}", f"gate accumulator {accumulator[1]}")
    if top == "u_frontend":
        return ("front end", "")
    if top == "u_fit_engine":
        if len(parts) > 2 and re.fullmatch(r"[ug]_\w+(\[\d+\])?", parts[1]):
            return ("fit engine", parts[1])
        return ("fit engine", "rest")
    if top == "u_result_fifo":
        return ("result FIFO", "")
    if top in ("u_csr", "u_apb_bridge") or top.startswith("u_reset_"):
        return ("CSR and APB bridge", top)
    return (f"other {top}", "")


def unit_order(unit):
    group, part = unit
    fixed = {"front end": 0, "fit engine": 2, "result FIFO": 3, "CSR and APB bridge": 4,
             "clock tree": 6, "top level": 7, "physical cells": 8}
    lane = re.fullmatch(r"lane (\d+)", group)
    if lane:
        first = (1, int(lane[1]))
    elif group in fixed:
        first = (fixed[group], 0)
    else:
        first = (5, 0)
    ranks = [("multiplier", 0), ("gate accumulator", 1), ("shot accumulator", 2), ("SRAM", 3),
             ("rest", 9), ("port buffers", 0), ("output ports", 1), ("registers", 2), ("unassigned", 3)]
    rank = next((value for prefix, value in ranks if part.startswith(prefix)), 5)
    number = re.search(r"(\d+)$", part)
    return first + (group, rank, int(number[1]) if number else 0, part)


def assign_units(design, fixed, movable):
    """Spread the fixed units backwards through the movable cells."""
    units = dict(fixed)
    order = {}
    votes = collections.defaultdict(collections.Counter)

    def vote(net, unit):
        driver = design.driver.get(net)
        if driver and driver[0] in movable and driver[0] not in units:
            votes[driver[0]][unit] += 1

    for name, unit in fixed.items():
        cell = design.cell_of.get(name)
        if cell is None:
            continue
        for pin, net in design.inputs(name):
            if pin in cell.clock_pins or (cell.kind == "macro" and (name, pin) in design.clock_macro_pins):
                continue
            vote(net, OUTPUT_PORTS if unit == PORT_BUFFERS else unit)
    for net, ports in design.port_loads.items():
        for _ in ports:
            vote(net, OUTPUT_PORTS)
    distance = 1
    while votes:
        current, votes = votes, collections.defaultdict(collections.Counter)
        for name, counter in current.items():
            ranked = sorted(counter.items(), key=lambda item: (-item[1], unit_order(item[0])))
            units[name] = ranked[0][0]
            order[name] = distance
        for name in current:
            for _, net in design.inputs(name):
                vote(net, units[name])
        distance += 1
    return units, order


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(headers, rows, right):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]

    def line(row):
        return "  ".join(str(cell).rjust(width) if column in right else str(cell).ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows]


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}" if total else "-"


def check_sum(label, parts, total):
    found = sum(parts)
    if abs(found - total) > TOLERANCE * total:
        raise InputError(f"{label} sum to {found * 1e3:.4f} mW, not the total {total * 1e3:.4f} mW")


def folded(name):
    return INDEX.sub("[]", name.split("$")[0])


def short_gate(name):
    return name[:-len(".u_gate")] if name.endswith(".u_gate") else name


def breakdown(args):
    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    cells = read_liberty(args.liberty, args.clock_slew)
    netlist = parse_netlist(args.netlist)
    design = Design(netlist, cells, args.netlist)
    total = sum(power for _, power in instances.values())

    # Instance sets
    missing = [name for name in netlist.instances if name not in instances]
    if missing:
        raise InputError(f"{args.instances}: no power for {len(missing)} netlist instances, first {missing[0]}")
    physical = {}
    for name, (master, power) in instances.items():
        if name not in netlist.instances:
            if power > 0:
                raise InputError(f"{args.netlist}: no instance {name} ({master}), which has "
                                 f"{power * 1e3:.4g} mW in {args.instances}")
            physical[name] = master
        elif netlist.instances[name][0] != master:
            raise InputError(f"{name} is a {netlist.instances[name][0]} in {args.netlist} "
                             f"but a {master} in {args.instances}")

    def power(name):
        return instances[name][1]

    # Clock network
    clocks = walk_clocks(design, args.clock)
    design.clock_macro_pins = clocks.macro_pins
    root_density = {}
    for port in args.clock:
        if port not in activity:
            raise InputError(f"{args.activity}: no activity for clock {port}")
        root_density[port] = activity[port][0]
    estimate = {}
    guessed = set()
    for name, cell in design.cell_of.items():
        if cell.kind not in ("flop", "latch"):
            continue

        def duty(pin):
            if f"{name}.{pin}" not in activity:
                guessed.add(f"{name}.{pin}")
                return 0.5
            return activity[f"{name}.{pin}"][1]

        watts = 0.0
        for pin in cell.clock_pins:
            if pin not in design.pins[name]:
                continue
            key = f"{name}.{pin}"
            if key not in activity:
                raise InputError(f"{args.activity}: no activity for {key}")
            for when, joules in cell.clock_energy.get(pin, []):
                watts += activity[key][0] * joules * (probability(when, duty) if when else 1.0)
        estimate[name] = watts

    # Classes
    classes = collections.defaultdict(float)
    counts = collections.Counter()
    repair_prefixes = collections.defaultdict(lambda: [0, 0.0])
    for name in physical:
        counts["physical"] += 1
    for name, cell in design.cell_of.items():
        watts = power(name)
        if name in clocks.tree:
            kind = "tree"
        elif cell.kind == "gate":
            kind = "gate"
        elif cell.kind in ("flop", "latch"):
            classes["flop clock pins"] += estimate[name]
            kind = "flop data"
            watts -= estimate[name]
        elif cell.kind == "macro":
            kind = "sram"
        elif cell.kind == "tie":
            kind = "tie"
        elif cell.kind in ("buffer", "inverter"):
            if PORT_NAME.match(name):
                kind = "port"
            elif HOLD_NAME.match(name):
                kind = "hold"
            elif SYNTHESIS_NAME.match(name) or "." in name:
                kind = "synthesis"
            else:
                kind = "repair"
                prefix = repair_prefixes[re.sub(r"_?\d+$", "", name)]
                prefix[0] += 1
                prefix[1] += watts
        elif cell.kind == "physical":
            kind = "physical"
        else:
            kind = "logic"
        classes[kind] += watts
        counts[kind] += 1
    counts["flop clock pins"] = counts["flop data"]
    class_rows = [
        ("Clock network", None),
        ("  clock tree buffers", "tree"),
        ("  clock gates", "gate"),
        ("  flop clock pins (estimate)", "flop clock pins"),
        ("Flop data (flops less clock pins)", "flop data"),
        ("SRAMs", "sram"),
        ("Other logic", "logic"),
        ("Buffers and inverters", None),
        ("  repair", "repair"),
        ("  hold", "hold"),
        ("  port", "port"),
        ("  synthesis", "synthesis"),
        ("  tie", "tie"),
        ("Physical cells", "physical"),
    ]
    check_sum("the classes", [classes[key] for _, key in class_rows if key], total)

    # Units by name, then by connectivity
    fixed = {}
    movable = set()
    for name, cell in design.cell_of.items():
        if name in clocks.tree:
            fixed[name] = CLOCK_TREE
        elif cell.kind in ("buffer", "inverter") and PORT_NAME.match(name):
            fixed[name] = PORT_BUFFERS
        elif cell.kind == "physical":
            fixed[name] = PHYSICAL
        elif unit_of_name(name):
            fixed[name] = unit_of_name(name)
        elif cell.kind in ("flop", "latch", "gate", "macro"):
            fixed[name] = ("top level", "registers")
        else:
            movable.add(name)
    units, distance = assign_units(design, fixed, movable)
    for name in movable - units.keys():
        units[name] = UNASSIGNED
    unit_power = collections.defaultdict(float)
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()
    unit_moved = collections.Counter()
    for name, cell in design.cell_of.items():
        unit = units[name]
        unit_power[unit] += power(name)
        unit_cells[unit] += 1
        unit_flops[unit] += cell.kind in ("flop", "latch")
        unit_moved[unit] += name in distance
    unit_cells[PHYSICAL] += len(physical)
    unit_power[PHYSICAL] += 0.0
    check_sum("the units", list(unit_power.values()), total)

    # Clock gates
    gate_rows = []
    under = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (port, gate) in clocks.sinks.items():
        entry = under[gate or port]
        if design.cell_of[name].kind == "macro":
            entry[2] += 1
        else:
            entry[0] += 1
            entry[1] += power(name)
    for name, (port, gate) in clocks.tree.items():
        under[gate or port][3] += power(name)
    gates = {name for name, cell in design.cell_of.items() if cell.kind == "gate"}
    for name in sorted(gates):
        port = clocks.gates.get(name, (None, None))[0]
        output = design.cell_of[name].gate_out or "GCLK"
        key = f"{name}.{output}"
        if port is None:
            enabled = "off clock"
        elif key not in activity:
            raise InputError(f"{args.activity}: no activity for {key}")
        else:
            enabled = share(activity[key][0], root_density[port])
        entry = under[name]
        gate_rows.append((entry[1], [short_gate(name), port or "-", enabled, entry[0], entry[2],
                                     milliwatts(entry[1]), milliwatts(entry[3]), milliwatts(power(name))]))
    for port in args.clock:
        entry = under[port]
        gate_rows.append((entry[1], [f"(free-running {port})", port, "100.0", entry[0], entry[2],
                                     milliwatts(entry[1]), milliwatts(entry[3]), "-"]))
    unclocked = [name for name, cell in design.cell_of.items()
                 if cell.kind in ("flop", "latch") and name not in clocks.sinks]
    if unclocked:
        watts = sum(power(name) for name in unclocked)
        gate_rows.append((watts, ["(not on a clock port)", "-", "-", len(unclocked), 0,
                                  milliwatts(watts), "-", "-"]))
    gate_rows.sort(key=lambda row: -row[0])

    # Register groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name, cell in design.cell_of.items():
        if cell.kind not in ("flop", "latch"):
            continue
        entry = groups[folded(name)]
        entry[0] += 1
        entry[1] += power(name)
        entry[2] += estimate[name]
        port, gate = clocks.sinks.get(name, ("-", None))
        entry[3].add(short_gate(gate) if gate else f"{port} (free)")
    top = sorted(groups.items(), key=lambda item: -item[1][1])[:TOP_GROUPS]

    # Sign-off comparison
    signoff = None
    if args.signoff:
        try:
            figures = json.loads(open_text(args.signoff))["figures"]
            signoff = {key: float(figures[f"{key}_mw"]) / 1e3
                       for key in ("power", "clock_power", "sequential_power", "combinational_power", "macro_power")}
        except (ValueError, KeyError, TypeError) as err:
            raise InputError(f"{args.signoff}: no power figures ({err})")
        if abs(signoff["power"] - total) > TOLERANCE * total:
            raise InputError(f"{args.signoff}: power_mw {signoff['power'] * 1e3:.4f} differs from the "
                             f"{total * 1e3:.4f} mW of {args.instances}")

    # Text
    lines = [f"# Generated by checks/power_breakdown.py from {args.instances}, {args.activity}, "
             f"{args.netlist} and {', '.join(args.liberty)}",
             f"# Total {total * 1e3:.3f} mW over {len(design.cell_of)} netlist instances and "
             f"{len(physical)} physical cells.",
             "# The flop clock-pin power is an estimate. As in the sign-off timer, each internal_power group",
             f"# of the clock pin counts with its Liberty entry nearest {args.clock_slew:g} ns slew, weighted by the",
             "# chance of its when condition (pin duties from the activity, taken as independent), times the",
             "# toggle density of the pin.",
             "# The clock tree buffers form a unit of their own. Each clock gate stays in the unit of its name.",
             "# Cells without a hierarchical name take the unit of the nearest register, clock gate, SRAM,",
             "# named cell or output port that they feed (breadth-first, backwards through logic).",
             "# Equally near units are decided by the larger fanout, then by the order of the unit table.",
             ""]

    lines += ["1. Power by class", ""]
    rows = []
    for label, key in class_rows:
        if key is None:
            members = {"Clock network": ("tree", "gate", "flop clock pins"),
                       "Buffers and inverters": ("repair", "hold", "port", "synthesis", "tie")}[label]
            watts = sum(classes[member] for member in members)
            number = sum(counts[member] for member in members if member != "flop clock pins")
            rows.append([label, number, milliwatts(watts), share(watts, total)])
        else:
            rows.append([label, counts[key], milliwatts(classes[key]), share(classes[key], total)])
    rows.append(["Total", len(design.cell_of) + len(physical), milliwatts(total), "100.0"])
    lines += table(["class", "cells", "mW", "%"], rows, {1, 2, 3}) + [""]
    lines.append(f"Flops: {counts['flop data']}, clock-pin estimate {milliwatts(classes['flop clock pins'])} mW; "
                 f"estimate above the flop's own power for "
                 f"{sum(1 for name, watts in estimate.items() if watts > power(name))} flops.")
    unknown = sorted({cell.name for cell in design.cell_of.values() if not cell.known})
    if unknown:
        lines.append(f"Cells without Liberty, taken as macros: {', '.join(unknown)}.")
    if guessed:
        lines.append(f"{len(guessed)} pins in when conditions have no activity and count with a duty of 0.5.")
    if clocks.data_loads:
        lines.append(f"Clock nets also reach {clocks.data_loads} pins that are not clock pins; "
                     f"the walk stops there.")
    lines.append("")
    if repair_prefixes:
        lines.append("Repair buffers and inverters by name prefix:")
        lines.append("")
        rows = [[prefix, count, milliwatts(watts)] for prefix, (count, watts)
                in sorted(repair_prefixes.items(), key=lambda item: -item[1][1])]
        lines += table(["prefix", "cells", "mW"], rows, {1, 2}) + [""]

    if signoff:
        lines.append("Sign-off groups against these classes:")
        lines.append("")
        pairs = [("clock", "clock_power", classes["tree"] + classes["gate"], "tree buffers + clock gates"),
                 ("sequential", "sequential_power", classes["flop data"] + classes["flop clock pins"], "flops"),
                 ("combinational", "combinational_power",
                  sum(classes[key] for key in ("logic", "repair", "hold", "port", "synthesis", "tie")),
                  "other logic + buffers and inverters"),
                 ("macro", "macro_power", classes["sram"], "SRAMs"),
                 ("total", "power", total, "all")]
        rows = [[group, milliwatts(signoff[key]), milliwatts(watts), f"{round((watts - signoff[key]) * 1e3, 3) + 0.0:+.3f}", text]
                for group, key, watts, text in pairs]
        lines += table(["sign-off group", "sign-off mW", "here mW", "difference", "classes"], rows, {1, 2, 3})
        lines.append("")

    lines += ["2. Power by unit", ""]
    rows = []
    for group in sorted({unit[0] for unit in unit_power}, key=lambda group: unit_order((group, ""))):
        parts = sorted((unit for unit in unit_power if unit[0] == group), key=unit_order)
        watts = sum(unit_power[unit] for unit in parts)
        label = group
        if len(parts) > 1 or parts[0][1]:
            rows.append([group, sum(unit_cells[unit] for unit in parts), sum(unit_flops[unit] for unit in parts),
                         sum(unit_moved[unit] for unit in parts), milliwatts(watts), share(watts, total)])
            for unit in parts:
                rows.append([f"  {unit[1]}", unit_cells[unit], unit_flops[unit], unit_moved[unit],
                             milliwatts(unit_power[unit]), share(unit_power[unit], total)])
        else:
            rows.append([label, unit_cells[parts[0]], unit_flops[parts[0]], unit_moved[parts[0]],
                         milliwatts(watts), share(watts, total)])
    rows.append(["Total", sum(unit_cells.values()), sum(unit_flops.values()), sum(unit_moved.values()),
                 milliwatts(total), "100.0"])
    lines += table(["unit", "cells", "flops", "by connectivity", "mW", "%"], rows, {1, 2, 3, 4, 5}) + [""]
    left = sorted((name for name, unit in units.items() if unit == UNASSIGNED), key=lambda name: -power(name))
    lines.append(f"Unassigned: {len(left)} cells, {milliwatts(sum(power(name) for name in left))} mW"
                 + (f" (largest {', '.join(left[:5])})." if left else "."))
    lines.append("")

    lines += ["3. Clock gates", "",
              "Enabled is the toggle density of the gate's output over that of its clock port.",
              "Flops, SRAMs and tree buffers are counted under the nearest gate above them, or under",
              "their clock port where no gate is above them.", ""]
    lines += table(["gate", "clock", "enabled %", "flops", "SRAMs", "flops mW", "buffers mW", "gate mW"],
                   [row for _, row in gate_rows], {2, 3, 4, 5, 6, 7}) + [""]

    lines += [f"4. Largest register groups", ""]
    rows = [[group, count, ", ".join(sorted(clock)) if len(clock) < 3 else f"{len(clock)} clocks",
             milliwatts(watts), share(watts, total), milliwatts(pins)]
            for group, (count, watts, pins, clock) in top]
    lines += table(["register group", "flops", "clock", "mW", "%", "clock pins mW"], rows, {1, 3, 4, 5}) + [""]

    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sign-off power by unit, class and clock gate.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--netlist", required=True, help="routed gate netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="typical-corner Liberty files")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--signoff", help="report.json of the sign-off run, to compare the groups")
    parser.add_argument("--clock", action="append", help="clock port (clk and pclk unless given)")
    parser.add_argument("--clock-slew", type=float, default=DEFAULT_SLEW_NS, help="clock slew in ns")
    args = parser.parse_args(argv)
    args.clock = args.clock or list(DEFAULT_CLOCKS)
    try:
        text = breakdown(args)
    except InputError as err:
        print(f"power_breakdown: {err}", file=sys.stderr)
        return 1
    with open(args.out, "w") as channel:
        channel.write(text + "\n")
    print(f"power_breakdown: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
