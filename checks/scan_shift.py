#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan chain order and shift simulation
# ============================================================================

import argparse
import os
import re
import sys

import simulator

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TESTBENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
TOP = "scan_shift_tb"

CHAIN_COUNT = 8
PCLK_CHAIN = 7
FAULTS_SHOWN = 20
CHAIN_HEADER = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\w+)\s+(\d+)\s*$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = CHAIN_HEADER.match(line)
            if header:
                index, scan_in, scan_out = (int(header.group(i)) for i in (1, 2, 3))
                if scan_in != index or scan_out != index:
                    raise CheckError("%s:%d: chain %d is not on scan_in[%d] and scan_out[%d]"
                                     % (path, number, index, index, index))
                if index in chains:
                    raise CheckError("%s:%d: chain %d listed twice" % (path, number, index))
                current = {"clock": header.group(4), "length": int(header.group(5)), "flops": []}
                chains[index] = current
            elif line.startswith(" ") and current is not None:
                current["flops"].append(line.strip())
            else:
                raise CheckError("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))

    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError("chain list holds chains %s, expected 0 to %d"
                         % (sorted(chains), CHAIN_COUNT - 1))
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError("chain %d: header gives %d flops, %d are listed"
                             % (index, chain["length"], len(chain["flops"])))
        expected_clock = "pclk" if index == PCLK_CHAIN else "clk"
        if chain["clock"] != expected_clock:
            raise CheckError("chain %d is on %s, expected %s" % (index, chain["clock"], expected_clock))
    return chains


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def read_cell_pins(paths):
    """Returns {master: {pin: direction}} from the cell and macro models."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing cell model: %s" % path)
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", module.group(2), re.MULTILINE):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", declaration.group(2))
                for name in names.replace(",", " ").split():
                    pins[name] = declaration.group(1)
            masters[module.group(1)] = pins
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""\s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | \\(?P<escaped>\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[()\[\]{},;:.=])
    )""", re.VERBOSE | re.DOTALL)

BASED_NUMBER = re.compile(r"(\d*)'")
DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:

    def __init__(self):
        self.module = None
        self.ranges = {}
        self.directions = {}
        self.cells = {}
        self.drivers = {}

    def drive(self, net, driver):
        self.drivers.setdefault(net, []).append(driver)


class NetlistReader:
    """Reads the flat gate-level netlist written by the router.

    Every statement must be a port, wire, assign or cell statement with named
    pin connections. Anything else fails the read.
    """

    def __init__(self, path, cell_pins):
        self.path = path
        self.cell_pins = cell_pins
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = self.tokenize()
        self.index = 0
        self.netlist = Netlist()

    def tokenize(self):
        tokens = []
        position = 0
        while True:
            found = NETLIST_TOKEN.match(self.text, position)
            if not found:
                break
            position = found.end()
            kind = found.lastgroup
            if kind == "comment":
                continue
            token = (kind, found.group(kind), found.start(kind))
            if kind == "escaped":
                token = ("name",) + token[1:]
            tokens.append(token)
        rest = self.text[position:]
        if rest.strip():
            offset = position + len(rest) - len(rest.lstrip())
            raise CheckError("%s:%d: cannot parse: %s"
                             % (self.path, self.line(offset), self.text[offset:].split("\n", 1)[0][:80]))
        return tokens

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        if self.index < len(self.tokens):
            offset = self.tokens[self.index][2]
            near = self.text[offset:].split("\n", 1)[0][:80]
            raise CheckError("%s:%d: %s at '%s'" % (self.path, self.line(offset), message, near))
        raise CheckError("%s: %s at end of file" % (self.path, message))

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, kind=None, value=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end")
        token_kind, token_value, _ = self.tokens[self.index]
        if (kind and token_kind != kind) or (value and token_value != value):
            self.fail("expected %s" % (value or kind))
        self.index += 1
        return token_value

    def take_number(self):
        return int(self.take("number"))

    # statements

    def read(self):
        netlist = self.netlist
        self.take("name", "module")
        netlist.module = self.take("name")
        self.take("symbol", "(")
        while self.peek() != ")":
            self.take("name")
            if self.peek() == ",":
                self.take()
        self.take()
        self.take("symbol", ";")

        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in DECLARATIONS:
                self.read_declaration()
            elif keyword == "assign":
                self.read_assign()
            else:
                self.read_cell()
        self.take()
        if self.index != len(self.tokens):
            self.fail("text after endmodule")
        return netlist

    def read_declaration(self):
        direction = self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = self.take_number()
            self.take("symbol", ":")
            low = self.take_number()
            self.take("symbol", "]")
            bounds = (high, low)
        while True:
            name = self.take("name")
            if bounds:
                self.netlist.ranges[name] = bounds
            if direction != "wire":
                for net in self.expand(name):
                    self.netlist.directions[net] = direction
            if self.peek() != ",":
                break
            self.take()
        self.take("symbol", ";")

    def read_assign(self):
        self.take()
        targets = self.read_expression()
        self.take("symbol", "=")
        sources = self.read_expression()
        self.take("symbol", ";")
        if len(sources) == 1 and len(targets) > 1 and sources[0] is None:
            sources = sources * len(targets)
        if len(targets) != len(sources) or None in targets:
            self.fail("assign of %d bits from %d" % (len(targets), len(sources)))
        for target, source in zip(targets, sources):
            self.netlist.drive(target, ("assign", source))

    def read_cell(self):
        master = self.take("name")
        instance = self.take("name")
        pins = self.cell_pins.get(master)
        if pins is None:
            self.fail("unknown cell %s" % master)
        if instance in self.netlist.cells:
            self.fail("instance %s twice" % instance)
        connections = {}
        self.take("symbol", "(")
        while self.peek() != ")":
            self.take("symbol", ".")
            pin = self.take("name")
            if pin not in pins:
                self.fail("%s has no pin %s" % (master, pin))
            if pin in connections:
                self.fail("pin %s connected twice" % pin)
            self.take("symbol", "(")
            connections[pin] = [] if self.peek() == ")" else self.read_expression()
            self.take("symbol", ")")
            if self.peek() != ",":
                break
            self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.netlist.cells[instance] = (master, connections)
        for pin, nets in connections.items():
            if pins[pin] != "input":
                for net in nets:
                    if net is not None:
                        self.netlist.drive(net, (instance, pin))

    # expressions, one net a bit and None for a constant bit

    def read_expression(self):
        if self.peek() == "{":
            self.take()
            bits = self.read_expression()
            while self.peek() == ",":
                self.take()
                bits += self.read_expression()
            self.take("symbol", "}")
            return bits
        if self.index < len(self.tokens) and self.tokens[self.index][0] == "number":
            size = BASED_NUMBER.match(self.take())
            return [None] * (int(size.group(1)) if size and size.group(1) else 1)
        name = self.take("name")
        if self.peek() != "[":
            return self.expand(name)
        self.take()
        high = low = self.take_number()
        if self.peek() == ":":
            self.take()
            low = self.take_number()
        self.take("symbol", "]")
        return ["%s[%d]" % (name, bit) for bit in bit_range(high, low)]

    def expand(self, name):
        bounds = self.netlist.ranges.get(name)
        if bounds is None:
            return [name]
        return ["%s[%d]" % (name, bit) for bit in bit_range(*bounds)]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read_netlist(path, cell_pins):
    return NetlistReader(path, cell_pins).read()


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")


def is_scan_flop(cell_pins, master):
    pins = cell_pins[master]
    return pins.get("SCD") == "input" and pins.get("Q") == "output"


def trace(netlist, cell_pins, net):
    """Follows a net back through buffers, inverters, delay cells and assigns.

    Returns (source, None) with source ("flop", instance) or ("port", net), or
    (None, reason) when the net does not come from a flop Q or an input port.
    """
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            if netlist.directions.get(net) == "input":
                return ("port", net), None
            return None, "net %s has no driver" % net
        if len(drivers) > 1:
            return None, "net %s has %d drivers" % (net, len(drivers))

        if drivers[0][0] == "assign":
            if drivers[0][1] is None:
                return None, "net %s is tied to a constant" % net
            net = drivers[0][1]
            continue

        instance, pin = drivers[0]
        master, connections = netlist.cells[instance]
        inputs = [name for name, direction in cell_pins[master].items() if direction == "input"]
        if PASS_CELL.match(master) and len(inputs) == 1:
            source = connections.get(inputs[0], [])
            if len(source) != 1 or source[0] is None:
                return None, "input of %s %s is not one net" % (master, instance)
            net = source[0]
            continue
        if is_scan_flop(cell_pins, master) and pin == "Q":
            return ("flop", instance), None
        return None, "net %s comes from %s of %s %s" % (net, pin, master, instance)
    return None, "loop through net %s" % net


def describe(source):
    kind, name = source
    return name if kind == "flop" else "port " + name


def check_order(netlist, cell_pins, chains):
    """Returns a line for every place where the netlist breaks the listed order."""
    faults = []
    listed = {}

    def scan_source(instance):
        connection = netlist.cells[instance][1].get("SCD", [])
        if len(connection) != 1:
            return None, "SCD is unconnected" if not connection else "SCD is a bus"
        if connection[0] is None:
            return None, "SCD is tied to a constant"
        return trace(netlist, cell_pins, connection[0])

    # flops against their neighbours
    for index, chain in sorted(chains.items()):
        expected = ("port", "scan_in[%d]" % index)
        for position, name in enumerate(chain["flops"]):
            where = "chain %d flop %d" % (index, position)
            if name in listed:
                faults.append("%s: %s is listed twice" % (where, name))
            listed[name] = index
            cell = netlist.cells.get(name)
            if cell is None:
                faults.append("%s: %s is not in the netlist" % (where, name))
            elif not is_scan_flop(cell_pins, cell[0]):
                faults.append("%s: %s is a %s, not a scan flop" % (where, name, cell[0]))
            else:
                source, reason = scan_source(name)
                if reason:
                    faults.append("%s: SCD of %s cannot be traced, %s" % (where, name, reason))
                elif source != expected:
                    faults.append("%s: SCD of %s comes from %s, expected %s"
                                  % (where, name, describe(source), describe(expected)))
            expected = ("flop", name)

        port = "scan_out[%d]" % index
        source, reason = trace(netlist, cell_pins, port)
        if reason:
            faults.append("chain %d: %s cannot be traced, %s" % (index, port, reason))
        elif source != expected:
            faults.append("chain %d: %s comes from %s, expected %s"
                          % (index, port, describe(source), describe(expected)))

    # flops on no chain
    for name, (master, _) in sorted(netlist.cells.items()):
        if name in listed or not is_scan_flop(cell_pins, master):
            continue
        source, reason = scan_source(name)
        if source is not None:
            faults.append("%s is on no chain, but its SCD comes from %s" % (name, describe(source)))
    return faults


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def write_header(path, chains):
    lengths = [chains[index]["length"] for index in range(CHAIN_COUNT)]
    on_pclk = [int(chains[index]["clock"] == "pclk") for index in range(CHAIN_COUNT)]
    with open(path, "w") as handle:
        handle.write("// Generated by checks/scan_shift.py from the chain list, not committed\n")
        handle.write("localparam int CHAIN_COUNT = %d;\n" % CHAIN_COUNT)
        handle.write("localparam int LONGEST_CHAIN = %d;\n" % max(lengths))
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n"
                     % ", ".join(str(length) for length in lengths))
        handle.write("localparam bit CHAIN_ON_PCLK [CHAIN_COUNT] = '{%s};\n"
                     % ", ".join(str(flag) for flag in on_pclk))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check the order of every scan chain in a netlist and shift patterns through it.")
    parser.add_argument("netlist", help="placed or routed netlist")
    parser.add_argument("chains", help="chain list written by the scan stitch")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "talca_ve", "scan_shift"),
                        help="folder for the generated files and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--order-only", action="store_true",
                        help="check the chain order against the netlist and skip the simulation")
    args = parser.parse_args(argv)

    label = "scan order" if args.order_only else "scan shift"
    try:
        for path in (args.netlist, args.chains, TESTBENCH):
            if not os.path.isfile(path):
                raise CheckError("missing file: %s" % path)
        chains = read_chains(args.chains)
        listed = [name for index in sorted(chains) for name in chains[index]["flops"]]

        # chain order
        cell_pins = read_cell_pins(simulator.CELL_MODELS + simulator.SRAM_MODELS)
        netlist = read_netlist(args.netlist, cell_pins)
        faults = check_order(netlist, cell_pins, chains)
        for fault in faults[:FAULTS_SHOWN]:
            print(fault)
        if len(faults) > FAULTS_SHOWN:
            print("... %d more" % (len(faults) - FAULTS_SHOWN))
        if faults:
            raise CheckError("%d faults in the chain order" % len(faults))
        print("chain order matches the netlist: %d chains, %d flops" % (CHAIN_COUNT, len(listed)))
        if args.order_only:
            print("PASS %s: %d chains, %d flops" % (label, CHAIN_COUNT, len(listed)))
            return 0

        # shift simulation
        os.makedirs(args.out, exist_ok=True)
        write_header(os.path.join(args.out, "scan_chains.svh"), chains)
        file_list = os.path.join(args.out, "scan_shift.f")
        simulator.write_file_list(file_list,
                                  simulator.CELL_MODELS + simulator.SRAM_MODELS + [args.netlist, TESTBENCH],
                                  include_dirs=[args.out], defines=["FUNCTIONAL"])
        log_path = os.path.join(args.out, "scan_shift.log")
        code, output = simulator.run(file_list, TOP, log_path, seed=args.seed,
                                     threads=args.threads, timeout=args.timeout)
    except (CheckError, simulator.SimulationError, OSError) as error:
        print("FAIL %s: %s" % (label, error))
        return 1

    for line in output.splitlines():
        if line.startswith("chain ") or "SCAN SHIFT" in line:
            print(line)
    passed = code == 0 and re.search(r"^SCAN SHIFT PASS: %d chains$" % CHAIN_COUNT, output, re.MULTILINE)
    if not passed or "SCAN SHIFT FAIL" in output:
        print("FAIL scan shift: simulation exit %d, log %s" % (code, log_path))
        return 1
    print("PASS scan shift: %d chains, %d flops" % (CHAIN_COUNT, len(listed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
