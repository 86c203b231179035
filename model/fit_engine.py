# ==========================================================================
#  fit_engine.py    Cycle-counting model of the fit engine
# ==========================================================================

import heapq
import json
import os

import fp32
from fit_asm import (DEFAULT_IMAGE, OPERATION_NAMES, CONSTANT_BASE, assemble)

MAXIMUM_ITERATIONS = 10
LAMBDA_EXPONENT_MINIMUM = 87
LAMBDA_EXPONENT_MAXIMUM = 147

SPECIAL_READS = {96: "PA", 97: "PB", 98: "PW", 99: "LAMBDA", 100: "SCOST", 101: "TCOST"}
SPECIAL_WRITES = {96: "TA", 97: "TB", 98: "TW", 99: "LAMBDA", 100: "SCOST",
                  101: "TCOST", 102: "SA", 103: "SB", 104: "SW", 105: "RVEL",
                  106: "RWID", 107: "RSNR"}
SAVED = {"PA": "SA", "PB": "SB", "PW": "SW"}
TRIAL = {"PA": "TA", "PB": "TB", "PW": "TW"}
NO_WRITE = 127


class ProgramFault(Exception):
    pass


def load_image(path=DEFAULT_IMAGE):
    with open(path) as handle:
        image = json.load(handle)
    return ([int(word, 16) for word in image["words"]],
            [int(value, 16) for value in image["constants"]])


def decode(word):
    return {
        "op": word >> 44 & 0xF,
        "dst": word >> 37 & 0x7F,
        "a": word >> 30 & 0x7F,
        "b": word >> 23 & 0x7F,
        "c": word >> 16 & 0x7F,
        "np": word >> 15 & 1,
        "nc": word >> 14 & 1,
        "acc": word >> 13 & 1,
        "imm": word & 0x1FFF,
    }


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class FitEngine:
    """Fit engine run instruction by instruction, cycle by cycle.

    With trace set to a list, every issued instruction appends one line:
    gate, cycle counted from the issue of address 0 of that gate, address,
    operation name, destination code and the 32-bit value that the
    instruction will write at the end of cycle + 4 (or '-' when it writes
    nothing). All numbers but the gate and the cycle are hexadecimal, for
    example '3 41 02a fma 0c 3f800000'. A WAIT gives one line, at the cycle
    in which it issues.
    """

    def __init__(self, program=None, lags=8, trace=None):
        """program is None for the committed image, a source path, or (words, constants)."""
        if program is None and lags == 8 and os.path.exists(DEFAULT_IMAGE):
            self.words, self.constants = load_image()
        elif program is None or isinstance(program, str):
            assembled = assemble(lags=lags) if program is None else assemble(program, lags)
            self.words, self.constants = assembled.words, assembled.constant_values
        else:
            self.words, self.constants = list(program[0]), list(program[1])
        self.lags = lags
        self.trace = trace
        self.registers = [0] * 32
        self.special = {name: 0 for name in
                        ("SA", "SB", "SW", "TA", "TB", "TW", "LAMBDA", "SCOST", "TCOST",
                         "RVEL", "RWID", "RSNR")}
        self.lanes = [(0, 0)] * ((lags + 1) // 2)
        self.cycle = 0
        self.pending = []
        self.sequence = 0
        self.reset()

    def reset(self):
        """Core reset: clears the sequencer, the flags and every write in flight."""
        self.flag = 0
        self.converged = 0
        self.iterations = 0
        self.accepted = 0
        self.pending = []

    # Write pipeline

    def schedule_write(self, land_cycle, target, value):
        self.sequence += 1
        heapq.heappush(self.pending, (land_cycle, self.sequence, target, value))

    def land_writes(self, through_cycle):
        """Apply every write that lands at the end of a cycle up to through_cycle."""
        landed = {}
        while self.pending and self.pending[0][0] <= through_cycle:
            land, _, target, value = heapq.heappop(self.pending)
            key = (land, target)
            if key in landed:
                raise ProgramFault(f"two writes to {target} land at the end of cycle {land}")
            landed[key] = True
            self.apply(target, value)

    def apply(self, target, value):
        kind, name = target
        if kind == "register":
            self.registers[name] = value
        elif kind == "special":
            self.special[name] = value
        elif kind == "lane":
            self.lanes[name] = value
        elif kind == "flag":
            self.flag = value
        elif kind == "converged":
            self.converged = value
        elif kind == "iterations":
            self.iterations = value
        elif kind == "accepted":
            self.accepted = value
        else:
            raise ProgramFault(f"unknown write target {target}")

    # Operands

    def read(self, code, accept_true):
        if code < 32:
            return self.registers[code]
        if code < 96:
            return self.constants[code - CONSTANT_BASE]
        if code in SPECIAL_READS:
            name = SPECIAL_READS[code]
            if name in SAVED:
                return self.special[TRIAL[name] if accept_true else SAVED[name]]
            return self.special[name]
        if 102 <= code <= 107 or code == NO_WRITE:
            return 0
        raise ProgramFault(f"operand code {code} is not defined")

    def destination(self, code):
        if code < 32:
            return ("register", code)
        if code in SPECIAL_WRITES:
            return ("special", SPECIAL_WRITES[code])
        raise ProgramFault(f"destination code {code} is not writable")

    # Damping loop

    def accept_writes(self):
        """Writes of the accept decision, formed from the values of this cycle."""
        trial_cost = self.special["TCOST"]
        damping = self.special["LAMBDA"]
        exponent = damping >> 23 & 0xFF
        writes = []
        if trial_cost < self.special["SCOST"]:
            for saved, trial in (("SA", "TA"), ("SB", "TB"), ("SW", "TW")):
                writes.append((("special", saved), self.special[trial]))
            writes.append((("special", "SCOST"), trial_cost))
            exponent = max(exponent - 3, LAMBDA_EXPONENT_MINIMUM)
            writes.append((("accepted", None), 1))
        else:
            exponent = min(exponent + 2, LAMBDA_EXPONENT_MAXIMUM)
            writes.append((("accepted", None), 0))
        writes.append((("special", "LAMBDA"), (damping & 0x807FFFFF) | exponent << 23))
        return writes

    # Execution

    def run_gate(self, words, gate):
        """Fit one gate's lag words; returns (result word, cycles, iterations)."""
        if len(words) != self.lags:
            raise ValueError(f"expected {self.lags} lag words")
        start = self.cycle
        self.land_writes(start - 1)
        self.flag = 0
        self.converged = 0
        self.iterations = 0
        address = 0
        executed = 0

        while True:
            if address >= len(self.words):
                raise ProgramFault(f"address {address} is past the end of the program")
            executed += 1
            if executed > 1_000_000:
                raise ProgramFault("the gate does not end")
            cycle = self.cycle
            self.land_writes(cycle - 1)
            fields = decode(self.words[address])
            operation = fields["op"]
            name = OPERATION_NAMES[operation]
            written = None
            next_address = address + 1
            length = 1
            accept_true = bool(fields["acc"]) and self.special["TCOST"] < self.special["SCOST"]

            def operand(slot):
                return self.read(fields[slot], accept_true)

            if name == "fma":
                written = fp32.fma(operand("a"), operand("b"), operand("c"), fields["np"], fields["nc"])
            elif name == "ld":
                lag = fields["imm"] & 15
                if lag >= self.lags:
                    raise ProgramFault(f"lag {lag} does not exist")
                real, imaginary = words[lag]
                self.schedule_write(cycle + 2, ("lane", lag >> 1),
                                    (real & fp32.MASK32, imaginary & fp32.MASK32))
            elif name == "cvt":
                lag = fields["imm"] & 15
                half = self.lanes[lag >> 1][fields["imm"] >> 4 & 1]
                written = fp32.from_int32(half)
            elif name == "cmp":
                self.schedule_write(cycle + 4, ("flag", None), int(fp32.less_than(operand("a"), operand("b"))))
            elif name == "sel":
                written = operand("a") if self.flag else operand("b")
            elif name == "scl":
                written = fp32.scale(operand("a"), operand("b"))
            elif name == "isub":
                written = fp32.integer_subtract(operand("a"), operand("b"), fields["imm"] & 1)
            elif name == "f2i":
                written = fp32.to_int32(operand("a"))
            elif name == "gexp":
                written = fp32.get_exponent(operand("a"))
            elif name == "gman":
                written = fp32.get_mantissa(operand("a"))
            elif name == "abs":
                written = fp32.absolute(operand("a"))
            elif name == "conv":
                value = self.flag and (self.accepted if fields["imm"] & 1 else 1)
                self.schedule_write(cycle + 4, ("converged", None), int(bool(value)))
            elif name == "wait":
                length = fields["imm"]
                if length == 0:
                    raise ProgramFault(f"WAIT 0 at address {address}")
            elif name == "loop":
                count = self.iterations + 1
                self.schedule_write(cycle + 4, ("iterations", None), count)
                if count < MAXIMUM_ITERATIONS and not self.converged:
                    next_address = fields["imm"]
            elif name == "send":
                result = self.result_word(gate)

            if written is not None and fields["dst"] != NO_WRITE:
                if fields["dst"] in (105, 106, 107):
                    written &= 0xFFFF
                self.schedule_write(cycle + 4, self.destination(fields["dst"]), written)
            if fields["acc"]:
                for target, value in self.accept_writes():
                    self.schedule_write(cycle, target, value)

            if self.trace is not None:
                shown = "-" if written is None or fields["dst"] == NO_WRITE else f"{written:08x}"
                self.trace.append(f"{gate} {cycle - start} {address:03x} {name} {fields['dst']:02x} {shown}")

            self.cycle += length
            if name == "send":
                cycles = self.cycle - start
                return result, cycles, self.iterations
            address = next_address

    def result_word(self, gate):
        return (self.special["RVEL"] & 0xFFFF
                | (self.special["RWID"] & 0xFFFF) << 16
                | (self.special["RSNR"] & 0xFFFF) << 32
                | (gate & 0xFF) << 48
                | (self.iterations & 0xF) << 56
                | (self.converged & 1) << 60)


def decode_result(result):
    """Split a result word into its fields."""
    return {
        "velocity": to_signed(result, 16),
        "width": result >> 16 & 0xFFFF,
        "snr": to_signed(result >> 32, 16),
        "gate": result >> 48 & 0xFF,
        "iterations": result >> 56 & 0xF,
        "converged": result >> 60 & 1,
    }
