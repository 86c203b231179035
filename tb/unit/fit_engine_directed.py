#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_engine_directed.py
# Directed fit program, its ROMs and expected results
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from fit_asm import OPCODES  # noqa: E402
from fit_engine import FitEngine  # noqa: E402

LAGS = 8
MASK32 = 0xFFFFFFFF

# Operand and destination codes
K_ONE = 32
K_LAMBDA = 33
K_HALF = 34
PA, PB, PW = 96, 97, 98
TA, TB, TW, LAMBDA, SCOST, TCOST = 96, 97, 98, 99, 100, 101
SA, SB, SW, RVEL, RWID, RSNR = 102, 103, 104, 105, 106, 107
NONE = 127

CONSTANTS = [0x3F800000, 0x3C800000, 0x3F000000]


def word(name, dst=0, a=0, b=0, c=0, np=0, nc=0, acc=0, imm=0):
    return (OPCODES[name] << 44 | dst << 37 | a << 30 | b << 23 | c << 16
            | np << 15 | nc << 14 | acc << 13 | imm)


def program():
    """Every latency of the instruction set is met by hand.

    The WAIT at the loop head carries acc, so a decision formed in every
    cycle of the WAIT instead of once shows in the exponent of LAMBDA, which
    RWID carries. The SEND carries acc as well and is stalled by the
    testbench.
    """
    words = [
        word("ld", imm=0),
        word("ld", imm=2),
        word("ld", imm=4),
        word("ld", imm=6),
        word("wait", imm=3),
        word("cvt", dst=0, imm=0),
        word("cvt", dst=1, imm=16),
        word("cvt", dst=2, imm=2),
        word("cvt", dst=3, imm=20),
        word("cvt", dst=TCOST, imm=6),
        word("cvt", dst=SCOST, imm=18),
        word("cvt", dst=TA, imm=4),
        word("cvt", dst=SA, imm=22),
        word("fma", dst=LAMBDA, a=K_LAMBDA, b=K_ONE, c=NONE),
        word("fma", dst=TB, a=0, b=K_ONE, c=NONE),
        word("fma", dst=TW, a=1, b=K_ONE, c=NONE),
        word("fma", dst=SB, a=2, b=K_ONE, c=NONE),
        word("fma", dst=SW, a=3, b=K_ONE, c=NONE, np=1),
        word("wait", imm=4),
    ]
    loop = len(words)
    words += [
        word("fma", dst=4, a=PA, b=PB, c=PW, acc=1),
        word("wait", imm=6, acc=1),
        word("fma", dst=5, a=PA, b=K_ONE, c=NONE),
        word("gexp", dst=6, a=LAMBDA),
        word("wait", imm=3),
        word("cmp", a=4, b=5),
        word("fma", dst=TCOST, a=4, b=K_HALF, c=5, nc=1),
        word("fma", dst=TA, a=5, b=K_ONE, c=4),
        word("wait", imm=2),
        word("conv", imm=0),
        word("sel", dst=RVEL, a=4, b=5),
        word("f2i", dst=RWID, a=6),
        word("f2i", dst=RSNR, a=4),
        word("wait", imm=1),
        word("loop", imm=loop),
        word("wait", imm=5),
        word("send", acc=1),
    ]
    return words


def rom_text(words):
    lines = ["module fit_program_rom (", "    input  logic [12:0] addr,", "    output logic [47:0] word", ");",
             "    always_comb begin", "        case (addr)"]
    lines += [f"            13'd{address}: word = 48'h{value:012x};" for address, value in enumerate(words)]
    lines += ["            default: word = 48'h0;", "        endcase", "    end", "endmodule", "",
              "module fit_constant_rom (", "    input  logic [5:0]  index,", "    output logic [31:0] value", ");",
              "    always_comb begin", "        case (index)"]
    lines += [f"            6'd{index}: value = 32'h{value:08x};" for index, value in enumerate(CONSTANTS)]
    lines += ["            default: value = 32'h0;", "        endcase", "    end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gates", type=int, default=24)
    parser.add_argument("rom")
    parser.add_argument("case")
    options = parser.parse_args()

    words = program()
    generator = random.Random(options.seed)
    engine = FitEngine(program=(words, CONSTANTS), lags=LAGS, trace=[])
    lines = [f"F {options.gates}"]
    for gate in range(options.gates):
        lags = [(generator.randint(-2 ** 20, 2 ** 20), generator.randint(-2 ** 20, 2 ** 20)) for _ in range(LAGS)]
        result, cycles, _ = engine.run_gate(lags, gate)
        fields = " ".join(f"{real & MASK32:08x} {imaginary & MASK32:08x}" for real, imaginary in lags)
        lines.append(f"G {fields} {result:016x} {cycles - 1}")
    Path(options.rom).write_text(rom_text(words))
    Path(options.case).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
