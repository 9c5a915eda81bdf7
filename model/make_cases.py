#!/usr/bin/env python3
"""Writes the workload case: a scene of moving targets over five bursts, with the records the model expects."""

import argparse
import random
from pathlib import Path

import hacc_model as hacc

GENERATOR = "model/make_cases.py"

# burst settings of the workload, in START order after a core reset
WORKLOAD = [
    hacc.Config(clear=1, decay=1, occ_mass=64, window=320, frame=1, conf_min=7),
    hacc.Config(clear=0, decay=7, occ_mass=64, window=320, frame=2, conf_min=7),
    hacc.Config(clear=0, decay=0, occ_mass=100, window=320, frame=3, conf_min=12),
    hacc.Config(clear=0, decay=0, occ_mass=64, window=320, frame=4, conf_min=0),
    hacc.Config(clear=0, decay=3, occ_mass=64, window=320, frame=5, conf_min=7),
]

# blocks with extreme shifts, by burst
SPECIAL_SHIFTS = {1: {11: -32, 12: 3}, 2: {9: 31, 10: -31}, 3: {13: -5}, 4: {14: 6}}


def echo(amplitude, center, counts):
    for offset, share in ((0, 1), (-1, 2), (1, 2), (-2, 6), (2, 6)):
        index = center + offset
        if 0 <= index < hacc.BINS:
            counts[index] = min(255, counts[index] + amplitude // share)


class Scene:
    """Targets that move block by block, and pixels of several kinds."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.depth = [self.random.randint(6, 25) for _ in range(hacc.BLOCKS)]
        self.kind = {}
        self.amplitude = {}
        kinds = ["normal"] * 14 + ["weak"] * 2 + ["bright", "empty", "occluder", "noise"]
        for lane in range(hacc.LANES):
            for group in range(hacc.GROUPS):
                self.kind[lane, group] = self.random.choice(kinds)
                self.amplitude[lane, group] = self.random.randint(20, 60)

    def move(self, burst):
        shifts = [self.random.choice((-2, -1, 0, 0, 0, 1, 2)) for _ in range(hacc.BLOCKS)]
        shifts = [SPECIAL_SHIFTS.get(burst, {}).get(block, shift) for block, shift in enumerate(shifts)]
        self.depth = [depth + shift for depth, shift in zip(self.depth, shifts)]
        return shifts

    def counts(self, burst, lane, group):
        kind, counts = self.kind[lane, group], [0] * hacc.BINS
        target = self.depth[hacc.block_of(group, lane)]
        if kind != "empty":
            for index in range(hacc.BINS):
                counts[index] = self.random.randint(0, 10 if kind == "noise" else 2)
        if kind in ("normal", "occluder"):
            echo(self.amplitude[lane, group] + self.random.randint(-4, 4), target, counts)
        if kind == "weak":
            echo(self.random.randint(1, 6), self.random.randint(0, 31), counts)
        if kind == "bright":
            echo(255, target, counts)
        if kind == "occluder" and burst >= 2:
            echo(140, target - 12 if target >= 16 else target + 12, counts)
        return counts

    def beats(self, burst):
        return [hacc.make_beat([self.counts(burst, lane, group) for lane in range(hacc.LANES)])
                for group in range(hacc.GROUPS)]


def config_word(config):
    return (config.window | config.occ_mass << 16 | config.decay << 32 | config.clear << 36 | config.frame << 40
            | config.conf_min << 48)


def write_hex(path, what, words, digits):
    lines = [f"// made by {GENERATOR}: {what}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def workload(folder, seed):
    scene, top = Scene(seed), hacc.Top()
    configs, tables, fresh, records = [], [], [], []
    for burst, config in enumerate(WORKLOAD):
        shifts = scene.move(burst)
        beats = scene.beats(burst)
        for beat in hacc.table_beats(shifts, config.frame):
            top.shift_beat(beat)
            tables.append(beat)
        configs.append(config_word(config))
        fresh += beats
        records += top.burst(config, beats)
    assert not top.noshift
    write_hex(folder / "workload_config.hex", "burst settings, {conf_min, frame, clear, decay, occ_mass, window}",
              configs, 16)
    write_hex(folder / "workload_shift.hex", "shift-port beats, 8 a burst", tables, 16)
    write_hex(folder / "workload_fresh.hex", "readout beats, 512 a burst", fresh, 512)
    write_hex(folder / "workload_records.hex", "depth words, 512 a burst", records, 64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=Path(__file__).resolve().parent.parent / "tests" / "cases", type=Path)
    parser.add_argument("--seed", default=2026, type=int)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    workload(arguments.out, arguments.seed)


if __name__ == "__main__":
    main()
