# ==========================================================================
#  test_fit_engine.py    Tests of the FP32 unit, assembler and fit engine
# ==========================================================================

import io
import json
import math
import random
from fractions import Fraction

import numpy as np
import pytest

import fit_asm
import fit_engine
import fp32

LAGS = 8
RANDOM_VECTORS = 300_000


# Exact reference of the multiply-add

def exact_value(x):
    if fp32.exponent_of(x) == 0:
        return Fraction(0)
    value = Fraction(0x800000 | fp32.fraction_of(x)) * Fraction(2) ** (fp32.exponent_of(x) - 150)
    return -value if x >> 31 else value


def reference_round(value):
    """Round a nonzero Fraction to FP32 by the rules of the block specification."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (power + 1):
        power += 1
    while magnitude < Fraction(2) ** power:
        power -= 1
    scaled = magnitude / Fraction(2) ** (power - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept //= 2
        power += 1
    if power > 127:
        return (sign << 31) | 0x7F800000, "overflow"
    if power < -126:
        return sign << 31, "underflow"
    return (sign << 31) | ((power + 127) << 23) | (kept & 0x7FFFFF), "tie" if rest == Fraction(1, 2) else "normal"


def reference_fma(a, b, c, negate_product, negate_addend):
    if fp32.is_nan(a) or fp32.is_nan(b) or fp32.is_nan(c):
        return fp32.CANONICAL_NAN, "nan"
    product_sign = (a >> 31) ^ (b >> 31) ^ negate_product
    addend_sign = (c >> 31) ^ negate_addend
    a_zero = fp32.exponent_of(a) == 0
    b_zero = fp32.exponent_of(b) == 0
    if fp32.is_infinity(a) or fp32.is_infinity(b):
        if a_zero or b_zero:
            return fp32.CANONICAL_NAN, "nan"
        if fp32.is_infinity(c) and addend_sign != product_sign:
            return fp32.CANONICAL_NAN, "nan"
        return (product_sign << 31) | 0x7F800000, "infinity"
    if fp32.is_infinity(c):
        return (addend_sign << 31) | 0x7F800000, "infinity"
    product = exact_value(a) * exact_value(b)
    addend = exact_value(c)
    total = (-product if negate_product else product) + (-addend if negate_addend else addend)
    if total == 0:
        both_negative_zeros = product == 0 and addend == 0 and product_sign and addend_sign
        kind = "zero" if product == 0 and addend == 0 else "cancellation"
        return (0x80000000 if both_negative_zeros else 0), kind
    return reference_round(total)


def check_vectors(vectors):
    kinds = {}
    for vector in vectors:
        expected, kind = reference_fma(*vector)
        kinds[kind] = kinds.get(kind, 0) + 1
        result = fp32.fma(*vector)
        assert result == expected, "fma(%08x, %08x, %08x, %d, %d) = %08x, expected %08x" % (
            *vector, result, expected)
    return kinds


# Multiply-add

def test_fma_edge_cases():
    vectors = [(a, b, c, negate_product, negate_addend)
               for a in fp32.EDGE_VALUES for b in fp32.EDGE_VALUES for c in fp32.EDGE_VALUES
               for negate_product in (0, 1) for negate_addend in (0, 1)]
    kinds = check_vectors(vectors)
    for kind in ("nan", "infinity", "overflow", "underflow", "zero", "normal"):
        assert kinds.get(kind, 0) > 100, kinds


def test_fma_random():
    generator = random.Random(20261)
    kinds = check_vectors(fp32.random_vector(generator) for _ in range(RANDOM_VECTORS))
    for kind in ("nan", "infinity", "overflow", "underflow", "tie", "cancellation", "normal"):
        assert kinds.get(kind, 0) > 200, kinds


def test_fma_signed_zero():
    negative_zero = 0x80000000
    one = 0x3F800000
    assert fp32.fma(negative_zero, one, negative_zero) == negative_zero
    assert fp32.fma(0, one, negative_zero, 1, 0) == negative_zero
    assert fp32.fma(negative_zero, one, 0) == 0
    assert fp32.fma(one, one, one, 0, 1) == 0
    assert fp32.fma(0x00400000, one, negative_zero) == 0
    assert fp32.fma(0x80400000, one, negative_zero) == negative_zero


def test_vector_dump_format():
    stream = io.StringIO()
    fp32.write_vectors(300, 7, stream)
    lines = stream.getvalue().splitlines()
    assert len(lines) == 300
    for line in lines:
        fields = line.split()
        assert [len(field) for field in fields] == [8, 8, 8, 1, 1, 8]
        a, b, c, negate_product, negate_addend, result = (int(field, 16) for field in fields)
        assert reference_fma(a, b, c, negate_product, negate_addend)[0] == result


# Integer and conversion operations

def random_encodings(count, seed):
    generator = random.Random(seed)
    values = list(fp32.EDGE_VALUES)
    values += [fp32.random_operand(generator) for _ in range(count)]
    return values


def test_cvt():
    generator = random.Random(3)
    values = [0, 1, -1, 2 ** 31 - 1, -2 ** 31, 2 ** 24 + 1, 2 ** 24 + 3, -(2 ** 25 + 2)]
    values += [generator.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(20000)]
    values += [generator.randint(-2 ** 26, 2 ** 26) for _ in range(20000)]
    for value in values:
        expected = 0 if value == 0 else reference_round(Fraction(value))[0]
        assert fp32.from_int32(value & 0xFFFFFFFF) == expected, value


def test_cmp():
    values = random_encodings(3000, 4)
    generator = random.Random(5)
    for _ in range(30000):
        a = generator.choice(values)
        b = generator.choice(values)
        expected = False
        if not (fp32.is_nan(a) or fp32.is_nan(b)):
            expected = float_of(a) < float_of(b)
        assert fp32.less_than(a, b) == expected, (hex(a), hex(b))


def float_of(x):
    if fp32.is_infinity(x):
        return -math.inf if x >> 31 else math.inf
    return float(exact_value(x))


def test_scl():
    for a in random_encodings(3000, 6):
        for shift in (0, 1, -1, 5, -5, 100, -100, 255, -256, 127, -127):
            b = shift & 0x1FF | 0x4B400000
            result = fp32.scale(a, b)
            if fp32.is_nan(a):
                assert result == fp32.CANONICAL_NAN
            elif fp32.is_infinity(a):
                assert result == a
            elif fp32.exponent_of(a) == 0:
                assert result == a & 0x80000000
            else:
                exponent = fp32.exponent_of(a) + shift
                if exponent > 254:
                    assert result == (a & 0x80000000) | 0x7F800000
                elif exponent < 1:
                    assert result == a & 0x80000000
                else:
                    assert exact_value(result) == exact_value(a) * Fraction(2) ** shift


def test_isub_f2i_gexp_gman_abs():
    for a in random_encodings(5000, 8):
        assert fp32.integer_subtract(a, 0x7EF311C3, 0) == (0x7EF311C3 - a) % 2 ** 32
        assert fp32.integer_subtract(a, 0x5F3759DF, 1) == (0x5F3759DF - (a >> 1)) % 2 ** 32
        assert fp32.absolute(a) == a & 0x7FFFFFFF
        assert fp32.get_mantissa(a) >> 23 == 127
        assert fp32.get_mantissa(a) & 0x7FFFFF == a & 0x7FFFFF

        integer = fp32.to_int32(a)
        signed = integer - 2 ** 32 if integer >> 31 else integer
        if fp32.is_nan(a):
            assert integer == 0
        elif fp32.is_infinity(a):
            assert signed == (-2 ** 31 if a >> 31 else 2 ** 31 - 1)
        else:
            value = exact_value(a)
            nearest = round(value)
            assert signed == max(-2 ** 31, min(2 ** 31 - 1, nearest))

        exponent = fp32.get_exponent(a)
        if fp32.is_nan(a) or fp32.is_infinity(a):
            assert float_of(exponent) == 128.0
        elif fp32.exponent_of(a) == 0:
            assert float_of(exponent) == -127.0
        else:
            value = abs(exact_value(a))
            assert Fraction(2) ** int(float_of(exponent)) <= value < Fraction(2) ** (int(float_of(exponent)) + 1)


# Assembler

def assemble_text(text):
    """Assemble a short program; it gets the RWID and RSNR writes that SEND needs."""
    text = text.replace("send", "f2i RWID, ONE\nf2i RSNR, ONE\nsend")
    return fit_asm.Program(".const ONE 1.0\n" + text, LAGS, "test.s")


def issue_cycles(program):
    """Issue cycle of every non-WAIT word, in address order."""
    cycles = []
    cycle = 0
    for word in program.words:
        operation = word >> 44 & 0xF
        if operation == fit_asm.OPCODES["wait"]:
            cycle += word & 0x1FFF
            continue
        if not (operation == fit_asm.OPCODES["f2i"] and word >> 37 & 0x7F in (106, 107)):
            cycles.append((cycle, word))
        cycle += 1
    return cycles


def test_dependent_instruction_waits_five_cycles():
    program = assemble_text("""
        mov     first, ONE
        mul     second, first, first
        f2i     RVEL, second
        send
    """)
    cycles = [cycle for cycle, _ in issue_cycles(program)]
    assert cycles[1] - cycles[0] == 5
    assert cycles[2] - cycles[1] == 5
    assert cycles[3] - cycles[2] == 5


def test_load_to_convert_is_three_cycles():
    program = assemble_text("""
        ld      3
        cvt     value, re, 3
        f2i     RVEL, value
        send
    """)
    cycles = [cycle for cycle, _ in issue_cycles(program)]
    assert cycles[1] - cycles[0] == 3


def test_independent_instructions_are_packed():
    program = assemble_text("""
        mov     first, ONE
        mov     second, ONE
        mov     third, ONE
        fma     sum, first, second, third
        f2i     RVEL, sum
        send
    """)
    cycles = [cycle for cycle, _ in issue_cycles(program)]
    assert cycles[:4] == [0, 1, 2, 7]


def test_write_never_lands_in_accept_cycle():
    program = assemble_text("""
        mov     SA, ONE
        mov     SB, ONE
        mov     SW, ONE
        mov     SCOST, ONE
        mov     TCOST, ONE
        mov     TA, ONE
        mov     TB, ONE
        mov     TW, ONE
        mov     LAMBDA, ONE
        mov.acc kept, PA
        mov     SCOST, kept
        f2i     RVEL, kept
        send
    """)
    issued = issue_cycles(program)
    accept_cycles = [cycle for cycle, word in issued if word >> 13 & 1]
    lands = [cycle + 4 for cycle, word in issued
             if word >> 44 & 0xF == 1 and word >> 37 & 0x7F in (99, 100, 102, 103, 104)]
    assert accept_cycles and not set(accept_cycles) & set(lands)
    for cycle, word in issued:
        if word >> 13 & 1:
            writes_before = [land for land in lands if land < cycle]
            assert writes_before, "the saved cost must be written before the accept"


def test_schedule_check_rejects_a_hazard():
    program = assemble_text("""
        mov     SCOST, ONE
        mov     TCOST, ONE
        mov     SA, ONE
        mov     SB, ONE
        mov     SW, ONE
        mov     TA, ONE
        mov     TB, ONE
        mov     TW, ONE
        mov     LAMBDA, ONE
        mov.acc first, PA
        mul     second, first, first
        f2i     RVEL, second
        send
    """)
    block = program.blocks[0]
    checked = program.dependences(block, {})
    program.verify_block(block, *checked, {})
    accept = next(instruction for instruction in block.instructions if instruction.accept)
    product = next(instruction for instruction in block.instructions if instruction.text.startswith("mul"))
    product.cycle = accept.cycle + 4
    with pytest.raises(fit_asm.AssemblyError, match="too close"):
        program.verify_block(block, *checked, {})
    product.cycle = accept.cycle + 5
    program.verify_block(block, *checked, {})
    with pytest.raises(fit_asm.AssemblyError, match="accept cycle"):
        program.verify_block(block, *checked, {"SCOST": accept.cycle})


def test_register_overflow_is_an_error():
    lines = ["        mov     base, ONE"]
    lines += [f"        mul     value{index}, base, base" for index in range(33)]
    lines.append("        mov     total, base")
    lines += [f"        add     total, value{index}, total" for index in range(33)]
    lines += ["        f2i     RVEL, total", "        send"]
    with pytest.raises(fit_asm.AssemblyError, match="register file overflow"):
        assemble_text("\n".join(lines))


def test_read_before_write_in_gate_is_an_error():
    with pytest.raises(fit_asm.AssemblyError, match="before it is written in the gate"):
        assemble_text(".reg kept\nmul value, kept, ONE\nf2i RVEL, value\nsend\n")


def test_unread_value_is_an_error():
    with pytest.raises(fit_asm.AssemblyError, match="never read"):
        assemble_text("mov unused, ONE\nf2i RVEL, ONE\nsend\n")


def test_fit_program_fits_register_file():
    program = fit_asm.assemble()
    assert program.register_peak <= fit_asm.REGISTER_COUNT
    assert len(program.constant_values) <= fit_asm.CONSTANT_COUNT


def test_generated_files_are_current(tmp_path):
    program = fit_asm.assemble()
    image = tmp_path / "image.json"
    program_rom = tmp_path / "fit_program_rom.sv"
    constant_rom = tmp_path / "fit_constant_rom.sv"
    fit_asm.write_outputs(program, str(image), str(program_rom), str(constant_rom))
    again = fit_asm.assemble()
    assert again.words == program.words
    for generated, committed in ((image, fit_asm.DEFAULT_IMAGE),
                                 (program_rom, fit_asm.DEFAULT_PROGRAM_ROM),
                                 (constant_rom, fit_asm.DEFAULT_CONSTANT_ROM)):
        with open(committed) as handle:
            assert generated.read_text() == handle.read(), committed


# Fit engine

def make_words(amplitude, decay, frequency, noise, generator, noise_power=None, count=LAGS):
    lags = np.arange(count)
    values = amplitude * np.exp(-decay * lags * lags) * np.exp(1j * frequency * lags)
    values[0] += 0.1 * amplitude if noise_power is None else noise_power
    values = values + noise * amplitude * (generator.normal(size=count) + 1j * generator.normal(size=count))
    return [(int(round(value.real)) & 0xFFFFFFFF, int(round(value.imag)) & 0xFFFFFFFF)
            for value in values]


def signed32(value):
    return value - 2 ** 32 if value >> 31 else value


def reference_fit(words, start):
    """Float64 Levenberg-Marquardt on the full complex Jacobian."""
    data = np.array([complex(signed32(real), signed32(imaginary)) for real, imaginary in words])[1:]
    lags = np.arange(1, len(words))

    def residual(parameters):
        amplitude, decay, frequency = parameters
        return data - amplitude * np.exp(-decay * lags * lags + 1j * frequency * lags)

    parameters = np.array(start, dtype=float)
    cost = np.sum(np.abs(residual(parameters)) ** 2)
    damping = 1e-3
    for _ in range(300):
        amplitude, decay, frequency = parameters
        model = amplitude * np.exp(-decay * lags * lags + 1j * frequency * lags)
        jacobian = np.stack([model / amplitude, -lags * lags * model, 1j * lags * model], axis=1)
        jacobian = np.concatenate([jacobian.real, jacobian.imag])
        current = residual(parameters)
        current = np.concatenate([current.real, current.imag])
        normal = jacobian.T @ jacobian
        step = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), jacobian.T @ current)
        trial = parameters + step
        trial_cost = np.sum(np.abs(residual(trial)) ** 2)
        if trial_cost < cost:
            parameters, cost = trial, trial_cost
            damping /= 8
        else:
            damping *= 4
        if damping > 1e12:
            break
    return parameters


def expected_fields(parameters, power0):
    amplitude, decay, frequency = parameters
    wrapped = (frequency + math.pi) % (2 * math.pi) - math.pi
    velocity = int(np.clip(round(wrapped * 2 ** 15 / math.pi), -32768, 32767))
    width = int(np.clip(round(math.sqrt(max(2 * decay, 0.0)) * 2 ** 15 / math.pi), 0, 65535))
    noise = power0 - amplitude
    snr = 32767 if noise <= 0 else int(np.clip(round(256 * math.log2(amplitude / noise)), -32768, 32767))
    return velocity, width, snr


def random_case(generator):
    amplitude = 10 ** generator.uniform(3, 9)
    decay = 10 ** generator.uniform(math.log10(0.005), math.log10(0.5))
    frequency = generator.uniform(-math.pi, math.pi)
    return amplitude, decay, frequency


def velocity_difference(first, second):
    return abs((first - second + 32768) % 65536 - 32768)


@pytest.mark.parametrize("noise, velocity_tolerance, width_tolerance, snr_tolerance", [
    (0.0, 1, 1, 1),
    (0.001, 1, 1, 1),
    (0.01, 2, 2, 2),
])
def test_fit_matches_float64(noise, velocity_tolerance, width_tolerance, snr_tolerance):
    generator = np.random.default_rng(11)
    engine = fit_engine.FitEngine()
    converged = 0
    count = 150
    for gate in range(count):
        case = random_case(generator)
        words = make_words(*case, noise, generator)
        result, cycles, iterations = engine.run_gate(words, gate)
        fields = fit_engine.decode_result(result)
        velocity, width, snr = expected_fields(reference_fit(words, case), signed32(words[0][0]))
        assert velocity_difference(fields["velocity"], velocity) <= velocity_tolerance, (case, fields)
        assert abs(fields["width"] - width) <= width_tolerance, (case, fields)
        assert abs(fields["snr"] - snr) <= snr_tolerance, (case, fields)
        assert fields["gate"] == gate
        assert fields["iterations"] == iterations
        converged += fields["converged"]
    assert converged >= 0.95 * count


@pytest.mark.parametrize("lags", [4, 6])
def test_other_lag_counts(lags):
    generator = np.random.default_rng(lags)
    engine = fit_engine.FitEngine(lags=lags)
    for gate in range(40):
        case = random_case(generator)
        words = make_words(*case, 0.001, generator, count=lags)
        result, _, _ = engine.run_gate(words, gate)
        fields = fit_engine.decode_result(result)
        velocity, width, snr = expected_fields(reference_fit(words, case), signed32(words[0][0]))
        assert velocity_difference(fields["velocity"], velocity) <= 1, (case, fields)
        assert abs(fields["width"] - width) <= 2, (case, fields)
        assert fields["converged"]


def test_noise_power_not_positive_gives_maximum_snr():
    generator = np.random.default_rng(8)
    engine = fit_engine.FitEngine()
    words = make_words(3e6, 0.1, 0.4, 0.0, generator, noise_power=-1e5)
    fields = fit_engine.decode_result(engine.run_gate(words, 0)[0])
    assert fields["snr"] == 32767
    words = make_words(3e6, 0.1, 0.4, 0.0, generator, noise_power=3e6)
    fields = fit_engine.decode_result(engine.run_gate(words, 0)[0])
    assert fields["snr"] == 0


def test_pure_noise_does_not_converge():
    generator = np.random.default_rng(5)
    engine = fit_engine.FitEngine()
    outcomes = []
    for gate in range(20):
        words = [(int(generator.normal() * 1e5) & 0xFFFFFFFF, int(generator.normal() * 1e5) & 0xFFFFFFFF)
                 for _ in range(LAGS)]
        words[0] = (5_000_000, 0)
        result, cycles, iterations = engine.run_gate(words, gate)
        fields = fit_engine.decode_result(result)
        outcomes.append((iterations, fields["converged"], cycles))
    assert any(iterations == 10 and not converged for iterations, converged, _ in outcomes)


def test_cycle_count():
    program = fit_asm.assemble()
    lengths = list(program.phase_cycles().values())
    prologue, iteration, epilogue = lengths
    engine = fit_engine.FitEngine()
    generator = np.random.default_rng(5)
    seen = set()
    for gate in range(30):
        words = [(int(generator.normal() * 1e5) & 0xFFFFFFFF, int(generator.normal() * 1e5) & 0xFFFFFFFF)
                 for _ in range(LAGS)]
        _, cycles, iterations = engine.run_gate(words, gate)
        assert cycles == prologue + iterations * iteration + epilogue
        seen.add(iterations)
    assert 10 in seen
    assert prologue + 10 * iteration + epilogue <= 6000


def test_state_carries_across_gates_and_reset():
    generator = np.random.default_rng(3)
    words = make_words(2e5, 0.05, 1.0, 0.01, generator)
    other = make_words(7e7, 0.3, -2.0, 0.01, generator)
    engine = fit_engine.FitEngine()
    first = engine.run_gate(words, 4)
    engine.run_gate(other, 5)
    assert engine.run_gate(words, 4) == first
    engine.reset()
    assert engine.run_gate(words, 4) == first
    assert fit_engine.FitEngine().run_gate(words, 4) == first


def test_trace_format():
    trace = []
    engine = fit_engine.FitEngine(trace=trace)
    generator = np.random.default_rng(3)
    _, cycles, _ = engine.run_gate(make_words(2e5, 0.05, 1.0, 0.0, generator), 9)
    assert trace[0].split()[:3] == ["9", "0", "000"]
    last = trace[-1].split()
    assert last[3] == "send" and int(last[1]) == cycles - 1
    for line in trace:
        gate, cycle, address, operation, destination, value = line.split()
        assert operation in fit_asm.OPCODES
        assert value == "-" or len(value) == 8


# Source order without latencies

SEQUENTIAL_OPERATIONS = {
    "scl": fp32.scale,
    "f2i": fp32.to_int32,
    "gexp": fp32.get_exponent,
    "gman": fp32.get_mantissa,
    "abs": fp32.absolute,
}


def run_in_source_order(program, words, gate):
    """Run the program text in order, every write visible at once."""
    values = {}
    special = {}
    state = {"flag": 0, "converged": 0, "iterations": 0, "accepted": 0}
    lanes = {}
    index = 0
    while True:
        block = program.blocks[index]
        next_index = index + 1
        for instruction in block.instructions + [block.terminal]:
            if instruction is None:
                continue
            operation = instruction.operation
            accept = bool(instruction.accept) and special.get("TCOST", 0) < special.get("SCOST", 0)

            def read(name):
                if name in program.constants:
                    return program.constant_values[program.constants[name]]
                if name == "ZERO":
                    return 0
                if name in ("PA", "PB", "PW"):
                    saved = {"PA": "A", "PB": "B", "PW": "W"}[name]
                    return special.get(("T" if accept else "S") + saved, 0)
                if name in ("LAMBDA", "SCOST", "TCOST"):
                    return special.get(name, 0)
                return values[name]

            operands = [read(name) for name in instruction.operands]
            result = None
            if operation == "fma":
                result = fp32.fma(*operands, instruction.negate_product, instruction.negate_addend)
            elif operation == "ld":
                lanes[instruction.immediate >> 1] = words[instruction.immediate]
            elif operation == "cvt":
                lag = instruction.immediate & 15
                result = fp32.from_int32(lanes[lag >> 1][instruction.immediate >> 4])
            elif operation == "cmp":
                new_flag = int(fp32.less_than(*operands))
            elif operation == "sel":
                result = operands[0] if state["flag"] else operands[1]
            elif operation == "isub":
                result = fp32.integer_subtract(*operands, instruction.immediate)
            elif operation in SEQUENTIAL_OPERATIONS:
                result = SEQUENTIAL_OPERATIONS[operation](*operands)
            elif operation == "conv":
                state["converged"] = int(bool(state["flag"] and (state["accepted"] if instruction.immediate else 1)))
            elif operation == "loop":
                state["iterations"] += 1
                if state["iterations"] < 10 and not state["converged"]:
                    next_index = program.blocks.index(program.labels[instruction.target])
            elif operation == "send":
                return (special.get("RVEL", 0) | special.get("RWID", 0) << 16
                        | special.get("RSNR", 0) << 32 | gate << 48
                        | state["iterations"] << 56 | state["converged"] << 60)

            if operation == "cmp":
                state["flag"] = new_flag
            if instruction.accept:
                exponent = special["LAMBDA"] >> 23 & 0xFF
                if accept:
                    for name in ("A", "B", "W"):
                        special["S" + name] = special["T" + name]
                    special["SCOST"] = special["TCOST"]
                    exponent = max(exponent - 3, 87)
                else:
                    exponent = min(exponent + 2, 147)
                special["LAMBDA"] = special["LAMBDA"] & 0x807FFFFF | exponent << 23
                state["accepted"] = int(accept)
            if result is not None:
                destination = instruction.destination
                if destination in ("RVEL", "RWID", "RSNR"):
                    special[destination] = result & 0xFFFF
                elif destination in fit_asm.WRITE_CODES:
                    special[destination] = result
                else:
                    values[destination] = result
        index = next_index


def test_schedule_keeps_source_order_results():
    program = fit_asm.assemble()
    engine = fit_engine.FitEngine()
    generator = np.random.default_rng(21)
    for gate in range(60):
        noise = [0.0, 0.01, 0.1, 10.0][gate % 4]
        words = make_words(*random_case(generator), noise, generator)
        expected = run_in_source_order(program, words, gate)
        result, _, _ = engine.run_gate(words, gate)
        assert result == expected, (gate, hex(result), hex(expected))


def test_write_after_read_of_kept_register():
    program = assemble_text("""
        ld      1
        cvt     early, re, 1
        mov     LAMBDA, ONE
        mul     late, early, early
        mul     late, late, early
        mul     reader, LAMBDA, late
        mov     LAMBDA, early
        fma     total, reader, LAMBDA, early
        f2i     RVEL, total
        send
    """)
    words = [(3, 0)] * LAGS
    engine = fit_engine.FitEngine((program.words, program.constant_values))
    assert engine.run_gate(words, 0)[0] == run_in_source_order(program, words, 0)
    assert fit_engine.decode_result(engine.run_gate(words, 0)[0])["velocity"] == 27 * 3 + 3
    issued = issue_cycles(program)
    reader = next(cycle for cycle, word in issued if word >> 30 & 0x7F == 99)
    writer = [cycle for cycle, word in issued if word >> 37 & 0x7F == 99][1]
    assert writer == reader - 4


ACCEPT_PROGRAM = """
.const ONE      1.0
.const TWO      2.0
.const LAMBDA0  {damping}
.const SAVED    {saved}
.const TRIAL    {trial}
        mov     SA, ONE
        mov     SB, ONE
        mov     SW, ONE
        mov     TA, TWO
        mov     TB, TWO
        mov     TW, TWO
        mov     LAMBDA, LAMBDA0
        mov     SCOST, SAVED
        mov     TCOST, TRIAL
        cmp     ONE, TWO
        mov.acc during, PA
        mov     after, PB
        conv.accf
        f2i     RVEL, during
        f2i     RWID, after
        gexp    exponent, LAMBDA
        f2i     RSNR, exponent
        send
"""


@pytest.mark.parametrize("damping, saved, trial, accepted, exponent", [
    ("0x2B800000", "5.0", "4.0", 1, -40),
    ("0x2B800000", "5.0", "5.0", 0, -38),
    ("0x49800000", "5.0", "6.0", 0, 20),
    ("0x3F800000", "0x7F800000", "0x7FC00000", 0, 2),
    ("0x3F800000", "0x7F800000", "3.0", 1, -3),
])
def test_accept_decision(damping, saved, trial, accepted, exponent):
    text = ACCEPT_PROGRAM.format(damping=damping, saved=saved, trial=trial)
    program = fit_asm.Program(text, LAGS, "accept.s")
    engine = fit_engine.FitEngine((program.words, program.constant_values))
    result = engine.run_gate([(0, 0)] * LAGS, 1)[0]
    fields = fit_engine.decode_result(result)
    assert fields["velocity"] == (2 if accepted else 1)
    assert fields["width"] == (2 if accepted else 1)
    assert fields["converged"] == accepted
    assert fields["snr"] == exponent
    assert result == run_in_source_order(program, [(0, 0)] * LAGS, 1)


def test_image_matches_program():
    with open(fit_asm.DEFAULT_IMAGE) as handle:
        image = json.load(handle)
    program = fit_asm.assemble()
    assert [int(word, 16) for word in image["words"]] == program.words
    assert [int(value, 16) for value in image["constants"]] == program.constant_values
