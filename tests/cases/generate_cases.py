#!/usr/bin/env python3
import argparse
import sys
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import correlator_model as cm  # noqa: E402
from model import datapath as dp  # noqa: E402
from model import records as rec  # noqa: E402

CASES = Path(__file__).resolve().parent

SAMPLE_RATE = 7.68e6
WORD_PERIOD = 1042
BEAM_STAGGER = 260
PASS_CYCLES = 32
PASS_LATENCY = 90

# ring transaction time in ring cycles, from the request's first byte to the response's last
TRANSACTION_MIN = 16
TRANSACTION_MAX = 40

RING_FAST = 1000
RING_SLOW = 2500
RING_SIGNOFF = 5000

FLAG_COMPARE_SKIPPED = 1
FLAG_WORKLOAD = 2
FLAG_RANDOM_READY = 4
FLAG_COLLISION = 8
FLAG_PASS_ORDER = 16
FLAG_WAITING = 32

# sample entries that hold and release m_axis_tready
READY_LOW = 0xF0
READY_HIGH = 0xF1

# waiting states of a measurement, as bits 4 * state + beam of the expected set
WAIT_MEASURE = 0
WAIT_GRANT = 1
WAIT_COAST = 2

MASK32 = 0xFFFFFFFF

PASS_RECORD_KIND = {cm.SEARCH: rec.SEARCH_PASS, cm.CONFIRM: rec.CONFIRM_PASS, cm.TRACK: rec.TRACK_PASS}


class Replica:
    def __init__(self, name):
        rng = np.random.default_rng(zlib.crc32(name.encode()))
        self.name = name
        self.chip_i = rng.choice([-1, 1], dp.CHIPS)
        self.chip_q = rng.choice([-1, 1], dp.CHIPS)
        self.words = dp.replica_words(self.chip_i, self.chip_q)


PSS = [Replica(f"pss_nid{nid}") for nid in range(3)]
SSS = [Replica(f"sss_beam{beam}") for beam in range(4)]
SSS_NEXT = {beam: Replica(f"sss_beam{beam}_next") for beam in range(4)}


class ConstructedReplica:
    """A replica built from per sub-block chip signs, loaded over the ring like any other."""

    def __init__(self, name, chips):
        self.name = name
        self.chip_i = np.repeat([chip[0] for chip in chips], dp.SUBBLOCK)
        self.chip_q = np.repeat([chip[1] for chip in chips], dp.SUBBLOCK)
        self.words = dp.replica_words(self.chip_i, self.chip_q)


# Against samples of -8 - 8j, chips (-1, -1) give products of +16, (1, 1) of -16,
# (-1, 1) of +16j and (1, -1) of -16j.
PRODUCT_PHASE = {1: (-1, -1), -1: (1, 1), 1j: (-1, 1), -1j: (1, -1)}
FLAT_PLUS = ConstructedReplica("flat_plus", [PRODUCT_PHASE[1]] * 8)
FLAT_MINUS = ConstructedReplica("flat_minus", [PRODUCT_PHASE[-1]] * 8)
ALTERNATING_PLUS = ConstructedReplica("alternating_plus", [PRODUCT_PHASE[(-1) ** m] for m in range(8)])
ALTERNATING_MINUS = ConstructedReplica("alternating_minus", [PRODUCT_PHASE[-(-1) ** m] for m in range(8)])


# reach of the arithmetic

def lane_of_lag(lag):
    return 2 * (lag >= 8) + (lag & 1)


def settable_bits(low, high, width):
    """Bits that some value in low .. high sets, in two's complement of width bits."""
    return int(np.bitwise_or.reduce(np.arange(low, high + 1) & ((1 << width) - 1)))


def sub_block_phases():
    """Every choice of one full-scale phase per sub-block, as sums of 1,024 times 1, -1, j or -j."""
    phases = np.array([1, -1, 1j, -1j])
    choices = np.array(np.meshgrid(*[range(4)] * dp.SUBBLOCKS, indexing="ij")).reshape(dp.SUBBLOCKS, -1).T
    sums = dp.SUBBLOCK * 16 * phases[choices]
    return choices, phases, np.round(sums.real).astype(np.int64), np.round(sums.imag).astype(np.int64)


def arithmetic_bounds():
    """Largest product part, sub-block sum, FFT output part and magnitude that a legal input gives.

    A product part is xi*ci + xq*cq or xq*ci - xi*cq, so |re| + |im| = 2 max(|xi|, |xq|) <= 16,
    reached only at x = -8 - 8j. A sub-block sum is then within |re| + |im| <= 1,024, and the FFT
    and the magnitude are largest at a vertex of that set, which is enumerated here with the
    block's rounding.
    """
    choices, phases, real, imag = sub_block_phases()
    out_real, out_imag = dp.fft8(real, imag)
    magnitudes = dp.magnitude(out_real, out_imag)
    bounds = {"product": 16, "sum": dp.SUBBLOCK * 16,
              "fft": int(max(np.abs(out_real).max(), np.abs(out_imag).max())),
              "magnitude": int(magnitudes.max())}
    by_bin = {}
    for k in range(dp.BINS):
        best = int(np.argmax(magnitudes[:, k]))
        by_bin[dp.bin_of_output(k)] = (int(magnitudes[best, k]), [phases[c] for c in choices[best]])
    return bounds, by_bin


BOUNDS, BIN_BOUNDS = arithmetic_bounds()
ODD_BIN = 5
ODD_BIN_PLUS = ConstructedReplica("odd_bin_plus", [PRODUCT_PHASE[phase] for phase in BIN_BOUNDS[ODD_BIN][1]])
WIDTHS = {"product": (6, True), "sum": (12, True), "fft": (15, True), "magnitude": (15, False),
          "history": (15, False), "bin": (16, False)}


class Reach:
    """Least and largest value and the bits seen set, per quantity, lane and bin."""

    def __init__(self):
        self.seen = {}

    def note(self, quantity, lane, values, bin_index=None):
        width, _ = WIDTHS[quantity]
        values = np.asarray(values, dtype=np.int64).ravel()
        if not values.size:
            return
        ones = int(np.bitwise_or.reduce(values & ((1 << width) - 1)))
        for key in ((quantity, lane, None), (quantity, lane, bin_index)):
            low, high, bits = self.seen.get(key, (int(values.min()), int(values.max()), 0))
            self.seen[key] = (min(low, int(values.min())), max(high, int(values.max())), bits | ones)

    def merge(self, other):
        for key, (low, high, bits) in other.seen.items():
            old = self.seen.get(key, (low, high, 0))
            self.seen[key] = (min(old[0], low), max(old[1], high), old[2] | bits)

    def largest(self, quantity, lane=None, bin_index=None):
        values = [max(abs(low), abs(high)) for (name, key_lane, key_bin), (low, high, _) in self.seen.items()
                  if name == quantity and (lane is None or key_lane == lane) and key_bin == bin_index]
        return max(values, default=0)

    def bits(self, quantity, lane, bin_index=None):
        return self.seen.get((quantity, lane, bin_index), (0, 0, 0))[2]


def bound_range(quantity):
    width, is_signed = WIDTHS[quantity]
    if quantity == "bin":
        return 0, cm.BIN_LIMIT
    bound = BOUNDS["magnitude" if quantity == "history" else quantity]
    return (-bound if is_signed else 0), bound


class ReachModel(cm.Correlator):
    """The reference model, noting the values that each pass puts on the block's lanes."""

    def __init__(self, lags):
        super().__init__(lags)
        self.reach = Reach()

    def pass_bins(self, desc):
        real, imag, mags = super().pass_bins(desc)
        window_i, window_q = self.window_samples(desc.beam)
        chip_i, chip_q = self.replica(desc.slot)
        index = desc.lag_base + np.arange(self.lags)[:, None] + np.arange(dp.CHIPS)[None, :]
        x_i, x_q = window_i[index], window_q[index]
        product_real = x_i * chip_i + x_q * chip_q
        product_imag = x_q * chip_i - x_i * chip_q
        sum_real = product_real.reshape(self.lags, dp.SUBBLOCKS, dp.SUBBLOCK).sum(axis=2)
        sum_imag = product_imag.reshape(self.lags, dp.SUBBLOCKS, dp.SUBBLOCK).sum(axis=2)
        for lag in range(self.lags):
            lane = lane_of_lag(lag)
            self.reach.note("product", lane, [product_real[lag], product_imag[lag]])
            self.reach.note("sum", lane, [sum_real[lag], sum_imag[lag]])
            for bin_index in range(dp.BINS):
                parts = [real[lag, bin_index], imag[lag, bin_index]]
                self.reach.note("fft", lane, parts, bin_index)
                self.reach.note("magnitude", lane, mags[lag, bin_index], bin_index)
                if desc.kind == cm.CONFIRM:
                    self.reach.note("history", lane, mags[lag, bin_index], bin_index)
        return real, imag, mags

    def _confirm_result(self, desc, mags):
        super()._confirm_result(desc, mags)
        self.reach.note("bin", 0, self.cell_bins(desc.cell))


class Burst:
    """One burst of one beam in burst sample time, from its burst start word."""

    def __init__(self, rng, words, noise=1.2):
        self.length = 8 * words
        self.signal = rng.normal(0, noise, self.length) + 1j * rng.normal(0, noise, self.length)

    def plant(self, replica, position, amplitude, doppler_hz, phase=0.0):
        time = position + np.arange(dp.CHIPS)
        rotation = np.exp(1j * (2 * np.pi * doppler_hz * time / SAMPLE_RATE + phase))
        self.signal[position:position + dp.CHIPS] += (
            amplitude * (replica.chip_i + 1j * replica.chip_q) * rotation)

    def words(self):
        i_values = np.clip(np.round(self.signal.real), -8, 7).astype(np.int64)
        q_values = np.clip(np.round(self.signal.imag), -8, 7).astype(np.int64)
        return dp.samples_to_words(i_values, q_values)


def last_window_word(window_start):
    return (window_start + dp.WINDOW_SAMPLES - 1) // 8


class Case:
    def __init__(self, name, lags=16, ring_half_ps=RING_FAST, flags=0):
        self.name = name
        self.lags = lags
        self.flags = flags
        self.ring_half_ps = ring_half_ps
        self.ring_period = 2 * ring_half_ps / 1000
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))
        self.model = ReachModel(lags)
        self.samples = []
        self.ring = []
        self.clock = 0
        self.ring_early = 0.0
        self.ring_late = 0.0
        self.notes = []
        self.waiting = 0
        self.ready = True
        self.completed = {}
        self.started = {}

    # ring side
    def _transactions(self, count=1):
        self.ring_early += count * TRANSACTION_MIN * self.ring_period
        self.ring_late += count * TRANSACTION_MAX * self.ring_period

    def _entry(self, op, address=0, mask=0, compare=0, data=0, status=cm.OK):
        self.ring.append((0, (status << 4) | op, address, mask & MASK32, compare & MASK32, data & MASK32))

    def write(self, address, data, retry=False, status=cm.OK):
        answer = self.model.write(address, data)
        if answer != status:
            raise RuntimeError(f"{self.name}: write {address:#x} answers {answer} in the model, not {status}")
        self._entry(2 if retry else 1, address, data=data, status=status)
        self._transactions()

    def read(self, address, mask=MASK32, status=cm.OK):
        answer, value = self.model.read(address)
        if answer != status:
            raise RuntimeError(f"{self.name}: read {address:#x} answers {answer} in the model, not {status}")
        self._entry(3, address, mask, value & mask, status=status)
        self._transactions()

    def poll(self, address, mask, compare, event):
        status, value = self.model.read(address)
        if status != cm.OK or value & mask != compare:
            raise RuntimeError(f"{self.name}: poll of {address:#x} would not end in the model")
        self._entry(4, address, mask, compare)
        early, late = event
        self.ring_early = max(self.ring_early, early) + TRANSACTION_MIN * self.ring_period
        self.ring_late = max(self.ring_late, late) + 2 * TRANSACTION_MAX * self.ring_period

    def wait_records(self, event, count=None):
        count = len(self.model.records) if count is None else count
        self._entry(5, data=count)
        early, late = event
        self.ring_early = max(self.ring_early, early)
        self.ring_late = max(self.ring_late, late) + 4 * self.ring_period

    def mark(self):
        self._entry(6)

    # Resets from the ring script. The core reset waits for the end of the
    # sample file, and the access after either release starts in the first
    # ring cycle after it.
    def hold_core_reset(self):
        self.model.hold_reset()
        self._entry(7)
        self.ring_early = max(self.ring_early, self.clock) + 4 * self.ring_period
        self.ring_late = max(self.ring_late, self.clock + 1000) + 8 * self.ring_period

    def release_core_reset(self):
        self.model.release_reset()
        self._entry(8)
        self.ring_early += self.ring_period
        self.ring_late += 2 * self.ring_period

    def ring_reset(self):
        self._entry(9)
        self.ring_early += 6 * self.ring_period
        self.ring_late += 8 * self.ring_period

    def load_replica(self, slot, replica, words=range(dp.REPLICA_WORDS)):
        self.write(cm.REPLICA_ADDR, (slot << 5) | words[0])
        for word in words:
            self.write(cm.REPLICA_DATA, replica.words[word])

    # sample side
    def send(self, beam, data, start=False, at=None, model=True):
        self._place(beam | (int(start) << 2), data, at)
        if not model:
            return None
        result = self.model.push_word(beam, data, burst_start=start)
        if start and result != "skipped":
            self.started[beam] = self.clock
        if result == "complete":
            self.completed[beam] = self.clock
        return result

    def _place(self, flags, data, at):
        at = self.clock + 1 if at is None else max(int(np.ceil(at)), self.clock + 1)
        while at - self.clock - 1 > 0xFFFF:
            self._bridge()
        idle = at - self.clock - 1
        if idle > 0xFFFF:
            raise RuntimeError(f"{self.name}: idle gap of {idle} cycles is too long")
        self.samples.append((idle, flags, data))
        self.clock = at

    # m_axis_tready from this entry's cycle on, placed like a word
    def set_ready(self, ready, at=None):
        if self.flags & FLAG_RANDOM_READY:
            raise RuntimeError(f"{self.name}: m_axis_tready is driven at random")
        self._place(READY_HIGH if ready else READY_LOW, 0, at)
        self.ready = ready

    # The idle count holds 16 bits, so a longer gap is split by a word of a beam
    # that is not filling. The block accepts and drops it.
    def _bridge(self):
        beam = next((beam for beam in range(cm.BEAMS)
                     if self.model.windows[beam].state != cm.FILLING), None)
        if beam is None:
            raise RuntimeError(f"{self.name}: every beam is filling during a long idle gap")
        self.samples.append((0xFFFF, beam, 0))
        self.clock += 0x10000
        if self.model.push_word(beam, 0) is not None:
            raise RuntimeError(f"{self.name}: a bridging word was taken by beam {beam}")

    def send_burst(self, beam, words, at):
        results = [self.send(beam, words[0], start=True, at=at)]
        results += [self.send(beam, word) for word in words[1:]]
        return results

    def new_burst(self, beam, signals, extra_words=4, noise=1.2):
        """Burst words placed around the model's next window start of the beam."""
        window_start = self.model.next_window_start(beam)
        burst = Burst(self.rng, last_window_word(window_start) + 1 + extra_words, noise=noise)
        for replica, position, amplitude, doppler_hz in signals:
            burst.plant(replica, window_start + position, amplitude, doppler_hz,
                        phase=self.rng.uniform(0, 2 * np.pi))
        return window_start, burst.words()

    def after_passes(self, passes_ahead, passes=1, latency=PASS_LATENCY):
        """Bounds on the records of work queued now behind passes_ahead passes."""
        early = self.clock + 64 + PASS_CYCLES * passes_ahead
        late = self.clock + PASS_CYCLES * (passes_ahead + passes + 1) + latency + 150
        return early, late

    # files
    def write_files(self):
        watchdog_cycles = 2 * max(self.clock, self.ring_late) + 20000
        folder = CASES / self.name
        folder.mkdir(exist_ok=True)
        with open(folder / "samples.hex", "w") as handle:
            for idle, flags, data in self.samples:
                handle.write(f"{idle:04x}{flags:02x}00{data:016x}\n")
            handle.write(f"{0:04x}ff00{0:016x}\n")
        with open(folder / "ring.hex", "w") as handle:
            for idle, op, address, mask, compare, data in self.ring:
                handle.write(f"{idle:04x}{op:02x}{address:02x}{mask:08x}{compare:08x}{data:08x}\n")
            handle.write(f"{0:04x}ff{0:026x}\n")
        with open(folder / "expect.hex", "w") as handle:
            for record in self.model.records:
                for word in record.words:
                    handle.write(f"{word:016x}\n")
            handle.write("ffffffffffffffff\n")
        if self.flags & FLAG_PASS_ORDER:
            with open(folder / "order.hex", "w") as handle:
                for kind, beam, cell in self.model.pass_order:
                    handle.write(f"{PASS_RECORD_KIND[kind]:02x}{beam:02x}{cell:02x}\n")
                handle.write("ffffff\n")
        if not self.ready:
            raise RuntimeError(f"{self.name}: the sample file ends with m_axis_tready low")
        config = [len(self.model.records), self.flags, self.ring_half_ps,
                  -(-int(watchdog_cycles) // 1024), self.lags]
        if self.flags & FLAG_WAITING:
            config.append(self.waiting)
        config.append(MASK32)
        with open(folder / "case.cfg", "w") as handle:
            for value in config:
                handle.write(f"{value:08x}\n")
        kinds = {}
        for record in self.model.records:
            kinds[record.kind] = kinds.get(record.kind, 0) + 1
        size = sum(path.stat().st_size for path in folder.iterdir())
        print(f"{self.name:14} records {len(self.model.records):4} {dict(sorted(kinds.items()))} "
              f"samples end {self.clock:6} ring late {int(self.ring_late):6} "
              f"watchdog {int(watchdog_cycles):6} size {size // 1024} KB")
        for note in self.notes:
            print(f"{'':14} {note}")
        reach = self.model.reach
        print(f"{'':14} largest: " + ", ".join(
            f"{quantity} {' '.join(str(reach.largest(quantity, lane)) for lane in range(4))}"
            for quantity in ("product", "sum", "fft", "magnitude", "history")) + f", bin {reach.largest('bin')}")


def setup_gains(case, kp=0x0120, kf=0x0011, kd=0x0040):
    case.read(cm.ID)
    case.write(cm.CARRIER_GAIN_P, kp)
    case.write(cm.CARRIER_GAIN_F, kf)
    case.write(cm.DELAY_GAIN, kd)


def setup_beam(case, beam, window_start, rate=0, freq=0, phase=0, fraction=0x400):
    case.write(cm.BEAM_DELAY + beam, ((window_start + cm.PROMPT_SAMPLE) << 12) | fraction)
    case.write(cm.BEAM_RATE + beam, rate)
    case.write(cm.BEAM_FREQ + beam, freq)
    case.write(cm.BEAM_PHASE + beam, phase)


def search_setup(beam, first_slot, replicas, passes):
    return beam | (first_slot << 2) | (replicas << 5) | (passes << 7)


def refuse_search(case, setup):
    """A refused SEARCH_START, with SEARCH_SETUP and STATUS read back unchanged."""
    case.write(cm.SEARCH_SETUP, setup)
    case.read(cm.STATUS, 0x3FFF)
    case.write(cm.SEARCH_START, 1, status=cm.BAD)
    case.read(cm.SEARCH_SETUP)
    case.read(cm.STATUS, 0x3FFF)


def cell_setup(beam, slot, reference, enable=True, follow=False):
    return int(enable) | (beam << 1) | (slot << 3) | (int(follow) << 6) | (reference << 12)


def interleave(case, bursts, counts, start_at):
    """Words 0 to counts[beam] - 1 of every burst, round-robin, one per cycle from start_at."""
    at = start_at
    completions = {}
    for index in range(max(counts.values())):
        for beam, words in bursts.items():
            if index < counts[beam]:
                if case.send(beam, words[index], start=index == 0, at=at) == "complete":
                    completions[beam] = case.clock
                at = None
    return completions


def serving_signals(beam, sss, doppler_hz, pss_nid):
    return [(PSS[pss_nid], cm.PROMPT_SAMPLE - 1096, 1.8, doppler_hz),
            (sss, cm.PROMPT_SAMPLE, 2.0, doppler_hz)]


# cases

def pass_starts(queued, first):
    """Start cycles of passes queued as (cycle, priority, label), highest priority first."""
    waiting = sorted(queued)
    ready = []
    starts = []
    cycle = first
    while waiting or ready:
        while waiting and waiting[0][0] <= cycle:
            queued_at, priority, label = waiting.pop(0)
            ready.append((priority, queued_at, label))
        if not ready:
            cycle = waiting[0][0]
            continue
        ready.sort(key=lambda item: item[:2])
        _, _, label = ready.pop(0)
        starts.append((cycle, label))
        cycle += PASS_CYCLES
    return starts


def handover_case(case, cells=False):
    passes = 1536 // case.lags
    measured = bool(case.flags & FLAG_WORKLOAD)
    window_starts = [37, 21, 50, 12]
    dopplers = [1200, -2100, 600, -900]
    rates = [0x1800, -0x800 & MASK32, 0x3000, 0]
    setup_gains(case)
    for beam in range(4):
        setup_beam(case, beam, window_starts[beam], rate=rates[beam],
                   freq=0x00100000 * (beam + 1), phase=0x10000000 * beam)
    case.write(cm.TRACK_ENABLE, 0xF)
    case.write(cm.SEARCH_SETUP, search_setup(0, 0, 3, passes))
    case.read(cm.SEARCH_SETUP)

    # beam 0 carries its own cell (PSS 0) and two neighbours, at -300 and +700 samples
    neighbours = [(PSS[1], cm.PROMPT_SAMPLE - 1096 - 300, 1.5, 22000),
                  (PSS[2], cm.PROMPT_SAMPLE - 1096 + 700, 1.2, -37000)]

    def signals(beam):
        planted = serving_signals(beam, SSS[beam], dopplers[beam], beam % 3)
        if beam == 0:
            planted += neighbours
        return planted

    # candidate cells on the two neighbours, each peak in row 20 of its table
    if cells:
        window_start = case.model.next_window_start(0)
        for cell, (replica, position, _, _) in enumerate(neighbours):
            case.write(cm.CELL_SETUP + cell,
                       cell_setup(0, PSS.index(replica), window_start + position - 20))

    for slot in range(3):
        case.load_replica(slot, PSS[slot])
    for beam in range(4):
        case.load_replica(3 + beam, SSS[beam])

    bursts = {}
    counts = {}
    tails = {0: 1, 1: 0, 2: 3, 3: 6}
    for beam in range(4):
        window_start, bursts[beam] = case.new_burst(beam, signals(beam), extra_words=48)
        counts[beam] = last_window_word(window_start) + 1 - tails[beam]

    # full speed fill: only beam 1 completes, and its tracking pass runs before the search
    filled = interleave(case, bursts, counts, case.ring_late + 300)
    if list(filled) != [1]:
        raise RuntimeError("only beam 1 may complete in the fill")
    marker = filled[1]
    case.model.run()

    # the search start lands while beam 0 still waits for its last window word
    case.poll(cm.STATUS, 0x2, 0x2, (marker, marker + 10))
    accept_early = case.ring_early
    case.write(cm.SEARCH_START, 1)
    case.mark()
    accept_late = case.ring_late
    case.read(cm.STATUS, cm.STATUS_SEARCH_WAITING | cm.STATUS_SEARCH_ACTIVE | 0x1)

    # beam 0's last window word after the STATUS read, so its completion queues its
    # tracking pass, its confirmations and the search together. A measured run also
    # needs it within 200 cycles of the latest accept, to keep the handover short.
    last_word = accept_late + 200
    if case.ring_late > last_word - 50:
        if measured:
            raise RuntimeError("the STATUS read may see beam 0 complete")
        last_word = case.ring_late + 50
    confirms = 2 * cm.confirm_pass_count(case.lags) if cells else 0
    handover = (passes * 3 + 4 + confirms) * PASS_CYCLES
    _, next_burst = case.new_burst(1, signals(1), extra_words=48)
    next_last = last_window_word(case.model.next_window_start(1))
    events = [(last_word, 0, counts[0], bursts[0], False)]
    for index in range(next_last + 1):
        events.append((last_word + 400 + index, 1, index, next_burst, index == 0))
    for beam, first, start in ((0, counts[0] + 1, last_word), (1, next_last + 1, last_word + 400),
                               (2, counts[2], last_word + 200), (3, counts[3], last_word + 200)):
        words = next_burst if beam == 1 else bursts[beam]
        for index in range(first, len(words)):
            at = start + BEAM_STAGGER * beam + WORD_PERIOD * (index - first + 1)
            if at > last_word + handover + 1500:
                break
            events.append((at, beam, index, words, False))

    completions = {}
    for at, beam, index, words, start in sorted(events, key=lambda event: event[:3]):
        if case.send(beam, words[index], start=start, at=at) == "complete":
            completions[beam] = case.clock
    if sorted(completions) != [0, 1, 2, 3]:
        raise RuntimeError(f"windows completed during the search: {sorted(completions)}")
    case.model.run()

    # in a measured run every tracking pass must start between the accept and the
    # last search pass
    queued = [(completions[0] + 3, 0, "track 0")]
    queued += [(completions[0] + 3, 1, f"confirm {number}") for number in range(confirms)]
    queued += [(completions[0] + 3, 2, f"search {number}") for number in range(3 * passes)]
    queued += [(completions[beam] + 3, 0, f"track {beam}") for beam in (1, 2, 3)]
    starts = pass_starts(queued, completions[0] + 3)
    last_search = max(cycle for cycle, label in starts if label.startswith("search"))
    tracking = [cycle for cycle, label in starts if label.startswith("track")]
    if measured and (len(tracking) != 4 or min(tracking) < accept_late
                     or max(tracking) > last_search - 500):
        raise RuntimeError(f"tracking passes at {tracking}, search accepted by {int(accept_late)} "
                           f"and last started at {last_search}")
    end = last_search + PASS_CYCLES + PASS_LATENCY + 9
    case.notes.append(f"search accepted between {int(accept_early)} and {int(accept_late)}, "
                      f"beam 0 completes at {completions[0]}")
    case.notes.append(f"windows of beams 1 to 3 complete at "
                      f"{', '.join(str(completions[beam]) for beam in (1, 2, 3))}")
    case.notes.append(f"handover at most {end - int(accept_early)} cycles "
                      f"(wait {completions[0] - int(accept_early)}, {len(starts)} passes)")

    case.wait_records((completions[0] + handover, end + 1000))
    for beam in range(4):
        case.read(cm.BEAM_DELAY + beam)
        case.read(cm.BEAM_SLOT + beam)
    case.read(cm.STATUS, 0x3FFF)
    return case


def workload(lags):
    case = handover_case(Case(f"workload{lags}", lags=lags, flags=FLAG_WORKLOAD))

    # one pass more than the handover search reaches past the 1,536 lags
    if lags == 12:
        refuse_search(case, search_setup(0, 0, 3, cm.SEARCH_LAG_LIMIT // lags + 1))
    return case


def power():
    return handover_case(Case("power", ring_half_ps=RING_SIGNOFF), cells=True)


def credit():
    case = Case("credit", flags=FLAG_RANDOM_READY)
    setup_gains(case)
    setup_beam(case, 2, 29)
    setup_beam(case, 3, 44, rate=0x2000, freq=0x40000)
    case.write(cm.TRACK_ENABLE, 0x8)
    case.write(cm.SEARCH_SETUP, search_setup(2, 0, 2, 48))
    case.load_replica(0, PSS[0])
    case.load_replica(1, PSS[1])
    case.load_replica(6, SSS[3])

    _, search_words = case.new_burst(2, [(PSS[0], 300, 1.6, 10000), (PSS[1], 600, 1.6, -25000)])
    _, track_words = case.new_burst(3, serving_signals(3, SSS[3], 1500, 2))
    start = case.ring_late + 300
    case.send_burst(2, search_words, start)
    complete = case.clock
    case.poll(cm.STATUS, 0x4, 0x4, (complete, complete + 10))
    case.write(cm.SEARCH_START, 1)
    case.send_burst(3, track_words, case.ring_late + 800)
    case.model.run()
    case.wait_records((case.clock, case.clock + 30000))
    case.read(cm.STATUS, 0x3FFF)
    return case


def drift():
    case = Case("drift")
    bursts = 6
    start_delay = 1555
    rate = 12800
    fraction = 0x400
    setup_gains(case, kp=0x0100, kf=0x0020, kd=0x0001)
    case.write(cm.BEAM_DELAY, (start_delay << 12) | fraction)
    case.write(cm.BEAM_RATE, rate)
    case.write(cm.BEAM_FREQ, 0x00200000)
    case.write(cm.TRACK_ENABLE, 0x1)

    # cell 0 sits still in burst time, cell 1 moves with the serving cell and follows the window
    window_start = start_delay - cm.PROMPT_SAMPLE
    still_position = window_start + 1003
    moving_offset = 618
    shifts = [(fraction + rate * number) // 4096 for number in range(bursts)]

    # at LAGS 16 the fifth pass updates no row when the offset is a multiple of 8
    def usable(offsets):
        return all(offset & 7 for offset in offsets)

    still_reference = still_position - 20
    while not usable(still_reference - window_start - shift for shift in shifts):
        still_reference -= 1
    moving_reference = moving_offset - 24
    while not usable([moving_reference]):
        moving_reference -= 1
    case.write(cm.CELL_SETUP, cell_setup(0, 1, still_reference))
    case.write(cm.CELL_SETUP + 1, cell_setup(0, 2, moving_reference, follow=True))
    case.load_replica(1, PSS[1])
    case.load_replica(2, PSS[2])
    case.load_replica(3, SSS[0])

    at = case.ring_late + 300
    peaks = [[] for _ in range(cm.CELLS)]
    for number in range(bursts):
        true_delay = start_delay + (fraction + rate * number) // 4096
        window_start = case.model.next_window_start(0)
        if window_start + cm.PROMPT_SAMPLE != true_delay:
            raise RuntimeError(f"burst {number}: window start {window_start} lost the delay")
        signals = serving_signals(0, SSS[0], 1500, 0)
        signals.append((PSS[1], still_position - window_start, 1.4, 7000))
        signals.append((PSS[2], moving_offset, 1.4, -16000))
        _, words = case.new_burst(0, signals)
        case.send_burst(0, words, at)
        case.model.run()
        for cell in range(cm.CELLS):
            table = case.model.cell_bins(cell)
            row, bin_index = np.unravel_index(np.argmax(table), table.shape)
            peaks[cell].append((int(table[row, bin_index]), int(row), int(bin_index)))
        case.notes.append(f"burst {number}: window start {window_start}, "
                          f"prompt at burst sample {true_delay}")
        at = case.clock + 1900

    # both candidates must build up in one bin, each burst adding at least half of the first
    for cell, history in enumerate(peaks):
        values = [value for value, _, _ in history]
        steps = [later - earlier for earlier, later in zip(values, values[1:])]
        if len({(row, bin_index) for _, row, bin_index in history}) != 1 or min(steps) < values[0] // 2:
            raise RuntimeError(f"cell {cell} does not grow in one bin: {history}")
        case.notes.append(f"cell {cell}: row {history[0][1]} bin {history[0][2]}, "
                          f"largest bin {' '.join(str(value) for value in values)}")
    case.wait_records((case.clock, case.clock + 1000))
    case.read(cm.BEAM_DELAY)
    case.read(cm.CELL_SETUP + 1)
    case.read(cm.STATUS, 0x3FFF)
    confirm_rows(case, 1, PSS[1], serving_signals(0, SSS[0], 1500, 0))
    return case


# D of cells 0 and 1 with follow 1. With d & 7 = 1 the last pass maps only its
# first lags to rows, and with d & 7 = 7 the first pass maps none of lags 0 to 6.
CONFIRM_ROWS = (401, 807)


def confirm_rows(case, slot, replica, signals=()):
    """One window of beam 0 for both cells at CONFIRM_ROWS, whose outer passes write part of a lane."""
    for cell, reference in enumerate(CONFIRM_ROWS):
        case.write(cm.CELL_SETUP + cell, cell_setup(0, slot, reference, follow=True))

    # a PSS on row 63 of cell 0 and on row 0 of cell 1
    first = len(case.model.records)
    planted = list(signals) + [(replica, CONFIRM_ROWS[0] + 63, 1.8, 3000), (replica, CONFIRM_ROWS[1], 1.8, -5000)]
    _, words = case.new_burst(0, planted)
    case.send_burst(0, words, case.ring_late + 300)
    case.model.run()
    records = case.model.records[first:]

    # the case is void if every pass ends with the last word slot
    ends = {cell: [record.words[1] >> 32 for record in records
                   if record.kind == rec.CONFIRM_PASS and record.cell == cell] for cell in range(cm.CELLS)}
    for cell, cycles in ends.items():
        case.notes.append(f"cell {cell} at D = {CONFIRM_ROWS[cell]}: passes end in pass cycles "
                          f"{' '.join(map(str, cycles))}")
    if ends[0][-1] == cm.confirm_last_write(0, case.lags):
        raise RuntimeError(f"{case.name}: the last pass of cell 0 ends with the last word of a full pass")
    passes = sum(record.kind in PASS_RECORD_KIND.values() for record in records)
    case.wait_records(case.after_passes(0, passes))
    case.read(cm.STATUS, 0x3FFF)


def confirm_rows12():
    case = Case("confirm_rows12", lags=12)
    setup_beam(case, 0, 40)
    case.load_replica(0, PSS[0])
    confirm_rows(case, 0, PSS[0])
    return case


def replica_load():
    case = Case("replica_load", ring_half_ps=RING_SLOW)
    passes = 96
    setup_gains(case)
    setup_beam(case, 0, 20)
    setup_beam(case, 2, 45, rate=0x800, freq=0x30000)
    case.write(cm.TRACK_ENABLE, 0x4)
    case.write(cm.SEARCH_SETUP, search_setup(0, 0, 1, passes))
    case.load_replica(0, PSS[0])
    case.load_replica(5, SSS[2])

    _, search_words = case.new_burst(0, [(PSS[0], 422, 1.8, 3000), (PSS[0], 1200, 1.2, -8000)])
    _, track_words = case.new_burst(2, serving_signals(2, SSS[2], -700, 2))
    interleave(case, {0: search_words, 2: track_words},
               {0: len(search_words), 2: len(track_words)}, case.ring_late + 300)
    case.model.run()
    case.poll(cm.STATUS, 0x5, 0x5, (case.clock, case.clock + 10))
    case.wait_records(case.after_passes(0))
    case.write(cm.SEARCH_START, 1)
    case.mark()
    accept_early, accept_late = case.ring_early, case.ring_late

    # the first word waits in the pending register for the whole search
    case.write(cm.REPLICA_ADDR, 7 << 5)
    case.write(cm.REPLICA_DATA, SSS_NEXT[2].words[0], retry=True)
    if case.ring_late > accept_early + passes * PASS_CYCLES - 500:
        raise RuntimeError("the first replica word may arrive after the search")
    case.model.run()
    search_end = (accept_early + passes * PASS_CYCLES, accept_late + (passes + 2) * PASS_CYCLES)
    case.ring_early = max(case.ring_early, search_end[0])
    case.ring_late = max(case.ring_late, search_end[1]) + TRANSACTION_MAX * case.ring_period
    for word in range(1, dp.REPLICA_WORDS):
        case.write(cm.REPLICA_DATA, SSS_NEXT[2].words[word], retry=True)
    case.write(cm.REPLICA_COMMIT, 2)
    case.poll(cm.STATUS, 0xD00, 0, (0, 0))
    case.read(cm.BEAM_SLOT + 2)
    case.read(cm.SPARE_SLOT)

    _, next_words = case.new_burst(2, serving_signals(2, SSS_NEXT[2], -700, 2))
    case.send_burst(2, next_words, case.ring_late + 300)
    case.model.run()
    case.wait_records(case.after_passes(0))
    case.read(cm.STATUS, 0x3FFF)
    return case


def skip():
    case = Case("skip", flags=FLAG_COMPARE_SKIPPED)
    passes = 40
    setup_gains(case)
    setup_beam(case, 0, 33, rate=22528, freq=0x00012345, phase=0x01000000)
    setup_beam(case, 1, 18, rate=0x1000, freq=0x20000)
    case.write(cm.TRACK_ENABLE, 0x3)
    window_1 = case.model.next_window_start(1)
    case.write(cm.CELL_SETUP, cell_setup(1, 0, window_1 + 700 - 19))
    case.write(cm.CELL_SETUP + 1, cell_setup(1, 0, window_1 + 300 - 27))
    case.write(cm.SEARCH_SETUP, search_setup(0, 0, 1, passes))
    case.load_replica(0, PSS[0])
    case.load_replica(3, SSS[0])
    case.load_replica(4, SSS[1])
    case.write(cm.SEARCH_START, 1)
    case.read(cm.STATUS, 0x300)

    # beam 1 completes one cycle before beam 0: 2 tracking and 10 confirmation
    # passes run ahead of the search, which keeps beam 0 locked
    window_0, words_0 = case.new_burst(0, serving_signals(0, SSS[0], 900, 0)
                                       + [(PSS[0], 560, 1.5, 12000)])
    window_1, words_1 = case.new_burst(1, serving_signals(1, SSS[1], -1300, 0)
                                       + [(PSS[0], 700, 1.5, 5000), (PSS[0], 300, 1.2, -9000)])
    lasts = {0: last_window_word(window_0), 1: last_window_word(window_1)}
    interleave(case, {0: words_0, 1: words_1}, lasts, case.ring_late + 300)
    case.send(1, words_1[lasts[1]])
    case.model.run(passes=1)
    if case.send(0, words_0[lasts[0]]) != "complete":
        raise RuntimeError("beam 0 did not complete")
    complete = case.clock
    ahead = case.model.queued_passes() - passes
    case.model.run(passes=ahead)
    ahead += 1

    # the skip must fall after beam 0's tracking records and before search pass 0's record,
    # the tracking pass of beam 0 being second and its tracker step taking up to 32 cycles
    tracking_written = complete + 2 * PASS_CYCLES + PASS_LATENCY + 32
    search_written = complete + ahead * PASS_CYCLES + 64
    skipped_burst = Burst(case.rng, 40).words()
    if case.send(0, skipped_burst[0], start=True, at=complete + 280) != "skipped":
        raise RuntimeError("burst start on beam 0 was not skipped")
    if not tracking_written + 50 < case.clock < search_written - 50:
        raise RuntimeError("the skip does not fall between the records of beam 0")
    for word in skipped_burst[1:]:
        case.send(0, word, at=case.clock + 12)
    case.model.run()

    # the skipped burst leaves the window COMPLETE until the next burst start
    search_end = complete + (ahead + passes + 1) * PASS_CYCLES + PASS_LATENCY
    next_start = search_end + 800
    case.wait_records((case.clock, search_end + 100))
    case.read(cm.STATUS, 0x3FFF)
    if case.ring_late > next_start - 100:
        raise RuntimeError("the STATUS read may see the next burst of beam 0")

    _, words_0 = case.new_burst(0, serving_signals(0, SSS[0], 900, 0))
    case.send_burst(0, words_0, next_start)
    case.model.run()
    case.wait_records((case.clock, case.clock + 1000))
    case.read(cm.BEAM_DELAY)
    case.read(cm.BEAM_PHASE)
    case.read(cm.STATUS, 0x3FFF)
    return case


TRACKER_DOPPLERS = [2500, -400, -3200, 800]


def tracker_burst():
    case = Case("tracker_burst", flags=FLAG_WAITING)
    window_starts = [5, 30, 63, 16]
    dopplers = TRACKER_DOPPLERS
    setup_gains(case, kp=0x0200, kf=0x0030, kd=0x0080)
    for beam in range(4):
        setup_beam(case, beam, window_starts[beam], rate=(beam - 1) * 0x1400 & MASK32,
                   freq=0x00080000 * beam, phase=0x20000000 * beam)
    case.write(cm.TRACK_ENABLE, 0xF)
    for beam in range(4):
        case.load_replica(3 + beam, SSS[beam])

    # the last words of all four windows arrive in four consecutive cycles
    at = case.ring_late + 300
    for round_number in range(2):
        bursts = {}
        for beam in range(4):
            _, bursts[beam] = case.new_burst(beam, serving_signals(beam, SSS[beam],
                                                                   dopplers[beam], beam % 3))
        lasts = {beam: last_window_word(case.model.next_window_start(beam)) for beam in range(4)}
        interleave(case, bursts, lasts, at)
        for beam in range(4):
            case.send(beam, bursts[beam][lasts[beam]])
        if case.model.queued_passes() != 4:
            raise RuntimeError("four tracking passes expected")

        # in the second round a burst start on beam 2 meets its running pass, the
        # third, which no longer has queued work to lock the beam
        if round_number == 1:
            case.model.run(passes=3)
            running = case.clock + 2 * PASS_CYCLES + PASS_CYCLES // 2
            if case.send(2, Burst(case.rng, 1).words()[0], start=True, at=running) != "skipped":
                raise RuntimeError("burst start on beam 2 was not skipped")
        case.model.run()
        at = case.clock + 2500
    case.wait_records((case.clock, case.clock + 1000))
    for beam in range(4):
        case.read(cm.BEAM_DELAY + beam)
        case.read(cm.BEAM_FREQ + beam)
        case.read(cm.BEAM_PHASE + beam)
    tracker_changes(case)
    return case


# Tracker steps take 18 cycles and a measurement's update record about 6 more.
# A bound on when the tracker is idle again after passes that start from
# `start`, with their measurements and the coasts that they owe.
def tracker_idle(start, passes, coasts):
    return start + PASS_CYCLES * passes + PASS_LATENCY + 30 * passes + 18 * coasts + 200


def tracker_signals(beam):
    return serving_signals(beam, SSS[beam], TRACKER_DOPPLERS[beam], beam % 3)


def fenced_round(case, beams, at):
    """First words of new bursts, with BEAM_DELAY and BEAM_PHASE read back before any window completes.

    The ring polls for the first beam's window to be COMPLETE and then to leave
    it, so the reads follow every step of the work before the round, which must
    be over by `at`.
    """
    bursts = {beam: case.new_burst(beam, tracker_signals(beam))[1] for beam in beams}
    lasts = {beam: last_window_word(case.model.next_window_start(beam)) for beam in beams}
    if case.model.windows[beams[0]].state != cm.COMPLETE:
        raise RuntimeError(f"beam {beams[0]}'s window must be COMPLETE before the round")
    complete = case.completed[beams[0]]
    if case.ring_early < case.started[beams[0]]:
        raise RuntimeError(f"the ring may poll beam {beams[0]} before its last burst start")
    case.poll(cm.STATUS, 1 << beams[0], 1 << beams[0], (complete, complete + 10))
    at = max(at, case.ring_late + 50)
    for beam in beams:
        case.send(beam, bursts[beam][0], start=True, at=at)
        at = None
    opened = case.clock - len(beams) + 1
    case.poll(cm.STATUS, 1 << beams[0], 0, (opened, opened + 10))
    for beam in range(cm.BEAMS):
        case.read(cm.BEAM_DELAY + beam)
        case.read(cm.BEAM_PHASE + beam)
    for index in range(1, max(lasts.values())):
        for beam in beams:
            if index < lasts[beam]:
                case.send(beam, bursts[beam][index])
    return bursts, lasts


def complete_windows(case, bursts, lasts, beams, at):
    """The last window words of beams in consecutive cycles from at, after the ring's reads."""
    if at < case.ring_late + 100:
        raise RuntimeError(f"a window may complete at {at} before the ring reads end by {int(case.ring_late)}")
    for beam in beams:
        if case.send(beam, bursts[beam][lasts[beam]], at=at) != "complete":
            raise RuntimeError(f"beam {beam} did not complete")
        at = None
    return case.clock


def skip_bursts(case, beams, count, at=None):
    for _ in range(count):
        for beam in beams:
            if case.send(beam, Burst(case.rng, 1).words()[0], start=True, at=at) != "skipped":
                raise RuntimeError(f"burst start on beam {beam} was not skipped")
            at = None


def tracker_changes(case):
    """Owed coasts, measurements that wait for the tracker and tracking enabled or cleared."""
    case.write(cm.BEAM_RATE + 1, 0x0C00)
    case.write(cm.BEAM_FREQ, 0x00060000)
    at = case.ring_late + 300
    for first in range(cm.BEAMS):
        at = waiting_round(case, [(first + k) % cm.BEAMS for k in range(cm.BEAMS)], at)
    for skips in (2, cm.COAST_LIMIT):
        at = stall_round(case, skips, at)
    at = stall_round(case, 2, at, clear=True)
    for beam in (3, 0, 1, 2):
        at = untracked_search(case, beam, at)
    bursts, lasts = fenced_round(case, list(range(cm.BEAMS)), at)
    complete_windows(case, bursts, lasts, range(cm.BEAMS), case.ring_late + 300)
    case.model.run()
    case.wait_records((case.clock, case.clock + 1000))


# Offsets of the tracking passes after the first, in cycles after the previous
# pass's start, and of the first pass's skipped burst starts after its window
# completes. They were found in simulation.
CHAIN_PASS_OFFSETS = (42, 32, 32)
CHAIN_SKIPS = (6, 10, 14)
PASS_START = 3


def waiting_round(case, order, at):
    """Four tracking passes in the given beam order, so measurements wait for the tracker.

    The first beam's three skipped bursts owe coasts that follow its
    measurement. The second beam's measurement arrives during the second coast
    and the third's during the second beam's measurement step. The second
    beam's update record then asks while the third beam's pass record is sent,
    so it waits for the grant with the third measurement held.
    """
    bursts, lasts = fenced_round(case, order, at)
    complete = complete_windows(case, bursts, lasts, order[:1], case.ring_late + 100)
    case.model.run(passes=1)
    for offset in CHAIN_SKIPS:
        skip_bursts(case, order[:1], 1, at=complete + offset)
    start = complete + PASS_START
    for beam, offset in zip(order[1:], CHAIN_PASS_OFFSETS):
        start += offset
        complete_windows(case, bursts, lasts, [beam], start - PASS_START)
        case.model.run(passes=1)
    case.model.run()
    case.waiting |= (1 << (4 * WAIT_COAST + order[1])) | (1 << (4 * WAIT_MEASURE + order[2])) \
        | (1 << (4 * WAIT_GRANT + order[2]))
    return tracker_idle(complete, 4, len(CHAIN_SKIPS)) + 300


def stall_round(case, skips, at, clear=False):
    """Tracking passes of all four beams wait for credit while each beam's burst starts are skipped.

    With m_axis_tready low, three tracking passes fill 27 of the 32 result
    words, so the fourth waits. The next windows of the first three beams then
    complete and their passes wait too.
    """
    bursts, lasts = fenced_round(case, list(range(cm.BEAMS)), at)
    case.set_ready(False)
    complete = complete_windows(case, bursts, lasts, range(cm.BEAMS), case.ring_late + 100)
    case.model.run(passes=3)
    case.model.run(passes=0)

    beams = [0, 1, 2]
    case.poll(cm.STATUS, 0x1, 0x1, (complete, complete + 10))
    at = max(tracker_idle(complete, 3, 0), case.ring_late + 50)
    bursts = {beam: case.new_burst(beam, tracker_signals(beam))[1] for beam in beams}
    lasts = {beam: last_window_word(case.model.next_window_start(beam)) for beam in beams}
    interleave(case, bursts, lasts, at)
    case.poll(cm.STATUS, 0x1, 0, (at, at + 10))
    complete = complete_windows(case, bursts, lasts, beams, max(case.clock + 1, case.ring_late + 100))
    if case.model.queued_passes() != 4:
        raise RuntimeError("four tracking passes must wait for credit")

    if not clear:
        skip_bursts(case, range(cm.BEAMS), skips, at=complete + 10)
    else:
        # the clear lands after two skips of each beam, and a third skip owes no coast
        case.poll(cm.STATUS, 0xF7, 0xF7, (complete, complete + 10))
        skip_bursts(case, range(cm.BEAMS), skips, at=complete + 4)
        if case.clock > case.ring_early:
            raise RuntimeError("the skips may come after the TRACK_ENABLE write")
        case.write(cm.TRACK_ENABLE, 0)
        skip_bursts(case, range(cm.BEAMS), 1, at=case.ring_late + 50)
    case.set_ready(True, at=case.clock + 20)
    release = case.clock
    case.model.run()
    done = tracker_idle(release, 4, 4 * skips)
    if clear:
        case.wait_records((release + 150, done))
        case.write(cm.TRACK_ENABLE, 0xF)
    case.notes.append(f"{skips} coasts owed by each beam{', tracking cleared' if clear else ''}, "
                      f"stall released at {release}")
    return done


def untracked_search(case, beam, at, passes=24):
    """A search over an untracked window, with tracking enabled during it and a burst start skipped."""
    case.write(cm.TRACK_ENABLE, 0xF & ~(1 << beam))
    case.write(cm.SEARCH_SETUP, search_setup(beam, 3 + beam, 1, passes))
    bursts, lasts = fenced_round(case, [beam], at)
    complete = complete_windows(case, bursts, lasts, [beam], case.ring_late + 100)
    case.poll(cm.STATUS, 1 << beam, 1 << beam, (complete, complete + 10))
    search_early = case.ring_early
    case.write(cm.SEARCH_START, 1)
    search_late = case.ring_late
    case.write(cm.TRACK_ENABLE, 0xF)

    # no measurement is expected, so the coast runs at once
    skipped = case.ring_late + 50
    if skipped > search_early + (passes - 2) * PASS_CYCLES:
        raise RuntimeError("the skip may come after the search")
    skip_bursts(case, [beam], 1, at=skipped)
    records = len(case.model.records)
    case.model.run()
    number = next(number for number in range(passes)
                  if search_early + PASS_CYCLES * number + PASS_LATENCY > skipped + 100)
    case.wait_records((search_early + PASS_CYCLES * number + PASS_LATENCY,
                       search_late + PASS_CYCLES * (number + 1) + PASS_LATENCY + 150), records + number + 1)
    case.read(cm.BEAM_DELAY + beam)
    case.read(cm.BEAM_PHASE + beam)
    end = search_late + PASS_CYCLES * (passes + 1) + PASS_LATENCY + 150
    case.wait_records((search_early + PASS_CYCLES * passes, end))
    return max(end, case.ring_late) + 200


def commit():
    case = Case("commit")
    passes = 96
    setup_gains(case)
    setup_beam(case, 0, 26, rate=0x1000, freq=0x50000)
    setup_beam(case, 1, 8)
    case.write(cm.TRACK_ENABLE, 0x1)
    case.write(cm.SEARCH_SETUP, search_setup(1, 0, 1, passes))
    case.load_replica(0, PSS[0])
    case.load_replica(3, SSS[0])
    case.load_replica(7, SSS_NEXT[0], words=range(dp.REPLICA_WORDS - 1))

    _, words_0 = case.new_burst(0, serving_signals(0, SSS[0], 1800, 1))
    _, words_1 = case.new_burst(1, [(PSS[0], 500, 1.6, 4000)])
    interleave(case, {0: words_0, 1: words_1}, {0: len(words_0), 1: len(words_1)},
               case.ring_late + 300)
    case.model.run()
    case.wait_records(case.after_passes(0))
    case.poll(cm.STATUS, 0x2, 0x2, (0, 0))
    case.write(cm.SEARCH_START, 1)
    accept_early, accept_late = case.ring_early, case.ring_late

    # last word pending behind back-to-back passes, so the commit waits
    case.write(cm.REPLICA_DATA, SSS_NEXT[0].words[dp.REPLICA_WORDS - 1])
    case.read(cm.STATUS, cm.STATUS_REPLICA_PENDING)
    case.write(cm.REPLICA_COMMIT, 0)
    case.read(cm.STATUS, cm.STATUS_REPLICA_PENDING | cm.STATUS_COMMIT_WAITING)
    case.read(cm.BEAM_SLOT)

    # burst B completes mid-search: its tracking pass still reads the old slot
    _, words_0 = case.new_burst(0, serving_signals(0, SSS[0], 1800, 1))
    case.send_burst(0, words_0, case.ring_late + 200)
    if case.clock + 2 * PASS_CYCLES > accept_early + passes * PASS_CYCLES - 500:
        raise RuntimeError("burst B may complete after the search")
    case.model.run()
    search_end = (accept_early + passes * PASS_CYCLES,
                  accept_late + (passes + 3) * PASS_CYCLES + PASS_LATENCY)
    case.poll(cm.STATUS, 0xD00, 0, search_end)
    case.read(cm.BEAM_SLOT)
    case.read(cm.SPARE_SLOT)

    # burst C uses the committed slot
    _, words_0 = case.new_burst(0, serving_signals(0, SSS_NEXT[0], 1800, 1))
    case.send_burst(0, words_0, case.ring_late + 300)
    case.model.run()
    case.wait_records(case.after_passes(0))
    case.read(cm.STATUS, 0x3FFF)
    return case


def saturate():
    case = Case("saturate")
    window_start = 0
    position = 600
    row = 20
    setup_beam(case, 0, window_start)
    case.load_replica(0, PSS[0])
    case.load_replica(1, PSS[1])

    # cell 0 sits on a strong PSS at half a bin, so bins 3 and 4 of one row both
    # reach the limit and tie across the two words of the row. Cell 1 lies
    # beyond the last lag base. The window opens with the burst-start word.
    case.write(cm.CELL_SETUP, cell_setup(0, 0, window_start + position - row))
    case.write(cm.CELL_SETUP + 1, cell_setup(0, 1, window_start + 1500))
    signals = [(PSS[0], position, 6.5, -7500), (PSS[1], position - 250, 3.0, -20000),
               (PSS[0], 4, 3.0, 2000)]

    at = case.ring_late + 300
    bursts = 0
    while True:
        _, words = case.new_burst(0, signals, noise=0.4)
        case.send_burst(0, words, at)
        case.model.run()
        bursts += 1
        table = case.model.cell_bins(0)
        if (table[row] == cm.BIN_LIMIT).sum() >= 2:
            break
        if bursts == 30:
            raise RuntimeError("cell 0 does not saturate")
        at = case.clock + 500
    case.notes.append(f"{bursts} bursts until two bins of row {row} reach {cm.BIN_LIMIT}, "
                      f"largest bins {sorted(table[row])[-3:]}")
    if not case.model.cells[1].out_of_window:
        raise RuntimeError("cell 1 must lie outside the window")

    # cell 1 moved into the window for one more burst
    case.wait_records((case.clock, case.clock + 1000))
    case.read(cm.STATUS, 0x3FFF)
    case.write(cm.CELL_SETUP + 1, cell_setup(0, 1, window_start + position - 250 - 30))
    _, words = case.new_burst(0, signals, noise=0.4)
    case.send_burst(0, words, case.ring_late + 300)
    case.model.run()
    case.wait_records((case.clock, case.clock + 1000))
    case.read(cm.STATUS, 0x3FFF)

    # R = 0 and P = 0 run one pass of slot 0 at lag base 0, which finds the PSS
    # at window sample 4
    case.write(cm.SEARCH_SETUP, search_setup(0, 0, 0, 0))
    case.write(cm.SEARCH_START, 1)
    case.model.run()
    case.wait_records((case.ring_early, case.ring_late + 400))
    case.read(cm.CELL_SETUP + 1)
    case.read(cm.STATUS, 0x3FFF)
    full_scale(case)
    every_bin(case)
    expect_reach(case)
    search_setup_range(case)
    return case


# samples and their products against flat_plus
FULL = -8 - 8j       # 16
FULL_ODD = -8 - 7j   # 15 - j
LOW = 7 + 7j         # -14


def constructed_burst(case, beam, window):
    """Burst words that put the given complex samples into the beam's next window."""
    window_start = case.model.next_window_start(beam)
    samples = np.zeros(8 * (last_window_word(window_start) + 5), dtype=complex)
    samples[window_start:window_start + dp.WINDOW_SAMPLES] = window
    i_values = np.round(samples.real).astype(np.int64)
    q_values = np.round(samples.imag).astype(np.int64)
    return dp.samples_to_words(i_values, q_values)


def send_window(case, beam, window, passes):
    """A burst that fills the window, and the ring's wait for its passes or, with none, for COMPLETE."""
    case.send_burst(beam, constructed_burst(case, beam, window), case.ring_late + 300)
    case.model.run()
    if passes:
        case.wait_records((case.clock, case.clock + (passes + 1) * PASS_CYCLES + PASS_LATENCY + 400))
    else:
        case.poll(cm.STATUS, 1 << beam, 1 << beam, (case.clock, case.clock + 10))


def run_search(case, setup, passes):
    case.write(cm.SEARCH_SETUP, setup)
    case.write(cm.SEARCH_START, 1)
    case.model.run()
    case.wait_records((case.ring_early, case.ring_late + (passes + 2) * PASS_CYCLES + PASS_LATENCY + 400))


def largest_cells(magnitudes):
    largest = magnitudes.max()
    return int(largest), [(int(lag), int(bin_index)) for lag, bin_index in np.argwhere(magnitudes == largest)]


def expect_tie(case, beam, replica, lag_base, cells, what):
    """The pass at lag_base must peak at exactly these (lag, bin) cells, and report the first."""
    window_i, window_q = case.model.window_samples(beam)
    magnitudes = dp.pass_bins(window_i, window_q, replica.chip_i, replica.chip_q, lag_base, case.lags)[2]
    value, found = largest_cells(magnitudes)
    if found != [(lag - lag_base, bin_index) for lag, bin_index in cells]:
        raise RuntimeError(f"{what}: the pass at lag base {lag_base} peaks at {found}, not {cells}")
    record = next(record for record in reversed(case.model.records) if record.kind == rec.SEARCH_PASS
                  and (record.words[0] >> 38) & 0x7FF == lag_base)
    reported = ((record.words[1] >> 16) & 0x7FF, (record.words[1] >> 27) & 0x7)
    if (record.words[1] & 0xFFFF, reported) != (value, min(cells)):
        raise RuntimeError(f"{what}: the pass reports {record.words[1] & 0xFFFF} at {reported}")
    case.notes.append(f"{what}: {value} at (lag, bin) {', '.join(map(str, cells))}, reported {reported}")


def expect_bins(case, cell, bin_index, expected, what):
    table = case.model.cell_bins(cell)[:, bin_index]
    if not np.array_equal(table, expected):
        raise RuntimeError(f"{what}: cell {cell} bin {bin_index} rows hold {table.tolist()}")
    passes = [record.words[1] for record in case.model.records
              if record.kind == rec.CONFIRM_PASS and (record.words[0] >> 49) & 1 == cell]
    reported = [(word & 0xFFFF, (word >> 16) & 0x3F, (word >> 27) & 0x7)
                for word in passes[-cm.confirm_pass_count(case.lags):]]
    rows_updated = [(expected[0], case.lags * number, bin_index) for number in range(len(reported) - 1)]
    if len(set(expected)) == 1 and reported[:-1] != rows_updated:
        raise RuntimeError(f"{what}: a tie in every row must report the first row of each pass, not {reported}")
    case.notes.append(f"{what}: cell {cell} bin {bin_index} rows {table.min()} to {table.max()}, "
                      f"passes report (value, row, bin) {', '.join(map(str, reported))}")


def full_scale(case):
    """Full-scale sums, exact ties and the bin limit, on beams 1 to 3.

    Every window sample in a full-scale run is -8 - 8j, so each product has |re| + |im| = 16, and
    constructed replicas keep the 64 products of each sub-block in one phase. Slot 0 and beam 0's
    window are left as they are for the searches that follow. Each search window is the first of
    its beam, so the ring can wait for its COMPLETE bit.
    """
    beam = 1
    replicas = [FLAT_PLUS, FLAT_MINUS, ALTERNATING_PLUS, ALTERNATING_MINUS, ODD_BIN_PLUS]
    for slot, replica in enumerate(replicas, start=1):
        case.load_replica(slot, replica)

    # every lag at full scale: +8,192 and -8,192 at bin 4 and at bin 0 on every
    # lane, and the largest magnitude at an odd bin
    window = np.full(dp.WINDOW_SAMPLES, FULL)
    send_window(case, beam, window, 0)
    run_search(case, search_setup(beam, 1, 3, 1), 3)
    peaks = [entry for entry in case.model.records[-1].words[1:4]]
    if len({entry & 0xFFFF for entry in peaks}) != 1 or [(entry >> 30) & 3 for entry in peaks] != [0, 1, 2]:
        raise RuntimeError("three equal pass maxima must stay in pass order in the peak list")
    case.notes.append(f"peak list: three pass maxima of {peaks[0] & 0xFFFF} in replica order 0, 1, 2")
    run_search(case, search_setup(beam, 4, 2, 1), 2)
    if case.model.records[-1].words[1] & 0xFFFF != BIN_BOUNDS[ODD_BIN][0]:
        raise RuntimeError("the odd-bin replica must reach the largest magnitude")

    # ties between two lags: 513 samples at full scale give two lags of 8,192,
    # and one sample of -8 - 7j inside both makes it 8,191
    even_lag, odd_lag = 5, 16 * 33 + 5
    window = np.zeros(dp.WINDOW_SAMPLES, dtype=complex)
    window[even_lag:even_lag + dp.CHIPS + 1] = FULL
    window[odd_lag:odd_lag + dp.CHIPS + 1] = FULL
    window[odd_lag + 100] = FULL_ODD
    send_window(case, 2, window, 0)
    run_search(case, search_setup(2, 1, 1, 34), 34)
    expect_tie(case, 2, FLAT_PLUS, 0, [(even_lag, 4), (even_lag + 1, 4)], "tie of two lags, even")
    expect_tie(case, 2, FLAT_PLUS, 16 * 33, [(odd_lag, 4), (odd_lag + 1, 4)], "tie of two lags, odd")

    # ties between bins 0 and 4 of one lag: the even sub-blocks at full scale and
    # the odd ones at 0 give 4,096 in both, and 64 samples of 7 + 7j on each side
    # keep the neighbouring lags below it
    window = np.zeros(dp.WINDOW_SAMPLES, dtype=complex)
    ties = {"even": 16 * 4 + 5, "odd": 16 * 46 + 5}
    for parity, lag in ties.items():
        window[lag - dp.SUBBLOCK:lag + dp.CHIPS + dp.SUBBLOCK] = LOW
        for block in range(0, dp.SUBBLOCKS, 2):
            window[lag + dp.SUBBLOCK * block:lag + dp.SUBBLOCK * (block + 1)] = FULL
            window[lag + dp.SUBBLOCK * (block + 1):lag + dp.SUBBLOCK * (block + 2)] = 0
        if parity == "odd":
            window[lag + 10] = FULL_ODD
    send_window(case, 3, window, 0)
    run_search(case, search_setup(3, 1, 1, 47), 47)
    for parity, lag in ties.items():
        expect_tie(case, 3, FLAT_PLUS, lag & ~15, [(lag, 0), (lag, 4)], f"tie of two bins, {parity}")

    # Confirmation passes. Cell 0 reads flat_plus (bin 4) and cell 1
    # alternating_plus (bin 0), both at offset 200, so pass 1 lag 8 (lane 2)
    # updates row 24. A run of exactly 512 samples puts the full-scale sums on
    # that lag alone, and its row must be the unique largest.
    offset, row = 200, 24
    window_start = case.model.next_window_start(beam)
    case.write(cm.CELL_SETUP, cell_setup(beam, 1, window_start + offset))
    case.write(cm.CELL_SETUP + 1, cell_setup(beam, 3, window_start + offset))
    window = np.zeros(dp.WINDOW_SAMPLES, dtype=complex)
    window[offset + row:offset + row + dp.CHIPS] = FULL
    send_window(case, beam, window, 10)
    for cell, bin_index in ((0, 4), (1, 0)):
        table = case.model.cell_bins(cell)[:, bin_index]
        if table[row] != BOUNDS["fft"] or (table == table[row]).sum() != 1:
            raise RuntimeError(f"cell {cell}: row {row} must be the unique largest at {BOUNDS['fft']}")
    case.notes.append(f"lane 2: cells 0 and 1 hold {BOUNDS['fft']} at row {row} alone")

    # every lag at full scale: row 24 steps from 57,344 to the limit in the
    # seventh burst and the others in the eighth, where every row ties
    window = np.full(dp.WINDOW_SAMPLES, FULL)
    for burst in range(8):
        before = case.model.cell_bins(0)[row, 4]
        send_window(case, beam, window, 10)
        after = case.model.cell_bins(0)[row, 4]
        if before < cm.BIN_LIMIT <= before + BOUNDS["fft"]:
            if after != cm.BIN_LIMIT or burst != 6:
                raise RuntimeError(f"row {row} does not reach the limit in one step")
            case.notes.append(f"row {row} from {before} to {after} in burst {burst + 1}")
    for cell, bin_index in ((0, 4), (1, 0)):
        expect_bins(case, cell, bin_index, np.full(cm.BIN_ROWS, cm.BIN_LIMIT), "every row at the limit")

    # a CELL_SETUP write makes cell 0 fresh, so it loads 8,192 over the limit
    case.write(cm.CELL_SETUP, cell_setup(beam, 1, window_start + offset))
    send_window(case, beam, window, 10)
    expect_bins(case, 0, 4, np.full(cm.BIN_ROWS, BOUNDS["fft"]), "fresh cell")
    expect_bins(case, 1, 0, np.full(cm.BIN_ROWS, cm.BIN_LIMIT), "cell kept at the limit")
    case.read(cm.CELL_SETUP)
    case.read(cm.STATUS, 0x3FFF)


def every_bin(case):
    """History lanes at every bin's bound, from fresh cells on each bin's full-scale corner.

    A corner reaches the bound at its own bin alone, so the odd-bin replica and five more corners
    cover the bins that flat_plus and alternating_plus leave. Slots 1 to 6 are free here: the
    searches that follow read slot 0 and reload slots 5 to 7 first.
    """
    beam, offset, row = 1, 200, 22
    slots = {ODD_BIN: 5, 1: 1, 3: 2, 7: 3, 2: 4, 6: 6}
    for bin_index, slot in slots.items():
        if bin_index != ODD_BIN:
            corner = [PRODUCT_PHASE[phase] for phase in BIN_BOUNDS[bin_index][1]]
            case.load_replica(slot, ConstructedReplica(f"corner_bin{bin_index}", corner))

    # A run of 515 samples puts rows 22 to 25, one on each lane, at full scale.
    # The rows around them overlap the run in part, which sets the lower bits.
    window_start = case.model.next_window_start(beam)
    window = np.zeros(dp.WINDOW_SAMPLES, dtype=complex)
    window[offset + row:offset + row + dp.CHIPS + 3] = FULL
    for pair in ((ODD_BIN, 1), (3, 7), (2, 6)):
        for cell, bin_index in enumerate(pair):
            case.write(cm.CELL_SETUP + cell, cell_setup(beam, slots[bin_index], window_start + offset))
        send_window(case, beam, window, 10)
        for cell, bin_index in enumerate(pair):
            expect_pass_peak(case, cell, (BIN_BOUNDS[bin_index][0], row, bin_index), f"bin {bin_index} corner")
    case.read(cm.STATUS, 0x3FFF)


def expect_pass_peak(case, cell, peak, what):
    """The confirmation pass over the peak's row must report it as (value, row, bin)."""
    passes = [record.words[1] for record in case.model.records
              if record.kind == rec.CONFIRM_PASS and (record.words[0] >> 49) & 1 == cell]
    reported = [(word & 0xFFFF, (word >> 16) & 0x3F, (word >> 27) & 0x7)
                for word in passes[-cm.confirm_pass_count(case.lags):]]
    if reported[peak[1] // case.lags] != peak:
        raise RuntimeError(f"{what}: cell {cell} passes report {reported}, not {peak}")
    case.notes.append(f"{what}: cell {cell} passes report (value, row, bin) {', '.join(map(str, reported))}")


def expect_reach(case):
    """Each history lane at its bin's bound at every bin, and every bit that a legal input can set
    on each history lane at every bin and on each FFT lane at bins 4 and 0."""
    reach = case.model.reach
    for quantity, bins in (("fft", (4, 0)), ("history", range(dp.BINS))):
        low, high = bound_range(quantity)
        width, _ = WIDTHS[quantity]
        for lane in range(4):
            for bin_index in bins:
                bound = BIN_BOUNDS[bin_index][0] if quantity == "history" else BOUNDS["fft"]
                largest = reach.largest(quantity, lane, bin_index)
                missing = settable_bits(low, min(high, bound), width) & ~reach.bits(quantity, lane, bin_index)
                if missing or largest != bound:
                    raise RuntimeError(f"{quantity} lane {lane} bin {bin_index}: largest {largest}, "
                                       f"bound {bound}, bits {missing:#x} never set")
    for quantity in ("product", "sum", "magnitude"):
        if reach.largest(quantity) != BOUNDS[quantity]:
            raise RuntimeError(f"{quantity}: largest {reach.largest(quantity)}, bound {BOUNDS[quantity]}")


def search_setup_range(case):
    """SEARCH_START refused for setups past 1,536 lags or past slot 7, on beam 0's COMPLETE window."""
    passes = cm.SEARCH_LAG_LIMIT // case.lags
    for slot, replica in ((5, PSS[2]), (6, SSS[0]), (7, SSS[1])):
        case.load_replica(slot, replica)

    for refused in (search_setup(0, 0, 1, passes + 1), search_setup(0, 0, 1, 255),
                    search_setup(0, 7, 2, 1), search_setup(0, 6, 3, 1)):
        refuse_search(case, refused)

    # a read of SEARCH_START is no start, and is answered OK
    case.read(cm.SEARCH_START)

    # a valid start is accepted at once, and a refused one while it runs is
    # answered BAD, not BUSY
    case.write(cm.SEARCH_SETUP, search_setup(0, 0, 1, passes))
    case.write(cm.SEARCH_START, 1)
    accept_early, accept_late = case.ring_early, case.ring_late
    refuse_search(case, search_setup(0, 0, 1, passes + 1))
    case.write(cm.SEARCH_SETUP, search_setup(0, 5, 3, 1))
    case.write(cm.SEARCH_START, 1, status=cm.BUSY)
    if case.ring_late - accept_late > passes * PASS_CYCLES - 500:
        raise RuntimeError("the refused start may come after the search")
    case.model.run()
    case.wait_records((accept_early + passes * PASS_CYCLES, accept_late + (passes + 2) * PASS_CYCLES + 400))

    # s0 + R = 8, with R = 3, R = 2 and R = 0
    case.write(cm.SEARCH_START, 1)
    case.model.run()
    case.wait_records((case.ring_early, case.ring_late + 4 * PASS_CYCLES + 400))
    for setup in (search_setup(0, 6, 2, 2), search_setup(0, 7, 0, 0)):
        case.write(cm.SEARCH_SETUP, setup)
        case.write(cm.SEARCH_START, 1)
        case.model.run()
        case.wait_records((case.ring_early, case.ring_late + 5 * PASS_CYCLES + 400))
    case.read(cm.STATUS, 0x3FFF)

    # a start in the first cycle after a ring reset, with a refused setup kept
    case.write(cm.SEARCH_SETUP, search_setup(1, 3, 1, 200))
    case.ring_reset()
    case.write(cm.SEARCH_START, 1, status=cm.BAD)
    case.read(cm.SEARCH_SETUP)
    case.read(cm.STATUS, 0x3FFF)

    # a start during a core reset, and one in the first cycle after it with
    # the setup at its reset value, which waits for beam 0's next window
    case.hold_core_reset()
    case.write(cm.SEARCH_START, 1, status=cm.ERROR)
    case.release_core_reset()
    case.write(cm.SEARCH_START, 1)
    case.read(cm.SEARCH_SETUP)
    case.read(cm.STATUS, 0x3FFF)


def collision(offsets=range(114, 121)):
    case = Case("collision", flags=FLAG_COLLISION | FLAG_PASS_ORDER | FLAG_COMPARE_SKIPPED)
    window_starts = {1: 24, 2: 40, 3: 9}
    rates = {1: 0, 2: 0x3000, 3: 0}
    dopplers = {1: 1100, 2: -2600, 3: 400}
    cells = [(0, 600), (1, 903)]
    setup_gains(case, kp=0x0100, kf=0x0020, kd=0x0040)
    for beam, window_start in window_starts.items():
        setup_beam(case, beam, window_start, rate=rates[beam], freq=0x00040000 * beam,
                   phase=0x30000000 * beam)
    case.write(cm.TRACK_ENABLE, 0xE)
    for cell, offset in cells:
        case.write(cm.CELL_SETUP + cell, cell_setup(1, cell, offset, follow=True))
    for slot in range(2):
        case.load_replica(slot, PSS[slot])
    for beam in window_starts:
        case.load_replica(3 + beam, SSS[beam])

    def new_bursts():
        bursts = {}
        for beam in window_starts:
            signals = serving_signals(beam, SSS[beam], dopplers[beam], beam % 3)
            if beam == 1:
                signals += [(PSS[0], 620, 1.5, 6000), (PSS[1], 928, 1.5, -11000)]
            _, bursts[beam] = case.new_burst(beam, signals)
        return bursts

    # Beam 1 completes first and its tracking pass starts alone. Beams 3 and 2
    # complete within that pass, so both wait with the ten confirmation passes
    # of beam 1. Two burst starts on beam 1 during those passes are skipped, and
    # the first coast step holds the tracker while the prompt of beam 2
    # arrives, which moves the update of beam 2 onto the pass record of the
    # third pass. Each round moves the burst starts by one cycle. The bounds
    # were found in simulation: from 111 cycles after beam 1's last word the
    # skip is reported after the header of beam 1's update, and from 114 to 121
    # the coast delays the update of beam 2 (118 meets the pass record), which
    # is written 45 cycles after the skip.
    if min(offsets) < 111 or max(offsets) > 121:
        raise ValueError("burst start offsets outside 111 to 121")
    at = case.ring_late + 300
    bursts = new_bursts()
    started = set()
    for number, offset in enumerate(offsets):
        lasts = {beam: last_window_word(case.model.windows[beam].start if beam in started
                                        else case.model.next_window_start(beam))
                 for beam in window_starts}
        for index in range(max(lasts.values())):
            for beam in window_starts:
                if index < lasts[beam] and not (index == 0 and beam in started):
                    case.send(beam, bursts[beam][index], start=index == 0, at=at)
                    at = None
        first = case.clock + 20
        if case.send(1, bursts[1][lasts[1]], at=first) != "complete":
            raise RuntimeError("beam 1 did not complete")
        case.model.run(passes=1)
        for beam, delay in ((3, 6), (2, 10)):
            if case.send(beam, bursts[beam][lasts[beam]], at=first + delay) != "complete":
                raise RuntimeError(f"beam {beam} did not complete")
        case.model.run(passes=2)
        for skip in range(2):
            if case.send(1, Burst(case.rng, 1).words()[0], start=True, at=first + offset + skip) != "skipped":
                raise RuntimeError("burst start on beam 1 was not skipped")
        case.model.run()

        # The next burst of beam 2 starts 8 cycles after its update is written,
        # so its window follows the update. The second coast of beam 1 waits
        # for that update, because the tracker serves beam 2 next in round-robin
        # order.
        bursts = new_bursts()
        started = set()
        if number + 1 < len(offsets):
            case.send(2, bursts[2][0], start=True, at=first + offset + 53)
            started.add(2)
        at = case.clock + 600
    case.wait_records((case.clock, case.clock + 1000))
    for beam in window_starts:
        case.read(cm.BEAM_DELAY + beam)
        case.read(cm.BEAM_PHASE + beam)
    case.read(cm.STATUS, 0x3FFF)
    return case


def coast_limit_bad():
    """A sixteenth skipped burst of a beam whose tracking pass waits for credit, which the RTL refuses."""
    case = Case("coast_limit_bad")
    setup_gains(case, kp=0x0200, kf=0x0030, kd=0x0080)
    for beam in range(4):
        setup_beam(case, beam, 20 + 9 * beam, rate=0x0C00 + 0x0400 * beam, freq=0x00040000 * (beam + 1))
    case.write(cm.TRACK_ENABLE, 0xF)
    for beam in range(4):
        case.load_replica(3 + beam, SSS[beam])

    # three tracking passes fill 27 of the 32 result words and the fourth waits
    bursts = {beam: case.new_burst(beam, tracker_signals(beam))[1] for beam in range(4)}
    lasts = {beam: last_window_word(case.model.next_window_start(beam)) for beam in range(4)}
    case.set_ready(False, at=case.ring_late + 300)
    interleave(case, bursts, lasts, case.clock + 1)
    complete = complete_windows(case, bursts, lasts, range(4), case.clock + 1)
    case.model.run(passes=3)
    skip_bursts(case, [3], cm.COAST_LIMIT, at=complete + 10)
    try:
        case.model.push_word(3, 0, burst_start=True)
    except cm.UsageError as error:
        case.notes.append(f"the model refuses the sixteenth skip: {error}")
    else:
        raise RuntimeError("the model takes a sixteenth owed coast")
    case.send(3, Burst(case.rng, 1).words()[0], start=True, model=False)
    case.set_ready(True, at=case.clock + 20)
    case.model.run()
    case.wait_records((case.clock, case.clock + 1500))
    return case


GENERATORS = {
    "workload16": lambda: workload(16),
    "workload12": lambda: workload(12),
    "credit": credit,
    "drift": drift,
    "confirm_rows12": confirm_rows12,
    "replica_load": replica_load,
    "skip": skip,
    "tracker_burst": tracker_burst,
    "commit": commit,
    "saturate": saturate,
    "power": power,
    "collision": collision,
    "coast_limit_bad": coast_limit_bad,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", choices=[[]] + list(GENERATORS),
                        help="cases to write (all by default)")
    arguments = parser.parse_args()
    reach = Reach()
    for name in arguments.cases or GENERATORS:
        case = GENERATORS[name]()
        case.write_files()
        reach.merge(case.model.reach)
    print_reach(reach)


def print_reach(reach):
    print("bounds: " + ", ".join(f"{quantity} {bound}" for quantity, bound in BOUNDS.items())
          + f" (magnitude {BIN_BOUNDS[4][0]} at bins 0, 2, 4 and 6)")
    for quantity, (width, is_signed) in WIDTHS.items():
        low, high = bound_range(quantity)
        settable = settable_bits(low, high, width)
        bins = {"fft": (None, 4, 0), "magnitude": (None, 4, 0), "history": (None, *range(dp.BINS))}
        for lane in range(4 if quantity != "bin" else 1):
            for bin_index in bins.get(quantity, (None,)):
                key = (quantity, lane, bin_index)
                if key not in reach.seen:
                    continue
                least, largest, bits = reach.seen[key]
                where = f"lane {lane}" + ("" if bin_index is None else f" bin {bin_index}")
                print(f"reached {quantity:9} {where:12} {least:6} to {largest:6}, "
                      f"{bin(bits & settable).count('1')} of {bin(settable).count('1')} bits set")


if __name__ == "__main__":
    main()
