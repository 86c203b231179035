# ==========================================================================
#  test_talca_model.py    Checks of the cycle model and cases
# ==========================================================================

import filecmp
import random
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import talca_model as tm  # noqa: E402


class RecordingFitEngine:
    """Test double with a fixed cycle count per gate; it keeps every call."""

    def __init__(self, cycles=900):
        self.cycles = cycles
        self.calls = []

    def run_gate(self, words, gate):
        self.calls.append((gate, list(words)))
        checksum = sum(re * 3 + im * 5 for re, im in words) & 0xFFFF_FFFF
        cycles = self.cycles(gate) if callable(self.cycles) else self.cycles
        return (gate << 48) | (len(self.calls) << 32) | checksum, cycles, 1 + gate % 10

    def reset(self):
        self.calls.clear()


def configure(gates, batch, enable=1):
    return [tm.apb_write(10, tm.REG_GATES, gates - 1),
            tm.apb_write(20, tm.REG_BATCH, batch - 1),
            tm.apb_write(30, tm.REG_CTRL, enable)]


def shot_events(start, values, spacing=2):
    return [tm.sample(start + spacing * n, int(v.real), int(v.imag), sos=n == 0)
            for n, v in enumerate(values)]


def random_returns(generator, shape, level=200):
    real = generator.integers(-512, 512, shape)
    imaginary = generator.integers(-512, 512, shape)
    return np.clip(np.rint(level / 512 * real), -512, 511) + 1j * np.clip(
        np.rint(level / 512 * imaginary), -512, 511)


def numpy_words(shots, gates):
    """Accumulated lag words of one batch, computed with numpy."""
    words = np.zeros((tm.LAGS, gates, 2), dtype=np.int64)
    for x in shots:
        real = x.real.astype(np.int64)
        imaginary = x.imag.astype(np.int64)
        for lag in range(tm.LAGS):
            old_real = np.concatenate([np.zeros(lag, np.int64), real[:len(real) - lag]])
            old_imaginary = np.concatenate([np.zeros(lag, np.int64), imaginary[:len(imaginary) - lag]])
            product_real = real * old_real + imaginary * old_imaginary
            product_imaginary = imaginary * old_real - real * old_imaginary
            for gate in range(gates):
                part = slice(16 * gate, 16 * gate + 16)
                words[lag, gate, 0] += np.floor_divide(product_real[part].sum() + 16, 32)
                words[lag, gate, 1] += np.floor_divide(product_imaginary[part].sum() + 16, 32)
    return words


# --------------------------------------------------------------------------
#  Straightforward back end, stepped cycle by cycle
# --------------------------------------------------------------------------

def stepped_back_end(start, cycles, results, ready_events, limit):
    """Handshakes of one set's fit, from a plain loop over cycles."""
    changes = sorted((e.cycle, e.data) for e in ready_events)

    def ready(cycle):
        pattern = 0xFFFF_FFFF
        for change, value in changes:
            if change <= cycle:
                pattern = value
        return (pattern >> (cycle % 32)) & 1

    fifo = []
    handshakes = []
    gate = 0
    address_zero = start
    for cycle in range(start, limit):
        held = len(fifo)
        head_valid = held > 0
        if gate < len(cycles) and cycle >= address_zero + cycles[gate] - 1 and held < tm.FIFO_DEPTH:
            fifo.append(results[gate])
            gate += 1
            address_zero = cycle + 1
        if head_valid and ready(cycle):
            handshakes.append((cycle, fifo.pop(0)))
    return handshakes


# --------------------------------------------------------------------------
#  Tests
# --------------------------------------------------------------------------

class EventFormat(unittest.TestCase):

    def test_word_round_trip(self):
        event = tm.sample(123456, -512, 511, sos=True)
        self.assertEqual(tm.Event.from_word(event.word()), event)
        self.assertEqual(tm.decode_sample(event), (True, -512, 511))
        self.assertEqual(event.word() >> 64, 123456)
        self.assertEqual((event.word() >> 60) & 0xF, tm.KIND_SAMPLE)

    def test_sample_range(self):
        with self.assertRaises(ValueError):
            tm.sample(5, 512, 0)


class GateSums(unittest.TestCase):

    def test_batch_words_match_numpy(self):
        generator = np.random.default_rng(7)
        gates, batch = 3, 4
        shots = random_returns(generator, (batch, 16 * gates), level=511)
        events = configure(gates, batch)
        cycle = 400
        for x in shots:
            events += shot_events(cycle, x)
            cycle += 2 * len(x) + 10
        engine = RecordingFitEngine()
        outcome = tm.run_case(events, engine)

        expected = numpy_words(shots, gates)
        self.assertEqual([gate for gate, _ in engine.calls], list(range(gates)))
        for gate, words in engine.calls:
            for lag, (real, imaginary) in enumerate(words):
                self.assertEqual((real, imaginary), tuple(expected[lag, gate]), (gate, lag))
        self.assertEqual(outcome.counters["BATCHES"], 1)

    def test_generator_words_match_model(self):
        import make_cases

        generator = np.random.default_rng(12)
        profile = make_cases.random_profile(generator, 5, noise_gates=(2,))
        shots = make_cases.lidar_shots(generator, 3, profile)
        events = configure(5, 3)
        for index, x in enumerate(shots):
            events += shot_events(400 + 200 * index, x)
        engine = RecordingFitEngine()
        tm.run_case(events, engine)
        for gate, words in engine.calls:
            self.assertEqual(make_cases.batch_words(shots, gate), words, gate)
        self.assertEqual(len(engine.calls), 5)

    def lag_words(self, first, second):
        values = np.zeros(16, complex)
        values[0], values[1] = first, second
        engine = RecordingFitEngine()
        tm.run_case(configure(1, 1) + shot_events(400, values), engine)
        return engine.calls[0][1]

    def test_rounding_at_ties(self):
        # Lag 1 sums of -16 and -17 round to 0 and -1, lag 0 sums of 32 and 290 to 1 and 9.
        words = self.lag_words(4, -4)
        self.assertEqual(words[0], (1, 0))
        self.assertEqual(words[1], (0, 0))
        words = self.lag_words(17, -1)
        self.assertEqual(words[0], (9, 0))
        self.assertEqual(words[1], (-1, 0))

    def test_imaginary_part_of_lag_product(self):
        # (-1 + 3j)(3 - 1j) = 10j rounds to 0, and (-2 + 6j)(6 - 2j) = 40j to 1.
        self.assertEqual(self.lag_words(3 + 1j, -1 + 3j)[1], (0, 0))
        self.assertEqual(self.lag_words(6 + 2j, -2 + 6j)[1], (0, 1))

    def test_full_scale_batch_does_not_overflow(self):
        values = np.full(16, -512 - 512j)
        events = configure(1, 64)
        for shot in range(64):
            events += shot_events(400 + 40 * shot, values)
        engine = RecordingFitEngine()
        tm.run_case(events, engine)
        self.assertEqual(engine.calls[0][1][0], (64 * 2**18, 0))


class ShotRules(unittest.TestCase):

    def test_dropped_samples(self):
        events = configure(1, 1)
        events += [tm.sample(400, 1, 0, True), tm.sample(401, 1, 0), tm.sample(402, 2, 0),
                   tm.sample(403, 1, 0), tm.sample(405, 1, 0)]
        outcome = tm.run_case(events, RecordingFitEngine())
        self.assertEqual(outcome.counters["DROPPED"], 2)

    def test_sample_in_cycle_zero_is_not_taken(self):
        outcome = tm.run_case([tm.sample(0, 1, 0), tm.sample(1, 1, 0)], RecordingFitEngine())
        self.assertEqual(outcome.counters["DROPPED"], 0)
        outcome = tm.run_case([tm.sample(0, 1, 0), tm.sample(1, 1, 0), tm.sample(2, 1, 0)],
                              RecordingFitEngine())
        self.assertEqual(outcome.counters["DROPPED"], 1)

    def test_covered_count_and_early_ends(self):
        generator = np.random.default_rng(3)
        gates = 4
        shots = random_returns(generator, (3, 16 * gates))
        lengths = [16 * gates, 16 * 1 + 3, 16 * gates]
        events = configure(gates, 3)
        cycle = 400
        for x, length in zip(shots, lengths):
            events += shot_events(cycle, x[:length])
            cycle += 2 * length + 6
        engine = RecordingFitEngine()
        outcome = tm.run_case(events, engine)
        self.assertEqual(outcome.counters["EARLY"], 1)
        self.assertEqual(outcome.batches[0].covered, 1)
        self.assertEqual([gate for gate, _ in engine.calls], [0])

    def test_short_first_shot_leaves_unknown_words_unfitted(self):
        generator = np.random.default_rng(4)
        shots = random_returns(generator, (2, 64))
        events = configure(4, 2)
        events += shot_events(400, shots[0][:20])
        events += shot_events(450, shots[1])
        engine = RecordingFitEngine()
        outcome = tm.run_case(events, engine)
        self.assertEqual(outcome.batches[0].covered, 1)
        self.assertEqual(len(engine.calls), 1)

    def test_unknown_word_is_refused(self):
        model = tm.TalcaModel(RecordingFitEngine())
        model._reset([])
        with self.assertRaises(tm.UnknownWordError):
            model._word(0, 0)

    def test_shot_without_complete_gate_gives_no_result(self):
        events = configure(2, 1)
        events += shot_events(400, np.ones(10))
        events += shot_events(440, np.ones(32))
        engine = RecordingFitEngine()
        outcome = tm.run_case(events, engine)
        self.assertEqual(outcome.counters["BATCHES"], 2)
        self.assertEqual(outcome.counters["EARLY"], 1)
        self.assertEqual([b.covered for b in outcome.batches], [0, 2])
        self.assertEqual(len(engine.calls), 2)

    def test_gates_written_during_batch_wait_for_next_batch(self):
        events = configure(2, 2)
        events += shot_events(400, np.ones(32))
        events.append(tm.apb_write(500, tm.REG_GATES, 0))
        events += shot_events(800, np.ones(32))
        events += shot_events(5000, np.ones(32))
        events += shot_events(5100, np.ones(32))
        outcome = tm.run_case(events, RecordingFitEngine())
        self.assertEqual([b.gates for b in outcome.batches], [2, 1])
        self.assertEqual(outcome.counters["EARLY"], 0)

    def test_enable_cleared_discards_batch(self):
        events = configure(1, 2)
        events += shot_events(400, np.ones(16))
        events.append(tm.apb_write(500, tm.REG_CTRL, 0))
        events += shot_events(800, np.ones(16))
        events.append(tm.apb_write(900, tm.REG_CTRL, 1))
        events += shot_events(1200, np.ones(16))
        events += shot_events(1300, np.ones(16))
        outcome = tm.run_case(events, RecordingFitEngine())
        self.assertEqual(len(outcome.batches), 1)
        self.assertEqual(outcome.batches[0].end, 1300 + 30)


class RandomTraffic(unittest.TestCase):

    def test_counts_and_fitted_gates(self):
        randomizer = random.Random(5)
        for trial in range(20):
            gates = randomizer.randint(1, 4)
            batch = randomizer.randint(1, 3)
            events = configure(gates, batch)
            cycle = 400
            for _ in range(30):
                length = randomizer.randint(1, 16 * gates + 10)
                for n in range(length):
                    events.append(tm.sample(cycle, randomizer.randint(-512, 511),
                                            randomizer.randint(-512, 511), sos=n == 0))
                    if randomizer.random() < 0.05:
                        events.append(tm.sample(cycle + 1, 0, 0, sos=randomizer.random() < 0.5))
                    cycle += randomizer.choice((2, 2, 3))
                cycle += randomizer.choice((2, 40, 3000))

            # Drops and early ends counted directly from the sample list
            dropped = early = 0
            last_taken = None
            position = None
            for event in sorted(events, key=lambda e: e.cycle):
                if event.kind != tm.KIND_SAMPLE:
                    continue
                if last_taken is not None and event.cycle == last_taken + 1:
                    dropped += 1
                    continue
                last_taken = event.cycle
                sos = tm.decode_sample(event)[0]
                if sos:
                    early += position is not None and position < 16 * gates
                    position = 0
                if position is not None:
                    position += 1

            engine = RecordingFitEngine(lambda gate: randomizer.randint(50, 4000))
            outcome = tm.run_case(events, engine)
            self.assertEqual(outcome.counters["DROPPED"], dropped, trial)
            self.assertEqual(outcome.counters["EARLY"], early, trial)
            handed = [b for b in outcome.batches if b.handed]
            self.assertEqual(outcome.counters["BATCHES"], len(handed), trial)
            self.assertEqual(outcome.counters["OVERRUN"], len(outcome.batches) - len(handed), trial)
            self.assertEqual(len(engine.calls), sum(b.covered for b in handed), trial)
            for b in outcome.batches:
                self.assertLessEqual(b.covered, gates)
            cycles = [c for c, _ in outcome.handshakes]
            self.assertEqual(cycles, sorted(set(cycles)), trial)


class RolesAndResults(unittest.TestCase):

    def run_two_batches(self, second_end):
        cycles = 500
        events = configure(2, 1)
        events += shot_events(400, np.ones(32))
        first_end = 400 + 62
        last_send = first_end + 17 + 2 * cycles - 1
        events += shot_events(second_end - 62, np.full(32, 2))
        outcome = tm.run_case(events, RecordingFitEngine(cycles))
        return outcome, last_send

    def test_check_in_last_send_cycle_overruns(self):
        outcome, last_send = self.run_two_batches(1462)
        self.assertEqual(outcome.fits[-1].send, last_send)
        self.assertEqual(outcome.batches[1].check, last_send)
        self.assertEqual(outcome.counters["OVERRUN"], 1)
        self.assertEqual(outcome.counters["BATCHES"], 1)

    def test_check_after_last_send_changes_roles(self):
        outcome, last_send = self.run_two_batches(1463)
        self.assertEqual(outcome.batches[1].check, last_send + 1)
        self.assertEqual(outcome.counters["OVERRUN"], 0)
        self.assertEqual(outcome.fits[2].start, last_send + 2)

    def test_overrun_batch_is_overwritten_by_next(self):
        events = configure(1, 1)
        events += shot_events(400, np.ones(16))
        events += shot_events(600, np.full(16, 3))
        events += shot_events(3000, np.full(16, 2))
        engine = RecordingFitEngine(1000)
        outcome = tm.run_case(events, engine)
        self.assertEqual(outcome.counters["OVERRUN"], 1)
        self.assertEqual([words[0] for _, words in engine.calls], [(1, 0), (2, 0)])

    def test_fit_starts_after_check(self):
        events = configure(1, 1) + shot_events(400, np.ones(16))
        outcome = tm.run_case(events, RecordingFitEngine(100))
        self.assertEqual(outcome.fits[0].start, 430 + 17)
        self.assertEqual(outcome.handshakes[0][0], 430 + 17 + 100)

    def test_back_end_matches_stepped_loop(self):
        randomizer = random.Random(11)
        for trial in range(12):
            gates = randomizer.randint(1, 12)
            cycle_counts = [randomizer.randint(8, 60) for _ in range(gates)]
            events = configure(gates, 1) + shot_events(400, np.ones(16 * gates))
            end = 400 + 2 * (16 * gates - 1)
            ready_events = []
            cycle = end
            while cycle < end + 1500:
                cycle += randomizer.randint(1, 120)
                pattern = randomizer.choice([0, 0, 0xFFFF_FFFF, randomizer.getrandbits(32)])
                ready_events.append(tm.ready_pattern(cycle, pattern))
            ready_events.append(tm.ready_pattern(cycle + 1, 0xFFFF_FFFF))
            engine = RecordingFitEngine(lambda gate: cycle_counts[gate])
            outcome = tm.run_case(events + ready_events, engine)

            results = [word for _, word in outcome.handshakes]
            expected = stepped_back_end(end + 17, cycle_counts, results, ready_events, cycle + 2000)
            self.assertEqual(outcome.handshakes, expected, trial)
            self.assertEqual(len(outcome.handshakes), gates)

    def test_ready_never_high_stalls_for_ever(self):
        events = configure(6, 1) + shot_events(400, np.ones(96)) + [tm.ready_pattern(401, 0)]
        outcome = tm.run_case(events, RecordingFitEngine(20))
        self.assertTrue(outcome.stalled_forever)
        self.assertEqual(len(outcome.fits), 5)
        self.assertEqual(outcome.handshakes, [])

    def test_status_bits(self):
        events = configure(1, 2) + shot_events(400, np.ones(16)) + shot_events(600, np.ones(16))
        events += [tm.apb_read(500, tm.REG_STATUS), tm.apb_read(700, tm.REG_STATUS),
                   tm.apb_read(3000, tm.REG_STATUS)]
        outcome = tm.run_case(events, RecordingFitEngine(900))
        self.assertEqual([value for _, _, value in outcome.reads], [0b100, 0b011, 0b010])

    def test_counter_write_clears(self):
        events = [tm.sample(400, 1, 0), tm.sample(401, 1, 0), tm.sample(410, 1, 0),
                  tm.sample(411, 1, 0), tm.apb_read(500, tm.REG_DROPPED),
                  tm.apb_write(600, tm.REG_DROPPED, 0x1234), tm.sample(700, 1, 0),
                  tm.sample(701, 1, 0), tm.apb_read(800, tm.REG_DROPPED)]
        outcome = tm.run_case(events, RecordingFitEngine())
        self.assertEqual([value for _, _, value in outcome.reads], [2, 1])

    def test_count_in_cycle_of_clear_is_lost(self):
        clear = 600 + tm.APB_DELAY
        events = [tm.sample(clear - 1, 1, 0), tm.sample(clear, 1, 0),
                  tm.apb_write(600, tm.REG_DROPPED, 0), tm.apb_read(700, tm.REG_DROPPED)]
        outcome = tm.run_case(events, RecordingFitEngine())
        self.assertEqual(outcome.reads[0][2], 0)

    def test_register_reads(self):
        events = configure(3, 7) + [tm.apb_read(100, tm.REG_GATES), tm.apb_read(200, tm.REG_BATCH),
                                    tm.apb_read(300, tm.REG_ID), tm.apb_read(350, tm.REG_STATUS),
                                    tm.apb_write(400, tm.REG_BATCH, 0xFFFF_FFFF),
                                    tm.apb_read(600, tm.REG_BATCH)]
        outcome = tm.run_case(events, RecordingFitEngine())
        self.assertEqual([value for _, _, value in outcome.reads], [2, 6, 0x5456_0008, 0, 0xFFF])


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


class CommittedCases(unittest.TestCase):

    directory = Path(__file__).resolve().parent.parent / "tests" / "cases"

    def case_names(self):
        names = sorted(p.stem for p in self.directory.glob("*.stim"))
        self.assertTrue(names, "no committed cases")
        return names

    def test_file_format(self):
        for name in self.case_names():
            for suffix in (".stim", ".exp"):
                lines = (self.directory / (name + suffix)).read_text().split("\n")
                self.assertEqual(lines[-1], "", name)
                self.assertTrue(all(len(line) == 24 for line in lines[:-1]), name)
            events = [tm.Event.from_word(word) for word in read_words(self.directory / f"{name}.stim")]
            cycles = [event.cycle for event in events]
            self.assertTrue(all(a < b for a, b in zip(cycles, cycles[1:])), name)
            self.assertEqual(events[-1].kind, tm.KIND_END, name)
            self.assertTrue(all(e.word() & 0xFFFF == 0 for e in events), name)
            results = read_words(self.directory / f"{name}.exp")
            self.assertEqual(results[-1], (1 << 96) - 1, name)
            self.assertTrue(all(word >> 64 < events[-1].cycle for word in results[:-1]), name)

    def test_stimulus_gives_expected_results(self):
        for name in self.case_names():
            events = [tm.Event.from_word(word) for word in read_words(self.directory / f"{name}.stim")]
            results = read_words(self.directory / f"{name}.exp")[:-1]
            outcome = tm.run_case(events)
            self.assertEqual([(cycle << 64) | word for cycle, word in outcome.handshakes], results, name)
            expected_reads = [(e.cycle, e.addr, e.data) for e in events if e.kind == tm.KIND_READ]
            self.assertEqual(outcome.reads, expected_reads, name)

    def test_cases_are_current(self):
        import make_cases

        with tempfile.TemporaryDirectory() as directory:
            make_cases.generate(directory)
            names = sorted(p.name for p in Path(directory).iterdir())
            for name in names:
                self.assertTrue(filecmp.cmp(Path(directory) / name, self.directory / name, shallow=False),
                                f"{name} differs from a fresh generation")
        committed = {p.name for p in self.directory.iterdir() if p.suffix in (".stim", ".exp")}
        self.assertEqual(committed - set(names), set())


class SpecialCase(unittest.TestCase):

    path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "special.stim"

    @classmethod
    def setUpClass(cls):
        cls.events = [tm.Event.from_word(word) for word in read_words(cls.path)]

    def test_damping_decisions_with_non_finite_costs(self):
        import make_cases

        def kind(cost):
            if cost >> 23 & 0xFF != 0xFF:
                return "finite"
            return "infinity" if cost & 0x7FFF_FFFF == 0x7F80_0000 else "nan"

        counts = {}
        for _, trial, saved, _, accepted in make_cases.damping_decisions(self.events):
            key = (kind(trial), kind(saved), accepted)
            counts[key] = counts.get(key, 0) + 1
        self.assertEqual(counts, {
            ("finite", "finite", True): 23,
            ("finite", "finite", False): 17,
            ("infinity", "finite", False): 8,
            ("nan", "finite", False): 10,
            ("nan", "nan", False): 20,
        })

    def test_lambda_stays_inside_its_limits(self):
        import make_cases

        # Ten decisions per gate from 2^-6 can reach neither 2^20 nor 2^-40.
        decisions = make_cases.damping_decisions(self.events)
        exponents = [damping >> 23 & 0xFF for _, _, _, damping, _ in decisions]
        self.assertEqual((min(exponents), max(exponents)), (111, 139))
        firsts = {gate: damping >> 23 & 0xFF for gate, _, _, damping, _ in reversed(decisions)}
        self.assertEqual(set(firsts.values()), {121})
        gates = {}
        for gate, _, _, _, accepted in decisions:
            gates[gate] = gates.get(gate, "") + ("a" if accepted else "r")
        self.assertIn("r" * 10, gates.values())

    def test_edge_operands_in_trace(self):
        from fit_engine import FitEngine, decode_result

        trace = []
        outcome = tm.run_case(self.events, FitEngine(lags=tm.LAGS, trace=trace))
        written = {(line.split()[3], line.split()[5]) for line in trace}
        self.assertIn(("isub", "7ef311c3"), written, "reciprocal seed of zero")
        self.assertIn(("isub", "5f3759df"), written, "square-root seed of zero")
        self.assertIn(("gexp", "c2fe0000"), written, "logarithm of zero")

        fields = [decode_result(word) for _, word in outcome.handshakes]
        self.assertEqual(len(fields), 11)
        self.assertEqual(fields[0]["velocity"], 0)
        self.assertGreater(abs(fields[1]["velocity"]), 32000)
        self.assertEqual([f["iterations"] for f in fields], [4, 6, 10, 10, 10, 3, 3, 10, 2, 10, 10])

    def test_square_root_seed_reaches_width(self):
        from unittest import mock

        import fp32

        # Bit 6 of the seed survives three Newton steps in the last gate's
        # width, which makes that bit of the integer subtract visible at
        # the result port.
        exact = fp32.integer_subtract
        clean = tm.run_case(self.events).handshakes
        with mock.patch.object(fp32, "integer_subtract",
                               lambda a, b, halve: exact(a, b, halve) & ~0x40):
            changed = tm.run_case(self.events).handshakes
        differing = [gate for gate, (a, b) in enumerate(zip(clean, changed)) if a != b]
        self.assertEqual(differing, [9])

    def test_far_addend_reaches_result(self):
        from unittest import mock

        import fp32

        # An addend 2^33 or more below the product keeps its lowest bit only
        # as the sticky bit. Without that bit the rounding tie of the last
        # gate goes the other way, and so does the sign of its initial w.
        exact = fp32.fma

        def lowest_bit_lost(a, b, c, negate_product=0, negate_addend=0):
            exponents = [fp32.exponent_of(x) for x in (a, b, c)]
            if (all(0 < e < 255 for e in exponents) and c & 0x7FFFFF
                    and exponents[0] + exponents[1] - exponents[2] >= 160):
                c &= c - 1
            return exact(a, b, c, negate_product, negate_addend)

        clean = tm.run_case(self.events).handshakes
        with mock.patch.object(fp32, "fma", lowest_bit_lost):
            changed = tm.run_case(self.events).handshakes
        differing = [gate for gate, (a, b) in enumerate(zip(clean, changed)) if a != b]
        self.assertEqual(differing, [10])


if __name__ == "__main__":
    unittest.main()
