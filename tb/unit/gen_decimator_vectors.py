#!/usr/bin/env python3
"""Writes the decimator unit test vectors from the reference model."""

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import foa_model as model  # noqa: E402

SCRIPT = "tb/unit/gen_decimator_vectors.py"
OUT_DIR = os.path.join(ROOT, "tests", "cases", "unit", "decimator")

FULL = (1 << 23) - 1
LOWEST = -(1 << 23)

# stimulus words: op in bits 63:60
OP_SAMPLE = 1
OP_ENABLE = 2
OP_RESET = 3
OP_END = 4
OP_CONFIG = 5

REALTIME_GAP = 269


def sample_word(channel, value, gap):
    return (OP_SAMPLE << 60) | (gap << 44) | (channel << 40) | (value & 0xFFFFFF)


def enable_word(mask, clean, together=False):
    return (OP_ENABLE << 60) | (int(clean) << 59) | (int(together) << 58) | mask


def reset_word(cycles):
    return (OP_RESET << 60) | cycles


def config_word(grant_pct, ready_pct, lock_rate, load_rate):
    return (OP_CONFIG << 60) | (load_rate << 32) | (lock_rate << 16) | (ready_pct << 8) | grant_pct


def expect_word(stage, channel, epoch, value):
    return (1 << 60) | (stage << 56) | (channel << 52) | (epoch << 32) | (value & 0xFFFFFF)


def clip(values):
    return [int(max(LOWEST, min(FULL, v))) for v in values]


def signal(rng, length):
    """A channel's samples: tones, noise, full-scale squares and saturating runs."""
    out = []
    while len(out) < length:
        kind = rng.integers(0, 7)
        size = int(rng.integers(40, 300))
        n = np.arange(size)
        if kind == 0:
            frequency = rng.uniform(0.0005, 0.05)
            amplitude = rng.uniform(0.1, 1.0) * FULL
            out += clip(amplitude * np.sin(2 * math.pi * frequency * n + rng.uniform(0, 6.3)))
        elif kind == 1:
            bits = int(rng.integers(4, 25))
            out += [int(v) for v in rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size)]
        elif kind == 2:
            period = int(rng.integers(8, 200))
            out += [FULL if (i // period) % 2 == 0 else LOWEST for i in range(size)]
        elif kind == 3:
            # taps' signs back from the newest, so that aligned blocks overshoot full scale
            block = [LOWEST if h < 0 else FULL for h in model.HALFBAND_TAPS[::-1]]
            out += (block * (size // len(block) + 1))[:size]
        elif kind == 4:
            out += [int(rng.choice([FULL, LOWEST]))] * size
        elif kind == 5:
            out += [int(v) for v in rng.integers(LOWEST, FULL + 1, size)]
        else:
            # small odd impulses on the centre tap (2^16) round from an exact tie
            run = [0] * size
            for i in range(0, size, int(rng.integers(3, 20))):
                run[i] = int(rng.integers(-64, 64)) * 2 + 1
            out += run
    return out[:length]


class Case:
    """Builds one case: stimulus words and the model's expected frame buffer writes."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.stimulus = []
        self.enabled = [False] * 8
        self.epoch = [0] * 8
        self.current = [[] for _ in range(8)]
        self.expected = []
        self.offered = 0

    def config(self, grant_pct, ready_pct, lock_rate, load_rate):
        self.stimulus.append(config_word(grant_pct, ready_pct, lock_rate, load_rate))

    def close(self, channel):
        streams = model.decimate_stream(self.current[channel])
        for stage, stream in enumerate(streams):
            for value in stream:
                self.expected.append(expect_word(stage, channel, self.epoch[channel], value))
        self.current[channel] = []

    def enable(self, mask, clean, together=False):
        for channel in range(8):
            now = bool(mask >> channel & 1)
            if self.enabled[channel] and not now:
                self.close(channel)
            if now and not self.enabled[channel]:
                self.epoch[channel] += 1
            self.enabled[channel] = now
        self.stimulus.append(enable_word(mask, clean, together))

    def reset(self, cycles):
        for channel in range(8):
            if self.enabled[channel]:
                self.close(channel)
            self.enabled[channel] = False
        self.stimulus.append(reset_word(cycles))

    def sample(self, channel, value, gap):
        if self.enabled[channel]:
            self.current[channel].append(value)
        self.stimulus.append(sample_word(channel, value, gap))
        self.offered += 1

    def samples(self, count, channels, gaps, sources):
        for i in range(count):
            channel = channels[i % len(channels)] if channels else int(self.rng.integers(0, 8))
            value = sources[channel].pop(0)
            gap = int(gaps()) if callable(gaps) else gaps
            self.sample(channel, value, gap)

    def end(self):
        for channel in range(8):
            if self.enabled[channel]:
                self.close(channel)
        self.stimulus.append(OP_END << 60)

    def write(self, directory):
        header = "// Made by %s (case %s)\n" % (SCRIPT, self.name)
        with open(os.path.join(directory, self.name + ".stim"), "w") as f:
            f.write(header)
            for word in self.stimulus:
                f.write("%016x\n" % word)
        with open(os.path.join(directory, self.name + ".expect"), "w") as f:
            f.write(header)
            for word in self.expected:
                f.write("%016x\n" % word)
        per_stage = [0] * 5
        for word in self.expected:
            per_stage[word >> 56 & 7] += 1
        print("%s: %d stimulus words, %d samples offered, expected writes per stage %s"
              % (self.name, len(self.stimulus), self.offered, per_stage))


def realtime():
    """All channels at the real-time rate, one sample every 270 cycles."""
    case = Case("realtime", 1)
    sources = [signal(case.rng, 1400) for _ in range(8)]
    case.config(80, 90, 2, 2)
    case.enable(0xFF, True)
    case.samples(8 * 1300, list(range(8)), REALTIME_GAP, sources)
    case.end()
    return case


def fast():
    """Back-to-back samples in random channel order under heavy back-pressure."""
    case = Case("fast", 2)
    sources = [signal(case.rng, 1700) for _ in range(8)]
    case.config(60, 50, 20, 20)
    case.enable(0xFF, True)
    case.samples(8 * 1300, None, 0, sources)
    case.end()
    return case


def epochs():
    """Enables and disables, clean and in mid-traffic, and a main reset."""
    case = Case("epochs", 3)
    sources = [signal(case.rng, 3000) for _ in range(8)]

    def gaps():
        return case.rng.choice([0, 0, 1, 5, 40, 270])

    case.config(70, 70, 5, 5)
    case.enable(0x0F, True)
    case.samples(700, None, gaps, sources)
    case.enable(0x0D, False)
    case.samples(200, None, gaps, sources)
    case.enable(0x09, True)
    case.samples(100, None, gaps, sources)
    case.enable(0x2F, False)
    case.samples(300, None, gaps, sources)
    case.enable(0x0F, False)
    case.samples(3, None, 0, sources)
    case.enable(0x2F, False)
    case.samples(500, None, gaps, sources)
    case.reset(20)
    case.samples(4, [3], 0, sources)
    case.enable(0x81, False)
    case.samples(400, None, gaps, sources)
    case.enable(0xFF, False)
    case.samples(3000, None, 0, sources)
    # one channel at a time drops out or comes back while the others run flat
    # out, and every fourth change comes with a sample of that channel offered
    # in the same cycle, which belongs to the channel's new state
    mask = 0xFF
    for change in range(80):
        channel = int(case.rng.integers(0, 8))
        mask ^= 1 << channel
        together = change % 4 == 0
        case.enable(mask, False, together)
        if together:
            case.samples(1, [channel], 0, sources)
        case.samples(int(case.rng.integers(5, 60)), None, 0, sources)
    case.end()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=OUT_DIR)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in (realtime, fast, epochs):
        build().write(args.out)


if __name__ == "__main__":
    main()
