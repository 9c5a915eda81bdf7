import random
from dataclasses import replace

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
    assert not record >> 1 & 1 and written.peak_bin == 4 and written.confidence == 0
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
    """Records and written words over several bursts, fresh giving each burst's counts."""
    records, words = [], []
    for burst in range(bursts):
        stored, record = hacc.merge_pixel(stored, fresh(burst), shift, config, (first_burst + burst) & 0x7F)
        records.append(record)
        words.append(stored)
    return records, words


def cleared(fresh, config=hacc.Config(window=320)):
    stored, record = hacc.merge_pixel(None, fresh, 0, replace(config, clear=1), 0)
    return stored, record


def background(seed):
    draw = random.Random(seed)
    return [draw.randint(0, 2) for _ in range(hacc.BINS)]


def with_echo(counts, center):
    counts = list(counts)
    for offset, value in ((-1, 10), (0, 20), (1, 10)):
        counts[center + offset] += value
    return counts


def test_window_sum_at_the_edges():
    fresh = list(range(1, 33))
    assert hacc.window_sum(fresh, 12) == 12 + 13 + 14
    assert hacc.window_sum(fresh, 0) == 1 + 2
    assert hacc.window_sum(fresh, 31) == 31 + 32


@pytest.mark.parametrize("conf_min", [0, 7])
@pytest.mark.parametrize("shift", [0, 1])
def test_empty_pixel_never_gains_confidence(shift, conf_min):
    config = hacc.Config(window=320, conf_min=conf_min)
    stored, record = cleared([0] * hacc.BINS, config)
    assert record == 0x0140_0002
    records, words = run_bursts(stored, lambda burst: [0] * hacc.BINS, shift, config, 24, 1)
    assert records == [0x0140_0000] * 24
    assert all(word.confidence == 0 and word.peak_bin == 0 and word.peak_count == 0 for word in words)


def test_static_echo_gains_one_a_burst():
    fresh = [0] * hacc.BINS
    fresh[11:14] = [10, 20, 10]
    stored, _ = cleared(fresh)
    records, words = run_bursts(stored, lambda burst: fresh, 0, MERGE, 20, 1)
    assert [word.peak_bin for word in words] == [12] * 20
    assert [word.confidence for word in words] == list(range(1, 21))
    assert [confidence_of(record) for record in records] == [min(burst + 1, 15) for burst in range(20)]


@pytest.mark.parametrize("conf_min, gains", [(0, True), (1, True), (7, False)])
@pytest.mark.parametrize("shift", [0, 1])
def test_one_photon_target(shift, conf_min, gains):
    config = replace(MERGE, conf_min=conf_min)
    stored, _ = cleared(spike(5, 1), config)
    records, words = run_bursts(stored, lambda burst: spike(5 + shift * (burst + 1), 1), shift, config, 20, 1)
    assert [word.peak_bin for word in words] == [5 + shift * (burst + 1) for burst in range(20)]
    assert [word.confidence for word in words] == (list(range(1, 21)) if gains else [0] * 20)


def test_one_photon_under_full_background_is_enough():
    fresh = [2] * hacc.BINS
    fresh[12] += 1
    stored, _ = cleared(fresh)
    _, words = run_bursts(stored, lambda burst: fresh, 0, MERGE, 10, 1)
    assert hacc.window_sum(fresh, 12) == 7
    assert [word.confidence for word in words] == list(range(1, 11))


def test_background_alone_stays_below_seven():
    stored, _ = cleared(background(1))
    _, words = run_bursts(stored, lambda burst: background(100 + burst), 0, hacc.Config(decay=0, window=320), 40, 1)
    assert all(word.confidence == 0 for word in words)


def test_stray_count_at_decay_zero_stays_at_zero():
    config = hacc.Config(decay=0, window=320)
    stored, record = cleared(spike(9, 1), config)
    assert record == 0x0149_0042
    records, words = run_bursts(stored, lambda burst: [0] * hacc.BINS, 0, config, 20, 1)
    assert records == [0x0149_0040] * 20
    assert words[-1].peak_bin == 9 and words[-1].peak_count == 1


@pytest.mark.parametrize("decay", [0, 3])
def test_leaving_target_loses_confidence_at_once(decay):
    config = hacc.Config(decay=decay, window=320)
    stored, _ = cleared(with_echo(background(0), 12), config)
    _, words = run_bursts(stored, lambda burst: with_echo(background(burst + 1), 12), 0, config, 5, 1)
    assert [word.confidence for word in words] == [1, 2, 3, 4, 5]
    _, left = run_bursts(words[-1], lambda burst: background(burst + 10), 0, config, 6, 6)
    assert all(word.confidence == 0 for word in left)
    assert left[0].peak_bin == 12 and left[0].peak_count > 20


def test_weak_target_drifting_one_bin_keeps_track():
    config = hacc.Config(decay=3, window=320, conf_min=1)
    stored, _ = cleared(spike(14, 1), config)
    _, settled = run_bursts(stored, lambda burst: spike(14, 1), 0, config, 31, 1)
    assert settled[-1].bins[14] == 8 and settled[-1].confidence == 31
    _, words = run_bursts(settled[-1], lambda burst: spike(15, 1), 0, config, 6, 32)
    assert [(word.bins[14], word.bins[15]) for word in words[:4]] == [(7, 1), (6, 2), (5, 3), (4, 4)]
    assert [word.peak_bin for word in words] == [14, 14, 14, 14, 15, 15]
    assert [word.confidence for word in words] == list(range(32, 38))


def test_missed_burst_restarts_the_count():
    fresh = with_echo([0] * hacc.BINS, 20)
    stored, _ = cleared(fresh)
    _, words = run_bursts(stored, lambda burst: [0] * hacc.BINS if burst == 3 else fresh, 0, MERGE, 7, 1)
    assert [word.confidence for word in words] == [1, 2, 3, 0, 1, 2, 3]
    assert words[3].peak_bin == 20


@pytest.mark.parametrize("last_peak, shift, counts, gains", [
    (0, 31, {31: 7}, True),
    (0, 31, {30: 7}, True),
    (0, 31, {30: 3, 31: 3, 0: 20}, False),
    (31, -31, {0: 7}, True),
    (31, -31, {1: 7}, True),
    (31, -31, {0: 3, 1: 3, 31: 20}, False),
    (1, -31, {1: 10, 2: 20, 3: 10}, False),
    (1, 31, {0: 20, 1: 10}, False),
])
def test_prediction_at_the_window_edges(last_peak, shift, counts, gains):
    stored = history(spike(last_peak, 40), peak_bin=last_peak, peak_count=40, confidence=3, frames=4)
    fresh = [counts.get(index, 0) for index in range(hacc.BINS)]
    written, record = hacc.merge_pixel(stored, fresh, shift, MERGE, 0)
    assert not record >> 1 & 1
    assert written.confidence == (4 if gains else 0)


@pytest.mark.parametrize("conf_min, gains", [(765, True), (766, False), (900, False), (1023, False)])
def test_conf_min_above_the_largest_window_never_gains(conf_min, gains):
    stored = history(spike(11, 100), peak_bin=11, peak_count=100, confidence=2, frames=3)
    fresh = [0] * hacc.BINS
    fresh[10:13] = [255] * 3
    config = hacc.Config(decay=3, window=320, conf_min=conf_min)
    _, words = run_bursts(stored, lambda burst: fresh, 0, config, 4)
    assert [word.peak_bin for word in words] == [11] * 4 and hacc.window_sum(fresh, 11) == 765
    assert [word.confidence for word in words] == ([3, 4, 5, 6] if gains else [0] * 4)


def test_no_fresh_count_drops_confidence_whatever_the_history():
    for shift, last_peak in ((0, 1), (1, 0)):
        stored = history(spike(last_peak, 1), peak_bin=last_peak, peak_count=1, confidence=7, frames=8)
        for dither in (0, 1):
            written, record = hacc.merge_pixel(stored, [0] * hacc.BINS, shift, hacc.Config(decay=1, window=320),
                                               dither)
            assert written.confidence == 0 and record >> 2 & 0xF == 0
