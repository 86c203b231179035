# ==========================================================================
#  talca_model.py    Cycle model of talca_ve at its ports
# ==========================================================================

import bisect
import heapq
from dataclasses import dataclass, field

LAGS = 8
SAMPLES_PER_GATE = 16
FIFO_DEPTH = 4
CHECK_DELAY = 16
COUNTER_MAX = 2**32 - 1

# An APB access reaches the core registers APB_DELAY clk cycles after its
# event. Cases are built so that any delay from APB_DELAY_MIN to
# APB_DELAY_MAX gives the same outcome, because the bridge timing is free.
APB_DELAY = 12
APB_DELAY_MIN = 3
APB_DELAY_MAX = 200

KIND_SAMPLE = 1
KIND_WRITE = 2
KIND_READ = 3
KIND_READY = 4
KIND_END = 15

REG_CTRL = 0x000
REG_GATES = 0x004
REG_BATCH = 0x008
REG_STATUS = 0x00C
REG_EARLY = 0x010
REG_OVERRUN = 0x014
REG_DROPPED = 0x018
REG_BATCHES = 0x01C
REG_ID = 0x020

ID_VALUE = 0x5456_0000 | LAGS

COUNTER_NAMES = {
    REG_EARLY: "EARLY",
    REG_OVERRUN: "OVERRUN",
    REG_DROPPED: "DROPPED",
    REG_BATCHES: "BATCHES",
}


# --------------------------------------------------------------------------
#  Stimulus events
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Event:
    cycle: int
    kind: int
    addr: int = 0
    data: int = 0

    def word(self):
        return (self.cycle << 64) | (self.kind << 60) | (self.addr << 48) | (self.data << 16)

    @classmethod
    def from_word(cls, word):
        return cls(
            cycle=(word >> 64) & 0xFFFF_FFFF,
            kind=(word >> 60) & 0xF,
            addr=(word >> 48) & 0xFFF,
            data=(word >> 16) & 0xFFFF_FFFF,
        )


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample(cycle, i, q, sos=False):
    if not (-512 <= i <= 511 and -512 <= q <= 511):
        raise ValueError(f"sample ({i}, {q}) out of 10-bit range")
    data = (int(sos) << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF)
    return Event(cycle, KIND_SAMPLE, 0, data)


def apb_write(cycle, addr, data):
    return Event(cycle, KIND_WRITE, addr, data & 0xFFFF_FFFF)


def apb_read(cycle, addr, expected=0):
    return Event(cycle, KIND_READ, addr, expected & 0xFFFF_FFFF)


def ready_pattern(cycle, pattern):
    return Event(cycle, KIND_READY, 0, pattern & 0xFFFF_FFFF)


def end_of_case(cycle):
    return Event(cycle, KIND_END)


def decode_sample(event):
    sos = bool((event.data >> 20) & 1)
    return sos, to_signed(event.data >> 10, 10), to_signed(event.data, 10)


# --------------------------------------------------------------------------
#  Host ready pattern
# --------------------------------------------------------------------------

class ReadyPattern:

    def __init__(self, events):
        changes = sorted((e.cycle, e.data) for e in events if e.kind == KIND_READY)
        self.starts = [0] + [cycle for cycle, _ in changes]
        self.patterns = [0xFFFF_FFFF] + [pattern for _, pattern in changes]

    def level(self, cycle):
        index = bisect.bisect_right(self.starts, cycle) - 1
        return (self.patterns[index] >> (cycle % 32)) & 1

    def next_high(self, cycle):
        """First cycle at or after cycle with res_ready high, or None."""
        index = bisect.bisect_right(self.starts, cycle) - 1
        while index < len(self.patterns):
            start = max(cycle, self.starts[index])
            stop = self.starts[index + 1] if index + 1 < len(self.starts) else None
            pattern = self.patterns[index]
            if pattern:
                for offset in range(32):
                    candidate = start + offset
                    if stop is not None and candidate >= stop:
                        break
                    if (pattern >> (candidate % 32)) & 1:
                        return candidate
            index += 1
        return None


# --------------------------------------------------------------------------
#  Result FIFO
# --------------------------------------------------------------------------

@dataclass
class FifoEntry:
    push: int
    pop: int | None
    word: int


class ResultFifo:

    def __init__(self, ready):
        self.ready = ready
        self.entries = []

    def send_cycle(self, earliest):
        """Cycle in which a SEND due in cycle earliest pushes, or None."""
        if len(self.entries) < FIFO_DEPTH:
            return earliest
        oldest = self.entries[len(self.entries) - FIFO_DEPTH]
        if oldest.pop is None:
            return None
        return max(earliest, oldest.pop + 1)

    def push(self, cycle, word):
        pop = None
        if not self.entries:
            pop = self.ready.next_high(cycle + 1)
        elif self.entries[-1].pop is not None:
            pop = self.ready.next_high(max(cycle + 1, self.entries[-1].pop + 1))
        self.entries.append(FifoEntry(cycle, pop, word))


# --------------------------------------------------------------------------
#  Model outcome
# --------------------------------------------------------------------------

@dataclass
class GateFit:
    batch: int
    gate: int
    start: int
    send: int | None
    cycles: int
    iterations: int
    stall: int


@dataclass
class BatchEnd:
    number: int
    end: int
    check: int
    set_index: int
    gates: int
    length: int
    covered: int
    handed: bool


@dataclass
class Outcome:
    handshakes: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    reads: list = field(default_factory=list)
    fits: list = field(default_factory=list)
    batches: list = field(default_factory=list)
    end_cycle: int | None = None
    fit_idle_cycle: int = 0
    stalled_forever: bool = False


class UnknownWordError(AssertionError):
    pass


# --------------------------------------------------------------------------
#  Block model
# --------------------------------------------------------------------------

# Within a cycle, reads see the registers as they stand at its start and
# writes land at its end, so a count in the cycle of a clear is lost.
PRIORITY_READ = 0
PRIORITY_CHECK = 1
PRIORITY_SAMPLE = 2
PRIORITY_WRITE = 3


class TalcaModel:

    def __init__(self, fit_engine=None, apb_delay=APB_DELAY):
        if fit_engine is None:
            from fit_engine import FitEngine
            fit_engine = FitEngine(lags=LAGS)
        self.fit_engine = fit_engine
        self.apb_delay = apb_delay

    # ---- state ------------------------------------------------------------

    def _reset(self, events):
        self.ready = ReadyPattern(events)
        self.fifo = ResultFifo(self.ready)
        self.outcome = Outcome()

        self.enable = 0
        self.gates_field = 0xFF
        self.batch_field = 0xFF
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}

        self.sets = [{}, {}]
        self.fit_set = 0
        self.active_set = 1
        self.last_send = None
        self.fit_start = None
        self.batch_number = 0

        self.last_taken = None
        self.shot_open = False
        self.history = []
        self.sample_index = 0
        self.sums = [[0, 0] for _ in range(LAGS)]
        self.shot_gates = 0

        self.batch_open = False
        self.batch_gates = 0
        self.batch_length = 0
        self.shot_number = 0
        self.covered = 0
        self.pending_check = None

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    # ---- run --------------------------------------------------------------

    def run(self, events):
        events = sorted(events, key=lambda e: e.cycle)
        self._reset(events)
        queue = []
        sequence = 0

        def schedule(cycle, priority, action, argument):
            nonlocal sequence
            heapq.heappush(queue, (cycle, priority, sequence, action, argument))
            sequence += 1

        self._schedule = schedule

        for event in events:
            if event.kind == KIND_SAMPLE:
                schedule(event.cycle, PRIORITY_SAMPLE, self._sample, event)
            elif event.kind == KIND_READ:
                schedule(event.cycle + self.apb_delay, PRIORITY_READ, self._register, event)
            elif event.kind == KIND_WRITE:
                schedule(event.cycle + self.apb_delay, PRIORITY_WRITE, self._register, event)
            elif event.kind == KIND_END:
                self.outcome.end_cycle = event.cycle

        while queue:
            cycle, _, _, action, argument = heapq.heappop(queue)
            action(cycle, argument)

        outcome = self.outcome
        outcome.counters = dict(self.counters)
        outcome.handshakes = [(e.pop, e.word) for e in self.fifo.entries if e.pop is not None]
        never_sent = self.last_send == float("inf")
        outcome.stalled_forever = never_sent or any(e.pop is None for e in self.fifo.entries)
        outcome.fit_idle_cycle = 0 if self.last_send is None else self.last_send + 1
        return outcome

    # ---- registers --------------------------------------------------------

    def _status(self, cycle):
        busy = int(self._fit_busy(cycle))
        return busy | (self.fit_set << 1) | (int(self.batch_open) << 2)

    def _register(self, cycle, event):
        addr = event.addr & 0xFFC
        if event.kind == KIND_WRITE:
            if addr == REG_CTRL:
                self.enable = event.data & 1
            elif addr == REG_GATES:
                self.gates_field = event.data & 0xFF
            elif addr == REG_BATCH:
                self.batch_field = event.data & 0xFFF
            elif addr in COUNTER_NAMES:
                self.counters[COUNTER_NAMES[addr]] = 0
            return

        if addr == REG_CTRL:
            value = self.enable
        elif addr == REG_GATES:
            value = self.gates_field
        elif addr == REG_BATCH:
            value = self.batch_field
        elif addr == REG_STATUS:
            value = self._status(cycle)
        elif addr in COUNTER_NAMES:
            value = self.counters[COUNTER_NAMES[addr]]
        elif addr == REG_ID:
            value = ID_VALUE
        else:
            value = 0
        self.outcome.reads.append((event.cycle, event.addr, value))

    # ---- sample front end -------------------------------------------------

    def _sample(self, cycle, event):
        if cycle == 0:
            return
        if self.last_taken is not None and cycle == self.last_taken + 1:
            self._count("DROPPED")
            return
        self.last_taken = cycle
        sos, i, q = decode_sample(event)

        if sos:
            if self.shot_open:
                self._count("EARLY")
                self.shot_open = False
                self._end_shot(cycle)
            if self.enable:
                self._begin_shot()
            elif self.batch_open:
                self.batch_open = False

        if self.shot_open:
            self._accumulate(cycle, i, q)

    def _begin_shot(self):
        if not self.batch_open:
            self.batch_open = True
            self.batch_gates = self.gates_field + 1
            self.batch_length = self.batch_field + 1
            self.shot_number = 1
        else:
            self.shot_number += 1
        self.shot_open = True
        self.history = []
        self.sample_index = 0
        self.shot_gates = 0
        self.sums = [[0, 0] for _ in range(LAGS)]

    def _accumulate(self, cycle, i, q):
        self.history.insert(0, (i, q))
        del self.history[LAGS:]
        for lag, (i_old, q_old) in enumerate(self.history):
            self.sums[lag][0] += i * i_old + q * q_old
            self.sums[lag][1] += q * i_old - i * q_old

        if self.sample_index % SAMPLES_PER_GATE == SAMPLES_PER_GATE - 1:
            gate = self.sample_index // SAMPLES_PER_GATE
            self._write_gate(cycle, gate)
            self.shot_gates = gate + 1
            if self.shot_gates == self.batch_gates:
                self.shot_open = False
                self._end_shot(cycle)
        self.sample_index += 1

    def _write_gate(self, cycle, gate):
        if self.pending_check is not None and cycle >= self.pending_check:
            raise AssertionError(f"gate write in cycle {cycle} before the change of roles")
        words = self.sets[self.active_set]
        for lag in range(LAGS):
            real = (self.sums[lag][0] + 16) >> 5
            imaginary = (self.sums[lag][1] + 16) >> 5
            if self.shot_number == 1:
                words[(lag, gate)] = (real, imaginary)
            elif (lag, gate) in words:
                old_real, old_imaginary = words[(lag, gate)]
                words[(lag, gate)] = (to_signed(old_real + real, 32),
                                      to_signed(old_imaginary + imaginary, 32))
            self.sums[lag] = [0, 0]

    def _end_shot(self, cycle):
        if self.shot_number == 1:
            self.covered = self.shot_gates
        else:
            self.covered = min(self.covered, self.shot_gates)
        if self.shot_number == self.batch_length:
            self.batch_open = False
            self.batch_number += 1
            check = cycle + CHECK_DELAY
            self.pending_check = check
            batch = BatchEnd(self.batch_number, cycle, check, self.active_set,
                             self.batch_gates, self.batch_length, self.covered, False)
            self.outcome.batches.append(batch)
            self._schedule(check, PRIORITY_CHECK, self._check, batch)

    # ---- change of roles --------------------------------------------------

    def _fit_busy(self, cycle):
        return self.fit_start is not None and self.fit_start <= cycle and (
            self.last_send is None or self.last_send >= cycle)

    def _check(self, cycle, batch):
        self.pending_check = None
        if self._fit_busy(cycle):
            self._count("OVERRUN")
            return
        batch.handed = True
        self._count("BATCHES")
        self.fit_set, self.active_set = self.active_set, self.fit_set
        if batch.covered >= 1:
            self._run_fit(cycle + 1, batch)

    def _word(self, lag, gate):
        words = self.sets[self.fit_set]
        if (lag, gate) not in words:
            raise UnknownWordError(f"fit reads unknown word of gate {gate} lag {lag}")
        return words[(lag, gate)]

    def _run_fit(self, start, batch):
        self.fit_start = start
        self.last_send = None
        cycle = start
        for gate in range(batch.covered):
            words = [self._word(lag, gate) for lag in range(LAGS)]
            result, cycles, iterations = self.fit_engine.run_gate(words, gate)
            due = cycle + cycles - 1
            send = self.fifo.send_cycle(due)
            fit = GateFit(batch.number, gate, cycle, send, cycles, iterations,
                          0 if send is None else send - due)
            self.outcome.fits.append(fit)
            if send is None:
                self.last_send = float("inf")
                return
            # Result bit 61 carries gate index bit 8
            self.fifo.push(send, result | (gate >> 8) << 61)
            self.last_send = send
            cycle = send + 1


# --------------------------------------------------------------------------
#  Long-range derivative
# --------------------------------------------------------------------------

BASE_CAPACITY = 256
LONG_RANGE_CAPACITY = 512
LONG_RANGE_ID_VALUE = 0x5456_0100 | LAGS


class LongRangeModel(TalcaModel):
    """GATES holds 9 bits and ID reads the derivative's value. The rest is the base's."""

    def _register(self, cycle, event):
        addr = event.addr & 0xFFC
        if event.kind == KIND_WRITE and addr == REG_GATES:
            self.gates_field = event.data & (LONG_RANGE_CAPACITY - 1)
        elif event.kind == KIND_READ and addr == REG_ID:
            self.outcome.reads.append((event.cycle, event.addr, LONG_RANGE_ID_VALUE))
        else:
            super()._register(cycle, event)


MODELS = {BASE_CAPACITY: TalcaModel, LONG_RANGE_CAPACITY: LongRangeModel}


def run_case(events, fit_engine=None, apb_delay=APB_DELAY, capacity=BASE_CAPACITY):
    if capacity not in MODELS:
        raise ValueError(f"no revision holds {capacity} gates per set")
    return MODELS[capacity](fit_engine, apb_delay).run(events)
