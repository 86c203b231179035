#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_convert_vectors.py
# Helper operation vectors from the reference model
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import fp32  # noqa: E402

OPERATIONS = {
    3: "cvt", 4: "cmp", 5: "sel", 6: "scl", 7: "isub",
    8: "f2i", 9: "gexp", 10: "gman", 11: "abs",
}

INTEGER_EDGES = [0, 1, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0x00FFFFFF,
                 0x01000000, 0x01000001, 0x01000003, 0xFEFFFFFF, 0x00800000]

FLOAT_EDGES = fp32.EDGE_VALUES + [0x3F000000, 0xBF000000, 0x3FC00000, 0x40200000,
                                  0x4EFFFFFF, 0x4F000000, 0xCF000000, 0xCF000001,
                                  0x4AFFFFFF, 0x4B7FFFFF, 0x3EFFFFFF]


def operand(generator, integer):
    choice = generator.random()
    if choice < 0.15:
        return generator.choice(INTEGER_EDGES if integer else FLOAT_EDGES)
    if choice < 0.5:
        exponent = generator.randint(100, 170)
        return generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23)
    if integer and choice < 0.7:
        return generator.getrandbits(generator.randint(1, 32))
    return generator.getrandbits(32)


def expected(operation, a, b, halve, flag):
    """Result and compare flag of one helper operation."""
    name = OPERATIONS[operation]
    if name == "cvt":
        return fp32.from_int32(a), 0
    if name == "cmp":
        return 0, int(fp32.less_than(a, b))
    if name == "sel":
        return (a if flag else b), 0
    if name == "scl":
        return fp32.scale(a, b), 0
    if name == "isub":
        return fp32.integer_subtract(a, b, halve), 0
    if name == "f2i":
        return fp32.to_int32(a), 0
    if name == "gexp":
        return fp32.get_exponent(a), 0
    if name == "gman":
        return fp32.get_mantissa(a), 0
    return fp32.absolute(a), 0


def main(arguments):
    if len(arguments) != 2:
        sys.stderr.write("usage: fit_convert_vectors.py COUNT SEED\n")
        return 2
    generator = random.Random(int(arguments[1]))
    for _ in range(int(arguments[0])):
        operation = generator.choice(list(OPERATIONS))
        a = operand(generator, operation == 3)
        b = operand(generator, False)
        if operation == 4 and generator.random() < 0.3:
            b = generator.choice([a, a ^ 0x80000000, (a + 1) & fp32.MASK32, 0, 0x80000000])
        if operation == 6 and generator.random() < 0.5:
            b = generator.getrandbits(9) if generator.random() < 0.5 else (1 << 32) - generator.randint(1, 300)
        halve = generator.getrandbits(1)
        flag = generator.getrandbits(1)
        result, less = expected(operation, a, b, halve, flag)
        check = 0 if operation == 4 else 1
        sys.stdout.write(f"{operation:x} {a:08x} {b:08x} {halve:x} {flag:x} {result:08x} {less:x} {check:x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
