from collections import deque
from dataclasses import dataclass

import numpy as np

from . import datapath as dp
from . import records as rec

# pass kinds, as in pass_desc_t
SEARCH = 0
CONFIRM = 1
TRACK = 2

# window states
EMPTY = 0
FILLING = 1
COMPLETE = 2

# ring status
OK = 0
BUSY = 1
ERROR = 2
BAD = 3

# register map
ID = 0x00
STATUS = 0x01
TRACK_ENABLE = 0x02
SEARCH_SETUP = 0x03
SEARCH_START = 0x04
CARRIER_GAIN_P = 0x05
CARRIER_GAIN_F = 0x06
DELAY_GAIN = 0x07
BEAM_DELAY = 0x08
BEAM_RATE = 0x0C
BEAM_FREQ = 0x10
BEAM_PHASE = 0x14
BEAM_SLOT = 0x18
SPARE_SLOT = 0x1C
REPLICA_ADDR = 0x20
REPLICA_DATA = 0x21
REPLICA_COMMIT = 0x22
CELL_SETUP = 0x24
CYCLE = 0x28

# STATUS bits
STATUS_SEARCH_ACTIVE = 1 << 8
STATUS_SEARCH_WAITING = 1 << 9
STATUS_REPLICA_PENDING = 1 << 10
STATUS_COMMIT_WAITING = 1 << 11

BEAMS = 4
CELLS = 2
SLOTS = 8
TRACK_LAG_BASE = 1512
PROMPT_LAG = 6
PROMPT_SAMPLE = TRACK_LAG_BASE + PROMPT_LAG
BIN_ROWS = 64
BIN_LIMIT = 0xFFFF
COUNTER_LIMIT = (1 << 20) - 1
CELL_LAG_LIMIT = 1440
SEARCH_LAG_LIMIT = 1536
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
COAST_LIMIT = 15
BIN_WRITE_FIRST = 52
WORD_SLOTS = 32


class UsageError(Exception):
    """The outcome would depend on timing that the model does not keep."""


def confirm_pass_count(lags):
    return 5 if lags == 16 else 6


# Word slot s is written in pass cycle 52 + s and holds position s[2:0] of
# pair s[4:3]. The lag's bit 3 is lane bit 1, bits 2:1 the pair and bit 0
# lane bit 0, and a lane's last word sits at its odd position.
def slot_lag(slot):
    return (slot >> 2 & 1) << 3 | (slot >> 3 & 3) << 1 | (slot >> 1 & 1)


def confirm_last_write(row_offset, lags):
    """Pass cycle of a confirmation pass's last bin write, 83 for a pass that writes no row."""
    written = [slot for slot in range(1, WORD_SLOTS, 2)
               if slot_lag(slot) < lags and 0 <= row_offset + slot_lag(slot) < BIN_ROWS]
    return BIN_WRITE_FIRST + max(written, default=WORD_SLOTS - 1)


def record_words(kind, search_last=False):
    if kind == SEARCH:
        return 2 + (9 if search_last else 0)
    if kind == CONFIRM:
        return 2
    return 5 + 4


def bank_location(beam, word):
    return word % 4, (beam << 6) | (word >> 2)


def replica_address(slot, word):
    return (slot << 5) | word


def bin_address(row, half):
    return (row << 1) | half


def next_window_start(delay):
    integer = (delay >> 12) & 0xFFFFF
    return integer - PROMPT_SAMPLE if integer >= PROMPT_SAMPLE else 0


@dataclass
class TrackerState:
    delay: int = 0
    rate: int = 0
    freq: int = 0
    phase: int = 0


def discriminators(early, prompt, late):
    """e_c and e_d from (real, imag) bin values."""
    prompt_i, prompt_q = prompt
    e_c = prompt_q if prompt_i >= 0 else -prompt_q
    e_d = int(dp.magnitude(*late)) - int(dp.magnitude(*early))
    dp.check_width(e_c, 16, "e_c")
    dp.check_width(e_d, 16, "e_d")
    return int(e_c), e_d


def tracker_step(state, e_c, e_d, kp, kf, kd):
    for gain in (kp, kf, kd):
        if not 0 <= gain <= 0xFFFF:
            raise ValueError("gains are 16-bit unsigned")
    for product in (e_c * kf, e_c * kp, e_d * kd):
        dp.check_width(product, 32, "tracker product")
    freq = (state.freq + e_c * kf) & MASK32
    phase = (state.phase + freq + e_c * kp) & MASK32
    delay = (state.delay + state.rate + e_d * kd) & MASK32
    return TrackerState(delay=delay, rate=state.rate, freq=freq, phase=phase)


@dataclass
class PassDescriptor:
    kind: int
    beam: int
    slot: int
    lag_base: int
    cell: int = 0
    fresh: bool = False
    row_offset: int = 0
    replica_index: int = 0
    search_last: bool = False


@dataclass
class BeamWindow:
    state: int = EMPTY
    start: int = 0
    word_index: int = 0
    previous: int = 0


@dataclass
class CellSetup:
    enable: bool = False
    beam: int = 0
    slot: int = 0
    reference: int = 0
    follow: bool = False
    fresh: bool = False
    out_of_window: bool = False
    register: int = 0


@dataclass
class SearchRequest:
    beam: int
    first_slot: int
    replicas: int
    passes: int
    state: str = "waiting"


class Correlator:
    def __init__(self, lags=16):
        if lags not in (12, 16):
            raise ValueError("LAGS must be 16 or 12")
        self.lags = lags
        self.banks = [[0] * 256 for _ in range(4)]
        self.replica_store = [0] * 256
        self.bin_memory = [[0] * 128 for _ in range(CELLS)]
        self.records = []
        self.pass_order = []
        self.in_reset = False
        self.reset()

    # core reset: memories keep their contents
    def reset(self):
        self.windows = [BeamWindow() for _ in range(BEAMS)]
        self.tracker = [TrackerState() for _ in range(BEAMS)]
        self.track_enable = 0
        self.search_setup = 0
        self.gain_p = 0
        self.gain_f = 0
        self.gain_d = 0
        self.beam_slot = [3 + beam for beam in range(BEAMS)]
        self.spare_slot = 7
        self.replica_addr = 0
        self.pending_word = None
        self.commit_beam = None
        self.cells = [CellSetup() for _ in range(CELLS)]
        self.search = None
        self.peak_list = []
        self.track_queue = deque()
        self.confirm_queue = deque()
        self.search_queue = deque()
        self.skip_flags = [False] * BEAMS
        self.skipped_bursts = []
        self.measure_expected = [False] * BEAMS
        self.coasts_owed = [0] * BEAMS
        self.reading_beam = None
        self._window_cache = {}

    # a core reset held over ring accesses, which the ring node answers with ERROR
    def hold_reset(self):
        self.reset()
        self.in_reset = True

    def release_reset(self):
        self.in_reset = False

    # register ring
    def write(self, address, data):
        data &= MASK32
        if self.in_reset:
            return ERROR
        if address in (ID, STATUS, CYCLE, SPARE_SLOT) or BEAM_SLOT <= address < BEAM_SLOT + BEAMS:
            return BAD
        if address == TRACK_ENABLE:
            self.track_enable = data & 0xF
        elif address == SEARCH_SETUP:
            self.search_setup = data & 0x7FFF
        elif address == SEARCH_START:
            return self._search_start()
        elif address == CARRIER_GAIN_P:
            self.gain_p = data & 0xFFFF
        elif address == CARRIER_GAIN_F:
            self.gain_f = data & 0xFFFF
        elif address == DELAY_GAIN:
            self.gain_d = data & 0xFFFF
        elif BEAM_DELAY <= address < BEAM_DELAY + BEAMS:
            self.tracker[address - BEAM_DELAY].delay = data
        elif BEAM_RATE <= address < BEAM_RATE + BEAMS:
            self.tracker[address - BEAM_RATE].rate = data
        elif BEAM_FREQ <= address < BEAM_FREQ + BEAMS:
            self.tracker[address - BEAM_FREQ].freq = data
        elif BEAM_PHASE <= address < BEAM_PHASE + BEAMS:
            self.tracker[address - BEAM_PHASE].phase = data
        elif address == REPLICA_ADDR:
            self.replica_addr = data & 0xFF
        elif address == REPLICA_DATA:
            return self._replica_data(data)
        elif address == REPLICA_COMMIT:
            return self._replica_commit(data & 0x3)
        elif CELL_SETUP <= address < CELL_SETUP + CELLS:
            cell = self.cells[address - CELL_SETUP]
            cell.register = data & 0xFFFFF07F
            cell.enable = bool(data & 1)
            cell.beam = (data >> 1) & 0x3
            cell.slot = (data >> 3) & 0x7
            cell.follow = bool(data & 0x40)
            cell.reference = (data >> 12) & 0xFFFFF
            cell.fresh = True
        else:
            return BAD
        return OK

    def read(self, address):
        if self.in_reset:
            return ERROR, 0
        if address == ID:
            return OK, 0xC0AA0000 + self.lags
        if address == STATUS:
            return OK, self.status()
        if address == TRACK_ENABLE:
            return OK, self.track_enable
        if address == SEARCH_SETUP:
            return OK, self.search_setup
        if address in (SEARCH_START, REPLICA_DATA, REPLICA_COMMIT):
            return OK, 0
        if address == CARRIER_GAIN_P:
            return OK, self.gain_p
        if address == CARRIER_GAIN_F:
            return OK, self.gain_f
        if address == DELAY_GAIN:
            return OK, self.gain_d
        if BEAM_DELAY <= address < BEAM_DELAY + BEAMS:
            return OK, self.tracker[address - BEAM_DELAY].delay
        if BEAM_RATE <= address < BEAM_RATE + BEAMS:
            return OK, self.tracker[address - BEAM_RATE].rate
        if BEAM_FREQ <= address < BEAM_FREQ + BEAMS:
            return OK, self.tracker[address - BEAM_FREQ].freq
        if BEAM_PHASE <= address < BEAM_PHASE + BEAMS:
            return OK, self.tracker[address - BEAM_PHASE].phase
        if BEAM_SLOT <= address < BEAM_SLOT + BEAMS:
            return OK, self.beam_slot[address - BEAM_SLOT]
        if address == SPARE_SLOT:
            return OK, self.spare_slot
        if address == REPLICA_ADDR:
            return OK, self.replica_addr
        if CELL_SETUP <= address < CELL_SETUP + CELLS:
            return OK, self.cells[address - CELL_SETUP].register
        if address == CYCLE:
            raise UsageError("the cycle counter is left to the testbench")
        return BAD, 0

    def status(self):
        value = 0
        for beam in range(BEAMS):
            if self.windows[beam].state == COMPLETE:
                value |= 1 << beam
            if self.locked(beam):
                value |= 1 << (4 + beam)
        if self.search is not None and self.search.state == "queued":
            value |= STATUS_SEARCH_ACTIVE
        if self.search is not None and self.search.state == "waiting":
            value |= STATUS_SEARCH_WAITING
        if self.pending_word is not None:
            value |= STATUS_REPLICA_PENDING
        if self.commit_beam is not None:
            value |= STATUS_COMMIT_WAITING
        for index, cell in enumerate(self.cells):
            if cell.out_of_window:
                value |= 1 << (12 + index)
        return value

    def _search_start(self):
        setup = self.search_setup
        # R = 0 acts as R = 1 and P = 0 as P = 1
        request = SearchRequest(beam=setup & 0x3, first_slot=(setup >> 2) & 0x7,
                                replicas=max(1, (setup >> 5) & 0x3),
                                passes=max(1, (setup >> 7) & 0xFF))

        # a setup past the lag range or the last slot is refused, ahead of BUSY
        if request.passes * self.lags > SEARCH_LAG_LIMIT or request.first_slot + request.replicas > SLOTS:
            return BAD
        if self.search is not None:
            return BUSY
        self.search = request
        self.peak_list = []
        if self.windows[request.beam].state == COMPLETE:
            self._queue_search()
        return OK

    def _queue_search(self):
        request = self.search
        request.state = "queued"
        for replica in range(request.replicas):
            for index in range(request.passes):
                self.search_queue.append(PassDescriptor(
                    kind=SEARCH, beam=request.beam, slot=request.first_slot + replica,
                    lag_base=index * self.lags, replica_index=replica,
                    search_last=(replica == request.replicas - 1
                                 and index == request.passes - 1)))

    def _replica_data(self, data):
        if self.pending_word is not None:
            return BUSY
        slot = self.replica_addr >> 5
        word = self.replica_addr & 0x1F
        if slot in self.slots_in_use():
            raise UsageError(f"replica slot {slot} is loaded while a queued pass uses it")
        if self.has_work():
            self.pending_word = (replica_address(slot, word), data)
        else:
            self.replica_store[replica_address(slot, word)] = data
        self.replica_addr = (slot << 5) | ((word + 1) & 0x1F)
        return OK

    def _replica_commit(self, beam):
        if self.commit_beam is not None:
            return BUSY
        if self.pending_word is None and beam in self.track_queue:
            raise UsageError("commit meets a queued tracking pass of its beam")
        self.commit_beam = beam
        if not self.has_work():
            self._store_idle()
        return OK

    def _swap_slot(self):
        beam = self.commit_beam
        self.beam_slot[beam], self.spare_slot = self.spare_slot, self.beam_slot[beam]
        self.commit_beam = None

    def _store_idle(self):
        if self.pending_word is not None:
            address, data = self.pending_word
            self.replica_store[address] = data
            self.pending_word = None
        if self.commit_beam is not None:
            self._swap_slot()

    # capture
    def push_word(self, beam, data, burst_start=False):
        """One accepted input word. Returns 'skipped', 'complete' or None."""
        window = self.windows[beam]
        if burst_start:
            if self.locked(beam):
                self.skip_flags[beam] = True
                self.skipped_bursts.append(beam)
                if (self.track_enable >> beam) & 1:
                    self._coast(beam)
                return "skipped"
            window.state = FILLING
            window.start = next_window_start(self.tracker[beam].delay)
            window.word_index = 0
            window.previous = 0
        elif window.state != FILLING:
            return None
        else:
            window.word_index += 1

        index = window.word_index
        if 8 * index + 7 > COUNTER_LIMIT:
            return None
        shift = window.start % 8
        if shift == 0:
            target = index - window.start // 8
            word = data
        else:
            target = index - window.start // 8 - 1
            word = ((window.previous >> (8 * shift)) | (data << (64 - 8 * shift))) & MASK64
        window.previous = data
        if 0 <= target < dp.WINDOW_WORDS:
            bank, address = bank_location(beam, target)
            self.banks[bank][address] = word
            self._window_cache.pop(beam, None)
            if target == dp.WINDOW_WORDS - 1:
                window.state = COMPLETE
                self._window_complete(beam)
                return "complete"
        return None

    def window_words(self, beam):
        words = []
        for j in range(dp.WINDOW_WORDS):
            bank, address = bank_location(beam, j)
            words.append(self.banks[bank][address])
        return words

    def window_samples(self, beam):
        if beam not in self._window_cache:
            self._window_cache[beam] = dp.words_to_samples(self.window_words(beam))
        return self._window_cache[beam]

    def _window_complete(self, beam):
        if (self.track_enable >> beam) & 1:
            self.track_queue.append(beam)
            self.measure_expected[beam] = True
        for index, cell in enumerate(self.cells):
            if cell.enable and cell.beam == beam:
                self._queue_cell(index, cell, self.windows[beam].start)
        if self.search is not None and self.search.state == "waiting" and self.search.beam == beam:
            self._queue_search()

    def _queue_cell(self, index, cell, window_start):
        # in follow mode D is taken from the window start, so rows move with the tracker
        offset = cell.reference if cell.follow else cell.reference - window_start
        base = offset & ~7
        if offset < 0 or base > CELL_LAG_LIMIT:
            cell.out_of_window = True
            return
        cell.out_of_window = False
        for number in range(confirm_pass_count(self.lags)):
            self.confirm_queue.append(PassDescriptor(
                kind=CONFIRM, beam=cell.beam, slot=cell.slot,
                lag_base=base + self.lags * number, cell=index, fresh=cell.fresh,
                row_offset=self.lags * number - (offset & 7)))
        cell.fresh = False

    # scheduler
    def has_work(self):
        return bool(self.track_queue or self.confirm_queue or self.search_queue)

    def locked(self, beam):
        return (beam == self.reading_beam
                or beam in self.track_queue
                or any(desc.beam == beam for desc in self.confirm_queue)
                or any(desc.beam == beam for desc in self.search_queue))

    def slots_in_use(self):
        slots = {self.beam_slot[beam] for beam in self.track_queue}
        slots |= {desc.slot for desc in self.confirm_queue}
        slots |= {desc.slot for desc in self.search_queue}
        return slots

    def queued_passes(self):
        return len(self.track_queue) + len(self.confirm_queue) + len(self.search_queue)

    def run(self, passes=None):
        """Start queued passes in scheduler order; each runs to its records.

        When passes stops the run early, the last pass counts as still reading
        its window, so its beam stays locked until the next call.
        """
        started = 0
        self.reading_beam = None
        while self.has_work() and (passes is None or started < passes):
            if self.commit_beam is not None and self.pending_word is None:
                self._swap_slot()
            desc = self._next_pass()
            self.execute(desc)
            started += 1
            if passes is not None and started == passes:
                self.reading_beam = desc.beam
        if not self.has_work():
            self._store_idle()
        return started

    # Every pass queued before a call of run() counts as waiting at its first
    # choice, so a tracking pass that the block starts before another window
    # completes needs a run(passes=1) of its own.
    def _next_pass(self):
        if self.track_queue:
            beam = min(self.track_queue)
            self.track_queue.remove(beam)
            return PassDescriptor(kind=TRACK, beam=beam, slot=self.beam_slot[beam],
                                  lag_base=TRACK_LAG_BASE)
        if self.confirm_queue:
            return self.confirm_queue.popleft()
        return self.search_queue.popleft()

    def replica(self, slot):
        return dp.replica_chips(self.replica_store[replica_address(slot, 0):
                                                   replica_address(slot, 0) + dp.REPLICA_WORDS])

    def pass_bins(self, desc):
        window_i, window_q = self.window_samples(desc.beam)
        chip_i, chip_q = self.replica(desc.slot)
        return dp.pass_bins(window_i, window_q, chip_i, chip_q, desc.lag_base, self.lags)

    def execute(self, desc):
        self.pass_order.append((desc.kind, desc.beam, desc.cell))
        real, imag, mags = self.pass_bins(desc)
        if desc.kind == SEARCH:
            self._search_result(desc, mags)
        elif desc.kind == CONFIRM:
            self._confirm_result(desc, mags)
        else:
            self._track_result(desc, real, imag)

    # detector
    def _emit(self, kind, beam, payload, slot=0, cell=0, lag_base=0):
        skipped = self.skip_flags[beam]
        self.skip_flags[beam] = False
        head = rec.header(kind, len(payload), beam, skipped=skipped, slot=slot,
                          cell=cell, lag_base=lag_base)
        self.records.append(rec.Record(kind, beam, cell, [head] + list(payload)))

    def _search_result(self, desc, mags):
        flat = int(np.argmax(mags))
        lag, bin_index = divmod(flat, dp.BINS)
        peak = int(mags[lag, bin_index])
        self._emit(rec.SEARCH_PASS, desc.beam,
                   [rec.search_payload(peak, desc.lag_base + lag, bin_index)],
                   slot=desc.slot, lag_base=desc.lag_base)
        self._peak_insert((peak, desc.lag_base + lag, bin_index, desc.replica_index))
        if desc.search_last:
            entries = [rec.peak_entry(*entry) for entry in self.peak_list]
            entries += [0] * (8 - len(entries))
            self._emit(rec.PEAK_LIST, desc.beam, entries, slot=self.search.first_slot)
            self.search = None

    def _peak_insert(self, entry):
        position = len(self.peak_list)
        for index, listed in enumerate(self.peak_list):
            if listed[0] < entry[0]:
                position = index
                break
        self.peak_list.insert(position, entry)
        del self.peak_list[8:]

    def cell_bins(self, cell):
        """Bins of a cell as an array of shape (64 rows, 8 bins)."""
        memory = self.bin_memory[cell]
        table = np.zeros((BIN_ROWS, dp.BINS), dtype=np.int64)
        for row in range(BIN_ROWS):
            for half in range(2):
                word = memory[bin_address(row, half)]
                for i in range(4):
                    table[row, 4 * half + i] = (word >> (16 * i)) & 0xFFFF
        return table

    def _confirm_result(self, desc, mags):
        memory = self.bin_memory[desc.cell]
        best = None
        for lag in range(self.lags):
            row = desc.row_offset + lag
            if not 0 <= row < BIN_ROWS:
                continue
            for half in range(2):
                address = bin_address(row, half)
                word = memory[address]
                for i in range(4):
                    bin_index = 4 * half + i
                    old = (word >> (16 * i)) & 0xFFFF
                    mag = int(mags[lag, bin_index])
                    new = mag if desc.fresh else min(BIN_LIMIT, old + mag)
                    word = (word & ~(0xFFFF << (16 * i))) | (new << (16 * i))
                    if best is None or new > best[0]:
                        best = (new, row, bin_index)
                memory[address] = word
        if best is None:
            best = (0, 0, 0)
        last_write = confirm_last_write(desc.row_offset, self.lags)
        self._emit(rec.CONFIRM_PASS, desc.beam, [rec.confirm_payload(*best, last_write_cycle=last_write)],
                   slot=desc.slot, cell=desc.cell, lag_base=desc.lag_base)

    def _track_result(self, desc, real, imag):
        lags = (PROMPT_LAG - 1, PROMPT_LAG, PROMPT_LAG + 1)
        values = [(int(real[lag, 4]), int(imag[lag, 4])) for lag in lags]
        payload = [rec.complex_word(*value) for value in values] + [0]
        self._emit(rec.TRACK_PASS, desc.beam, payload, slot=desc.slot, lag_base=desc.lag_base)
        e_c, e_d = discriminators(*values)
        self._tracker_update(desc.beam, e_c, e_d, record=True)
        self.measure_expected[desc.beam] = False
        for _ in range(self.coasts_owed[desc.beam]):
            self._tracker_update(desc.beam, 0, 0, record=False)
        self.coasts_owed[desc.beam] = 0

    # tracker
    # A coast waits while a measurement of its beam is expected, and the owed
    # coasts follow that measurement in burst order.
    def _coast(self, beam):
        if not self.measure_expected[beam]:
            self._tracker_update(beam, 0, 0, record=False)
            return
        if self.coasts_owed[beam] == COAST_LIMIT:
            raise UsageError(f"beam {beam} would owe more than the coast limit of {COAST_LIMIT} coasts")
        self.coasts_owed[beam] += 1

    def _tracker_update(self, beam, e_c, e_d, record):
        state = tracker_step(self.tracker[beam], e_c, e_d, self.gain_p, self.gain_f, self.gain_d)
        self.tracker[beam] = state
        if record:
            words = rec.update_words(state.freq, state.phase, next_window_start(state.delay),
                                     state.delay, state.rate, e_d, e_c)
            self._emit(rec.TRACKER_UPDATE, beam, words)

    def next_window_start(self, beam):
        return next_window_start(self.tracker[beam].delay)
