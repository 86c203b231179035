# ==========================================================================
#  test_long_range.py    Checks of the model at 512 gates
# ==========================================================================

import filecmp
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import talca_model as tm  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
BASE_CASES = REPOSITORY / "tests" / "cases"
LONG_RANGE_CASES = BASE_CASES / "lr"

# A patched copy of the model, such as the ECO revision's, stands outside
# the repository and has other cases, so the committed cases are checked
# only beside the repository's own model.
OWN_COPY = (REPOSITORY / "design_lr.json").is_file()


class GateDouble:
    """Test double with a fixed cycle count. It puts gate bits 7:0 in bits 55:48, as the fit engine does."""

    def __init__(self, cycles=40):
        self.cycles = cycles
        self.calls = []

    def run_gate(self, words, gate):
        self.calls.append((gate, list(words)))
        checksum = sum(re * 3 + im * 5 for re, im in words) & 0xFFFF_FFFF
        return (gate & 0xFF) << 48 | checksum, self.cycles, 1

    def reset(self):
        self.calls.clear()


def configure(gates, batch):
    return [tm.apb_write(10, tm.REG_GATES, gates - 1),
            tm.apb_write(20, tm.REG_BATCH, batch - 1),
            tm.apb_write(30, tm.REG_CTRL, 1)]


def shot_events(start, count, sos=True, level=1):
    return [tm.sample(start + 2 * n, level, -level, sos=sos and n == 0) for n in range(count)]


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def read_events(path):
    return [tm.Event.from_word(word) for word in read_words(path)]


# --------------------------------------------------------------------------
#  Registers
# --------------------------------------------------------------------------

class Registers(unittest.TestCase):

    def reads(self, capacity, written):
        events = []
        for index, value in enumerate(written):
            events += [tm.apb_write(100 + 200 * index, tm.REG_GATES, value),
                       tm.apb_read(200 + 200 * index, tm.REG_GATES)]
        events.append(tm.apb_read(100 + 200 * len(written), tm.REG_ID))
        outcome = tm.run_case(events, GateDouble(), capacity=capacity)
        return [value for _, _, value in outcome.reads]

    def test_gates_field_width(self):
        written = [0xFFFF_FFFF, 0x0000_0100, 0xFFFF_FE00, 0x0000_01FE]
        self.assertEqual(self.reads(512, written), [0x1FF, 0x100, 0x000, 0x1FE, 0x5456_0108])
        self.assertEqual(self.reads(256, written), [0x0FF, 0x000, 0x000, 0x0FE, 0x5456_0008])

    def test_reset_value(self):
        outcome = tm.run_case([tm.apb_read(100, tm.REG_GATES)], GateDouble(), capacity=512)
        self.assertEqual(outcome.reads[0][2], 0xFF)

    def test_unknown_capacity(self):
        with self.assertRaises(ValueError):
            tm.run_case([], GateDouble(), capacity=384)


# --------------------------------------------------------------------------
#  Shots and fits
# --------------------------------------------------------------------------

class Capacity(unittest.TestCase):

    def run_batch(self, gates, capacity=512, trailing=40):
        events = configure(gates, 1) + shot_events(400, 16 * gates + trailing)
        engine = GateDouble()
        return tm.run_case(events, engine, capacity=capacity), engine

    def test_gate_counts(self):
        for gates in (1, 256, 257, 511, 512):
            outcome, engine = self.run_batch(gates)
            self.assertEqual([gate for gate, _ in engine.calls], list(range(gates)), gates)
            self.assertEqual(outcome.counters["EARLY"], 0, gates)

            # The batch closes with the last sample of the last gate.
            self.assertEqual(outcome.batches[0].end, 400 + 2 * (16 * gates - 1), gates)
            self.assertEqual(outcome.batches[0].covered, gates, gates)

    def test_result_bit_61(self):
        outcome, _ = self.run_batch(512)
        words = [word for _, word in outcome.handshakes]
        self.assertEqual(len(words), 512)
        for gate, word in enumerate(words):
            self.assertEqual(word >> 61, gate >> 8, gate)
            self.assertEqual(word >> 48 & 0xFF, gate & 0xFF, gate)

    def test_base_capacity_wraps(self):
        # 512 - 1 written to the base's 8-bit field gives 256 gates.
        outcome, engine = self.run_batch(512, capacity=256)
        self.assertEqual(len(engine.calls), 256)
        self.assertTrue(all(word >> 61 == 0 for _, word in outcome.handshakes))

    def test_gate_words_above_256(self):
        # Gate 300 of the first shot holds samples of 3, of the second of 5.
        events = configure(301, 2)
        for shot, level in enumerate((3, 5)):
            start = 400 + 10_000 * shot
            events += shot_events(start, 16 * 300)
            events += shot_events(start + 2 * 16 * 300, 16, sos=False, level=level)
        engine = GateDouble()
        tm.run_case(events, engine, capacity=512)
        self.assertEqual(len(engine.calls), 301)
        gate, words = engine.calls[300]
        self.assertEqual(gate, 300)
        self.assertEqual(words[0], (((16 * 18 + 16) >> 5) + ((16 * 50 + 16) >> 5), 0))
        self.assertEqual(engine.calls[299][1][0], (2 * ((16 * 2 + 16) >> 5), 0))

    def test_gates_written_in_fit_and_batch(self):
        events = configure(300, 2)
        events += shot_events(400, 16 * 300)
        events += shot_events(10_000, 16 * 300)
        end = 10_000 + 2 * (16 * 300 - 1)

        # GATES = 2 written during the fit, GATES = 512 during the next batch
        events.append(tm.apb_write(end + 1_000, tm.REG_GATES, 2 - 1))
        events += shot_events(end + 2_000, 32)
        events.append(tm.apb_write(end + 2_500, tm.REG_GATES, 512 - 1))
        events += shot_events(end + 3_000, 40)
        outcome = tm.run_case(events, GateDouble(cycles=5), capacity=512)
        self.assertLess(outcome.fits[0].start, end + 1_000 + tm.APB_DELAY)
        self.assertGreater(outcome.fits[299].send, end + 1_000 + tm.APB_DELAY)
        self.assertEqual([(b.gates, b.covered) for b in outcome.batches], [(300, 300), (2, 2)])
        self.assertEqual(len(outcome.handshakes), 302)


# --------------------------------------------------------------------------
#  Base cases
# --------------------------------------------------------------------------

@unittest.skipUnless(OWN_COPY, "a patched copy of the model stands outside the repository")
class BaseCases(unittest.TestCase):

    def test_same_ports_up_to_256_gates(self):
        # Only batch_max writes GATES above bit 7, and only it reads ID.
        names = sorted(path.stem for path in BASE_CASES.glob("*.stim"))
        self.assertIn("batch_max", names)
        for name in names:
            events = read_events(BASE_CASES / f"{name}.stim")
            base = tm.run_case(events, GateDouble(), capacity=256)
            long_range = tm.run_case(events, GateDouble(), capacity=512)
            if name == "batch_max":
                self.assertNotEqual(base.reads, long_range.reads, name)
                continue
            self.assertEqual(base.handshakes, long_range.handshakes, name)
            self.assertEqual(base.reads, long_range.reads, name)
            self.assertEqual(base.counters, long_range.counters, name)


# --------------------------------------------------------------------------
#  Committed cases
# --------------------------------------------------------------------------

@unittest.skipUnless(OWN_COPY, "a patched copy of the model has no long-range cases")
class CommittedCases(unittest.TestCase):

    def case_names(self):
        names = sorted(path.stem for path in LONG_RANGE_CASES.glob("*.stim"))
        self.assertEqual(names, ["batch_max", "gate_counts", "gates_511", "gates_512", "profile_7khz",
                                 "reset_mid"])
        return names

    def test_file_format(self):
        import make_cases_lr

        for name in self.case_names():
            for suffix in (".stim", ".exp"):
                lines = (LONG_RANGE_CASES / (name + suffix)).read_text().split("\n")
                self.assertEqual(lines[0], make_cases_lr.GENERATED_NOTE, name)
                self.assertEqual(lines[-1], "", name)
                self.assertTrue(all(len(line) == 24 for line in lines[1:-1]), name)
            events = read_events(LONG_RANGE_CASES / f"{name}.stim")
            cycles = [event.cycle for event in events]
            self.assertTrue(all(a < b for a, b in zip(cycles, cycles[1:])), name)
            self.assertEqual(events[-1].kind, tm.KIND_END, name)
            results = read_words(LONG_RANGE_CASES / f"{name}.exp")
            self.assertEqual(results[-1], (1 << 96) - 1, name)
            self.assertTrue(all(word >> 64 < events[-1].cycle for word in results[:-1]), name)
            self.assertTrue(all(word >> 62 & 3 == 0 for word in results[:-1]), name)

    def test_stimulus_gives_expected_results(self):
        for name in self.case_names():
            if name == "profile_7khz":
                continue
            events = read_events(LONG_RANGE_CASES / f"{name}.stim")
            results = read_words(LONG_RANGE_CASES / f"{name}.exp")[:-1]
            outcome = tm.run_case(events, capacity=512)
            self.assertEqual([(cycle << 64) | word for cycle, word in outcome.handshakes], results, name)
            expected_reads = [(e.cycle, e.addr, e.data) for e in events if e.kind == tm.KIND_READ]
            self.assertEqual(outcome.reads, expected_reads, name)

    def test_base_model_fails_the_cases(self):
        # The base's 8-bit GATES field turns 512 gates into 256.
        events = read_events(LONG_RANGE_CASES / "gates_512.stim")
        results = read_words(LONG_RANGE_CASES / "gates_512.exp")[:-1]
        outcome = tm.run_case(events, GateDouble(), capacity=256)
        self.assertEqual(len(outcome.handshakes), 256)
        self.assertNotEqual(len(results), len(outcome.handshakes))

    def test_reset_cycle_in_bench_runs(self):
        import json

        import make_cases_lr

        plusargs = json.loads((REPOSITORY / "design_lr.json").read_text())["bench"]["plusargs"]
        runs = [run for run in plusargs if "reset_mid" in run]
        self.assertEqual(len(runs), 1)
        words = dict(word[1:].split("=", 1) for word in runs[0].split() if "=" in word)
        names = words["cases"].split(",")
        cycles = [int(cycle) for cycle in words["reset_at"].split(",")]
        counts = [int(count) for count in words["reset_results"].split(",")]
        self.assertEqual(len(names), len(cycles))
        self.assertEqual(len(names), len(counts))
        self.assertIn("gates_511", names)
        resets = dict(zip(names, zip(cycles, counts)))
        self.assertEqual(resets["reset_mid"][0], make_cases_lr.RESET_CYCLE)

        # Results taken before each reset, from the committed cases
        for name, (cycle, count) in resets.items():
            folder = LONG_RANGE_CASES if (LONG_RANGE_CASES / f"{name}.exp").is_file() else BASE_CASES
            results = read_words(folder / f"{name}.exp")[:-1]
            self.assertEqual(sum(word >> 64 < cycle for word in results), count, name)

        # The gates_511 reset lands between the results of gates 259 and 260.
        gate = make_cases_lr.FULL_RESET_GATE
        results = read_words(LONG_RANGE_CASES / "gates_511.exp")[:-1]
        self.assertEqual(resets["gates_511"][1], gate)
        self.assertLess(results[gate - 1] >> 64, resets["gates_511"][0])
        self.assertLess(resets["gates_511"][0], results[gate] >> 64)
        self.assertEqual((results[gate] >> 61 & 1) << 8 | results[gate] >> 48 & 0xFF, gate)
        self.assertEqual((results[-1] >> 61 & 1) << 8 | results[-1] >> 48 & 0xFF, make_cases_lr.FULL_GATES - 1)

    def test_profile_gives_expected_results(self):
        import make_cases_lr as lr

        # The bench forms the samples, so the model takes them from the generator.
        events = read_events(LONG_RANGE_CASES / "profile_7khz.stim")
        shot_samples = tm.LONG_RANGE_CAPACITY * tm.SAMPLES_PER_GATE
        shots = lr.PROFILE_BATCHES * lr.SPECIFIED_SHORTEST_BATCH
        for index, (i, q) in enumerate(lr.profile_samples(shots)):
            shot, position = divmod(index, shot_samples)
            cycle = lr.FIRST_SAMPLE + shot * lr.PROFILE_PERIOD + 2 * position
            events.append(tm.sample(cycle, i, q, sos=position == 0))
        results = read_words(LONG_RANGE_CASES / "profile_7khz.exp")[:-1]
        outcome = tm.run_case(events, capacity=512)
        self.assertEqual([(cycle << 64) | word for cycle, word in outcome.handshakes], results)
        expected_reads = [(e.cycle, e.addr, e.data) for e in events if e.kind == tm.KIND_READ]
        self.assertEqual(outcome.reads, expected_reads)
        self.assertEqual(outcome.counters, {"EARLY": 0, "OVERRUN": 0, "DROPPED": 0, "BATCHES": 2})

    def test_cases_are_current(self):
        import make_cases_lr

        with tempfile.TemporaryDirectory() as directory:
            make_cases_lr.generate(directory, with_profile=False)
            names = sorted(path.name for path in Path(directory).iterdir())
            self.assertEqual(len(names), 2 * len(make_cases_lr.CASES))
            for name in names:
                self.assertTrue(filecmp.cmp(Path(directory) / name, LONG_RANGE_CASES / name, shallow=False),
                                f"{name} differs from a fresh generation")


class ProfileSamples(unittest.TestCase):

    def test_first_samples(self):
        import make_cases_lr as lr

        # The first shot begins with gate 0, a tone of step -12 and amplitude
        # 64 / 128 of the table's 127, within the rounding of the table and
        # of the shift.
        state = lr.xorshift(lr.PROFILE_SEED)
        phase = state & 63
        samples = lr.profile_samples(1)
        walk = 0
        for index in range(16):
            state = lr.xorshift(state)
            angle = (phase - 12 * index + walk) % 64
            tone = 63.5 * np.exp(2j * np.pi * angle / 64)
            i, q = next(samples)
            self.assertLess(abs(i - ((state & 63) - 32) - tone.real), 1.25, index)
            self.assertLess(abs(q - ((state >> 6 & 63) - 32) - tone.imag), 1.25, index)
            walk += {0: -1, 1: 1}.get(state >> 12 & 3, 0)

    def test_range_and_noise_gates(self):
        import make_cases_lr as lr

        values = np.array(list(lr.profile_samples(2)))
        self.assertEqual(len(values), 2 * 512 * 16)
        self.assertTrue(np.all((values >= -512) & (values <= 511)))
        gates = values.reshape(2, 512, 16, 2)
        noise = gates[:, lr.PROFILE_NOISE_GATE::32]
        self.assertTrue(np.all((noise >= -32) & (noise <= 31)))
        self.assertGreater(np.abs(gates[:, 0]).max(), 60)


if __name__ == "__main__":
    unittest.main()
