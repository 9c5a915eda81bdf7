"""Bit-exact reference of the HACC slice datapath and of the top's ordering.

The slice part merges one pixel's stored history with one burst's fresh counts and returns the word written back
and the 32-bit record. The top part keeps the shift-table shadow, the burst counter and every pixel's history, and
turns a sequence of bursts into the depth words in the order the depth port gives them.
"""

from dataclasses import dataclass, field, replace

BINS = 32
GROUPS = 512
LANES = 8
BLOCKS = 64
BEATS = 8


class UndefinedHistory(Exception):
    """A burst without CLEAR read a history that the SRAM holds undefined (after power-up or a core reset)."""


@dataclass(frozen=True)
class Config:
    clear: int = 0
    decay: int = 3
    occ_mass: int = 64
    window: int = 0
    frame: int = 0
    conf_min: int = 7


@dataclass(frozen=True)
class History:
    bins: tuple = (0,) * BINS
    base: int = 0
    peak_bin: int = 0
    peak_count: int = 0
    confidence: int = 0
    frames: int = 0


# stored word

def pack_word(history, width=10):
    word = 0
    for index, value in enumerate(history.bins):
        word |= (value & ((1 << width) - 1)) << (10 * index)
    word |= history.base << 320
    word |= history.peak_bin << 336
    word |= history.peak_count << 342
    word |= history.confidence << 352
    word |= history.frames << 360
    return word


def unpack_word(word, width=10):
    bins = tuple((word >> (10 * index)) & ((1 << width) - 1) for index in range(BINS))
    return History(bins, (word >> 320) & 0xFFFF, (word >> 336) & 0x3F, (word >> 342) & 0x3FF,
                   (word >> 352) & 0xFF, (word >> 360) & 0xFF)


# slice function

def shifted(bins, shift):
    return tuple(bins[index - shift] if 0 <= index - shift < BINS else 0 for index in range(BINS))


def echo_position(values):
    """Index (0..14, in half macro-bins) and value of the largest macro-bin or half-offset sum."""
    sums = []
    for position in range(15):
        start = 4 * (position // 2) + 2 * (position % 2)
        sums.append(sum(values[start:start + 4]))
    largest = max(sums)
    return sums.index(largest), largest


def decayed(value, decay, dither):
    if decay == 0:
        return value
    return value - ((value + (dither & ((1 << decay) - 1))) >> decay)


def window_sum(fresh, target):
    """Fresh counts of the predicted bin and its two neighbours, bins outside 0..31 counting 0."""
    return sum(fresh[index] for index in (target - 1, target, target + 1) if 0 <= index < BINS)


def merge_pixel(history, fresh, shift, config, dither, dropped=False, width=10):
    """One pixel of one beat. history is None where the SRAM holds no defined word."""
    top = (1 << width) - 1
    if history is None and not (config.clear or dropped):
        raise UndefinedHistory("a burst without CLEAR read an undefined history")

    stored = shifted(history.bins, shift) if history else (0,) * BINS
    fresh_position, fresh_largest = echo_position(fresh)
    stored_position, stored_largest = echo_position(stored)
    moved = abs(fresh_position - stored_position) >= 2 and stored_largest != 0
    occlusion = moved and fresh_largest >= config.occ_mass
    reset = bool(config.clear or dropped or occlusion or history.base != config.window)

    if reset:
        bins = tuple(min(count, top) for count in fresh)
    else:
        bins = tuple(min(decayed(value, config.decay, dither) + count, top) for value, count in zip(stored, fresh))

    peak = bins.index(max(bins))
    if reset:
        base, confidence, frames = config.window, 0, 1
    else:
        base, frames = history.base, min(history.frames + 1, 255)
        target = history.peak_bin + shift
        seen = 0 <= target < BINS and window_sum(fresh, target) >= max(config.conf_min, 1)
        confidence = min(history.confidence + 1, 255) if seen and abs(peak - target) <= 1 else 0

    written = History(bins, base, peak, bins[peak], confidence, frames)
    return written, make_record(written, reset, width)


def make_record(written, reset, width=10):
    saturated = any(value == (1 << width) - 1 for value in written.bins)
    depth = (written.base + written.peak_bin) & 0xFFFF
    return depth << 16 | written.peak_count << 6 | min(written.confidence, 15) << 2 | int(reset) << 1 | int(saturated)


# beat and table encodings

def lane_counts(beat, lane):
    """The 32 fresh counts of one lane of a 2048-bit beat."""
    bits = beat >> (256 * lane)
    return tuple((bits >> (8 * index)) & 0xFF for index in range(BINS))


def make_beat(lanes):
    """A 2048-bit beat from 8 lists of 32 counts."""
    beat = 0
    for lane, counts in enumerate(lanes):
        for index, count in enumerate(counts):
            beat |= (count & 0xFF) << (256 * lane + 8 * index)
    return beat


def block_of(group, lane):
    return 8 * (group >> 6) + lane


def pixel_of(group, lane):
    """(row, column) of lane s in beat g."""
    return group >> 3, 8 * lane + (group & 7)


def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def table_beats(shifts, frame):
    """The 8 shift-port beats that carry a table of 64 block shifts for a frame."""
    beats = []
    for index in range(BEATS):
        spare = index | (frame & 0xF) << 3
        beat = 0
        for byte in range(8):
            value = (shifts[8 * index + byte] & 0x3F) | ((spare >> (2 * byte)) & 3) << 6
            beat |= value << (8 * byte)
        beats.append(beat)
    return beats


def decode_beat(beat):
    """(index, frame, 8 shifts) of one shift-port beat."""
    spare, shifts = 0, []
    for byte in range(8):
        value = (beat >> (8 * byte)) & 0xFF
        shifts.append(signed6(value))
        spare |= (value >> 6) << (2 * byte)
    return spare & 7, (spare >> 3) & 0xF, shifts


# top ordering

@dataclass
class Shadow:
    mask: int = 0
    frame: int = 0
    shifts: list = field(default_factory=lambda: [0] * BLOCKS)

    @property
    def complete(self):
        return self.mask == 0xFF


class Top:
    """The core as seen from its ports: shift table, burst counter, histories and status."""

    def __init__(self, width=10):
        self.width = width
        self.core_reset()

    def core_reset(self):
        self.bursts_started = 0
        self.frame_count = 0
        self.noshift = False
        self.cadence = False
        self.shadow = Shadow()
        self.active = [0] * BLOCKS
        self.histories = [[None] * GROUPS for _ in range(LANES)]

    def shift_beat(self, beat):
        """One beat taken at the port (shift_valid and shift_ready). Returns False where ready should have been low."""
        index, frame, shifts = decode_beat(beat)
        ready = not self.shadow.complete
        if frame != self.shadow.frame or self.shadow.mask == 0:
            self.shadow = Shadow(0, frame, list(self.shadow.shifts))
        self.shadow.shifts[8 * index:8 * index + 8] = shifts
        self.shadow.mask |= 1 << index
        return ready

    def start(self, config):
        """A START taken by the core: the burst's snapshot, with its dither."""
        dither = self.bursts_started & 0x7F
        self.bursts_started = (self.bursts_started + 1) & 0xFF
        return replace(config), dither

    def activate(self, frame):
        """Group 0 of a burst for frame returns: choose the burst's shifts."""
        if self.shadow.complete and self.shadow.frame == frame:
            self.active = list(self.shadow.shifts)
            self.shadow.mask = 0
            return True
        self.active = [0] * BLOCKS
        self.noshift = True
        if self.shadow.complete and not 1 <= (self.shadow.frame - frame) % 16 <= 7:
            self.shadow.mask = 0
        return False

    def merge_group(self, group, beat, config, dither, dropped=False):
        """One beat through the eight slices; returns the 256-bit depth word."""
        word = 0
        for lane in range(LANES):
            shift = self.active[block_of(group, lane)]
            written, record = merge_pixel(self.histories[lane][group], lane_counts(beat, lane), shift, config, dither,
                                          dropped, self.width)
            self.histories[lane][group] = written
            word |= record << (32 * lane)
        if dropped:
            self.cadence = True
        return word

    def burst(self, config, beats, dropped=()):
        """A whole burst from START to its last record: 512 depth words."""
        config, dither = self.start(config)
        self.activate(config.frame)
        words = [self.merge_group(group, beats[group], config, dither, group in dropped) for group in range(GROUPS)]
        self.frame_count = (self.frame_count + 1) & 0xFF
        return words


def depth_stream(top, bursts):
    """(word, depth_first) in depth-port order for a list of (config, beats, dropped groups) bursts."""
    stream = []
    for config, beats, dropped in bursts:
        words = top.burst(config, beats, dropped)
        stream += [(word, group == 0) for group, word in enumerate(words)]
    return stream
