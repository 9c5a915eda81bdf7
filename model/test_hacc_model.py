import pytest

import hacc_model as hacc

MERGE = hacc.Config(clear=0, decay=3, occ_mass=64, window=320)


def history(bins, **fields):
    values = dict(base=320) | fields
    return hacc.History(tuple(bins), **values)


def spike(index, value):
    bins = [0] * hacc.BINS
    bins[index] = value
    return bins


@pytest.mark.parametrize("width", [8, 9, 10])
def test_word_round_trip(width):
    stored = history(range(hacc.BINS), peak_bin=31, peak_count=(1 << width) - 1, confidence=200, frames=255)
    assert hacc.unpack_word(hacc.pack_word(stored, width), width) == stored
    assert hacc.pack_word(stored, width) >> 368 == 0


def test_shift_fills_zero():
    bins = tuple(range(1, 33))
    assert hacc.shifted(bins, 2)[:3] == (0, 0, 1)
    assert hacc.shifted(bins, -31) == (32,) + (0,) * 31
    assert hacc.shifted(bins, -32) == (0,) * 32


def test_decay_off_and_on():
    stored = history(spike(5, 600))
    written, _ = hacc.merge_pixel(stored, spike(5, 20), 0, hacc.Config(decay=0, window=320), 0)
    assert written.bins[5] == 620
    written, _ = hacc.merge_pixel(stored, spike(5, 20), 0, MERGE, 5)
    assert written.bins[5] == 600 - ((600 + 5) >> 3) + 20


def test_unfed_fades_and_weak_settles():
    value = 1023
    for burst in range(200):
        value = hacc.decayed(value, 3, burst & 0x7F)
    assert value == 0
    value = 0
    for burst in range(100):
        value = hacc.decayed(value, 3, burst & 0x7F) + 1
    assert 6 <= value <= 9


@pytest.mark.parametrize("width", [8, 9, 10])
def test_saturation(width):
    top = (1 << width) - 1
    stored = history(spike(7, top - 3))
    written, record = hacc.merge_pixel(stored, spike(7, 200), 0, hacc.Config(decay=0, window=320), 0, width=width)
    assert written.bins[7] == top
    assert record & 1 == 1
    assert (record >> 6) & 0x3FF == top


def test_echo_position_ties_take_lowest():
    assert hacc.echo_position([0] * 32) == (0, 0)
    assert hacc.echo_position(spike(5, 10)) == (1, 10)
    assert hacc.echo_position(spike(31, 4)) == (14, 4)


def test_occlusion_and_window_take_reset_path():
    stored = history(spike(4, 300), peak_bin=4, confidence=9)
    written, record = hacc.merge_pixel(stored, spike(20, 64), 0, MERGE, 0)
    assert record >> 1 & 1 and written.bins == tuple(spike(20, 64)) and written.confidence == 0
    written, record = hacc.merge_pixel(stored, spike(20, 63), 0, MERGE, 0)
    assert not record >> 1 & 1 and written.peak_bin == 4 and written.confidence == 10
    _, record = hacc.merge_pixel(stored, spike(4, 5), 0, hacc.Config(window=321), 0)
    assert record >> 1 & 1 and record >> 16 == 321 + 4


def test_confidence_follows_shift():
    stored = history(spike(10, 100), peak_bin=10, peak_count=100, confidence=3, frames=4)
    written, record = hacc.merge_pixel(stored, spike(13, 40), 2, MERGE, 0)
    assert written.peak_bin == 12 and written.confidence == 4 and written.frames == 5
    assert record == (320 + 12) << 16 | written.peak_count << 6 | 4 << 2
    written, _ = hacc.merge_pixel(stored, spike(9, 90), 2, MERGE, 0)
    assert written.confidence == 0


def test_undefined_history_needs_clear():
    with pytest.raises(hacc.UndefinedHistory):
        hacc.merge_pixel(None, spike(0, 1), 0, MERGE, 0)
    _, record = hacc.merge_pixel(None, spike(0, 1), 0, MERGE, 0, dropped=True)
    assert record >> 1 & 1


def test_table_encoding():
    shifts = [(block % 64) - 32 for block in range(64)]
    beats = hacc.table_beats(shifts, 9)
    assert [hacc.decode_beat(beat)[:2] for beat in beats] == [(index, 9) for index in range(8)]
    assert sum((hacc.decode_beat(beat)[2] for beat in beats), []) == shifts


def test_shadow_and_activation():
    top = hacc.Top()
    for beat in hacc.table_beats([1] * 64, 3)[:5]:
        top.shift_beat(beat)
    top.shift_beat(hacc.table_beats([2] * 64, 4)[7])
    assert top.shadow.mask == 0x80 and top.shadow.frame == 4
    for beat in hacc.table_beats([2] * 64, 4):
        top.shift_beat(beat)
    assert not top.activate(3) and top.noshift and top.shadow.complete
    assert top.activate(4) and top.active == [2] * 64 and top.shadow.mask == 0
    for beat in hacc.table_beats([5] * 64, 2):
        top.shift_beat(beat)
    assert not top.activate(5) and top.shadow.mask == 0 and top.active == [0] * 64


def test_burst_counter_dither():
    top = hacc.Top()
    assert [top.start(MERGE)[1] for _ in range(130)][-3:] == [127, 0, 1]


def test_depth_stream_and_dropped_read():
    top = hacc.Top(width=9)
    beats = [hacc.make_beat([spike(group % 32, 100)] * 8) for group in range(hacc.GROUPS)]
    stream = hacc.depth_stream(top, [(hacc.Config(clear=1, window=7), beats, ()),
                                     (hacc.Config(window=7), beats, (5,))])
    assert [first for _, first in stream].count(True) == 2 and stream[512][1]
    word, _ = stream[512 + 5]
    assert word & 0x2 and not stream[512 + 6][0] & 0x2 and top.cadence
    assert stream[512 + 6][0] & 0xFFFFFFFF == (7 + 6) << 16 | (100 - (101 >> 3) + 100) << 6 | 1 << 2


def confidence_of(record):
    return record >> 2 & 0xF


def run_bursts(stored, fresh, shift, config, bursts, first_burst=0):
    """Records and written words of the same fresh counts over several bursts."""
    records, words = [], []
    for burst in range(bursts):
        stored, record = hacc.merge_pixel(stored, fresh(burst), shift, config, (first_burst + burst) & 0x7F)
        records.append(record)
        words.append(stored)
    return records, words


@pytest.mark.parametrize("shift", [0, 1])
def test_empty_pixel_never_gains_confidence(shift):
    stored, record = hacc.merge_pixel(None, [0] * hacc.BINS, 0, hacc.Config(clear=1, window=0), 0)
    assert record == 0x2
    records, words = run_bursts(stored, lambda burst: [0] * hacc.BINS, shift, hacc.Config(window=0), 24, 1)
    assert records == [0] * 24
    assert all(word.confidence == 0 and word.peak_bin == 0 and word.peak_count == 0 for word in words)


@pytest.mark.parametrize("shift", [0, 1])
def test_single_count_at_predicted_bin_gains(shift):
    stored, _ = hacc.merge_pixel(None, spike(5, 1), 0, hacc.Config(clear=1, window=320), 0)
    records, words = run_bursts(stored, lambda burst: spike(5 + shift * (burst + 1), 1), shift, MERGE, 20, 1)
    assert [word.peak_bin for word in words] == [5 + shift * (burst + 1) for burst in range(20)]
    assert [word.confidence for word in words] == list(range(1, 21))
    assert [confidence_of(record) for record in records] == [min(burst + 1, 15) for burst in range(20)]


@pytest.mark.parametrize("shift, last_peak", [(0, 1), (1, 0)])
def test_peak_count_falling_to_zero_drops_confidence(shift, last_peak):
    stored = history(spike(last_peak, 1), peak_bin=last_peak, peak_count=1, confidence=7, frames=8)
    written, record = hacc.merge_pixel(stored, [0] * hacc.BINS, shift, hacc.Config(decay=1, window=320), 1)
    assert written.bins == (0,) * hacc.BINS and written.peak_bin == 0
    assert written.confidence == 0 and record == 320 << 16
    written, _ = hacc.merge_pixel(stored, [0] * hacc.BINS, shift, hacc.Config(decay=1, window=320), 0)
    assert written.peak_count == 1 and written.confidence == 8


def test_stray_count_at_decay_zero_reaches_fifteen():
    stored, record = hacc.merge_pixel(None, spike(9, 1), 0, hacc.Config(clear=1, decay=0, window=320), 0)
    assert record == (320 + 9) << 16 | 1 << 6 | 0x2
    config = hacc.Config(decay=0, window=320)
    records, words = run_bursts(stored, lambda burst: [0] * hacc.BINS, 0, config, 20, 1)
    assert records == [(320 + 9) << 16 | 1 << 6 | min(burst + 1, 15) << 2 for burst in range(20)]
    assert words[-1].confidence == 20 and words[-1].peak_count == 1


def test_departed_target_gains_until_decayed():
    stored = history(spike(20, 40), peak_bin=20, peak_count=40, confidence=2, frames=3)
    _, words = run_bursts(stored, lambda burst: [0] * hacc.BINS, 0, hacc.Config(decay=1, window=320), 10)
    counts = [word.peak_count for word in words]
    last = max(burst for burst, count in enumerate(counts) if count > 0)
    assert last < len(words) - 1
    assert [word.confidence for word in words[:last + 1]] == list(range(3, last + 4))
    assert all(word.confidence == 0 and word.peak_count == 0 for word in words[last + 1:])
