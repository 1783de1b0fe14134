#!/usr/bin/env python3
"""Write averager test scripts (frames, drops, configuration) and the expected records."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, os.pardir, os.pardir))
sys.path.insert(0, os.path.join(ROOT, "model"))

import foa_model as model

DEFAULT_DIRECTORY = os.path.join(ROOT, "tests", "cases", "unit", "averager")
FULL_SUM = (1 << model.SUM_BITS) - 1

# frames go to engines 0 to 2 in turn, and the bench takes the number modulo its ENGINES
ENGINE_CHOICES = 3


class Script:
    """Commands for the bench, with the model run alongside."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.enabled = 0
        self.lin_log2 = [0] * model.STAGES
        self.exp_shift = [0] * model.STAGES
        self.averagers = {}
        self.engine = 0
        self.records = 0
        self.updates = 0
        self.reset_all()

    def reset_channel(self, channel):
        for stage in range(model.STAGES):
            self.averagers[(channel, stage)] = model.Averager(channel, stage)

    def reset_all(self):
        for channel in range(model.CHANNELS):
            self.reset_channel(channel)

    def enable(self, mask):
        rise = mask & ~self.enabled
        for channel in range(model.CHANNELS):
            if rise >> channel & 1:
                self.reset_channel(channel)
        self.enabled = mask
        self.lines.append("E %d" % mask)

    def configure(self, lin_log2, exp_shift):
        for stage in range(model.STAGES):
            if lin_log2[stage] != self.lin_log2[stage]:
                for channel in range(model.CHANNELS):
                    self.averagers[(channel, stage)].restart_linear()
        self.lin_log2 = list(lin_log2)
        self.exp_shift = list(exp_shift)
        self.lines.append("C " + " ".join(str(v) for v in lin_log2 + exp_shift))

    def drops(self, channel, stage, count):
        for _ in range(count):
            self.averagers[(channel, stage)].drop()
        self.lines.append("D %d %d %d" % (channel, stage, count))

    def random_sums(self):
        sums = []
        for _ in range(model.BANDS_MAX):
            bits = self.rng.choice((0, 12, 24, 36, 44, 48))
            sums.append(self.rng.randrange(1 << bits) if bits else 0)
        return sums

    def frame(self, channel, stage, sums=None, exponent=None, stale=False, repeat=1,
              either=False, engine=None):
        """One frame, repeated; its records are listed ahead of it."""
        if engine is not None:
            self.engine = engine
        if sums is None:
            sums = self.random_sums()
        if exponent is None:
            exponent = self.rng.randrange(15)
        updates = bool(self.enabled >> channel & 1) and not stale
        records = []
        if updates and not either:
            averager = self.averagers[(channel, stage)]
            xs = [model.align(a, exponent) for a in sums[:model.band_count(stage)]]
            for _ in range(repeat):
                record = averager.frame(xs, self.lin_log2[stage], self.exp_shift[stage])
                if record is not None:
                    records.append(record)
            self.updates += repeat
        for words in records:
            self.lines.append("R %d %d %d %s" % (channel, stage, len(words),
                                                  " ".join("%016x" % w for w in words)))
        self.records += len(records)
        flag = 2 if either else int(updates)
        self.lines.append("F %d %d %d %d %d %d %d %s" % (
            self.engine, channel, stage, int(stale), exponent, flag, repeat,
            " ".join("%012x" % a for a in sums)))
        self.engine = (self.engine + 1) % ENGINE_CHOICES

    def kick(self, channel, stage, delay, again=None):
        """A frame, then the channel's enable drops for a cycle after delay cycles."""
        averager = self.averagers[(channel, stage)]
        m = self.lin_log2[stage]
        fresh = averager.lin_log2 is not None and averager.lin_log2 != m
        assert (0 if fresh else averager.count) + 1 < (1 << m), "kicked frame would end a record"
        self.barrier()
        self.frame(channel, stage, either=True)
        self.lines.append("K %d %d" % (channel, delay))
        if again is not None:
            self.lines.append("K %d %d" % (channel, again))
        self.reset_channel(channel)
        self.barrier()

    def kick_record(self, channel, stage, delay, again=True, kicked=None):
        """A frame that ends a record, then the enable of the kicked channel
        (its own by default) drops for a cycle, or stays low, delay cycles
        after the record's header."""
        if kicked is None:
            kicked = channel
        averager = self.averagers[(channel, stage)]
        m = self.lin_log2[stage]
        fresh = averager.lin_log2 is not None and averager.lin_log2 != m
        assert (0 if fresh else averager.count) + 1 == (1 << m), "kicked frame would not end a record"
        self.barrier()
        self.frame(channel, stage)
        self.lines.append("H %d %d %d %d" % (channel, delay, int(again), kicked))
        if again:
            self.reset_channel(kicked)
        else:
            self.enabled &= ~(1 << kicked)
        self.barrier()

    def reset(self, channel, stage, delay):
        """A frame, then the main reset for eleven cycles after delay cycles."""
        averager = self.averagers[(channel, stage)]
        m = self.lin_log2[stage]
        fresh = averager.lin_log2 is not None and averager.lin_log2 != m
        assert (0 if fresh else averager.count) + 1 < (1 << m), "reset frame would end a record"
        self.barrier()
        self.frame(channel, stage, either=True)
        self.lines.append("X %d" % delay)
        self.reset_all()
        self.enabled = 0
        self.lin_log2 = [0] * model.STAGES
        self.exp_shift = [0] * model.STAGES

    def barrier(self):
        self.lines.append("B")

    def stall(self, cycles):
        self.lines.append("S %d" % cycles)

    def wait(self, cycles):
        self.lines.append("W %d" % cycles)

    def text(self, corrupt):
        lines = list(self.lines) + ["Q"]
        if corrupt:
            for number, line in enumerate(lines):
                if line.startswith("R "):
                    fields = line.split()
                    fields[5] = "%016x" % (int(fields[5], 16) ^ 1)
                    lines[number] = " ".join(fields)
                    break
        header = "// Generated by tb/unit/gen_averager_vectors.py (%s); do not edit." % self.name
        return "\n".join([header] + lines) + "\n"


def random_frames(script, count, channels, stale_rate=0.05):
    for _ in range(count):
        channel = script.rng.choice(channels)
        stage = script.rng.randrange(model.STAGES)
        stale = script.rng.random() < stale_rate
        script.frame(channel, stage, stale=stale)
        if script.rng.random() < 0.08:
            script.barrier()
            script.drops(channel, script.rng.randrange(model.STAGES), script.rng.randrange(1, 4))


def main_script(seed):
    script = Script("main", seed)
    rng = script.rng
    everyone = list(range(model.CHANNELS))

    # all channels on, mixed lengths and shifts
    script.enable(0xFF)
    script.barrier()
    script.configure([0, 2, 1, 3, 4], [0, 15, 3, 7, 1])
    random_frames(script, 220, everyone)

    # full-scale frames saturate X
    for stage in range(model.STAGES):
        script.frame(rng.randrange(8), stage, sums=[FULL_SUM] * 8, exponent=14)

    # new lengths and shifts
    script.barrier()
    script.configure([0, 2, 2, 3, 4], [0, 0, 3, 15, 1])
    random_frames(script, 80, everyone)

    # channels 3 and 5 off: their frames are discarded, then 3 comes back cleared
    script.barrier()
    script.enable(0xFF & ~(1 << 3) & ~(1 << 5))
    for _ in range(12):
        script.frame(rng.choice((3, 5)), rng.randrange(model.STAGES))
        script.frame(rng.choice((0, 1, 2, 4, 6, 7)), rng.randrange(model.STAGES))
    script.barrier()
    script.enable(0xFF & ~(1 << 5))
    random_frames(script, 80, [0, 1, 2, 3, 4, 6, 7])

    # re-enable in the middle of a frame, at several points of its walk; the
    # frames after each one must start from cleared averages
    script.barrier()
    script.enable(0xFF)
    script.barrier()
    script.configure([0, 2, 2, 2, 2], [0, 0, 3, 15, 1])
    for delay in (0, 2, 5, 12, 20, 33, 47, 61, 80):
        script.kick(6, 4, delay)
        for _ in range(4):
            script.frame(6, 4)
            script.frame(rng.randrange(8), rng.randrange(model.STAGES))
    for delay in (9, 40, 100):
        script.frame(2, 0)
        script.frame(2, 0)
        script.kick(2, 3, delay)
        for _ in range(4):
            script.frame(2, 3)

    # a second rise while the first clear still runs
    script.kick(6, 4, 30, again=15)
    for _ in range(4):
        script.frame(6, 4)

    # disable, or disable and enable, once a record's header has gone out: the
    # record is completed from the averages as they stood and counts as a
    # frame, and the next enable starts from cleared averages
    script.barrier()
    script.configure([1, 2, 2, 2, 2], [5, 3, 3, 15, 1])
    for delay in (0, 1, 4, 9, 20, 40, 60, 80, 100, 125, 200):
        script.frame(6, 0)
        script.frame(rng.randrange(6), rng.randrange(model.STAGES))
        script.kick_record(6, 0, delay)
        for _ in range(2):
            script.frame(6, 0)
            script.frame(6, 1)
    for delay in (3, 70):
        while script.averagers[(1, 1)].count + 1 < 4:
            script.frame(1, 1)
        script.kick_record(1, 1, delay, again=False)
        script.frame(1, 1)
        script.enable(0xFF)
        for _ in range(4):
            script.frame(1, 1)

    # another channel enabled again during a record walk is cleared at once
    for delay in (2, 50):
        script.frame(6, 0)
        script.frame(2, 4)
        script.kick_record(6, 0, delay, kicked=2)
        for _ in range(4):
            script.frame(2, 4)
            script.frame(6, 0)

    # frames behind a full output: one engine holds a frame and has the next
    # inside it while the other holds a later one, so the averager must wait
    # for the first engine
    script.barrier()
    script.configure([0, 2, 2, 2, 2], [4, 3, 3, 15, 1])
    orders = (((6, 0, 0), (6, 0, 1), (6, 0, 0), (6, 0, 0), (6, 0, 1), (6, 0, 1)),
              ((6, 0, 0), (6, 0, 1), (5, 2, 1), (5, 2, 1), (5, 2, 0), (6, 0, 0)))
    for _ in range(2):
        for frames in orders:
            script.barrier()
            script.wait(100)
            script.stall(1000)
            for channel, stage, engine in frames:
                script.frame(channel, stage, engine=engine)

    # main reset in the middle of a frame and of decimator traffic, then
    # frames straight after the configuration returns
    for delay in (3, 30):
        script.reset(6, 4, delay)
        script.enable(0xFF)
        script.configure([0, 2, 2, 3, 4], [0, 0, 3, 15, 1])
        random_frames(script, 10, everyone, stale_rate=0)

    # a drop count that saturates, reported in the next record
    script.barrier()
    script.drops(1, 1, 65540)
    for _ in range(4):
        script.frame(1, 1)

    # m = 0 and k = 15 everywhere, with the output held off for a while
    script.barrier()
    script.configure([0, 0, 0, 0, 0], [15, 15, 15, 15, 15])
    for _ in range(10):
        script.frame(rng.randrange(8), rng.randrange(model.STAGES))
    script.stall(400)
    random_frames(script, 40, everyone, stale_rate=0)

    # longest runs that stay short: m = 15 for a few hundred frames, then a change of m
    script.barrier()
    script.configure([15, 15, 0, 0, 15], [15, 0, 15, 0, 15])
    script.frame(0, 4, repeat=300)
    script.frame(4, 0, repeat=40)
    script.barrier()
    script.configure([2, 15, 0, 0, 1], [15, 0, 15, 0, 15])
    for _ in range(4):
        script.frame(0, 4)
        script.frame(4, 0)
    script.barrier()
    return script


def long_script(seed):
    script = Script("long", seed)

    # m = 15 at full scale: 2^15 frames of the largest X must fit in the 64-bit L
    script.enable(0x81)
    script.barrier()
    script.configure([0, 0, 0, 0, 15], [0, 0, 0, 15, 15])
    script.frame(7, 4, sums=[FULL_SUM] * 8, exponent=14, repeat=1 << 15)

    # k = 15 on a quiet band still climbs: X near 2^13.4 (a -100 dBFS tone)
    script.barrier()
    script.frame(0, 3, sums=[10800 << 4] * 8, exponent=0, repeat=200)
    script.barrier()
    return script


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--directory", default=DEFAULT_DIRECTORY)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the first expected record, to see the bench fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    for name, build in (("averager_main.txt", main_script), ("averager_long.txt", long_script)):
        script = build(arguments.seed)
        with open(os.path.join(arguments.directory, name), "w") as handle:
            handle.write(script.text(arguments.corrupt))
        print("%s: %d updating frames, %d records" % (name, script.updates, script.records))


if __name__ == "__main__":
    main()
