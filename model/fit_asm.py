# ==========================================================================
#  fit_asm.py    Assembler and scheduler of the fit program
# ==========================================================================

import argparse
import json
import os
import re
import sys
from dataclasses import dataclass, field

import fp32

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL_DIRECTORY)
DEFAULT_SOURCE = os.path.join(MODEL_DIRECTORY, "fit_program.s")
DEFAULT_IMAGE = os.path.join(MODEL_DIRECTORY, "fit_program.json")
DEFAULT_PROGRAM_ROM = os.path.join(REPOSITORY, "rtl", "fit_program_rom.sv")
DEFAULT_CONSTANT_ROM = os.path.join(REPOSITORY, "rtl", "fit_constant_rom.sv")

REGISTER_COUNT = 32
CONSTANT_COUNT = 64
CONSTANT_BASE = 32
ADDRESS_LIMIT = 1 << 13
WAIT_LIMIT = (1 << 13) - 1

WRITE_LATENCY = 5
LANE_LATENCY = 3
ACCEPT_LATENCY = 1
SCHEDULE_PASSES = 12
RELEASE_SLACK = 2

OPCODES = {
    "nop": 0, "fma": 1, "ld": 2, "cvt": 3, "cmp": 4, "sel": 5, "scl": 6,
    "isub": 7, "f2i": 8, "gexp": 9, "gman": 10, "abs": 11, "conv": 12,
    "wait": 13, "loop": 14, "send": 15,
}
OPERATION_NAMES = {code: name for name, code in OPCODES.items()}

READ_CODES = {"PA": 96, "PB": 97, "PW": 98, "LAMBDA": 99, "SCOST": 100,
              "TCOST": 101, "ZERO": 127}
WRITE_CODES = {"TA": 96, "TB": 97, "TW": 98, "LAMBDA": 99, "SCOST": 100,
               "TCOST": 101, "SA": 102, "SB": 103, "SW": 104, "RVEL": 105,
               "RWID": 106, "RSNR": 107, "-": 127}

# Resource read behind each special operand code
READ_RESOURCES = {"PA": "SA", "PB": "SB", "PW": "SW", "LAMBDA": "LAMBDA",
                  "SCOST": "SCOST", "TCOST": "TCOST"}
ACCEPT_READS = ["TA", "TB", "TW", "SA", "SB", "SW", "TCOST", "SCOST", "LAMBDA"]
ACCEPT_WRITES = ["SA", "SB", "SW", "SCOST", "LAMBDA", "ACCF"]
CLEARED_AT_GATE_START = {"FLAG", "CONV", "ITER"}
ACCEPT_BYPASS = {"PA": "TA", "PB": "TB", "PW": "TW"}

WRITING_OPERATIONS = {"fma", "cvt", "sel", "scl", "isub", "f2i", "gexp",
                      "gman", "abs"}
OPERAND_COUNTS = {"fma": 3, "sel": 2, "scl": 2, "isub": 2, "f2i": 1,
                  "gexp": 1, "gman": 1, "abs": 1, "cmp": 2}


class AssemblyError(Exception):
    pass


@dataclass
class Instruction:
    operation: str
    line: int
    text: str
    destination: str = "-"
    operands: list = field(default_factory=list)
    negate_product: int = 0
    negate_addend: int = 0
    accept: int = 0
    immediate: int = 0
    target: str = ""
    operand_values: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    cycle: int = -1


@dataclass
class Block:
    label: str
    instructions: list = field(default_factory=list)
    terminal: Instruction = None
    length: int = 0
    address: int = 0


# Source expansion

SUBSTITUTION = re.compile(r"\{([^{}]+)\}")


def substitute(text, environment, line):
    def evaluate(match):
        try:
            return str(eval(match.group(1), {"__builtins__": {}}, environment))
        except Exception as error:
            raise AssemblyError(f"line {line}: cannot evaluate {{{match.group(1)}}}: {error}")
    return SUBSTITUTION.sub(evaluate, text)


def strip_comment(text):
    return text.split(";", 1)[0].strip()


def find_end(lines, start, openers, closer):
    depth = 0
    for index in range(start, len(lines)):
        word = strip_comment(lines[index][1]).split()
        if not word:
            continue
        if word[0] in openers:
            depth += 1
        elif word[0] == closer:
            depth -= 1
            if depth == 0:
                return index
    raise AssemblyError(f"line {lines[start][0]}: {lines[start][1].strip()} has no {closer}")


def expand(lines, environment, macros):
    """Expand loops, conditions and macros into (line, text) pairs."""
    output = []
    index = 0
    while index < len(lines):
        number, raw = lines[index]
        text = strip_comment(raw)
        if not text:
            index += 1
            continue
        words = text.split()
        keyword = words[0]

        if keyword == ".macro":
            end = find_end(lines, index, {".macro"}, ".endm")
            macros[words[1]] = (words[2:], lines[index + 1:end])
            index = end + 1
            continue

        if keyword == ".for":
            end = find_end(lines, index, {".for", ".if"}, ".end")
            header = substitute(text, environment, number).split()
            if len(header) != 4:
                raise AssemblyError(f"line {number}: .for needs a name, a first and a last value")
            name = header[1]
            first = int(eval(header[2], {"__builtins__": {}}, environment))
            last = int(eval(header[3], {"__builtins__": {}}, environment))
            for value in range(first, last + 1):
                inner = dict(environment)
                inner[name] = value
                output += expand(lines[index + 1:end], inner, macros)
            index = end + 1
            continue

        if keyword == ".if":
            end = find_end(lines, index, {".for", ".if"}, ".end")
            condition = substitute(text, environment, number)[3:].strip()
            if eval(condition, {"__builtins__": {}}, environment):
                output += expand(lines[index + 1:end], environment, macros)
            index = end + 1
            continue

        if keyword in macros:
            parameters, body = macros[keyword]
            arguments = [argument.strip() for argument in
                         substitute(text[len(keyword):], environment, number).split(",")]
            if arguments == [""]:
                arguments = []
            if len(arguments) != len(parameters):
                raise AssemblyError(f"line {number}: {keyword} takes {len(parameters)} arguments")
            inner = dict(environment)
            inner.update(zip(parameters, arguments))
            output += expand(body, inner, macros)
            index += 1
            continue

        output.append((number, substitute(text, environment, number)))
        index += 1
    return output


# Parsing

def parse_constant_value(text, line):
    text = text.strip()
    try:
        if text.lower().startswith("0x"):
            value = int(text, 16)
            if value >> 32:
                raise ValueError("wider than 32 bits")
            return value
        return fp32.from_float(float(text))
    except ValueError as error:
        raise AssemblyError(f"line {line}: bad constant {text}: {error}")


def split_operation(word):
    parts = word.lower().split(".")
    return parts[0], set(parts[1:])


PSEUDO_OPERATIONS = {
    "mul": lambda d, a, b: ("fma", [d, a, b, "ZERO"], set()),
    "add": lambda d, a, c: ("fma", [d, a, "ONE", c], set()),
    "sub": lambda d, a, c: ("fma", [d, a, "ONE", c], {"nc"}),
    "mov": lambda d, a: ("fma", [d, a, "ONE", "ZERO"], set()),
}


def parse_instruction(number, text):
    word, _, rest = text.partition(" ")
    operation, modifiers = split_operation(word)
    arguments = [argument.strip() for argument in rest.split(",")] if rest.strip() else []

    if operation in PSEUDO_OPERATIONS:
        try:
            operation, arguments, extra = PSEUDO_OPERATIONS[operation](*arguments)
        except TypeError:
            raise AssemblyError(f"line {number}: wrong operand count in '{text}'")
        modifiers |= extra

    if operation not in OPCODES or operation == "wait":
        raise AssemblyError(f"line {number}: unknown operation in '{text}'")
    instruction = Instruction(operation, number, text)
    allowed = set() if operation in ("loop", "send") else {"acc"}
    if operation == "fma":
        allowed |= {"np", "nc"}
    if operation == "isub":
        allowed.add("half")
    if operation == "conv":
        allowed.add("accf")
    if modifiers - allowed:
        raise AssemblyError(f"line {number}: modifier {sorted(modifiers - allowed)} not allowed")
    instruction.negate_product = int("np" in modifiers)
    instruction.negate_addend = int("nc" in modifiers)
    instruction.accept = int("acc" in modifiers)

    def expect(count):
        if len(arguments) != count:
            raise AssemblyError(f"line {number}: '{text}' needs {count} operands")

    if operation in OPERAND_COUNTS:
        count = OPERAND_COUNTS[operation]
        if operation == "cmp":
            expect(count)
            instruction.operands = arguments
        else:
            expect(count + 1)
            instruction.destination = arguments[0]
            instruction.operands = arguments[1:]
        if operation == "isub":
            instruction.immediate = int("half" in modifiers)
    elif operation == "ld":
        expect(1)
        instruction.immediate = int(arguments[0])
    elif operation == "cvt":
        expect(3)
        if arguments[1] not in ("re", "im"):
            raise AssemblyError(f"line {number}: cvt takes re or im")
        instruction.destination = arguments[0]
        instruction.immediate = int(arguments[2]) | (16 if arguments[1] == "im" else 0)
    elif operation == "conv":
        expect(0)
        instruction.immediate = int("accf" in modifiers)
    elif operation == "loop":
        expect(1)
        instruction.target = arguments[0]
    elif operation in ("send", "nop"):
        expect(0)
    if operation == "ld" and not 0 <= instruction.immediate < 16:
        raise AssemblyError(f"line {number}: lag out of range")
    return instruction


# Program

class Program:
    """Fit program assembled from its source text.

    A source line holds one instruction, a label ("name:") or a directive,
    and ";" starts a comment. Operands are separated by commas, and an
    instruction writes its first operand. Modifiers follow the operation
    name with a dot: np, nc and acc on fma, half on isub, accf on conv, acc
    on any operation but loop and send. The pseudo operations mul, add, sub
    and mov expand to fma with the constant ONE or ZERO.

    Operand names are constants (.const NAME VALUE, a decimal value or a
    hexadecimal FP32 encoding), kept registers (.reg NAMES), the special
    codes of the instruction set (PA, LAMBDA, TA, RVEL and so on, ZERO
    reads 0, "-" writes nothing) or local values. A local value lives in
    one block, between labels and after loop or send, and may be written
    again, which starts a new value. The assembler schedules every block,
    then assigns registers to local values in the registers that .reg
    leaves free.

    The directives .for NAME FIRST LAST and .if EXPRESSION, each closed by
    .end, and .macro NAME PARAMETERS closed by .endm, expand the text.
    Braces hold a Python expression of LAGS, loop names and macro
    parameters, such as {l * l}.
    """

    def __init__(self, source_text, lags=8, source_name="fit_program.s"):
        self.lags = lags
        self.source_name = source_name
        self.constants = {}
        self.constant_values = []
        self.globals = {}
        self.blocks = []
        self.words = []
        self.labels = {}
        self.register_peak = 0

        lines = list(enumerate(source_text.splitlines(), start=1))
        environment = {"LAGS": lags}
        expanded = expand(lines, environment, {})
        self.parse(expanded)
        self.schedule_all()
        self.allocate_registers()
        self.encode()

    # Declarations and blocks

    def parse(self, expanded):
        current = Block("")
        self.blocks.append(current)
        for number, text in expanded:
            words = text.split()
            if words[0] == ".const":
                if len(words) != 3:
                    raise AssemblyError(f"line {number}: .const NAME VALUE")
                if words[1] in self.constants:
                    raise AssemblyError(f"line {number}: constant {words[1]} defined twice")
                if len(self.constant_values) == CONSTANT_COUNT:
                    raise AssemblyError(f"line {number}: more than {CONSTANT_COUNT} constants")
                self.constants[words[1]] = len(self.constant_values)
                self.constant_values.append(parse_constant_value(words[2], number))
                continue
            if words[0] == ".reg":
                for name in words[1:]:
                    if name in self.globals:
                        raise AssemblyError(f"line {number}: register {name} declared twice")
                    self.globals[name] = len(self.globals)
                continue
            if text.endswith(":") and len(words) == 1:
                label = text[:-1]
                if label in self.labels:
                    raise AssemblyError(f"line {number}: label {label} defined twice")
                if current.instructions or current.terminal or current.label:
                    current = Block(label)
                    self.blocks.append(current)
                else:
                    current.label = label
                self.labels[label] = current
                continue
            if words[0].startswith("."):
                raise AssemblyError(f"line {number}: unknown directive {words[0]}")
            instruction = parse_instruction(number, text)
            if current.terminal is not None:
                current = Block("")
                self.blocks.append(current)
            if instruction.operation in ("loop", "send"):
                current.terminal = instruction
            else:
                current.instructions.append(instruction)
        self.blocks = [block for block in self.blocks if block.instructions or block.terminal or block.label]
        if not any(block.terminal and block.terminal.operation == "send" for block in self.blocks):
            raise AssemblyError("the program has no send")
        if self.blocks[-1].terminal is None or self.blocks[-1].terminal.operation != "send":
            raise AssemblyError("the program must end with send")
        if len(self.globals) > REGISTER_COUNT:
            raise AssemblyError("more global registers than the register file holds")
        for block in self.blocks:
            self.resolve(block)
        self.check_written_before_read()

    def check_written_before_read(self):
        """Every kept register must be written in a gate before it is read.

        The register file and the parameter registers have no reset, so a
        read before the first write of a gate would see the previous gate.
        """
        def tracked(resource):
            return not resource.startswith(("value:", "lane:")) and resource not in CLEARED_AT_GATE_START

        everything = set()
        for block in self.blocks:
            for instruction in block.instructions + ([block.terminal] if block.terminal else []):
                everything.update(resource for resource, _ in instruction.writes if tracked(resource))
        entry = [set() if index == 0 else set(everything) for index in range(len(self.blocks))]
        for _ in range(len(self.blocks) + 1):
            for index, block in enumerate(self.blocks):
                written = set(entry[index])
                for instruction in block.instructions + ([block.terminal] if block.terminal else []):
                    for resource in instruction.reads:
                        if tracked(resource) and resource not in written:
                            raise AssemblyError(
                                f"line {instruction.line}: {resource.split(':')[-1]} may be read "
                                f"before it is written in the gate")
                    written.update(resource for resource, _ in instruction.writes if tracked(resource))
                for successor in self.successors(index):
                    if successor != 0:
                        entry[successor] &= written

    def operand_kind(self, name, line):
        if name in self.constants:
            return "constant"
        if name in READ_CODES:
            return "special"
        if name in self.globals:
            return "global"
        if name in WRITE_CODES:
            raise AssemblyError(f"line {line}: {name} cannot be read")
        return "local"

    def resolve(self, block):
        """Attach the resources that each instruction reads and writes."""
        versions = {}
        lane_holds = {}
        for instruction in block.instructions + ([block.terminal] if block.terminal else []):
            line = instruction.line
            reads = []
            instruction.operand_values = []
            for name in instruction.operands:
                kind = self.operand_kind(name, line)
                if kind == "special" and name != "ZERO":
                    reads.append(READ_RESOURCES[name])
                    if instruction.accept and name in ACCEPT_BYPASS:
                        reads.append(ACCEPT_BYPASS[name])
                elif kind == "global":
                    reads.append("global:" + name)
                elif kind == "local":
                    if name not in versions:
                        raise AssemblyError(f"line {line}: {name} is read before it is written in this block")
                    reads.append(versions[name])
                instruction.operand_values.append(versions[name] if kind == "local" else None)
            writes = []
            operation = instruction.operation
            if operation == "cvt":
                lag = instruction.immediate & 15
                lane = lag >> 1
                if lane_holds.get(lane) != lag:
                    raise AssemblyError(f"line {line}: lane {lane} does not hold lag {lag} here")
                reads.append(f"lane:{lane}")
            if operation == "ld":
                lane = instruction.immediate >> 1
                lane_holds[lane] = instruction.immediate
                writes.append((f"lane:{lane}", LANE_LATENCY))
            if operation in ("sel", "conv", "send"):
                reads.append("FLAG")
            if operation == "conv" and instruction.immediate:
                reads.append("ACCF")
            if operation == "cmp":
                writes.append(("FLAG", WRITE_LATENCY))
            if operation == "conv":
                writes.append(("CONV", WRITE_LATENCY))
            if operation in ("loop", "send"):
                reads += ["CONV", "ITER"]
            if operation == "loop":
                writes.append(("ITER", WRITE_LATENCY))
            if operation == "send":
                reads += ["RVEL", "RWID", "RSNR"]
            if operation in WRITING_OPERATIONS:
                destination = instruction.destination
                if destination in self.constants:
                    raise AssemblyError(f"line {line}: constant {destination} is not writable")
                if destination in WRITE_CODES:
                    if destination != "-":
                        writes.append((destination, WRITE_LATENCY))
                elif destination in self.globals:
                    writes.append(("global:" + destination, WRITE_LATENCY))
                elif destination in READ_CODES:
                    raise AssemblyError(f"line {line}: {destination} is not writable")
                else:
                    value = f"value:{destination}:{line}:{len(versions)}:{id(instruction)}"
                    versions[destination] = value
                    writes.append((value, WRITE_LATENCY))
            if instruction.accept:
                reads += ACCEPT_READS
                writes += [(name, ACCEPT_LATENCY) for name in ACCEPT_WRITES]
            instruction.reads = list(dict.fromkeys(reads))
            instruction.writes = writes

    def successors(self, index):
        block = self.blocks[index]
        result = []
        terminal = block.terminal
        if terminal is None or terminal.operation == "loop":
            if index + 1 < len(self.blocks):
                result.append(index + 1)
        if terminal is not None and terminal.operation == "loop":
            if terminal.target not in self.labels:
                raise AssemblyError(f"line {terminal.line}: unknown label {terminal.target}")
            result.append(self.blocks.index(self.labels[terminal.target]))
        if terminal is not None and terminal.operation == "send":
            result.append(0)
        return result

    # Scheduling

    def schedule_all(self):
        incoming = [dict() for _ in self.blocks]
        outgoing = [None] * len(self.blocks)
        for _ in range(50):
            changed = False
            for index, block in enumerate(self.blocks):
                state = self.schedule_block(block, incoming[index])
                if state != outgoing[index]:
                    outgoing[index] = state
                    changed = True
                for successor in self.successors(index):
                    merged = dict(incoming[successor])
                    for resource, land in state.items():
                        merged[resource] = max(merged.get(resource, land), land)
                    if merged != incoming[successor]:
                        incoming[successor] = merged
                        changed = True
            if not changed:
                return
        raise AssemblyError("the schedule does not settle across blocks")

    def schedule_block(self, block, incoming):
        """List-schedule one block as early as dependences allow.

        incoming maps a resource to the last cycle, relative to the start of
        the block, at whose end a write from an earlier block lands.
        Returns the same map for the end of the block.
        """
        bounds, edges, terminal_bound, terminal_edges = self.dependences(block, incoming)
        release = {}
        for _ in range(SCHEDULE_PASSES):
            self.place_block(block, bounds, edges, terminal_bound, terminal_edges, release)
            updated = self.release_times(block, edges)
            if updated == release:
                break
            release = updated
        self.sink(block, edges)
        self.verify_block(block, bounds, edges, terminal_bound, terminal_edges, incoming)
        return self.end_state(block, incoming)

    def end_state(self, block, incoming):
        end = block.length
        lands = {resource: land - end for resource, land in incoming.items()}
        everything = block.instructions + ([block.terminal] if block.terminal else [])
        for instruction in everything:
            for resource, latency in instruction.writes:
                lands[resource] = instruction.cycle + latency - 1 - end
        return {resource: land for resource, land in lands.items() if land >= 0}

    def dependences(self, block, incoming):
        """Lower bounds and pairwise distances that follow from program order.

        An edge (i, j, d) requires cycle(j) >= cycle(i) + d. A read waits for
        the last write before it, a write lands after the reads and the
        write before it, and everything in flight from earlier blocks is
        respected through incoming.
        """
        last_writer = {}
        readers_since_write = {}
        bounds = []
        edges = []
        instructions = block.instructions

        def constraints(position, instruction):
            bound = 0
            found = []
            for resource in instruction.reads:
                if resource in last_writer:
                    writer, latency = last_writer[resource]
                    found.append((writer, latency))
                elif resource in incoming:
                    bound = max(bound, incoming[resource] + 1)
            for resource, latency in instruction.writes:
                if resource in last_writer:
                    writer, writer_latency = last_writer[resource]
                    found.append((writer, writer_latency - latency + 1))
                elif resource in incoming:
                    bound = max(bound, incoming[resource] + 2 - latency)
                for reader in readers_since_write.get(resource, []):
                    found.append((reader, 1 - latency))
            return bound, found

        def record(position, instruction):
            for resource in instruction.reads:
                readers_since_write.setdefault(resource, []).append(position)
            for resource, latency in instruction.writes:
                last_writer[resource] = (position, latency)
                readers_since_write[resource] = []

        for position, instruction in enumerate(instructions):
            bound, found = constraints(position, instruction)
            bounds.append(bound)
            edges += [(predecessor, position, distance) for predecessor, distance in found]
            record(position, instruction)

        terminal_bound, terminal_edges = 0, []
        if block.terminal is not None:
            terminal_bound, terminal_edges = constraints(len(instructions), block.terminal)
        return bounds, edges, terminal_bound, terminal_edges

    def place_block(self, block, bounds, edges, terminal_bound, terminal_edges, release):
        instructions = block.instructions
        incoming_edges = {position: [] for position in range(len(instructions))}
        for source, target, distance in edges:
            incoming_edges[target].append((source, distance))
        occupied = set()
        for position, instruction in enumerate(instructions):
            earliest = max(bounds[position], release.get(position, 0))
            for predecessor, distance in incoming_edges[position]:
                earliest = max(earliest, instructions[predecessor].cycle + distance)
            cycle = earliest
            while cycle in occupied:
                cycle += 1
            instruction.cycle = cycle
            occupied.add(cycle)

        end = max(occupied) + 1 if occupied else 0
        if block.terminal is not None:
            earliest = max(end, terminal_bound)
            for predecessor, distance in terminal_edges:
                earliest = max(earliest, instructions[predecessor].cycle + distance)
            block.terminal.cycle = earliest
            end = earliest + 1
        block.length = end

    def release_times(self, block, edges):
        """Hold back instructions on long-lived operands until shortly before use.

        Loads and operations on constants or kept registers have no producer
        in the block, so plain list scheduling issues them at once and their
        results then occupy registers for most of the block.
        """
        instructions = block.instructions
        latest = {}
        for source, target, distance in edges:
            bound = instructions[target].cycle - distance
            latest[source] = min(latest.get(source, bound), bound)
        release = {}
        for position, instruction in enumerate(instructions):
            if position not in latest or instruction.accept:
                continue
            if any(resource.startswith("value:") for resource in instruction.reads):
                continue
            release[position] = max(0, latest[position] - RELEASE_SLACK)
        return release

    def sink(self, block, edges):
        """Move loads and instructions on long-lived operands to just before use."""
        instructions = block.instructions
        occupied = {instruction.cycle for instruction in instructions}
        successors = {index: [] for index in range(len(instructions))}
        for source, target, distance in edges:
            successors[source].append((target, distance))
        for position in range(len(instructions) - 1, -1, -1):
            instruction = instructions[position]
            if any(resource.startswith("value:") for resource in instruction.reads):
                continue
            if instruction.accept:
                continue
            if not any(resource.startswith(("value:", "lane:")) for resource, _ in instruction.writes):
                continue
            latest = block.length - 2 if block.terminal is not None else block.length - 1
            for target, distance in successors[position]:
                latest = min(latest, instructions[target].cycle - distance)
            for cycle in range(latest, instruction.cycle, -1):
                if cycle not in occupied:
                    occupied.discard(instruction.cycle)
                    occupied.add(cycle)
                    instruction.cycle = cycle
                    break

    def verify_block(self, block, bounds, edges, terminal_bound, terminal_edges, incoming):
        """Check the final schedule of a block against every constraint."""
        instructions = block.instructions
        label = block.label or "start"
        cycles = [instruction.cycle for instruction in instructions]
        if len(set(cycles)) != len(cycles):
            raise AssemblyError(f"block {label}: two instructions share a cycle")
        for position, instruction in enumerate(instructions):
            if instruction.cycle < bounds[position]:
                raise AssemblyError(f"line {instruction.line}: issued before a write of an earlier block lands")
        for source, target, distance in edges:
            if instructions[target].cycle < instructions[source].cycle + distance:
                raise AssemblyError(
                    f"line {instructions[target].line}: too close to line {instructions[source].line}")
        terminal = block.terminal
        if terminal is not None:
            if any(cycle >= terminal.cycle for cycle in cycles) or terminal.cycle < terminal_bound:
                raise AssemblyError(f"line {terminal.line}: {terminal.operation} is not last")
            for source, distance in terminal_edges:
                if terminal.cycle < instructions[source].cycle + distance:
                    raise AssemblyError(f"line {terminal.line}: too close to line {instructions[source].line}")

        # Writes that would land in an accept cycle
        accept_cycles = {instruction.cycle for instruction in instructions if instruction.accept}
        for instruction in instructions:
            for resource, latency in instruction.writes:
                if resource in ACCEPT_WRITES and latency != ACCEPT_LATENCY:
                    if instruction.cycle + latency - 1 in accept_cycles:
                        raise AssemblyError(
                            f"line {instruction.line}: write to {resource} lands in an accept cycle")
        for resource, land in incoming.items():
            if resource in ACCEPT_WRITES and land in accept_cycles:
                raise AssemblyError(f"block {label}: write to {resource} lands in an accept cycle")

    # Registers

    def allocate_registers(self):
        first_free = len(self.globals)
        self.physical = {name: index for index, name in enumerate(self.globals)}
        peak = first_free
        for block in self.blocks:
            definitions = {}
            last_reads = {}
            everything = block.instructions + ([block.terminal] if block.terminal else [])
            for instruction in everything:
                for resource, latency in instruction.writes:
                    if resource.startswith("value:"):
                        definitions[resource] = instruction.cycle + latency - 1
                for resource in instruction.reads:
                    if resource.startswith("value:"):
                        last_reads[resource] = max(last_reads.get(resource, -1), instruction.cycle)
            for resource in definitions:
                if resource not in last_reads:
                    line = resource.split(":")[2]
                    name = resource.split(":")[1]
                    raise AssemblyError(f"line {line}: {name} is written but never read")
            order = sorted(definitions, key=lambda resource: (definitions[resource], resource))
            free_after = {}
            assignment = {}
            for resource in order:
                land = definitions[resource]
                chosen = None
                for register in range(first_free, REGISTER_COUNT):
                    if free_after.get(register, -(1 << 30)) <= land:
                        chosen = register
                        break
                if chosen is None:
                    live = sum(1 for value in free_after.values() if value > land)
                    raise AssemblyError(
                        f"register file overflow in block '{block.label}' at cycle {land}: "
                        f"{first_free} global and {live + 1} local values are live")
                assignment[resource] = chosen
                free_after[chosen] = last_reads[resource]
                peak = max(peak, chosen + 1)
            block.assignment = assignment
        self.register_peak = peak

    def operand_code(self, name, block):
        if name in self.constants:
            return CONSTANT_BASE + self.constants[name]
        if name in READ_CODES:
            return READ_CODES[name]
        if name in self.globals:
            return self.physical[name]
        raise AssemblyError(f"unresolved operand {name}")

    # Encoding

    def encode(self):
        address = 0
        for block in self.blocks:
            block.address = address
            address += self.block_word_count(block)
        if address > ADDRESS_LIMIT:
            raise AssemblyError(f"the program needs {address} words")

        self.words = []
        self.listing = []
        for block in self.blocks:
            by_cycle = {instruction.cycle: instruction for instruction in block.instructions}
            if block.terminal is not None:
                by_cycle[block.terminal.cycle] = block.terminal
            cycle = 0
            while cycle < block.length:
                if cycle in by_cycle:
                    instruction = by_cycle[cycle]
                    self.words.append(self.encode_instruction(instruction, block))
                    self.listing.append((cycle, block.label, instruction.text))
                    cycle += 1
                    continue
                gap = 1
                while cycle + gap < block.length and cycle + gap not in by_cycle:
                    gap += 1
                while gap:
                    step = min(gap, WAIT_LIMIT)
                    self.words.append(OPCODES["wait"] << 44 | step)
                    self.listing.append((cycle, block.label, f"wait {step}"))
                    cycle += step
                    gap -= step

    def block_word_count(self, block):
        cycles = {instruction.cycle for instruction in block.instructions}
        if block.terminal is not None:
            cycles.add(block.terminal.cycle)
        count = len(cycles)
        previous = -1
        for cycle in sorted(cycles) + [block.length]:
            gap = cycle - previous - 1
            if gap > 0:
                count += -(-gap // WAIT_LIMIT)
            previous = cycle
        return count

    def encode_instruction(self, instruction, block):
        operation = instruction.operation
        fields = {"dst": 0, "a": 0, "b": 0, "c": 0}
        if operation in WRITING_OPERATIONS:
            destination = instruction.destination
            if destination in WRITE_CODES:
                fields["dst"] = WRITE_CODES[destination]
            elif destination in self.globals:
                fields["dst"] = self.physical[destination]
            else:
                value = next(resource for resource, _ in instruction.writes if resource.startswith("value:"))
                fields["dst"] = block.assignment[value]
        for slot, name, value in zip("abc", instruction.operands, instruction.operand_values):
            if value is not None:
                fields[slot] = block.assignment[value]
            else:
                fields[slot] = self.operand_code(name, block)
        immediate = instruction.immediate
        if operation == "loop":
            immediate = self.labels[instruction.target].address
        return (OPCODES[operation] << 44 | fields["dst"] << 37 | fields["a"] << 30
                | fields["b"] << 23 | fields["c"] << 16 | instruction.negate_product << 15
                | instruction.negate_addend << 14 | instruction.accept << 13 | immediate)

    # Reports and outputs

    def phase_cycles(self):
        return {block.label or f"block{index}": block.length for index, block in enumerate(self.blocks)}

    def image(self):
        return {
            "generated_by": "model/fit_asm.py from model/" + self.source_name + "; do not edit",
            "lags": self.lags,
            "registers": self.register_peak,
            "labels": {label: block.address for label, block in self.labels.items()},
            "block_cycles": self.phase_cycles(),
            "constants": [f"{value:08x}" for value in self.constant_values],
            "constant_names": {name: index for name, index in self.constants.items()},
            "words": [f"{word:012x}" for word in self.words],
        }

    def program_rom(self):
        lines = banner("fit_program_rom.sv", "Fit program ROM, generated")
        lines += [
            f"// Generated by model/fit_asm.py from model/{self.source_name}. Do not edit.",
            "",
            "module fit_program_rom (",
            "    input  logic [12:0] addr,",
            "    output logic [47:0] word",
            ");",
            "",
            "    always_comb begin",
            "        case (addr)",
        ]
        for address, word in enumerate(self.words):
            item = f"13'd{address}:"
            lines.append(f"            {item:<10s} word = 48'h{word:012x};")
        lines += [
            "            default:   word = 48'h000000000000;",
            "        endcase",
            "    end",
            "",
            "endmodule",
        ]
        return "\n".join(lines) + "\n"

    def constant_rom(self):
        lines = banner("fit_constant_rom.sv", "Fit constant ROM, generated")
        lines += [
            f"// Generated by model/fit_asm.py from model/{self.source_name}. Do not edit.",
            "",
            "module fit_constant_rom (",
            "    input  logic [5:0]  index,",
            "    output logic [31:0] value",
            ");",
            "",
            "    always_comb begin",
            "        case (index)",
        ]
        names = {index: name for name, index in self.constants.items()}
        for index in range(CONSTANT_COUNT):
            value = self.constant_values[index] if index < len(self.constant_values) else 0
            label = f"  // {names[index]}" if index in names else ""
            item = f"6'd{index}:"
            lines.append(f"            {item:<8s} value = 32'h{value:08x};{label}")
        lines += [
            "            default: value = 32'h00000000;",
            "        endcase",
            "    end",
            "",
            "endmodule",
        ]
        return "\n".join(lines) + "\n"


def banner(name, description):
    rule = "// " + "-" * 76
    return [rule, f"// {name}", f"// {description}", rule, ""]


def assemble(source_path=DEFAULT_SOURCE, lags=8):
    with open(source_path) as handle:
        text = handle.read()
    return Program(text, lags, os.path.basename(source_path))


def write_outputs(program, image_path, program_rom_path, constant_rom_path):
    outputs = [
        (image_path, json.dumps(program.image(), indent=1) + "\n"),
        (program_rom_path, program.program_rom()),
        (constant_rom_path, program.constant_rom()),
    ]
    for path, text in outputs:
        if path:
            with open(path, "w") as handle:
                handle.write(text)


def main(arguments):
    parser = argparse.ArgumentParser(description="Assemble the fit program.")
    parser.add_argument("source", nargs="?", default=DEFAULT_SOURCE)
    parser.add_argument("--lags", type=int, default=8)
    parser.add_argument("--image", default=DEFAULT_IMAGE)
    parser.add_argument("--program-rom", default=DEFAULT_PROGRAM_ROM)
    parser.add_argument("--constant-rom", default=DEFAULT_CONSTANT_ROM)
    parser.add_argument("--listing", action="store_true", help="print the scheduled program")
    options = parser.parse_args(arguments)
    try:
        program = assemble(options.source, options.lags)
    except AssemblyError as error:
        sys.stderr.write(f"{options.source}: {error}\n")
        return 1
    write_outputs(program, options.image, options.program_rom, options.constant_rom)
    if options.listing:
        for address, (cycle, label, text) in enumerate(program.listing):
            print(f"{address:5d} {label:>10s} {cycle:5d}  {text}")
    print(f"{len(program.words)} words, {len(program.constant_values)} constants, "
          f"{program.register_peak} registers")
    for label, cycles in program.phase_cycles().items():
        print(f"  {label:12s} {cycles:6d} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
