from collections import deque

import numpy as np
import pytest

from model import correlator_model as cm
from model import datapath as dp
from model import records as rec


def test_twiddle_rounds_half_up():
    # 181 * 128 / 256 = 90.5 exactly
    assert dp.twiddle_round(128) == 91
    assert dp.twiddle_round(-128) == -90
    assert dp.twiddle_round(384) == 272
    assert dp.twiddle_round(-384) == -271
    assert dp.twiddle_round(1) == 1
    assert dp.twiddle_round(-1) == -1
    assert dp.twiddle_round(0) == 0
    assert dp.twiddle_round(np.array([128, -128])).tolist() == [91, -90]


def test_fft_of_a_ramp_stage_by_stage():
    stages = dp.fft8_stages(np.arange(1, 9), np.zeros(8, dtype=np.int64))

    def pairs(values):
        return [(int(a), int(b)) for a, b in values]

    assert pairs(stages["u"]) == [(6, 0), (8, 0), (10, 0), (12, 0)]
    assert pairs(stages["d"]) == [(-4, 0)] * 4
    assert pairs(stages["v"]) == [(-4, 0), (-3, 3), (0, 4), (3, 3)]
    assert pairs(stages["p"]) == [(16, 0), (20, 0)]
    assert pairs(stages["q"]) == [(-4, 0), (0, 4)]
    assert pairs(stages["p_odd"]) == [(-4, 4), (0, 6)]
    assert pairs(stages["q_odd"]) == [(-4, -4), (0, 6)]
    assert pairs(stages["out"]) == [(36, 0), (-4, 10), (-4, 4), (-4, 2),
                                    (-4, 0), (-4, -2), (-4, -4), (-4, -10)]


def test_fft_bins_are_centred_on_zero_hertz():
    real, imag = dp.doppler_bins(np.full(8, 100), np.zeros(8, dtype=np.int64))
    assert real.tolist() == [0, 0, 0, 0, 800, 0, 0, 0]
    assert imag.tolist() == [0] * 8

    # one bin step per sub-block (+15 kHz) lands in bin 5
    rotation = [(100, 0), (71, 71), (0, 100), (-71, 71),
                (-100, 0), (-71, -71), (0, -100), (71, -71)]
    real, imag = dp.doppler_bins([a for a, _ in rotation], [b for _, b in rotation])
    assert real.tolist() == [0, -2, 0, 0, 0, 802, 0, 0]
    assert imag.tolist() == [0] * 8
    assert [dp.bin_of_output(k) for k in range(8)] == [4, 5, 6, 7, 0, 1, 2, 3]


def test_magnitude_truncates_half_of_min():
    assert int(dp.magnitude(3, -7)) == 8
    assert int(dp.magnitude(-5, -5)) == 7
    assert int(dp.magnitude(0, 0)) == 0
    assert int(dp.magnitude(16383, -16384)) == 24575


def test_sample_and_replica_layout():
    word = dp.pack_samples([1, -1, 7, -8, 0, 0, 0, 0], [-2, 3, 0, 0, 0, 0, 0, -8])
    assert word & 0xFFFF == 0x3FE1
    assert (word >> 16) & 0xFF == 0x07
    assert (word >> 24) & 0xFF == 0x08
    assert word >> 56 == 0x80
    assert dp.unpack_samples(word) == ([1, -1, 7, -8, 0, 0, 0, 0], [-2, 3, 0, 0, 0, 0, 0, -8])

    chip_i = np.ones(512, dtype=np.int64)
    chip_q = np.ones(512, dtype=np.int64)
    chip_i[17] = -1
    chip_q[0] = -1
    chip_q[511] = -1
    words = dp.replica_words(chip_i, chip_q)
    assert words[0] == 1 << 16
    assert words[1] == 1 << 1
    assert words[31] == 1 << 31
    assert all(word == 0 for word in words[2:31])
    assert cm.replica_address(5, 3) == 0xA3


def test_bank_interleave():
    assert cm.bank_location(0, 0) == (0, 0)
    assert cm.bank_location(2, 5) == (1, 0x81)
    assert cm.bank_location(3, 255) == (3, 0xFF)
    assert cm.bin_address(63, 1) == 127


def planted_window(start, chip_i, chip_q, rotate=False):
    window_i = np.zeros(2048, dtype=np.int64)
    window_q = np.zeros(2048, dtype=np.int64)
    if rotate:
        window_i[start:start + 512] = -chip_q
        window_q[start:start + 512] = chip_i
    else:
        window_i[start:start + 512] = chip_i
        window_q[start:start + 512] = chip_q
    return window_i, window_q


def test_small_correlation():
    rng = np.random.default_rng(5)
    chip_i = rng.choice([-1, 1], 512)
    chip_q = rng.choice([-1, 1], 512)

    # x = c at lag 100: every product is |c|^2 = 2
    window_i, window_q = planted_window(100, chip_i, chip_q)
    real, imag = dp.subblock_sums(window_i, window_q, chip_i, chip_q, 96, 16)
    assert real[4].tolist() == [128] * 8
    assert imag[4].tolist() == [0] * 8
    b_real, b_imag, mags = dp.pass_bins(window_i, window_q, chip_i, chip_q, 96, 16)
    assert b_real[4].tolist() == [0, 0, 0, 0, 1024, 0, 0, 0]
    assert mags[4].tolist() == [0, 0, 0, 0, 1024, 0, 0, 0]

    # x = j c: the product takes the conjugate of the chip
    window_i, window_q = planted_window(100, chip_i, chip_q, rotate=True)
    real, imag = dp.subblock_sums(window_i, window_q, chip_i, chip_q, 96, 16)
    assert real[4].tolist() == [0] * 8
    assert imag[4].tolist() == [128] * 8

    # one chip sign flipped in sub-block 2 moves that sum by -2
    window_i, window_q = planted_window(100, chip_i, chip_q)
    window_i[100 + 130] = -window_i[100 + 130]
    real, _ = dp.subblock_sums(window_i, window_q, chip_i, chip_q, 100, 1)
    assert real[0].tolist() == [128, 128, 126, 128, 128, 128, 128, 128]


def test_tracker_step_by_hand():
    state = cm.TrackerState(delay=1600 << 12, rate=3 * 4096 + 100, freq=1000, phase=5)
    e_c, e_d = cm.discriminators(early=(100, 50), prompt=(-300, 40), late=(120, -90))
    assert (e_c, e_d) == (-40, 40)
    assert cm.discriminators((0, 0), (0, 40), (0, 0)) == (40, 0)
    new = cm.tracker_step(state, e_c, e_d, kp=7, kf=3, kd=2)
    assert new.freq == 880
    assert new.phase == 605
    assert new.delay == 6566068
    assert cm.next_window_start(new.delay) == 85
    assert cm.next_window_start(1000 << 12) == 0

    wrapped = cm.tracker_step(cm.TrackerState(freq=0xFFFFFFF0, rate=0xFFFFF000), 8, -3,
                              kp=0, kf=4, kd=1)
    assert wrapped.freq == 0x10
    assert wrapped.phase == 0x10
    assert wrapped.delay == 0xFFFFEFFD

    assert rec.update_words(880, 605, 85, 6566068, 12388, 40, -40) == [
        (880 << 32) | 605, (85 << 32) | 6566068, (12388 << 32) | (40 << 16) | 0xFFD8]


def test_window_realignment():
    model = cm.Correlator()
    assert model.write(cm.BEAM_DELAY + 1, (13 + 1518) << 12) == cm.OK

    def burst_word(index):
        return int.from_bytes(bytes((8 * index + k) & 0xFF for k in range(8)), "little")

    assert model.push_word(1, burst_word(0), burst_start=True) is None
    assert model.windows[1].start == 13
    for index in range(1, 257):
        assert model.push_word(1, burst_word(index)) is None
    assert model.push_word(1, burst_word(257)) == "complete"
    assert model.windows[1].state == cm.COMPLETE

    words = model.window_words(1)
    assert words[0] == 0x14131211100F0E0D
    assert words[255] == 0x0C0B0A0908070605
    assert model.banks[3][0x7F] == words[255]
    assert model.banks[0][0x40] == words[0]

    # aligned start: window word j is burst word j + W/8
    model.write(cm.BEAM_DELAY + 1, (16 + 1518) << 12)
    model.push_word(1, burst_word(0), burst_start=True)
    for index in range(1, 258):
        model.push_word(1, burst_word(index))
    assert model.window_words(1)[0] == burst_word(2)


def test_confirmation_bins_saturate():
    model = cm.Correlator()
    mags = np.zeros((16, 8), dtype=np.int64)
    mags[5, 2] = 10
    mags[6, 7] = 9
    mags[0, 0] = 500
    model.bin_memory[0][cm.bin_address(3, 0)] = 65530 << 32
    model.bin_memory[0][cm.bin_address(4, 1)] = 65530 << 48

    desc = cm.PassDescriptor(kind=cm.CONFIRM, beam=0, slot=0, lag_base=8, cell=0,
                             fresh=False, row_offset=-2)
    model._confirm_result(desc, mags)
    table = model.cell_bins(0)
    assert table[3, 2] == 65535
    assert table[4, 7] == 65535
    assert table[0].sum() == 0
    # lags 0 and 1 fall on rows -2 and -1 and are dropped; ties go to the smaller row
    payload = model.records[-1].words[1]
    assert payload & 0xFFFF == 65535
    assert (payload >> 16) & 0x3F == 3
    assert (payload >> 27) & 0x7 == 2

    fresh = cm.PassDescriptor(kind=cm.CONFIRM, beam=0, slot=0, lag_base=8, cell=0,
                              fresh=True, row_offset=-2)
    model._confirm_result(fresh, mags)
    assert model.cell_bins(0)[3, 2] == 10


def test_search_ties_and_peak_list_order():
    model = cm.Correlator()
    model.search = cm.SearchRequest(beam=2, first_slot=0, replicas=1, passes=2, state="queued")
    mags = np.zeros((16, 8), dtype=np.int64)
    mags[3, 5] = 40
    mags[3, 2] = 40
    mags[7, 0] = 40
    model._search_result(cm.PassDescriptor(kind=cm.SEARCH, beam=2, slot=0, lag_base=32), mags)
    payload = model.records[-1].words[1]
    assert payload & 0xFFFF == 40
    assert (payload >> 16) & 0x7FF == 35
    assert (payload >> 27) & 0x7 == 2

    mags[3, 2] = 50
    model._search_result(cm.PassDescriptor(kind=cm.SEARCH, beam=2, slot=0, lag_base=48,
                                           search_last=True), mags)
    peaks = model.records[-1]
    assert peaks.kind == rec.PEAK_LIST
    assert [word & 0xFFFF for word in peaks.words[1:3]] == [50, 40]
    assert peaks.words[3:] == [0] * 6

    model.peak_list = [(30, 1, 0, 0), (20, 2, 0, 0)]
    model._peak_insert((30, 9, 1, 1))
    model._peak_insert((25, 10, 1, 1))
    assert [entry[1] for entry in model.peak_list] == [1, 9, 10, 2]


def test_header_layout():
    word = rec.header(rec.CONFIRM_PASS, 1, beam=3, skipped=True, slot=5, cell=1,
                      lag_base=1512, cycle=0x1234)
    assert word == (2 << 60) | (1 << 56) | (3 << 54) | (1 << 53) | (5 << 50) | (1 << 49) \
        | (1512 << 38) | 0x1234
    assert rec.parse_header(word)["lag_base"] == 1512


def tracked_window(model, beam=0):
    model.push_word(beam, 0, burst_start=True)
    for _ in range(265):
        assert model.push_word(beam, 0) is None
    assert model.push_word(beam, 0) == "complete"


def coasted(state, model, count=1):
    for _ in range(count):
        state = cm.tracker_step(state, 0, 0, model.gain_p, model.gain_f, model.gain_d)
    return state


def test_skipped_burst_coasts_and_is_reported():
    model = cm.Correlator()
    model.write(cm.TRACK_ENABLE, 1)
    model.write(cm.BEAM_DELAY, 1600 << 12)
    model.write(cm.BEAM_RATE, 5 << 12)
    model.write(cm.BEAM_FREQ, 7)
    tracked_window(model)
    assert model.locked(0)

    # the coast waits for the expected measurement
    assert model.push_word(0, 0, burst_start=True) == "skipped"
    assert model.tracker[0].delay == (1600 << 12)
    model.run()
    assert model.tracker[0].delay == (1610 << 12)
    assert model.tracker[0].phase == 14
    assert [record.kind for record in model.records] == [rec.TRACK_PASS, rec.TRACKER_UPDATE]
    assert [record.header["skipped"] for record in model.records] == [1, 0]


def test_owed_coasts_follow_the_measurement():
    model = cm.Correlator()
    model.write(cm.TRACK_ENABLE, 1)
    model.write(cm.CARRIER_GAIN_P, 0x120)
    model.write(cm.CARRIER_GAIN_F, 0x11)
    model.write(cm.DELAY_GAIN, 0x40)
    model.write(cm.BEAM_DELAY, 1600 << 12)
    model.write(cm.BEAM_RATE, 0x1234)
    model.write(cm.BEAM_FREQ, 0x10000)
    rng = np.random.default_rng(3)
    model.push_word(0, 0, burst_start=True)
    for _ in range(265):
        model.push_word(0, int(rng.integers(0, 1 << 63)))
    assert model.push_word(0, int(rng.integers(0, 1 << 63))) == "complete"
    before = cm.TrackerState(**vars(model.tracker[0]))
    for _ in range(2):
        assert model.push_word(0, 0, burst_start=True) == "skipped"
    assert model.tracker[0] == before
    assert model.coasts_owed[0] == 2

    model.run()
    update = model.records[-1].words
    e_c = update[3] & 0xFFFF
    e_d = (update[3] >> 16) & 0xFFFF
    e_c -= (e_c & 0x8000) << 1
    e_d -= (e_d & 0x8000) << 1
    assert e_c != 0
    measured = cm.tracker_step(before, e_c, e_d, model.gain_p, model.gain_f, model.gain_d)
    assert update[1] == (measured.freq << 32) | measured.phase
    assert model.tracker[0] == coasted(measured, model, 2)
    assert model.coasts_owed[0] == 0

    # coasting first gives another phase
    early = cm.tracker_step(coasted(before, model, 2), e_c, e_d, model.gain_p, model.gain_f, model.gain_d)
    assert early.phase != model.tracker[0].phase


def test_coast_limit():
    model = cm.Correlator()
    model.write(cm.TRACK_ENABLE, 1)
    model.write(cm.BEAM_DELAY, 1600 << 12)
    model.write(cm.BEAM_RATE, 1 << 12)
    tracked_window(model)
    for _ in range(cm.COAST_LIMIT):
        assert model.push_word(0, 0, burst_start=True) == "skipped"
    with pytest.raises(cm.UsageError, match="coast limit"):
        model.push_word(0, 0, burst_start=True)


def test_untracked_window_then_tracking_enabled():
    model = cm.Correlator()
    model.write(cm.BEAM_DELAY, 1600 << 12)
    model.write(cm.BEAM_RATE, 3 << 12)
    model.write(cm.BEAM_FREQ, 11)
    tracked_window(model)
    assert not model.locked(0)
    model.write(cm.SEARCH_SETUP, 0 | (1 << 5) | (4 << 7))
    assert model.write(cm.SEARCH_START, 1) == cm.OK
    model.write(cm.TRACK_ENABLE, 1)

    # no measurement is expected, so the coast runs at once
    assert model.push_word(0, 0, burst_start=True) == "skipped"
    assert model.tracker[0].delay == (1603 << 12)
    assert model.tracker[0].phase == 11
    model.run()
    assert rec.TRACKER_UPDATE not in [record.kind for record in model.records]


def test_tracking_cleared_with_coasts_owed():
    model = cm.Correlator()
    model.write(cm.TRACK_ENABLE, 1)
    model.write(cm.BEAM_DELAY, 1600 << 12)
    model.write(cm.BEAM_RATE, 2 << 12)
    model.write(cm.BEAM_FREQ, 5)
    tracked_window(model)
    for _ in range(2):
        model.push_word(0, 0, burst_start=True)
    model.write(cm.TRACK_ENABLE, 0)

    # a skip with the bit clear owes nothing, and the queued pass still runs
    assert model.push_word(0, 0, burst_start=True) == "skipped"
    assert model.coasts_owed[0] == 2
    model.run()
    assert [record.kind for record in model.records] == [rec.TRACK_PASS, rec.TRACKER_UPDATE]
    assert model.tracker[0].delay == (1606 << 12)
    assert model.tracker[0].phase == 15


def test_cell_window_limits():
    model = cm.Correlator()
    model.write(cm.BEAM_DELAY, (100 + 1518) << 12)
    model.write(cm.CELL_SETUP, 1 | (0 << 1) | (2 << 3) | ((100 + 1443) << 12))
    model.write(cm.CELL_SETUP + 1, 1 | (0 << 1) | (2 << 3) | ((100 + 1448) << 12))
    model.push_word(0, 0, burst_start=True)
    for _ in range(268):
        model.push_word(0, 0)
    assert model.status() & (3 << 12) == 2 << 12
    bases = [desc.lag_base for desc in model.confirm_queue]
    offsets = [desc.row_offset for desc in model.confirm_queue]
    assert bases == [1440, 1456, 1472, 1488, 1504]
    assert offsets == [-3, 13, 29, 45, 61]


def fill_window(model, beam):
    model.push_word(beam, 0, burst_start=True)
    for _ in range(300):
        if model.push_word(beam, 0) == "complete":
            return
    raise AssertionError("window did not complete")


def queued_cell(model, cell):
    passes = [desc for desc in model.confirm_queue if desc.cell == cell]
    return [desc.lag_base for desc in passes], [desc.row_offset for desc in passes]


def test_cell_rows_fixed_in_burst_time():
    model = cm.Correlator()
    model.write(cm.BEAM_DELAY, (100 + 1518) << 12)
    model.write(cm.CELL_SETUP, 1 | (2 << 3) | ((100 + 203) << 12))
    assert model.read(cm.CELL_SETUP)[1] & 0x40 == 0
    fill_window(model, 0)
    assert queued_cell(model, 0) == ([200, 216, 232, 248, 264], [-3, 13, 29, 45, 61])

    # the window moves 30 samples later, so d drops by 30
    model.run()
    model.write(cm.BEAM_DELAY, (130 + 1518) << 12)
    fill_window(model, 0)
    assert queued_cell(model, 0) == ([168, 184, 200, 216, 232], [-5, 11, 27, 43, 59])

    model.run()
    model.write(cm.BEAM_DELAY, (310 + 1518) << 12)
    fill_window(model, 0)
    assert model.confirm_queue == deque()
    assert model.status() & (1 << 12)


def test_cell_rows_follow_the_window():
    model = cm.Correlator()
    model.write(cm.BEAM_DELAY, (100 + 1518) << 12)
    model.write(cm.CELL_SETUP + 1, 1 | 0x40 | (2 << 3) | (203 << 12))
    assert model.read(cm.CELL_SETUP + 1)[1] == 0x40 | 1 | (2 << 3) | (203 << 12)
    fill_window(model, 0)
    assert queued_cell(model, 1) == ([200, 216, 232, 248, 264], [-3, 13, 29, 45, 61])

    model.run()
    model.write(cm.BEAM_DELAY, (130 + 1518) << 12)
    fill_window(model, 0)
    assert queued_cell(model, 1) == ([200, 216, 232, 248, 264], [-3, 13, 29, 45, 61])
    assert not model.status() & (1 << 13)

    # the range rule applies to D itself
    model.run()
    model.write(cm.CELL_SETUP + 1, 1 | 0x40 | (1447 << 12))
    fill_window(model, 0)
    assert queued_cell(model, 1)[0][0] == 1440
    model.run()
    model.write(cm.CELL_SETUP + 1, 1 | 0x40 | (1448 << 12))
    fill_window(model, 0)
    assert model.confirm_queue == deque()
    assert model.status() & (1 << 13)


def cell_last_writes(lags, references):
    model = cm.Correlator(lags)
    for cell, reference in enumerate(references):
        model.write(cm.CELL_SETUP + cell, 1 | 0x40 | (reference << 12))
    fill_window(model, 0)
    model.run()
    return [[record.words[1] >> 32 for record in model.records if record.cell == cell]
            for cell in range(len(references))]


def test_confirmation_pass_last_write():
    # odd slots in write order, each the last word of a lag
    assert [cm.slot_lag(slot) for slot in range(1, 32, 2)] == [0, 1, 8, 9, 2, 3, 10, 11, 4, 5, 12, 13, 6, 7, 14, 15]
    assert cm.confirm_last_write(0, 16) == 83
    assert cm.confirm_last_write(0, 12) == 79
    assert cm.confirm_last_write(-15, 16) == 83
    assert cm.confirm_last_write(63, 16) == 53
    assert cm.confirm_last_write(57, 16) == 77
    assert cm.confirm_last_write(59, 12) == 69

    # D = 401 leaves only lag 0 of the fifth pass on a row (row 63), and D = 807
    # puts lags 0 to 6 of the first pass below row 0
    assert cell_last_writes(16, [401, 807]) == [[83, 83, 83, 83, 53], [83, 83, 83, 83, 77]]
    assert cell_last_writes(12, [401, 807]) == [[79, 79, 79, 79, 79, 69], [79] * 6]

    # with d & 7 = 0 the fifth pass writes no row and ends with the last slot
    assert cm.confirm_last_write(64, 16) == 83
    model = cm.Correlator()
    model.write(cm.CELL_SETUP, 1 | 0x40 | (400 << 12))
    fill_window(model, 0)
    model.run()
    assert model.records[-1].words[1] == 83 << 32


def test_lags_parameter():
    with pytest.raises(ValueError):
        cm.Correlator(lags=14)
    assert cm.Correlator(lags=12).read(cm.ID) == (cm.OK, 0xC0AA000C)
    assert cm.confirm_pass_count(12) == 6
    assert cm.record_words(cm.SEARCH, search_last=True) == 11
    assert cm.record_words(cm.TRACK) == 9


def test_search_setup_refused():
    def setup(beam, first_slot, replicas, passes):
        return beam | (first_slot << 2) | (replicas << 5) | (passes << 7)

    for lags, last in ((16, 96), (12, 128)):
        model = cm.Correlator(lags)
        for refused in (setup(0, 0, 1, last + 1), setup(1, 0, 3, 255), setup(0, 7, 2, 1),
                        setup(0, 6, 3, 1), setup(0, 5, 3, last + 1)):
            model.write(cm.SEARCH_SETUP, refused)
            assert model.write(cm.SEARCH_START, 1) == cm.BAD
            assert model.read(cm.SEARCH_SETUP) == (cm.OK, refused)
            assert model.read(cm.STATUS) == (cm.OK, 0)
            assert model.search is None
        for accepted in (setup(2, 0, 3, last), setup(0, 7, 0, 0), setup(0, 7, 1, 1),
                         setup(0, 6, 2, 1), setup(0, 5, 3, 1)):
            model.write(cm.SEARCH_SETUP, accepted)
            assert model.write(cm.SEARCH_START, 1) == cm.OK
            assert model.read(cm.STATUS)[1] == cm.STATUS_SEARCH_WAITING
            model.search = None

    # BAD ahead of BUSY, ERROR ahead of both
    model = cm.Correlator()
    model.write(cm.SEARCH_SETUP, setup(0, 0, 1, 4))
    assert model.write(cm.SEARCH_START, 1) == cm.OK
    assert model.write(cm.SEARCH_START, 1) == cm.BUSY
    model.write(cm.SEARCH_SETUP, setup(0, 0, 1, 97))
    assert model.write(cm.SEARCH_START, 1) == cm.BAD
    assert model.search.passes == 4
    model.hold_reset()
    assert model.write(cm.SEARCH_START, 1) == cm.ERROR
    assert model.read(cm.SEARCH_SETUP) == (cm.ERROR, 0)
    model.release_reset()
    assert model.read(cm.SEARCH_SETUP) == (cm.OK, 0)
    assert model.write(cm.SEARCH_START, 1) == cm.OK
    assert model.search.passes == 1
