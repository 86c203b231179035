#!/usr/bin/env python3
# ==========================================================================
#  make_cases.py    Testbench case generator for talca_ve
# ==========================================================================

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import fp32
from talca_model import (
    APB_DELAY_MAX,
    APB_DELAY_MIN,
    COUNTER_NAMES,
    KIND_READ,
    LAGS,
    REG_BATCH,
    REG_BATCHES,
    REG_CTRL,
    REG_DROPPED,
    REG_EARLY,
    REG_GATES,
    REG_ID,
    REG_OVERRUN,
    REG_STATUS,
    SAMPLES_PER_GATE,
    apb_read,
    apb_write,
    end_of_case,
    ready_pattern,
    run_case,
    sample,
)

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

FIRST_SAMPLE = 320
SETTLE = 200
READ_SPACING = 100
END_MARGIN = 400
SPECIFIED_SHORTEST_BATCH = 256

CASE_CYCLE_LIMIT = 450_000
TOTAL_CYCLE_LIMIT = 1_600_000

END_READS = (REG_EARLY, REG_OVERRUN, REG_DROPPED, REG_BATCHES, REG_STATUS)


# --------------------------------------------------------------------------
#  Synthetic lidar returns
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class GateProfile:
    velocity: float
    decay: float
    snr_db: float | None


def random_profile(rng, gates, noise_gates=()):
    profile = []
    for gate in range(gates):
        if gate in noise_gates:
            profile.append(GateProfile(0.0, 0.0, None))
            continue
        profile.append(GateProfile(
            velocity=float(rng.uniform(-2.6, 2.6)),
            decay=float(rng.uniform(0.01, 0.25)),
            snr_db=float(rng.uniform(0.0, 20.0)),
        ))
    return profile


def lidar_shots(rng, shots, profile, level=110.0):
    """Complex returns of shape (shots, 16 * gates), quantized to 10 bits."""
    taps = 12
    offsets = np.arange(-taps, taps + 1)
    blocks = []

    for gate in profile:
        shape = (shots, SAMPLES_PER_GATE + 2 * taps)
        white = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / math.sqrt(2)
        noise = (rng.standard_normal((shots, SAMPLES_PER_GATE))
                 + 1j * rng.standard_normal((shots, SAMPLES_PER_GATE))) / math.sqrt(2)
        if gate.snr_db is None:
            blocks.append(noise)
            continue

        # Gaussian filter taps exp(-2 b k^2) give the autocorrelation exp(-b l^2).
        response = np.exp(-2.0 * gate.decay * offsets.astype(float) ** 2)
        response /= math.sqrt(float(np.sum(response ** 2)))
        windows = np.lib.stride_tricks.sliding_window_view(white, 2 * taps + 1, axis=1)
        signal = windows @ response[::-1]

        index = np.arange(SAMPLES_PER_GATE)
        velocity = gate.velocity + rng.normal(0.0, 0.02, (shots, 1))
        phase = rng.uniform(0.0, 2 * math.pi, (shots, 1))
        signal = signal * np.exp(1j * (velocity * index + phase))
        noise_power = 10.0 ** (-gate.snr_db / 10.0)
        blocks.append((signal + math.sqrt(noise_power) * noise) / math.sqrt(1.0 + noise_power))

    returns = level * np.concatenate(blocks, axis=1)
    real = np.clip(np.rint(returns.real), -512, 511).astype(int)
    imaginary = np.clip(np.rint(returns.imag), -512, 511).astype(int)
    return real + 1j * imaginary


def filler(rng, count, level=110.0):
    values = level * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / math.sqrt(2)
    return np.clip(np.rint(values.real), -512, 511) + 1j * np.clip(np.rint(values.imag), -512, 511)


# --------------------------------------------------------------------------
#  Case builder
# --------------------------------------------------------------------------

class Case:

    def __init__(self, name, purpose, seed, engine_factory):
        self.name = name
        self.purpose = purpose
        self.rng = np.random.default_rng(seed)
        self.engine_factory = engine_factory
        self.events = []
        self.cycle = FIRST_SAMPLE
        self.extra_reads = []
        self.notes = []
        self.outcome = None

    # ---- stimulus ---------------------------------------------------------

    def free(self, cycle):
        used = {e.cycle for e in self.events}
        while cycle in used:
            cycle += 1
        return cycle

    def write(self, cycle, addr, data):
        self.events.append(apb_write(self.free(cycle), addr, data))

    def read(self, cycle, addr):
        self.events.append(apb_read(self.free(cycle), addr))

    def configure(self, gates, batch, enable=1):
        self.write(10, REG_GATES, gates - 1)
        self.write(20, REG_BATCH, batch - 1)
        self.write(30, REG_CTRL, enable)

    def ready(self, cycle, pattern):
        self.events.append(ready_pattern(self.free(cycle), pattern))

    def put(self, cycle, value, sos=False):
        self.events.append(sample(cycle, int(value.real), int(value.imag), sos))

    def shot(self, values, start=None, spacing=2):
        """Samples of one shot from start, sos on the first; returns its last cycle."""
        cycle = self.cycle if start is None else start
        for index, value in enumerate(values):
            self.put(cycle, value, sos=index == 0)
            cycle += spacing
        self.cycle = cycle
        return cycle - spacing

    def shots(self, rows, gap=0, spacing=2):
        last = None
        for row in rows:
            last = self.shot(row, spacing=spacing)
            self.cycle += gap
        return last

    def lidar(self, shots, profile):
        return lidar_shots(self.rng, shots, profile)

    # ---- model ------------------------------------------------------------

    def model(self, apb_delay=APB_DELAY_MAX):
        return run_case(self.events, self.engine_factory(), apb_delay)

    def fit_idle(self):
        """First cycle with the fit engine idle after every batch so far."""
        outcome = self.model()
        assert not outcome.stalled_forever, f"{self.name}: fit engine never finishes"
        return max([outcome.fit_idle_cycle] + [b.check + 1 for b in outcome.batches])

    def wait_for_fit(self, margin=64):
        self.cycle = max(self.cycle, self.fit_idle() + margin)

    # ---- closing ----------------------------------------------------------

    def finish(self):
        outcome = self.model()
        assert not outcome.stalled_forever, f"{self.name}: fit engine never finishes"
        last = max([self.cycle, outcome.fit_idle_cycle]
                   + [cycle for cycle, _ in outcome.handshakes]
                   + [b.check for b in outcome.batches]
                   + [e.cycle for e in self.events])
        cycle = (last + SETTLE + READ_SPACING - 1) // READ_SPACING * READ_SPACING
        reads = []
        for addr in list(END_READS) + self.extra_reads:
            reads.append(apb_read(cycle, addr))
            cycle += READ_SPACING
        self.events.extend(reads)
        self.events.append(end_of_case(cycle - READ_SPACING + END_MARGIN))

        late = self.model(APB_DELAY_MAX)
        early = self.model(APB_DELAY_MIN)
        for field in ("handshakes", "reads", "counters", "fits", "batches"):
            assert getattr(late, field) == getattr(early, field), (
                f"{self.name}: {field} depend on the APB delay")

        values = {(c, a): v for c, a, v in late.reads}
        self.events = [
            apb_read(e.cycle, e.addr, values[(e.cycle, e.addr)]) if e.kind == KIND_READ else e
            for e in self.events
        ]
        self.events.sort(key=lambda e: e.cycle)
        cycles = [e.cycle for e in self.events]
        assert all(a < b for a, b in zip(cycles, cycles[1:])), (
            f"{self.name}: two events share a cycle")
        assert all(cycle < late.end_cycle for cycle, _ in late.handshakes)
        assert all(e.cycle >= 1 for e in self.events)
        self.outcome = late
        return late

    def expect(self, **counters):
        for name, value in counters.items():
            actual = self.outcome.counters[name]
            assert actual == value, f"{self.name}: {name} is {actual}, expected {value}"

    # ---- files ------------------------------------------------------------

    def write_files(self, directory):
        stimulus = "".join(f"{e.word():024x}\n" for e in self.events)
        expected = "".join(f"{(cycle << 64) | word:024x}\n" for cycle, word in self.outcome.handshakes)
        expected += "f" * 24 + "\n"
        (directory / f"{self.name}.stim").write_text(stimulus)
        (directory / f"{self.name}.exp").write_text(expected)

    @property
    def length(self):
        return self.events[-1].cycle + 1


# --------------------------------------------------------------------------
#  Cases
# --------------------------------------------------------------------------

def longest_fit(factory):
    """Cycles of a gate fit that runs every iteration, taken from the model."""
    words = [(2**20, 0)] + [(0, 0)] * (LAGS - 1)
    _, cycles, iterations = factory().run_gate(words, 0)
    assert iterations == 10, f"noise-only probe gate runs {iterations} iterations"
    return cycles


def workload(factory):
    case = Case("workload", "Sustained samples every second cycle, GATES = 8, "
                "BATCH = 256, three batches, one noise-only gate.", 101, factory)
    gates = 8
    batches = 3
    case.configure(gates, SPECIFIED_SHORTEST_BATCH)

    # The shot period covers the fit of a batch whose every gate runs ten
    # iterations. Samples past the last gate of a shot are ignored.
    budget = gates * longest_fit(factory) + 1_000
    period = max(gates * SAMPLES_PER_GATE, math.ceil(budget / (2 * SPECIFIED_SHORTEST_BATCH)))
    for _ in range(batches):
        profile = random_profile(case.rng, gates, noise_gates=(5,))
        returns = case.lidar(SPECIFIED_SHORTEST_BATCH, profile)
        for row in returns:
            tail = filler(case.rng, period - len(row))
            case.shot(np.concatenate([row, tail]))

    case.finish()
    case.expect(OVERRUN=0, DROPPED=0, EARLY=0, BATCHES=batches)
    longest = max(fit.iterations for fit in case.outcome.fits)
    assert longest == 10, f"workload: longest gate runs {longest} iterations"
    case.notes.append(f"shot period {period} samples")
    return case


def early_shots(factory):
    case = Case("early_shots", "Short first shot, every shot short and a shot "
                "without a complete gate (DR-1).", 102, factory)
    gates = 4
    case.configure(gates, 3)
    gap = 40

    def rows(count):
        return case.lidar(count, random_profile(case.rng, gates))

    # Two full batches, so that both sets hold words of every gate.
    for _ in range(2):
        case.shots(rows(3), gap=gap)
        case.wait_for_fit()

    # Short first shot: its set keeps stale words of gates 1 to 3.
    batch = rows(3)
    case.shot(batch[0][:SAMPLES_PER_GATE + 5])
    case.shots(batch[1:], gap=gap)
    case.wait_for_fit()

    # Every shot short. The start of shot that ends the third one opens the next batch.
    batch = rows(3)
    case.shot(batch[0][:2 * SAMPLES_PER_GATE + 7])
    case.shot(batch[1][:3 * SAMPLES_PER_GATE + 1])
    case.shot(batch[2][:2 * SAMPLES_PER_GATE + 11])

    # First shot complete, second shot ends without a complete gate.
    batch = rows(3)
    case.shot(batch[0])
    case.wait_for_fit()
    case.shot(batch[1][:SAMPLES_PER_GATE - 3])
    case.shot(batch[2])
    case.cycle += gap
    case.shots(rows(3), gap=gap)

    case.finish()
    covered = [b.covered for b in case.outcome.batches]
    assert covered == [4, 4, 1, 2, 0, 4], f"early_shots: covered counts {covered}"
    case.expect(EARLY=5, OVERRUN=0, DROPPED=0, BATCHES=6)
    return case


def config_change(factory):
    case = Case("config_change", "GATES written during a batch and during a fit "
                "(DR-2).", 103, factory)
    case.configure(8, 2)
    gap = 600

    # GATES written between the shots of a batch applies to the next batch.
    first = case.lidar(2, random_profile(case.rng, 8))
    case.shot(first[0])
    case.write(case.cycle + 100, REG_GATES, 3 - 1)
    case.cycle += gap
    case.shot(first[1])
    batch_end = case.cycle

    # Next batch starts during the fit and ends after it.
    case.cycle = batch_end + 400
    second = case.lidar(2, random_profile(case.rng, 3))
    case.shot(second[0])
    case.wait_for_fit()
    case.shot(second[1])

    # Third batch, three gates of the set that holds eight gates of the first.
    case.cycle += 400
    third = case.lidar(2, random_profile(case.rng, 3))
    case.shot(third[0])
    case.wait_for_fit()
    case.shot(third[1])

    # GATES = 8 written during the fit of the third batch.
    case.write(case.cycle + 300, REG_GATES, 8 - 1)
    case.cycle += 900
    fourth = case.lidar(2, random_profile(case.rng, 8))
    case.shot(fourth[0])
    case.wait_for_fit()
    case.shot(fourth[1])

    case.finish()
    sizes = [b.gates for b in case.outcome.batches]
    assert sizes == [8, 3, 3, 8], f"config_change: gate counts {sizes}"
    fitted = [sum(1 for f in case.outcome.fits if f.batch == n) for n in range(1, 5)]
    assert fitted == [8, 3, 3, 8], f"config_change: fitted gates {fitted}"
    case.expect(EARLY=0, OVERRUN=0, DROPPED=0, BATCHES=4)
    return case


def backpressure(factory):
    case = Case("backpressure", "Host holds res_ready low, so the FIFO fills and "
                "SEND stalls.", 104, factory)
    gates = 8
    case.configure(gates, 2)
    case.shots(case.lidar(2, random_profile(case.rng, gates)), gap=100)

    # One pop every interval cycles lets exactly one stalled SEND through.
    probe = case.model()
    fits = probe.fits
    interval = 12_000
    case.ready(fits[0].start - 100, 0)
    pulse = fits[5].start + 2_000
    for _ in range(4):
        case.ready(pulse, 1 << ((pulse + 4) % 32))
        case.ready(pulse + 8, 0)
        pulse += interval
    case.ready(pulse, 0x0001_0001)
    case.ready(pulse + 3_000, 0x8000_0000)
    case.ready(pulse + 5_000, 0xFFFF_FFFF)

    case.finish()
    stalls = [fit.stall for fit in case.outcome.fits]
    assert all(stall > 0 for stall in stalls[4:]), f"backpressure: stall cycles {stalls}"
    case.expect(EARLY=0, OVERRUN=0, DROPPED=0, BATCHES=1)
    case.notes.append(f"stall cycles {stalls}")
    return case


def overrun(factory):
    case = Case("overrun", "Batches that end while the fit engine is busy, "
                "checked at the last cycle of the fit.", 105, factory)
    gates = 4
    case.configure(gates, 2)

    def batch_ending_at(end, count):
        returns = case.lidar(2, random_profile(case.rng, count))
        gap = 2
        first_start = end - 2 * (len(returns[1]) - 1) - gap - 2 * (len(returns[0]) - 1) - 2
        assert first_start > case.cycle, "overrun: batches overlap"
        last = case.shot(returns[0], start=first_start)
        last = case.shot(returns[1], start=last + 2 + gap)
        assert last == end

    # First batch is fitted.
    case.shots(case.lidar(2, random_profile(case.rng, gates)), gap=50)
    last_send = case.model().fits[-1].send

    # Second batch is checked in the cycle of the last SEND, so it is lost.
    batch_ending_at(last_send - 16, gates)

    # Third batch accumulates into the same set and is fitted after it.
    case.write(case.cycle + 100, REG_GATES, 3 - 1)
    case.cycle += 600
    case.shots(case.lidar(2, random_profile(case.rng, 3)), gap=50)
    last_send = case.model().fits[-1].send

    # Fourth batch is checked in the cycle after the last SEND, so it is taken.
    batch_ending_at(last_send - 15, 3)
    case.cycle = last_send + 100

    case.finish()
    handed = [b.handed for b in case.outcome.batches]
    assert handed == [True, False, True, True], f"overrun: handed {handed}"
    case.expect(EARLY=0, OVERRUN=1, DROPPED=0, BATCHES=3)
    return case


def gate_count_one(factory):
    case = Case("gates_one", "GATES = 1 with BATCH = 1 and BATCH = 2.", 106, factory)
    case.configure(1, 1)

    for _ in range(3):
        case.shot(case.lidar(1, random_profile(case.rng, 1))[0])
        case.wait_for_fit()

    case.write(case.cycle, REG_BATCH, 2 - 1)
    case.cycle += 400
    case.shots(case.lidar(2, random_profile(case.rng, 1)), gap=10)
    case.wait_for_fit()

    case.finish()
    case.expect(EARLY=0, OVERRUN=0, DROPPED=0, BATCHES=4)
    return case


def batch_words(rows, gate):
    """Lag words of one gate after a batch of the given shots."""
    words = np.zeros((LAGS, 2), dtype=np.int64)
    first = SAMPLES_PER_GATE * gate
    for x in rows:
        for lag in range(LAGS):
            current = x[first:first + SAMPLES_PER_GATE]
            index = np.arange(first, first + SAMPLES_PER_GATE) - lag
            previous = np.where(index >= 0, x[np.maximum(index, 0)], 0)
            product = current * np.conj(previous)
            words[lag, 0] += (int(np.sum(product.real)) + 16) >> 5
            words[lag, 1] += (int(np.sum(product.imag)) + 16) >> 5
    return [(int(real), int(imaginary)) for real, imaginary in words]


def quick_returns(rng, factory, shots, gates, iterations=3, attempts=40):
    """Returns whose every gate converges within the given iterations."""
    probe = factory()
    rows = np.zeros((shots, SAMPLES_PER_GATE * gates), dtype=complex)
    for gate in range(gates):
        part = slice(SAMPLES_PER_GATE * gate, SAMPLES_PER_GATE * (gate + 1))
        for _ in range(attempts):
            profile = GateProfile(float(rng.uniform(-2.6, 2.6)), float(rng.uniform(0.01, 0.05)), 25.0)
            rows[:, part] = lidar_shots(rng, shots, [profile])
            _, _, taken = probe.run_gate(batch_words(rows, gate), gate)
            if taken <= iterations:
                break
    return rows


def gate_count_max(factory):
    case = Case("gates_max", "GATES = 256: a batch whose second shot ends early at "
                "gate 3, then a batch that covers all 256 gates.", 107, factory)
    gates = 256
    case.configure(gates, 2)

    # Gates 3 to 255 of the first batch are written but not fitted, so a
    # fault in the upper address bits shows in gates 0 to 2.
    returns = case.lidar(2, random_profile(case.rng, gates))
    case.shot(returns[0])
    case.shot(returns[1][:3 * SAMPLES_PER_GATE + 9])

    # Gates that converge quickly keep the fit of 256 gates short.
    case.shots(quick_returns(case.rng, factory, 2, gates))

    case.finish()
    assert [b.covered for b in case.outcome.batches] == [3, gates]
    case.expect(EARLY=1, OVERRUN=0, DROPPED=0, BATCHES=2)
    return case


def batch_length_max(factory):
    case = Case("batch_max", "BATCH = 4096 with GATES = 1 and full-scale samples, "
                "and register read-back.", 108, factory)
    case.write(10, REG_GATES, 0xFFFF_FF00)
    case.write(20, REG_BATCH, 0xFFFF_FFFF)
    case.write(30, REG_CTRL, 1)

    # Full-scale samples drive every sum to its largest magnitude.
    full_scale = np.full(SAMPLES_PER_GATE, -512 - 512j)
    for _ in range(4096):
        case.shot(full_scale)

    case.extra_reads = [REG_GATES, REG_BATCH, REG_ID]
    case.finish()
    case.expect(EARLY=0, OVERRUN=0, DROPPED=0, BATCHES=1)
    return case


def dropped_samples(factory):
    case = Case("drop", "Samples in the cycle after a taken sample are not taken.",
                109, factory)
    case.configure(2, 2)
    returns = case.lidar(2, random_profile(case.rng, 2))
    noise = filler(case.rng, 8)

    # First shot with three dropped samples inside gate 0.
    cycle = case.cycle
    for index, value in enumerate(returns[0]):
        case.put(cycle, value, sos=index == 0)
        if index in (3, 4, 20):
            case.put(cycle + 1, noise[index % 8])
        cycle += 2 if index != 10 else 3

    # A start of shot that is dropped starts nothing.
    cycle += 50
    case.put(cycle, noise[0])
    case.put(cycle + 1, noise[1], sos=True)
    cycle += 40
    case.cycle = cycle
    case.shot(returns[1])
    case.wait_for_fit()

    case.finish()
    case.expect(EARLY=0, OVERRUN=0, DROPPED=4, BATCHES=1)
    return case


def enable_toggle(factory):
    case = Case("enable", "CTRL.ENABLE cleared during a batch, counter cleared by a "
                "write.", 110, factory)
    case.configure(4, 3)
    gap = 300

    # Discarded batch: the start of its third shot comes with ENABLE at 0 and
    # ends the second shot early.
    returns = case.lidar(3, random_profile(case.rng, 4))
    case.shot(returns[0])
    case.cycle += gap
    case.shot(returns[1][:SAMPLES_PER_GATE + 2])
    case.write(case.cycle + 50, REG_CTRL, 0)
    case.write(case.cycle + 60, REG_GATES, 2 - 1)
    case.cycle += gap
    case.shot(returns[2])

    # EARLY read and cleared, then a two-gate batch with ENABLE at 1.
    case.read(case.cycle + 50, REG_EARLY)
    case.read(case.cycle + 150, REG_BATCHES)
    case.write(case.cycle + 250, REG_EARLY, 0)
    case.write(case.cycle + 260, REG_CTRL, 1)
    case.cycle += 2 * gap
    case.shots(case.lidar(3, random_profile(case.rng, 2)), gap=20)
    case.wait_for_fit()

    case.finish()
    case.expect(EARLY=0, OVERRUN=0, DROPPED=0, BATCHES=1)
    return case


def damping_decisions(events):
    """Every accept decision of a case as (gate, TCOST, SCOST, LAMBDA, accepted)."""
    from fit_engine import FitEngine

    class RecordingEngine(FitEngine):

        def run_gate(self, words, gate):
            self.gate = gate
            return super().run_gate(words, gate)

        def accept_writes(self):
            writes = super().accept_writes()
            accepted = dict(writes)[("accepted", None)]
            self.decisions.append((self.gate, self.special["TCOST"], self.special["SCOST"],
                                   self.special["LAMBDA"], bool(accepted)))
            return writes

    engine = RecordingEngine(lags=LAGS)
    engine.decisions = []
    run_case(events, engine)
    return engine.decisions


def sparse_gate(samples):
    gate = np.zeros(SAMPLES_PER_GATE, dtype=complex)
    for position, value in samples.items():
        gate[position] = value
    return gate


# --------------------------------------------------------------------------
#  Far addend on a rounding tie
# --------------------------------------------------------------------------

# The first multiply-add of the phase estimate that takes an addend,
# fma.np pair_im, xr2, xi1, pair_im, gets the addend xi2 xr1 = 2^14 + 1 and
# a product -xr2 xi1 in [2^47, 2^48). The addend's lowest bit then falls
# past the low end of the adder and reaches the result only as the sticky
# bit, and the product is placed on a rounding tie that this bit decides.
# R3 cancels the large part of the phase sum, so that rounding alone sets
# the sign of the initial w. R4 to R7 are zero.
FAR_ADDEND = (1 << 14) + 1
BURST_SHOTS = 660
BURST_SIDE = 399


def burst_shot():
    """Two bursts of four samples: lags 1 and 3 equal, lag 2 large, lags 4 to 7 zero."""
    full = 511 + 511j
    side = BURST_SIDE * (-1 + 1j)
    row = np.zeros(SAMPLES_PER_GATE, dtype=complex)
    for start in (0, 11):
        row[start:start + 4] = [full, side, -full, side]
    return row


def lag_shots(lag, delta):
    """Shots that add delta to the word of one lag and change no other lag but 0."""
    def pair(first, value):
        row = np.zeros(SAMPLES_PER_GATE, dtype=complex)
        row[0] = first
        row[lag] = value
        return row

    # A first sample of -512 adds -16 times the second, one of 32 adds it once.
    rows = []
    real, imaginary = int(delta.real), int(delta.imag)
    while not (-512 <= real <= 511 and -512 <= imaginary <= 511):
        coarse = [max(-512, min(511, -((part + 512) // 16))) for part in (real, imaginary)]
        rows.append(pair(-512, coarse[0] + 1j * coarse[1]))
        real += 16 * coarse[0]
        imaginary += 16 * coarse[1]
    rows.append(pair(32, real + 1j * imaginary))
    return rows


def fp32_integer(value):
    significand, power = fp32.significand(fp32.from_int32(value))
    return significand << power


def tie_operands(first_q, r_low, r_high):
    """xi1 = q and xr2 = r with -r q + 2^14 on a rounding tie whose even neighbour lies below."""
    addend = fp32.from_int32(FAR_ADDEND)
    without_lowest = fp32.from_int32(FAR_ADDEND - 1)
    for q in range(first_q, 1 << 25):
        factor = fp32_integer(q)
        odd, twos = factor, 0
        while odd % 2 == 0:
            odd //= 2
            twos += 1

        # |r| q + 2^14 must lie half a place above an even significand
        for period in (1 << 25, 1 << 26):
            remainder = period // 4 - (1 << 14)
            modulus = period >> twos
            first = (remainder >> twos) * pow(odd, -1, modulus) % modulus
            magnitude = -r_high + (first + r_high) % modulus
            while magnitude <= -r_low:
                if magnitude >= -r_high and (1 << 23) <= magnitude < 1 << 24:
                    product = fp32.from_int32(-magnitude), fp32.from_int32(q)
                    if fp32.fma(*product, addend, 1) != fp32.fma(*product, without_lowest, 1):
                        return q, -magnitude
                magnitude += modulus
    raise AssertionError("special: no operands on a rounding tie")


def far_addend_gate():
    """Shots of one gate with R1 = (p, q), R2 = (r, 1), R3 = (-p, q), p = 2^14 + 1."""
    rows = [burst_shot()] * BURST_SHOTS
    words = batch_words(rows, 0)
    q, r = tie_operands(max(words[1][1], 1 << 24), words[2][0] - 6_000, words[2][0] + 6_000)

    targets = {1: FAR_ADDEND + 1j * q, 2: r + 1j, 3: -FAR_ADDEND + 1j * q}
    for lag, target in targets.items():
        rows += lag_shots(lag, target - complex(*words[lag]))
    words = batch_words(rows, 0)
    assert [complex(*words[lag]) for lag in targets] == list(targets.values())
    assert all(word == (0, 0) for word in words[4:])
    assert all(np.all((row.real >= -512) & (row.real <= 511)
                      & (row.imag >= -512) & (row.imag <= 511)) for row in rows)
    assert 1 << 24 <= q < 1 << 25 and 1 << 23 <= -r < 1 << 24
    return rows


def special_data(factory):
    case = Case("special", "Zero, full-scale DC and alternating, one-LSB and saturated gates, "
                "non-finite costs in the damping loop, a far addend on a rounding tie.", 111, factory)

    # Each gate's lag products reach seven samples into the gate before, so
    # the order of the gates is part of the data.
    full_scale_signs = case.rng.choice([-512, 511], (2, SAMPLES_PER_GATE))
    gates = [
        # DC and alternating full scale
        np.full(SAMPLES_PER_GATE, -512 - 512j),
        np.array([511 if n % 2 == 0 else -512 for n in range(SAMPLES_PER_GATE)], dtype=complex),

        # Zero lag words
        np.zeros(SAMPLES_PER_GATE, dtype=complex),

        # Infinite trial costs
        sparse_gate({4: -512j, 5: 100, 9: 300 + 200j, 11: 511, 14: 100}),

        # One LSB
        np.ones(SAMPLES_PER_GATE, dtype=complex),
        np.ones(SAMPLES_PER_GATE, dtype=complex),

        # Saturated and long rejection runs
        full_scale_signs[0] + 1j * full_scale_signs[1],
        np.resize([500, 500, 500, -500, 500, -500, -500], SAMPLES_PER_GATE).astype(complex),
        sparse_gate({3: 511, 6: -1, 13: -1, 15: -512}),

        # Only lag 1 is nonzero here, so w is NaN, every trial is rejected and
        # the width comes from the initial b. This b puts the width on a
        # rounding edge that moves with bit 6 of the square-root seed.
        sparse_gate({8: -58 + 384j, 9: 503 - 35j}),
    ]
    case.configure(len(gates), 2)
    shot = np.concatenate(gates)
    case.shots([shot, shot], gap=20)
    case.wait_for_fit()

    # One gate whose rounding hangs on a far addend's sticky bit
    rows = far_addend_gate()
    case.write(case.cycle, REG_GATES, 1 - 1)
    case.write(case.cycle + 10, REG_BATCH, len(rows) - 1)
    case.cycle += 400
    case.shots(rows)

    case.finish()
    case.expect(EARLY=0, OVERRUN=0, DROPPED=0, BATCHES=2)

    def finite(cost):
        return cost >> 23 & 0xFF != 0xFF

    decisions = damping_decisions(case.events)
    trial_only = [accepted for _, trial, saved, _, accepted in decisions if not finite(trial) and finite(saved)]
    saved_too = [accepted for _, _, saved, _, accepted in decisions if not finite(saved)]
    assert trial_only and saved_too and not any(trial_only + saved_too), (
        "special: non-finite costs missing or accepted")
    return case


CASES = (
    workload,
    early_shots,
    config_change,
    backpressure,
    overrun,
    gate_count_one,
    gate_count_max,
    batch_length_max,
    dropped_samples,
    enable_toggle,
    special_data,
)


# --------------------------------------------------------------------------
#  Index
# --------------------------------------------------------------------------

def counter_text(counters):
    return ", ".join(f"{name} {counters[name]}" for name in COUNTER_NAMES.values())


def write_index(directory, cases):
    rows = [(case.name, str(case.length), str(len(case.outcome.handshakes)),
             counter_text(case.outcome.counters), case.purpose) for case in cases]
    header = ("Case", "Cycles", "Results", "Counters at the end", "Purpose")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    workload_fits = [fit.cycles for case in cases if case.name == "workload" for fit in case.outcome.fits]
    text = [
        "==========",
        "Case index",
        "==========",
        "",
        "This file is generated by the case generator of the reference model,",
        "together with every case that it lists. The counters in the table are",
        "read over APB at the end of each case and compared by the testbench.",
        "",
        rule, line(header), rule,
        *[line(row) for row in rows],
        rule,
        "",
        f"The cases take {sum(case.length for case in cases)} cycles in all.",
    ]
    if workload_fits:
        text += [
            f"The longest gate fit of the workload case takes {max(workload_fits)} cycles,",
            "which is the value that its fit-cycle figure must report.",
        ]
    text += [
        "",
        "The batch_max case runs the longest specified batch of 4,096 shots with",
        "one gate per shot, so the shot count of a batch fills all 12 bits.",
        "",
    ]
    (directory / "index.rst").write_text("\n".join(text))


def generate(directory=CASE_DIRECTORY, engine_factory=None, only=None):
    if engine_factory is None:
        from fit_engine import FitEngine

        def engine_factory():
            return FitEngine(lags=LAGS)

    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    cases = []
    for builder in CASES:
        if only and builder.__name__ not in only:
            continue
        case = builder(engine_factory)
        assert case.length <= CASE_CYCLE_LIMIT, f"{case.name}: {case.length} cycles"
        case.write_files(directory)
        cases.append(case)
    if not only:
        total = sum(case.length for case in cases)
        assert total <= TOTAL_CYCLE_LIMIT, f"cases take {total} cycles"
        write_index(directory, cases)
    return cases


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--only", nargs="*", help="builder names")
    arguments = parser.parse_args()
    for case in generate(arguments.out, only=arguments.only):
        print(f"{case.name:14s} {case.length:8d} cycles  {len(case.outcome.handshakes):4d} results  "
              f"{counter_text(case.outcome.counters)}  {' '.join(case.notes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
