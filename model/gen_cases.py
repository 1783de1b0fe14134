#!/usr/bin/env python3
"""Write the top-level testbench's stimulus and expected records to tests/cases/bench/.

With --cadence 2400 the same runs, timed for the 122.88 MHz grade, and that grade's own
runs go to tests/cases/fast/.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import foa_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
DEFAULT_OUTPUT = os.path.join(ROOT, "tests", "cases", "bench")
GRADE_OUTPUT = os.path.join(ROOT, "tests", "cases", "fast")

# clock cycles in one sample period, and the generator's name in the files' first
# line; main() sets both from --cadence
BASE_PERIOD = 2160
PERIOD = BASE_PERIOD
GENERATOR = "model/gen_cases.py"
CONFIG_OFFSET = 100
BLOCK_OFFSET = 600
ANY_PERIOD = 0xFFFF
ENGINES = 2
SAMPLE_RATE = 51200
FULL_SCALE = (1 << 23) - 1

# case file layout, in 64-bit words
MAGIC = 0x464F4142454E4348
PARAM_BASE = 8
PARAM_COUNT = 24
CONFIG_BASE = 0x20
CONFIG_WORDS = 8
CONFIG_MAX = 32
BLOCK_BASE = 0x120
BLOCK_WORDS = 4
BLOCK_MAX = 48
SET_BASE = 0x200
SET_WORDS = 48
SET_MAX = 160
DATA_BASE = 0x2000
CASE_WORDS = 1 << 17

# set modes, as the checker reads them
STRICT = 1
PREFIX = 2
TOLERANT = 3
PROBE = 4
IGNORE = 5

# frames of one (channel, stage) that the checker can match in a tolerant set
TRACKED_FRAMES = 256

# reset kinds of the sweep
MAIN_RESET = 1
REG_RESET = 2
BOTH_RESETS = 3

RESET_STAGE_CFG = (6, 0, 0)


def stage_register(hop_log2, m, k):
    return hop_log2 | m << 8 | k << 16


def signal(rng, count, level=1 << 20, noise=1 << 12):
    """Tones in the bands of every stage plus a little noise, 24-bit."""
    tones = []
    for low, high in ((4200, 19000), (1000, 3400), (260, 850), (65, 210), (26, 52)):
        tones.append((rng.uniform(low, high), rng.uniform(0.3, 1.0) * level / 5,
                      rng.uniform(0, 2 * math.pi)))
    values = []
    for n in range(count):
        x = rng.uniform(-noise, noise)
        for frequency, amplitude, phase in tones:
            x += amplitude * math.cos(2 * math.pi * frequency * n / SAMPLE_RATE + phase)
        values.append(model.sat(int(round(x)), 24))
    return values


def tone(count, frequency, amplitude, phase=0.4):
    return [model.sat(int(round(amplitude * math.cos(2 * math.pi * frequency * n / SAMPLE_RATE + phase))), 24)
            for n in range(count)]


def noise(rng, count, amplitude=FULL_SCALE):
    """Uniform broadband noise, so that every bin of every stage carries power."""
    return [rng.randint(-amplitude, amplitude) for _ in range(count)]


def rounding_edge(rng, count, amplitude=1 << 20):
    """Noise whose first half-band sums all land 1 or 2 units above the rounding point.

    Each newest odd sample x[i] enters filter A of transition 0 with the tap h[0],
    and its value is picked, among those 2^16 apart that give the wanted remainder
    modulo 2^17, nearest to a noise sample. Any error in the low bits of the
    filter's products then moves the output by one.
    """
    taps = model.HALFBAND_TAPS
    inverse = pow(-taps[0] // 2, -1, 1 << 16)
    values = []
    for i in range(count):
        wanted = rng.randint(-amplitude, amplitude - 1)
        if i % 2 == 0:
            values.append(wanted)
            continue
        rest = sum(taps[k] * values[i - k] for k in range(1, 15) if taps[k] and i - k >= 0)
        target = (1 << 16) + 1 + ((rest + 1) & 1)
        step = ((target - rest) % (1 << 17)) // 2
        base = (-step * inverse) % (1 << 16)
        base += ((wanted - base) >> 16) << 16
        value = min((base, base + (1 << 16)), key=lambda v: abs(v - wanted))
        assert (rest + taps[0] * value) % (1 << 17) == target and model.fits(value, 24)
        values.append(value)
    return values


def eighths(count):
    """count eighths of a sample period, the spacing of evenly arriving channels"""
    return PERIOD // model.CHANNELS * count


def scaled(cycles):
    """A time given at the base cadence, kept at the same point of the sample stream."""
    return cycles * PERIOD // BASE_PERIOD


def real_time(signals, channels, first, count):
    """Samples first..first+count-1 of each channel at 51.2 kS/s, channel c in its own slot."""
    samples = []
    for j in range(first, first + count):
        for c in channels:
            samples.append((PERIOD * (j - first) + eighths(c), c, signals[c][j]))
    samples.sort(key=lambda sample: sample[0])
    return samples


def frames_by_stage(frames):
    totals = [0] * model.STAGES
    for (_, stage), found in frames.items():
        totals[stage] += len(found)
    return totals


def phase_model(channel, phases, start_period):
    """Records and frame counts of one channel whose configuration changes between phases.

    phases: [(cfg, samples)], each change made while nothing is in flight, so that
    a stage s sample takes the configuration in force when the stage 0 sample that
    completes it was written.
    """
    stream0 = []
    owner = []
    for index, (_, samples) in enumerate(phases):
        stream0 += samples
        owner += [index] * len(samples)
    streams = model.decimate_stream(stream0, start_period)
    records = {}
    frame_counts = [0] * model.STAGES
    for stage in range(model.STAGES):
        count = (start_period >> (2 * stage)) % model.FRAME
        slots = [0] * model.FRAME
        frames = []
        for j, value in enumerate(streams[stage]):
            completed_by = 4 ** stage * ((start_period >> (2 * stage)) + j + 1) - 1 - start_period
            cfg = phases[owner[completed_by]][0]
            hop = 1 << model.stored_hop_log2(cfg[stage][0], ENGINES)
            slots[count] = value
            count = (count + 1) % model.FRAME
            if count % hop == model.hop_phase(channel, hop):
                words, rotation = model.frame_words(slots, count)
                frames.append((cfg, words, rotation))
        averager = model.Averager(channel, stage)
        found = []
        for cfg, words, rotation in frames:
            sums, exponent = model.frame_sums(stage, words, rotation)
            xs = [model.align(a, exponent) for a in sums]
            _, m, k = cfg[stage]
            record = averager.frame(xs, m, k)
            if record is not None:
                found.append(record)
        records[(channel, stage)] = found
        frame_counts[stage] = len(frames)
    return records, frame_counts


def partial_frames(channel, phases, start_period, stage):
    """Frames of (channel, stage) summed in the linear average when the last phase ends."""
    _, counts = phase_model(channel, phases, start_period)
    m = phases[-1][0][stage][1]
    return counts[stage] % (1 << m)


def key_index(channel, stage):
    return 5 * channel + stage


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.configs = []
        self.blocks = []
        self.sets = []
        self.params = [0] * PARAM_COUNT
        self.tables = []
        self.watchdog = 0
        self.engines = ENGINES

    def config(self, chan_en, cfg, period=ANY_PERIOD, offset=CONFIG_OFFSET):
        self.configs.append((chan_en, [stage_register(*c) for c in cfg], period, offset))
        return len(self.configs) - 1

    def block(self, samples, period=0, offset=BLOCK_OFFSET):
        for due, channel, value in samples:
            assert 0 <= channel < 8 and model.fits(value, 24)
        self.blocks.append((samples, period, offset))
        return len(self.blocks) - 1

    def add_set(self, mode, mask, cfg, entries, order=()):
        """entries: {(channel, stage): (words of the records or frames, count, frames)}

        order: up to four ((channel, stage), (channel, stage)) pairs, where the first
        record of the second key may not arrive before the first record of the first.
        """
        assert len(order) <= 4
        self.sets.append((mode, mask, cfg, entries, tuple(order)))
        return len(self.sets) - 1

    def record_set(self, mode, records, frames, cfg, mask):
        entries = {}
        for key, found in records.items():
            words = [w for record in found for w in record]
            entries[key] = (words, len(found), frames.get(key, 0))
        return self.add_set(mode, mask, cfg, entries)

    def strict_set(self, signals, cfg, start_period, mode=STRICT):
        records = model.model_records(signals, cfg, start_period, self.engines)
        frames = model.model_frames(signals, cfg, start_period, self.engines)
        counts = {key: len(found) for key, found in frames.items()}
        mask = sum(1 << c for c in signals)
        return self.record_set(mode, records, counts, cfg, mask), frames_by_stage(frames)

    def tolerant_set(self, signals, cfg, start_period, order=()):
        """Aligned band sums of every frame, for runs where frames may be dropped (m = 0)."""
        assert all(c[1] == 0 for c in cfg)
        frames = model.model_frames(signals, cfg, start_period, self.engines)
        entries = {}
        for key, found in frames.items():
            assert len(found) <= TRACKED_FRAMES, "%s: %d frames of %s, the checker tracks %d" % (
                self.name, len(found), key, TRACKED_FRAMES)
            _, stage = key
            words = []
            for _, _, _, frame, rotation in found:
                sums, exponent = model.frame_sums(stage, frame, rotation)
                words += [model.align(a, exponent) for a in sums[:model.band_count(stage)]]
            entries[key] = (words, len(found), len(found))
        mask = sum(1 << c for c in signals)
        return self.add_set(TOLERANT, mask, cfg, entries, order), frames_by_stage(frames)

    def table_param(self, index, words):
        """A table in the data area whose address goes into parameter index."""
        self.tables.append((index, list(words)))

    def write(self, directory):
        assert len(self.configs) <= CONFIG_MAX and len(self.blocks) <= BLOCK_MAX
        assert len(self.sets) <= SET_MAX
        sections = []

        config_words = []
        for chan_en, registers, period, offset in self.configs:
            config_words += [chan_en] + registers + [period, offset]
        if config_words:
            sections.append((CONFIG_BASE, config_words))

        address = DATA_BASE
        block_words = []
        data = []
        for samples, period, offset in self.blocks:
            block_words += [address, len(samples), period, offset]
            for due, channel, value in samples:
                data.append(due << 32 | channel << 24 | (value & 0xFFFFFF))
            address += len(samples)
        if block_words:
            sections.append((BLOCK_BASE, block_words))

        for index, (mode, mask, cfg, entries, order) in enumerate(self.sets):
            k_packed = sum(c[2] << (4 * s) for s, c in enumerate(cfg))
            m_packed = sum(c[1] << (4 * s) for s, c in enumerate(cfg))
            order_packed = 0
            for rule, (earlier, later) in enumerate(order):
                pair = 1 << 15 | key_index(*earlier) << 8 | key_index(*later)
                order_packed |= pair << (16 * rule)
            words = [mode, mask, k_packed, m_packed, order_packed, 0, 0, 0]
            for channel in range(model.CHANNELS):
                for stage in range(model.STAGES):
                    payload, count, frames = entries.get((channel, stage), ([], 0, 0))
                    assert count < 1 << 16 and frames < 1 << 16
                    words.append(frames << 48 | count << 32 | address)
                    data += payload
                    address += len(payload)
            sections.append((SET_BASE + index * SET_WORDS, words))

        for index, words in self.tables:
            self.params[index] = address
            data += words
            address += len(words)
        sections.append((DATA_BASE, data))
        assert address <= CASE_WORDS, "%s needs %d words" % (self.name, address)

        header = [MAGIC, len(self.configs), len(self.blocks), len(self.sets),
                  self.watchdog, self.engines, 0, 0] + self.params
        sections.insert(0, (0, header))

        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// made by %s: %s\n" % (GENERATOR, self.description))
            for base, words in sections:
                if not words:
                    continue
                out.write("@%x\n" % base)
                for word in words:
                    assert 0 <= word < 1 << 64
                    out.write("%016x\n" % word)
        return path


def watchdog_for(end_cycles):
    return int(end_cycles * 1.3) + 60000


def slot(period, offset=0):
    return period * PERIOD + offset


def period_after(cycles, margin):
    """First period whose start is at least margin cycles after cycles."""
    return (cycles + margin + PERIOD - 1) // PERIOD


# A channel's counts come from the period counter P in which the port's busy run
# that brings its first sample after the enable began, which is the model's
# start_period. Where nothing holds the port, that is the period in which the
# sample is presented. The bench writes CHAN_EN CONFIG_OFFSET cycles into the
# period that a configuration names, counted from its own view of the main
# reset's release, and the write lands in the main domain well inside that
# period. Where a block's first sample of a channel comes in that same period,
# start_period is the configuration's period.


def first_period(block_period, due, offset=BLOCK_OFFSET):
    """Period in which a block's sample due at due cycles is presented, when nothing holds it."""
    return (slot(block_period, offset) + due) // PERIOD


def build_workload(rng):
    case = Case("workload", "eight channels at hop 4, real-time input")
    cfg = [(2, 1, 3), (2, 1, 2), (2, 0, 1), (2, 0, 0), (2, 0, 0)]
    count = 48
    channels = list(range(8))
    signals = {c: signal(rng, count) for c in channels}
    samples = []
    for i in range(count * 8):
        c = i % 8
        samples.append((0 if i < 8 else eighths(i), c, signals[c][i // 8]))
    case.config(0xFF, cfg, period=0)
    case.block(samples, period=0)
    _, stage_frames = case.strict_set(signals, cfg, {c: 0 for c in channels})
    case.params[0:5] = stage_frames
    case.params[5] = sum(stage_frames)
    # The last clear can also wait for two frame loads of 128 reads: channels 2 and 3
    # request a frame at their first sample, and a load read wins over the clear.
    case.params[6] = 1024
    case.params[7] = 1024 + 2 * 140 + 100
    case.params[8] = 1150
    case.params[9] = 8
    case.watchdog = watchdog_for(slot(0, BLOCK_OFFSET) + samples[-1][0] + 40000)
    return case


def build_idle(rng):
    case = Case("idle", "clocks running, no channel enabled")
    case.params[0] = 1000
    case.params[1] = 4 * PERIOD
    case.watchdog = watchdog_for(case.params[0] + case.params[1] + 20000)
    return case


def build_two_channels(rng):
    case = Case("two_channels", "channels 0 and 1 at hop 64, real-time input")
    cfg = [(6, 0, 2)] * 5
    count = 66
    channels = [0, 1]
    signals = {c: signal(rng, count) for c in channels}
    samples = []
    for j in range(count):
        samples.append((PERIOD * j, 0, signals[0][j]))
        samples.append((PERIOD * j + eighths(1), 1, signals[1][j]))
    case.config(0x03, cfg, period=0)
    case.block(samples, period=0)
    _, stage_frames = case.strict_set(signals, cfg, {c: 0 for c in channels})
    case.params[0:5] = stage_frames
    case.params[5] = sum(stage_frames)
    case.params[8] = PERIOD
    case.params[9] = 64 * PERIOD
    case.watchdog = watchdog_for(slot(0, BLOCK_OFFSET) + samples[-1][0] + 20000)
    return case


def build_bunched(rng):
    case = Case("bunched", "eight channels back to back once a sample period, hop 4")
    cfg = [(2, 2, 4), (2, 0, 1), (2, 0, 0), (2, 0, 0), (2, 0, 0)]
    count = 32
    channels = list(range(8))
    signals = {c: signal(rng, count) for c in channels}
    samples = []
    for j in range(count):
        for c in channels:
            samples.append((PERIOD * j, c, signals[c][j]))
    case.config(0xFF, cfg, period=0)
    case.block(samples, period=0)
    _, stage_frames = case.strict_set(signals, cfg, {c: 0 for c in channels})
    case.params[0:5] = stage_frames
    case.params[5] = sum(stage_frames)
    case.watchdog = watchdog_for(slot(0, BLOCK_OFFSET) + samples[-1][0] + 20000)
    return case


def build_staggered(rng):
    case = Case("staggered", "channel pairs enabled one sample period apart, back-to-back arrival")
    cfg = [(2, 1, 2), (2, 0, 1), (2, 0, 0), (2, 0, 0), (2, 0, 0)]
    periods = 32
    groups = [(0, [0, 1]), (1, [6, 7]), (2, [4, 5]), (3, [2, 3])]
    enable_period = {}
    mask = 0
    for period, group in groups:
        for c in group:
            enable_period[c] = period
            mask |= 1 << c
        case.config(mask, cfg, period=period)
    signals = {c: signal(rng, periods - enable_period[c]) for c in range(8)}
    samples = []
    for p in range(periods):
        for c in range(8):
            if enable_period[c] <= p:
                samples.append((PERIOD * p, c, signals[c][p - enable_period[c]]))
    case.block(samples, period=0)
    _, stage_frames = case.strict_set(signals, cfg, enable_period)
    case.params[0:5] = stage_frames
    case.params[5] = sum(stage_frames)
    case.watchdog = watchdog_for(slot(0, BLOCK_OFFSET) + samples[-1][0] + 20000)
    return case


# The scheduler's period counter must count sample periods. At 122.88 MHz a sample
# comes every 2,400 cycles, so a counter left at 2,160 cycles runs one period ahead
# every 21,600 cycles, and pairs enabled that far apart end up with one hop phase.
# Their stage 0 requests then meet every fourth period, and with back-to-back arrival
# two engines can start only six of the eight in time.
ENABLE_SPACING = 21600


def build_staggered_rated(rng):
    case = Case("staggered_rated", "channel pairs enabled 21,600 cycles apart at hop 4, "
                "back-to-back arrival, 64 periods after the last enable")
    cfg = [(2, 1, 2), (2, 0, 1), (2, 0, 0), (2, 0, 0), (2, 0, 0)]
    spacing = -(-ENABLE_SPACING // PERIOD)
    after = 64
    groups = [(pair * spacing, [2 * pair, 2 * pair + 1]) for pair in range(model.CHANNELS // 2)]
    periods = groups[-1][0] + after
    enable_period = {}
    mask = 0
    for period, group in groups:
        for c in group:
            enable_period[c] = period
            mask |= 1 << c
        case.config(mask, cfg, period=period)
    signals = {c: signal(rng, periods - enable_period[c]) for c in range(8)}
    samples = []
    for p in range(periods):
        for c in range(8):
            if enable_period[c] <= p:
                samples.append((PERIOD * p, c, signals[c][p - enable_period[c]]))
    case.block(samples, period=0)
    _, stage_frames = case.strict_set(signals, cfg, enable_period)
    case.params[0:5] = stage_frames
    case.params[5] = sum(stage_frames)
    case.watchdog = watchdog_for(slot(0, BLOCK_OFFSET) + samples[-1][0] + 20000)
    return case


def build_backpressure(rng):
    case = Case("backpressure", "eight channels at hop 4 with long result stalls and random ready")
    cfg = [(2, 0, 3), (2, 0, 1), (2, 0, 0), (2, 0, 2), (2, 0, 0)]
    count = 48
    channels = list(range(8))
    signals = {c: signal(rng, count) for c in channels}
    samples = []
    for i in range(count * 8):
        c = i % 8
        samples.append((0 if i < 8 else eighths(i), c, signals[c][i // 8]))
    case.config(0xFF, cfg, period=0)
    case.block(samples, period=0)
    case.tolerant_set(signals, cfg, {c: 0 for c in channels})
    case.params[0] = scaled(20000)
    case.params[1] = scaled(14000)
    case.params[2] = scaled(62000)
    case.params[3] = scaled(6000)
    case.watchdog = watchdog_for(slot(0, BLOCK_OFFSET) + samples[-1][0] + 40000)
    return case


def build_fast_input(rng):
    case = Case("fast_input", "channels 6 and 7 as fast as the block takes them, long hops below "
                "stage 4, then stage 4 requests of channels 5 and 4 waiting together")
    # Both channels reach their stage 4 requests, at counts 3 and 7, together, and
    # no other request falls at those samples, so each second frame goes to the
    # second engine.
    # A strong 40 Hz tone gives stage 4 samples past the filters' start-up, and
    # power in every bin of those frames.
    cfg = [(8, 0, 1), (7, 0, 2), (5, 0, 3), (3, 0, 4), (2, 0, 5)]
    count = 2100
    channels = [6, 7]
    signals = {c: [model.sat(a + b, 24) for a, b in zip(signal(rng, count), tone(count, 40, 1 << 22, c))]
               for c in channels}
    samples = []
    for j in range(count):
        for c in channels:
            samples.append((0, c, signals[c][j]))
    case.config(0xC0, cfg, period=0)
    case.block(samples, period=0)
    _, stage_frames = case.tolerant_set(signals, cfg, {c: 0 for c in channels})
    assert all(stage_frames[s] > 0 for s in range(4)) and stage_frames[4] == 4, stage_frames
    case.params[0:5] = stage_frames
    end = slot(0, BLOCK_OFFSET) + 22 * len(samples) + 20000

    # Channel 1, then channel 5 and then channel 4 are fed behind a stalled result
    # stream. Their frames stop the engines after six, and channel 5's stage 4
    # request, at count 2 after 512 samples, waits until channel 4's joins it.
    # Channel 1 takes 520 samples, so that each of its delay lines takes four or
    # more, and its stage 4 count stays below its first request.
    cfg_order = [(8, 0, 1), (8, 0, 2), (2, 0, 3), (2, 0, 4), (2, 0, 5)]
    period_order = period_after(end, 4000)
    order = {c: [model.sat(a + b, 24) for a, b in zip(tone(520, 40, 1 << 22, 0.3 * c), noise(rng, 520, 1 << 22))]
             for c in (5, 4)}
    order[1] = noise(rng, 520)
    samples = [(0, c, v) for c in (1, 5, 4) for v in order[c]]
    case.config(0x32, cfg_order, period=period_order)
    case.block(samples, period=period_order)
    _, stage_frames = case.tolerant_set(order, cfg_order, {c: period_order for c in order},
                                        order=[((5, 4), (4, 4))])
    assert stage_frames[4] == 2, stage_frames
    case.params[10] = 3000
    case.params[11] = stage_frames[4]
    end = slot(period_order, BLOCK_OFFSET) + 22 * len(samples) + 20000
    case.watchdog = watchdog_for(end + 40000)
    return case


def build_registers(rng):
    case = Case("registers", "register reset values, access types, W1C and the interrupt")
    cfg = [(2, 0, 0), (6, 0, 0), (6, 0, 0), (6, 0, 0), (6, 0, 0)]
    count = 64
    signals = {0: signal(rng, count)}
    case.config(0x01, cfg)
    case.block([(0, 0, v) for v in signals[0]])
    case.block([(0, 7, 0x123456)])
    case.tolerant_set(signals, cfg, {0: 0})
    case.watchdog = 400000
    return case


def build_config(rng):
    case = Case("config", "hop, length and shift changes, a disable with a frame in flight, "
                "and a channel off and on again after drops")
    cfg_a = [(2, 2, 3), (2, 1, 2), (2, 0, 1), (2, 0, 0), (2, 0, 0)]
    cfg_b = [(3, 1, 3), (2, 1, 6), (4, 0, 1), (2, 0, 0), (2, 0, 0)]
    cfg_e = [(2, 2, 0), (2, 0, 15), (4, 0, 1), (2, 0, 0), (2, 0, 0)]
    ch0 = signal(rng, 200)
    ch5_old = signal(rng, 200)
    ch5_new = signal(rng, 200)

    def pair_block(first0, first5, count, source5, period):
        samples = []
        for j in range(count):
            samples.append((PERIOD * j, 0, ch0[first0 + j]))
            samples.append((PERIOD * j + eighths(5), 5, source5[first5 + j]))
        case.block(samples, period=period)
        return samples[-1][0]

    # A: first configuration
    count_a = 22
    case.config(0x21, cfg_a, period=0)
    last = pair_block(0, 0, count_a, ch5_old, 0)
    end = slot(0, BLOCK_OFFSET) + last

    # B: hop, length and shift change with partial sums held
    period_b = period_after(end, 4000)
    count_b = 24
    case.config(0x21, cfg_b, period=period_b)
    last = pair_block(count_a, count_a, count_b, ch5_old, period_b)
    end = slot(period_b, BLOCK_OFFSET) + last

    # C1: channel 5 up to the sample before a stage 0 request. We skip a sample that
    # completes a stage 1 sample, whose frame would be in flight as well.
    hop = 1 << cfg_b[0][0]
    phase = model.hop_phase(5, hop)
    written = count_a + count_b
    ahead = 1
    while (written + ahead) % hop != phase or (written + ahead - 1) % 4 == 3:
        ahead += 1
    period_c = period_after(end, 4000)
    last = pair_block(written, written, ahead - 1, ch5_old, period_c)
    end = slot(period_c, BLOCK_OFFSET) + last
    first_d = written + ahead - 1

    # C2: the sample whose frame is in an engine when channel 5 goes off and on again
    period_d = period_after(end, 3000) + 1
    designated = ch5_old[written + ahead - 1]
    case.block([(0, 5, designated)], period=period_d - 1, offset=PERIOD - 260)
    case.config(0x01, cfg_b, period=period_d, offset=40)
    case.config(0x21, cfg_b, period=period_d, offset=400)

    # D: channel 5 restarted, channel 0 goes on
    count_d = 16
    last = pair_block(first_d, 0, count_d, ch5_new, period_d + 1)
    end = slot(period_d + 1, BLOCK_OFFSET) + last

    # E: length change back to 2^2 with partial sums held
    period_e = period_after(end, 4000)
    count_e = 16
    case.config(0x21, cfg_e, period=period_e)
    last = pair_block(first_d + count_d, count_d, count_e, ch5_new, period_e)
    end = slot(period_e, BLOCK_OFFSET) + last

    # expected records
    i0 = 0
    phases0 = []
    for cfg, count in ((cfg_a, count_a), (cfg_b, count_b), (cfg_b, ahead - 1), (cfg_b, count_d), (cfg_e, count_e)):
        phases0.append((cfg, ch0[i0:i0 + count]))
        i0 += count
    phases5_old = [(cfg_a, ch5_old[:count_a]), (cfg_b, ch5_old[count_a:count_a + count_b]),
                   (cfg_b, ch5_old[written:written + ahead - 1])]
    phases5_new = [(cfg_b, ch5_new[:count_d]), (cfg_e, ch5_new[count_d:count_d + count_e])]

    # the first length change must find partial sums to discard
    assert partial_frames(0, phases0[:1], 0, 0) or partial_frames(5, phases5_old[:1], 0, 0)
    first5_new = first_period(period_d + 1, eighths(5))
    assert partial_frames(0, phases0[:4], 0, 0) or partial_frames(5, phases5_new[:1], first5_new, 0)

    # the composition must agree with the model's own for a single phase
    check_records = model.model_records({0: ch0[:count_a]}, cfg_a, {0: 0}, ENGINES)
    alone, _ = phase_model(0, phases0[:1], 0)
    assert all(alone[key] == check_records[key] for key in alone)

    records0, frames0 = phase_model(0, phases0, 0)
    records5, frames5 = phase_model(5, phases5_old, 0)
    records5_new, frames5_new = phase_model(5, phases5_new, first5_new)
    old = dict(records0)
    old.update(records5)
    old_frames = {(0, s): frames0[s] for s in range(5)}
    old_frames.update({(5, s): frames5[s] for s in range(5)})
    case.record_set(STRICT, old, old_frames, cfg_e, 0x21)
    case.record_set(STRICT, records5_new, {(5, s): frames5_new[s] for s in range(5)}, cfg_e, 0x20)

    stage_frames = [frames0[s] + frames5[s] + frames5_new[s] for s in range(5)]
    case.params[0:5] = stage_frames
    case.params[5] = sum(stage_frames) + 1

    # F: channel 6 fed as fast as it is taken behind a stalled result stream. It
    # goes off and on again three times early in the block, with the idle channel
    # 7, and off for good near its end, each time while the decimator is working
    # on its samples. Below stage 4 every frame makes a record, so the stall soon
    # stops the engines. Its stage 4 requests then wait and are dropped by the
    # next stage 4 sample, and with m = 4 those drops are still unreported when it
    # goes off. The block runs until stage 3 has written slots 192 to 200, which
    # the clear at the next enable must reach. Channel 7 is enabled with it each
    # time and cleared after it, so that channel 6 is never the last channel of a
    # clear.
    cfg_f = [(2, 0, 0)] * 4 + [(2, 4, 0)]
    period_f = period_after(end, 6000)
    written = 201 - (period_f >> 6)
    toggles = 3
    spacing = 200
    case.params[10] = (toggles + 1) * spacing + 64 * written + 16
    case.params[12] = toggles
    case.params[13] = spacing
    case.config(0xE1, cfg_f, period=period_f)
    samples = [(0, 6, v) for v in noise(rng, case.params[10] + 60)]
    case.block(samples, period=period_f)
    end = slot(period_f, BLOCK_OFFSET) + 22 * len(samples) + 8000

    # G: channel 6 on again, at hop 256 below stage 3, so that its first stage 3
    # and stage 4 frames are taken at once
    cfg_g = [(8, 0, 1), (8, 0, 2), (8, 0, 3), (2, 0, 4), (2, 0, 5)]
    period_g = period_after(end, 4000)
    ch6_new = noise(rng, 3 * 256 + 40)
    case.config(0xE1, cfg_g, period=period_g)
    case.block([(0, 6, v) for v in ch6_new], period=period_g)
    _, frames6 = case.tolerant_set({6: ch6_new}, cfg_g, {6: period_g})
    assert frames6[3] >= 1 and frames6[4] == 1, frames6
    case.params[11] = frames6[3]
    end = slot(period_g, BLOCK_OFFSET) + 22 * len(ch6_new)
    case.watchdog = watchdog_for(end + 40000)
    return case


def build_extremes(rng):
    case = Case("extremes", "full-scale and -100 dBFS tones, k = 0 and 15, a tone at bin 64, "
                "full-scale noise and sums at the rounding point")
    # Stage 0 sums 2^5 frames in its linear average. 2^15 frames at hop 4 would take
    # 2^17 sample periods, 2.6 s of simulated time.
    cfg = [(2, 5, 15), (2, 0, 0), (2, 0, 0), (2, 0, 0), (2, 0, 0)]
    count = 4 * 32 + 4
    tiny = round(FULL_SCALE * 10 ** (-100 / 20))
    signals = {
        0: tone(count, 10000, FULL_SCALE),
        1: tone(count, 8000, tiny),
        2: tone(count, 12800, 1 << 22, 0.0),
        3: tone(count, 1000, FULL_SCALE, 1.1),
        4: [FULL_SCALE if rng.random() < 0.5 else -FULL_SCALE - 1 for _ in range(count)],
    }
    # Noise puts power into every weighted bin of every band edge, and channel 5's
    # filter sums sit one or two units above the rounding point.
    signals[5] = rounding_edge(rng, count)
    signals[6] = noise(rng, count)
    signals[7] = noise(rng, count)
    channels = sorted(signals)
    samples = real_time(signals, channels, 0, count)
    case.config(0xFF, cfg, period=0)
    case.block(samples, period=0)
    _, stage_frames = case.strict_set(signals, cfg, {c: first_period(0, eighths(c)) for c in channels})
    case.params[0:5] = stage_frames
    case.params[5] = sum(stage_frames)
    case.watchdog = watchdog_for(slot(0, BLOCK_OFFSET) + samples[-1][0] + 30000)
    return case


def build_resets(rng):
    case = Case("resets", "each reset alone in mid-traffic at its minimum length")
    cfg = [(2, 0, 2), (2, 1, 1), (2, 0, 0), (2, 0, 0), (2, 0, 0)]
    channels = [0, 1, 2, 3]

    def channel_block(signals, count, period):
        samples = real_time(signals, channels, 0, count)
        case.block(samples, period=period)
        return samples

    # A: traffic cut by the main reset
    signals_a = {c: signal(rng, 24) for c in channels}
    case.config(0x0F, cfg, period=0)
    channel_block(signals_a, 24, 0)
    case.strict_set(signals_a, cfg, {c: 0 for c in channels}, mode=PREFIX)
    case.params[0] = 8
    case.params[1] = 1000

    # B: the configuration returns on its own after the main reset, then the register
    # reset cuts the traffic; periods count from the main reset's release again
    signals_b = {c: signal(rng, 24) for c in channels}
    samples_b = channel_block(signals_b, 24, 1)
    case.strict_set(signals_b, cfg, {c: first_period(1, eighths(c)) for c in channels}, mode=PREFIX)
    case.params[2] = 10
    case.params[3] = 1000

    # C: enabled again by software
    period_c = period_after(slot(1, BLOCK_OFFSET) + samples_b[-1][0], 3000)
    signals_c = {c: signal(rng, 12) for c in channels}
    case.config(0x0F, cfg, period=period_c)
    samples_c = channel_block(signals_c, 12, period_c)
    case.strict_set(signals_c, cfg, {c: period_c for c in channels})

    # a sample for a disabled channel, offered in the first cycle after the main reset
    case.block([(0, 7, -0x123456)])
    case.watchdog = watchdog_for(slot(8, 1000) + slot(period_c, BLOCK_OFFSET) + samples_c[-1][0] + 30000)
    return case


def build_reset_sweep(rng):
    case = Case("reset_sweep", "resets started in every cycle of a configuration round trip")
    probe = 6
    cfg_b = [(2, 1, 5)] + [(rng.randint(2, 8), rng.randint(0, 3), rng.randint(0, 15)) for _ in range(4)]
    cfg_reset = [RESET_STAGE_CFG] * 5
    # the probe stops at the request that completes its first record, since input this
    # fast would drop a third frame
    hop_b = 1 << cfg_b[0][0]
    requests = [n for n in range(1, 64) if n % hop_b == model.hop_phase(probe, hop_b)]
    probe_b = signal(rng, requests[(1 << cfg_b[0][1]) - 1])
    probe_reset = signal(rng, 72)

    # after a main reset the refresh enables the probe channel in period 0
    records = model.model_records({probe: probe_b}, cfg_b, {probe: 0}, ENGINES)
    assert records[(probe, 0)], "the probe gives no stage 0 record"
    case.record_set(PROBE, {(probe, 0): records[(probe, 0)][:1]}, {}, cfg_b, 1 << probe)

    # after a register reset software enables it again, in any period
    needed = []
    hop = 1 << RESET_STAGE_CFG[0]
    for period in range(hop):
        records = model.model_records({probe: probe_reset}, cfg_reset, {probe: period}, ENGINES)
        case.record_set(PROBE, {(probe, 0): records[(probe, 0)][:1]}, {}, cfg_reset, 1 << probe)
        needed.append(next(ahead for ahead in range(1, hop + 1)
                           if (period + ahead) % hop == model.hop_phase(probe, hop)))
    case.block([(0, probe, v) for v in probe_b])
    case.block([(0, probe, v) for v in probe_reset])

    # each step: reset kind, offset and a random configuration in force before it,
    # with the probe channel off; stage fields packed 12 bits a stage
    steps = []
    sweeps = ((MAIN_RESET, 40), (REG_RESET, 20), (BOTH_RESETS, 40))
    for kind, width in sweeps:
        for offset in range(width):
            chan_en = rng.randint(1, 255) & ~(1 << probe)
            fields = 0
            for stage in range(5):
                fields |= rng.randint(0, 0xFFF) << (12 * stage)
            steps += [kind | offset << 8 | chan_en << 16, fields]
    config_b = case.config(1 << probe, cfg_b)
    config_probe = case.config(1 << probe, cfg_reset)
    case.params[0] = probe
    case.params[1] = config_b
    case.params[2] = config_probe
    case.params[3] = len(steps) // 2
    case.params[4] = hop
    case.table_param(5, steps)
    case.table_param(6, needed)
    case.watchdog = 3000 * len(steps) + 100000
    return case


# parameters of the sequence testbench's runs
STALL_START = 5
STALL_LENGTH = 6
FIRST_SAMPLES = 20
EPISODES = 21
EPISODE_COUNT = 22
CADENCE = 23
CHAIN_WRITES = 7
CHAIN_WRITE_COUNT = 8
SLOW_FROM = 9
SLOW_TO = 10
SLOW_EVERY_PARAM = 11
DROP_BY = 12
RUN_END_BY = 13
RUN_FROM = 14
HOLD_ENDS = 15
NO_ENTRY = 0xFFFF

# A CHAN_EN write lands in the main domain 15 to 40 cycles after the bench starts
# it, and the bench takes its acknowledge 8 to 10 cycles after the start. Each
# frame buffer then clears a newly enabled channel in CLEAR_WORDS cycles, or up
# to CLEAR_CYCLES where loads and writes take its port first. smp_ready is low
# while any channel is being cleared.
# Samples queue behind a held one in the source. Frame loads no longer hold the
# port, because the input queue takes the samples that wait for the stage 0
# write. Only a backlog of more than eight samples after a long clear can fill
# it, and its samples come in a run that the clear has already made doubtful.
# The record toggle runs keep every sample of the toggled channel
# ENABLE_GUARD cycles away from a write.
ENABLE_GUARD = 300
LANDING_CYCLES = (10, 50)
ACK_CYCLES = (6, 14)
CLEAR_WORDS = 128
CLEAR_CYCLES = 130
LOAD_CYCLES = 256
EDGE_CYCLES = 40


def sample_times(offsets, first, periods):
    """(cycle from the release, channel) of every sample, in the order the source plays them"""
    return sorted((slot(p, offsets[c]), c) for p in range(first, first + periods) for c in offsets)


def clear_holds(writes):
    """(least, most) merged hold intervals of the clears that writes [(cycle, rising channels)] start.

    least holds the cycles that every timing holds, most those that any can. A
    rise starts a clear only where the channel has none waiting or running, and
    the frame buffers clear one channel after another, so after a landing every
    rising channel waits or is being cleared. At least all but one of them then
    take a whole clear, or all of them where no clear can be running, and at
    most every channel that can be waiting takes the longest clear, plus two
    loads. The history's clears are shorter and run beside them.
    """
    least = []
    most = []
    busy_until = None
    done_by = {}
    for cycle, channels in writes:
        if not channels:
            continue
        early = cycle + LANDING_CYCLES[0] + 1
        late = cycle + LANDING_CYCLES[1] + 1
        idle = busy_until is None or busy_until < early
        whole = len(channels) if idle else len(channels) - 1
        if late < early + CLEAR_WORDS * whole:
            least.append((late, early + CLEAR_WORDS * whole))
        waiting = set(channels) | {c for c, end in done_by.items() if end > early}
        end = late + CLEAR_CYCLES * len(waiting) + LOAD_CYCLES
        busy_until = end if idle else max(busy_until, end)
        most.append((early, busy_until))
        for c in channels:
            done_by[c] = busy_until
    return merged(least), merged(most)


def merged(intervals):
    result = []
    for start, end in sorted(intervals):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


def port_runs(times, holds, gap):
    """(presented, taken, run start, last clear) of every sample of times, for one bound of the timing.

    A busy run is a stretch of cycles in which smp_valid is never low for two
    cycles in a row, so a sample due at most a cycle after the one ahead of it is
    taken joins that one's run. The input queue takes a sample in every cycle, so
    only a clear holds the port. holds: merged (start, end) of the clears, in
    which the port takes nothing. gap: cycles between the acceptances of samples
    that wait. last clear: the last cycle of the run, up to the sample's first
    presentation, in which a clear was under way, or None.
    """
    result = []
    accepted = None
    for due, _ in times:
        if accepted is None or due > accepted + 1:
            run = presented = due
            accepted = due + 1
        else:
            presented = max(due, accepted + 1)
            accepted = max(presented + 1, accepted + gap)
        for start, end in holds:
            if start <= accepted < end:
                accepted = end + 1
        last_clear = None
        for start, end in holds:
            if start <= presented and end > run:
                last_clear = min(presented, end - 1)
        result.append((presented, accepted, run, last_clear))
    return result


def inside_period(cycle):
    """False where cycle lies within EDGE_CYCLES of an end of its period"""
    return EDGE_CYCLES <= cycle % PERIOD <= PERIOD - EDGE_CYCLES


def sample_period(presented, taken, run, last_clear):
    """(dropped, period) of a waiting channel's sample at one bound of the timing, or None near a period's end.

    The sample belongs to the period in which its port run began, unless the run
    has crossed two period ends and three have passed with no clear under way,
    where it belongs to the period of its first presentation. It is dropped
    where the run has crossed one period end with the port held, or two with a
    clear within the last three, or where it is taken three period ends after
    its own. A dropped sample's period is its run's.
    """
    ends = min(2, presented // PERIOD - run // PERIOD)
    if not inside_period(run) or ((ends or last_clear is not None) and not inside_period(presented)):
        return None
    quiet = min(3, presented // PERIOD - run // PERIOD)
    if last_clear is not None:
        quiet = min(3, presented // PERIOD - last_clear // PERIOD)
        if ends == 2 and not inside_period(last_clear):
            return None
    if ends == 2 and quiet == 3:
        start = presented // PERIOD
    elif ends == 0 or (ends == 1 and last_clear is None):
        start = run // PERIOD
    else:
        return True, run // PERIOD
    waited = taken // PERIOD - start
    if waited >= 2 and not inside_period(taken):
        return None
    if waited >= 3:
        return True, run // PERIOD
    return False, start


def first_sample(times, bounds, cycle, channel, until=None):
    """(seen, start, index, dropped, shift) of a channel that a write at cycle enables, or None where unsure.

    bounds: the port's timing with the shortest and with the longest holds,
    which every real timing lies between. Where both bounds agree on every
    decision, on the periods that decide it, and no cycle that matters lies
    near a period's end, the outcome is sure. shift: periods by which counting
    the first sample dropped after a run over two period ends from its
    presentation would put the channel off. until: a later write that disables
    the channel again. No sample of it may then be presented while the bench
    waits for one, every sample that can be taken in between must be dropped,
    and seen, start and index are None.
    """
    seen = None
    dropped = 0
    shift = 0
    for index, (due, c) in enumerate(times):
        if c != channel:
            continue
        least, most = bounds[0][index], bounds[1][index]

        # taken before the enable lands, and presented before the bench looks
        if until is not None and not (most[0] < cycle + ACK_CYCLES[0] or least[0] > until + ACK_CYCLES[1]):
            return None
        if most[1] < cycle + LANDING_CYCLES[0]:
            if most[0] >= cycle + ACK_CYCLES[0]:
                return None
            continue
        if until is not None and least[1] > until + LANDING_CYCLES[1]:
            return None, None, None, dropped, shift
        if until is None and least[0] <= cycle + LANDING_CYCLES[1]:
            return None

        if until is None and seen is None:
            if not (inside_period(least[0]) and inside_period(most[0]) and least[0] // PERIOD == most[0] // PERIOD):
                return None
            seen = least[0] // PERIOD
        decisions = {sample_period(*least), sample_period(*most)}
        if None in decisions or len(decisions) > 1:
            return None
        drop, start = decisions.pop()

        # Where the run crossed two period ends, both bounds must put its presentation
        # and its last clear in the same periods.
        crossed = [bound for bound in (least, most) if bound[0] // PERIOD - bound[2] // PERIOD >= 2]
        if crossed:
            periods = {(b[0] // PERIOD, None if b[3] is None else b[3] // PERIOD) for b in crossed}
            if len(crossed) < 2 or len(periods) > 1:
                return None
            if drop and not shift and least[3] is not None:
                shift = least[0] // PERIOD - due // PERIOD
        if not drop:
            if until is not None:
                return None
            return seen, start, index, dropped, shift
        dropped += 1
    return None


def write_starts(times, writes, open_last=False):
    """First samples of every channel that each CHAN_EN write enables, or None where one is unsure.

    writes: [(cycle, CHAN_EN value)], from all channels off. Returns one
    dictionary a write, {channel: (seen, start, index, dropped, shift)} for the
    channels that it enables: seen is the period in which the bench sees the
    channel's first sample after the write, start the period that its counts
    come from, index its first sample used in times, and dropped the number of
    first samples dropped before it. Where a later write disables the channel
    again, no sample of it may come in between. open_last: the channels of the
    last write are left open, each with None.
    """
    rises = []
    previous = 0
    for _, value in writes:
        rises.append({c for c in range(model.CHANNELS) if value >> c & 1 and not previous >> c & 1})
        previous = value
    holds = clear_holds([(cycle, channels) for (cycle, _), channels in zip(writes, rises)])
    bounds = (port_runs(times, holds[0], 1), port_runs(times, holds[1], 2))
    found = []
    for index, ((cycle, _), channels) in enumerate(zip(writes, rises)):
        starts = {}
        for c in channels:
            if open_last and index == len(writes) - 1:
                starts[c] = None
                continue
            until = next((later for later, value in writes[index + 1:] if not value >> c & 1), None)
            starts[c] = first_sample(times, bounds, cycle, c, until)
            if starts[c] is None:
                return None
        found.append(starts)
    return found


def enable_starts(times, writes):
    """write_starts for writes [(cycle, channels)], each of which enables its channels alone"""
    values = []
    mask = 0
    for cycle, channels in writes:
        mask |= sum(1 << c for c in channels)
        values.append((cycle, mask))
    return write_starts(times, values)


def enable_phase_case(rng, name, description, cfg, offsets, periods, enables):
    """Every channel of offsets gives a sample each period from the first enable on.

    enables: [(period, offset, channels)], each of which enables its channels
    beside those already on.
    """
    writes = []
    mask = 0
    for period, offset, channels in enables:
        mask |= sum(1 << c for c in channels)
        writes.append((slot(period, offset), mask))
    return write_sequence_case(rng, name, description, cfg, offsets, enables[0][0], periods, writes)


def write_sequence_case(rng, name, description, cfg, offsets, first, periods, writes):
    """Every channel of offsets gives a sample each period from period first on, under CHAN_EN writes.

    writes: [(cycle, CHAN_EN value)]. Samples of a channel while it is off are
    taken and discarded, and so is a first sample that the rule drops. The
    records follow from each channel's first used sample after its last enable
    and its period.
    """
    case = Case(name, description)
    times = sample_times(offsets, first, periods)
    signals = {c: signal(rng, periods) for c in offsets}
    found = write_starts(times, writes)
    assert found is not None, "%s: an enable's first samples are unsure" % name
    starts = {}
    inputs = {}
    table = []
    for (cycle, value), channel_starts in zip(writes, found):
        for c in sorted(channel_starts):
            seen, start, index, _, _ = channel_starts[c]
            if seen is not None:
                table.append(c | seen << 8)
            if start is not None:
                starts[c] = start
                inputs[c] = signals[c][times[index][0] // PERIOD - first:]
        period, offset = divmod(cycle, PERIOD)
        case.config(value, cfg, period=period, offset=offset)
    samples = [(cycle - slot(first), c, signals[c][cycle // PERIOD - first]) for cycle, c in times]
    case.block(samples, period=first, offset=0)
    case.strict_set(inputs, cfg, starts)
    case.table_param(FIRST_SAMPLES, table + [NO_ENTRY])
    case.params[CADENCE] = PERIOD
    case.watchdog = watchdog_for(slot(first + periods) + 40000)
    return case


def dropped_first_samples(offsets, first, periods, enables, cfg):
    """Channels whose first sample after the enable is dropped, and all enabled channels"""
    times = sample_times(offsets, first, periods)
    found = enable_starts(times, [(slot(period, offset), channels) for period, offset, channels in enables])
    return sum(starts[c][3] > 0 for starts in found for c in starts), sum(len(starts) for starts in found)


def random_pair_enables(rng, offsets, first, cfg):
    """Pairs 0-1, 2-3, 4-5 and 6-7 enabled 5 to 15 periods apart, each at a random point of
    its period, drawn again where the estimate of its first samples is unsure.

    The whole set is drawn again until a clear holds some first sample over the end of
    its run's period, so that the run drops it.
    """
    while True:
        enables = []
        period = first
        for pair in range(model.CHANNELS // 2):
            channels = {2 * pair, 2 * pair + 1}
            times = sample_times(offsets, first, period + 4 - first)
            while True:
                offset = rng.randrange(PERIOD)
                trial = enables + [(period, offset, channels)]
                if enable_starts(times, [(slot(p, o), group) for p, o, group in trial]) is not None:
                    break
            enables.append((period, offset, channels))
            period += rng.randint(5, 15)
        if dropped_first_samples(offsets, first, period + 4 - first, enables, cfg)[0] > 0:
            return enables


ENABLE_PHASE_CFG = [(2, 0, 0)] * 5

# CHAN_EN writes of the directed run, in cycles of period 24, which reach the main
# domain about 20 cycles later
DIRECTED_WRITES = (130, 1390)


def random_enable_case(rng, name, description, offsets, periods):
    enables = random_pair_enables(rng, offsets, 1, ENABLE_PHASE_CFG)
    dropped, total = dropped_first_samples(offsets, 1, periods, enables, ENABLE_PHASE_CFG)
    description += ", %d of %d first samples dropped after a clear" % (dropped, total)
    return enable_phase_case(rng, name, description, ENABLE_PHASE_CFG, offsets, periods, enables)


def build_enable_phase_spread(rng):
    # Channel 0's sample comes last in a period and channel 1's first in the next,
    # so that the clear of their enable can hold channel 0's sample with channel
    # 1's waiting behind it over the period's end.
    offsets = {c: scaled((2070 + 160 * c) % BASE_PERIOD) for c in range(model.CHANNELS)}
    return random_enable_case(rng, "enable_phase_spread", "pairs enabled 5 to 15 periods apart at random "
                              "points, samples 160 cycles apart, hop 4 on every stage", offsets, 200)


def build_enable_phase_bunched(rng):
    # A clear that lands just before the burst holds it over the period's end.
    offsets = {c: scaled(2050) for c in range(model.CHANNELS)}
    return random_enable_case(rng, "enable_phase_bunched", "pairs enabled 5 to 15 periods apart at random "
                              "points, eight samples back to back late in the period, hop 4 on every stage",
                              offsets, 160)


def build_enable_phase_directed(rng):
    # Channel 0's enable lands before its sample of period 24 and channel 1's after
    # its own, so channel 1 starts counting one period later.
    offsets = {c: scaled(1084) for c in (0, 1)}
    enables = [(24, scaled(DIRECTED_WRITES[0]), {0}), (24, scaled(DIRECTED_WRITES[1]), {1})]
    return enable_phase_case(rng, "enable_phase_directed", "channel 0 enabled early in period 24 and "
                             "channel 1 late in it, samples back to back, hop 8 on every stage",
                             [(3, 0, 0)] * 5, offsets, 64, enables)


# CHAN_EN write of the clear edge run. The register crossing takes a write once a
# round trip, about 30 cycles, and this one lands so that the clear of channels 0
# and 1 starts at cycle 2,039 of period 7 of P.
CLEAR_EDGE_PERIOD = 7
CLEAR_EDGE_WRITE = 2012


def build_enable_phase_clear_edge(rng):
    # The clear holds the burst of period 7 for 256 cycles, over the period's end.
    # Channel 0's sample is presented in period 7 and counts from it. Channel 1's
    # waits behind it and is first presented in period 8, so it is dropped, and
    # channel 1 starts with its sample of period 8.
    offsets = {c: scaled(2100) for c in range(model.CHANNELS)}
    enables = [(CLEAR_EDGE_PERIOD, scaled(CLEAR_EDGE_WRITE), {0, 1})]
    return enable_phase_case(rng, "enable_phase_clear_edge", "channels 0 and 1 enabled so that their clear "
                             "holds a burst of eight samples over the period's end, hop 4 on every stage",
                             ENABLE_PHASE_CFG, offsets, 128, enables)


# rated load: every stage at hop 4 with averages (a hop of 2 is taken as 4 with
# two engines), and the samples of all eight channels two cycles apart late in
# the period
RATED_CFG = [(1, 2, 11), (1, 1, 1), (1, 2, 11), (1, 1, 0), (2, 2, 14)]
RATED_BURST = 2063
RATED_WRITE = 1988


def build_enable_phase_rated(rng):
    # The pairs are enabled 5 to 15 periods apart, each write near a burst, and the
    # write of channels 4 and 5 in period 256 just before it, so that their clear
    # holds the burst into period 257 and their samples of period 256 are dropped.
    offsets = {c: scaled(RATED_BURST) + 2 * c for c in range(model.CHANNELS)}
    periods = [256 - rng.randint(5, 15)]
    periods.insert(0, periods[0] - rng.randint(5, 15))
    periods += [256, 256 + rng.randint(5, 15)]
    writes = []
    for pair, period in enumerate(periods):
        channels = {2 * pair, 2 * pair + 1}
        times = sample_times(offsets, periods[0], period + 4 - periods[0])
        while True:
            if period == 256:
                write = slot(period, scaled(RATED_WRITE))
            else:
                write = slot(period, scaled(RATED_BURST)) + rng.randint(-250, 350)
            if enable_starts(times, writes + [(write, channels)]):
                break
            assert period != 256, "the write of channels 4 and 5 is unsure"
        writes.append((write, channels))
    enables = [divmod(write, PERIOD) + (channels,) for write, channels in writes]
    length = periods[-1] + 320 - enables[0][0]
    dropped, total = dropped_first_samples(offsets, enables[0][0], length, enables, RATED_CFG)
    return enable_phase_case(rng, "enable_phase_rated", "pairs enabled 5 to 15 periods apart near bursts of "
                             "eight samples two cycles apart, every stage at hop 4 with averages, "
                             "%d of %d first samples dropped after a clear" % (dropped, total),
                             RATED_CFG, offsets, length, enables)


# Chains of clears: CHAN_EN written 0xFF and 0x0F in turn, the last 0xFF, with
# channels 0 to 3 on for CHAIN_LEAD periods before. Each 0xFF starts the clear
# of every channel of 4 to 7 whose last clear has ended, so the clears follow
# one another and hold the port for periods. After a 0xFF lands all four
# channels wait or are being cleared, so the port stays held where the next
# 0xFF comes within HELD_SPACING cycles.
CHAIN_LEAD = 8
CHAIN_CFG = [(2, 1, 3), (2, 0, 2), (2, 1, 1), (2, 0, 0), (2, 1, 0)]
CHAIN_PERIOD = 40
CHAIN_WRITE = 1005
CHAIN_BURST = 1405
RATED_CHAIN_PERIOD = 102
RATED_CHAIN_WRITE = 434
RATED_CHAIN_BURST = 834
HELD_SPACING = 3 * CLEAR_WORDS + 1 - (LANDING_CYCLES[1] - LANDING_CYCLES[0])


def chain_case(rng, name, description, cfg, offsets, period, offset, count, gaps, after, held_from=None):
    """count writes from cycle offset of period, gaps cycles apart, and after periods more.

    The whole chain is drawn again until every first sample is sure and counting
    some channel's first sample from its presentation would put that channel
    off. From cycle held_from of period on, each 0xFF comes within HELD_SPACING
    of the one before, because a gap in the clears there could let a sample of
    channels 4 to 7 in as a 0xFF lands, and the crossing's timing would decide
    whether it starts its channel.
    """
    first = period - CHAIN_LEAD
    while True:
        cycle = slot(period, offset)
        writes = [(slot(first, CONFIG_OFFSET), 0x0F), (cycle, 0xFF)]
        while len(writes) < count + 1:
            disable, enable = rng.randint(*gaps), rng.randint(*gaps)
            if held_from is not None and cycle + disable + enable > slot(period, held_from) \
                    and disable + enable > HELD_SPACING:
                continue
            writes += [(cycle + disable, 0x0F), (cycle + disable + enable, 0xFF)]
            cycle += disable + enable
        periods = writes[-1][0] // PERIOD + after - first
        found = write_starts(sample_times(offsets, first, periods), writes)
        if found is not None and any(start[4] for start in found[-1].values()):
            break
    dropped = sum(start[3] > 0 for start in found[-1].values())
    description += ", %d of %d first samples dropped after the chain" % (dropped, len(found[-1]))
    return write_sequence_case(rng, name, description, cfg, offsets, first, periods, writes)


def build_enable_phase_chain(rng):
    offsets = {c: scaled(CHAIN_BURST) for c in range(model.CHANNELS)}
    return chain_case(rng, "enable_phase_chain", "channels 4 to 7 enabled and disabled by 25 CHAN_EN writes "
                      "120 to 179 cycles apart from cycle 1,005 of period 40, eight samples back to back at "
                      "cycle 1,405, every stage at hop 4", CHAIN_CFG, offsets, CHAIN_PERIOD,
                      scaled(CHAIN_WRITE), 25, (120, 179), 64)


def build_enable_phase_chain_rated(rng):
    offsets = {c: scaled(RATED_CHAIN_BURST) + 2 * c for c in range(model.CHANNELS)}
    return chain_case(rng, "enable_phase_chain_rated", "channels 4 to 7 enabled and disabled by 27 CHAN_EN "
                      "writes 150 to 249 cycles apart from cycle 434 of period 102, each 0xFF within %d cycles "
                      "of the one before once the burst waits, eight samples two cycles apart at cycle 834, every "
                      "stage at hop 4 with averages" % HELD_SPACING, RATED_CFG, offsets, RATED_CHAIN_PERIOD,
                      scaled(RATED_CHAIN_WRITE), 27, (150, 249), 48, scaled(RATED_CHAIN_BURST))


# Chains that hold the port for more than a sample period while channels 0 to 3
# run, CHAN_EN written 0xFF and 0x0F in turn from a table of the case. When the
# port opens, the held bursts come in within a few cycles, and requests of two
# periods meet. Channels 4 to 7 start wherever the drain of the backlog lets
# them, so their first samples and records are left open. Every stage has
# m = 0, so that FRAMES can be held to the frames that the records carried.
HOLD_CFG = [(2, 0, 3), (2, 0, 2), (2, 0, 1), (2, 0, 0), (2, 0, 0)]
HOLD_ONE_ENGINE_CFG = [(3, 0, 3), (3, 0, 2), (3, 0, 1), (3, 0, 0), (3, 0, 0)]
HOLD_GAPS = (120, 179)


def hold_chain(rng, name, burst, period, offset, count, after, running=0x0F, gaps=HOLD_GAPS):
    """count writes from cycle offset of period, gaps apart, and after periods more.

    The channels of running stay on, and the chain toggles the others between
    off and on. It is drawn again until the first samples of the running
    channels and of every enable that a later write takes back are sure.
    Returns the first period, the writes, the sample times and the starts.
    """
    first = period - CHAIN_LEAD
    offsets = {c: scaled(burst) for c in range(model.CHANNELS)}
    lead = (slot(first, CONFIG_OFFSET), running)
    while True:
        cycle = slot(period, scaled(offset))
        writes = [(cycle, 0xFF)]
        while len(writes) < count:
            disable, enable = rng.randint(*gaps), rng.randint(*gaps)
            writes += [(cycle + disable, running), (cycle + disable + enable, 0xFF)]
            cycle += disable + enable
        periods = writes[-1][0] // PERIOD + after - first
        times = sample_times(offsets, first, periods)
        found = write_starts(times, [lead] + writes, open_last=True)
        if found is not None:
            break
    for c in sorted(found[0]):
        seen, start, index, dropped, _ = found[0][c]
        assert (seen, start, index, dropped) == (first, first, c, 0), "%s: channel %d starts late" % (name, c)
    return first, [lead] + writes, times, found


def hold_case(rng, name, description, cfg, engines, burst, period, offset, count, after, running=0x0F,
              gaps=HOLD_GAPS, tolerant=False):
    """A chain case from hold_chain, with the records of the running channels strict or tolerant"""
    first, writes, times, found = hold_chain(rng, name, burst, period, offset, count, after, running, gaps)
    periods = len(times) // model.CHANNELS
    case = Case(name, description)
    case.engines = engines
    signals = {c: signal(rng, periods) for c in range(model.CHANNELS)}
    starts = {}
    inputs = {}
    table = []
    for c in sorted(found[0]):
        seen, start, index, _, _ = found[0][c]
        table.append(c | seen << 8)
        starts[c] = start
        inputs[c] = signals[c][times[index][0] // PERIOD - first:]
    table += [c | ANY_PERIOD << 8 for c in sorted(found[-1])]
    case.config(writes[0][1], cfg, period=first, offset=CONFIG_OFFSET)
    samples = [(cycle - slot(first), c, signals[c][cycle // PERIOD - first]) for cycle, c in times]
    case.block(samples, period=first, offset=0)
    if tolerant:
        case.tolerant_set(inputs, cfg, starts)
    else:
        case.strict_set(inputs, cfg, starts)
    case.table_param(FIRST_SAMPLES, table + [NO_ENTRY])
    case.table_param(CHAIN_WRITES, [cycle << 8 | value for cycle, value in writes[1:]])
    case.params[CHAIN_WRITE_COUNT] = len(writes) - 1
    case.params[CADENCE] = PERIOD
    case.watchdog = watchdog_for(slot(first + periods) + 40000)
    return case, writes, times


def build_chain_hold(rng):
    case, _, _ = hold_case(rng, "chain_hold", "channels 4 to 7 enabled and disabled by 27 CHAN_EN writes 120 to "
                           "179 cycles apart from cycle 1,427 of period 39, eight samples back to back at cycle "
                           "1,827, every stage at hop 4, two engines", HOLD_CFG, 2, 1827, 39, 1427, 27, 24)
    return case


def build_chain_hold_one_engine(rng):
    case, _, _ = hold_case(rng, "chain_hold_one_engine", "channels 4 to 7 enabled and disabled by 29 CHAN_EN "
                           "writes 120 to 179 cycles apart from cycle 1,005 of period 40, eight samples back to "
                           "back at cycle 1,405, every stage at hop 8, one engine", HOLD_ONE_ENGINE_CFG, 1, 1405,
                           40, 1005, 29, 24)
    return case


def build_chain_hold_long(rng):
    case, _, _ = hold_case(rng, "chain_hold_long", "channels 4 to 7 enabled and disabled by 561 CHAN_EN writes "
                           "120 to 179 cycles apart from cycle 673 of period 40, eight samples back to back at "
                           "cycle 1,073, every stage at hop 4, two engines", HOLD_CFG, 2, 1073, 40, 673, 561, 64)
    return case


# Overload after a hold. Channels 0, 1, 2, 4 and 6 run, so that every stage 0
# phase of a hop of 4 has a running channel, while a chain of 0x57 and 0xFF
# writes holds the port over seven period ends. From the period in which the hold ends the consumer takes a
# result word once in SLOW_EVERY cycles, fewer than the 27 words a period that
# five channels give. A record still leaves within a period, so every period
# has a dispatch and the scheduler never lifts the guards, and the queue drains
# the backlog more slowly than the source adds to it. Only the bound on
# catch-up lets frames drop again. Three toggled channels clear in 384 cycles,
# so each 0xFF must land within about 2 x 128 cycles of the one before to keep
# the port held.
OVERLOAD_RUNNING = 0x57
OVERLOAD_GAPS = (80, 108)
SLOW_EVERY = 100
OVERLOAD_BURST = 2017


def held_run(times, writes, cycle):
    """(run start, last clear) of the port run that takes the first sample due at cycle, at both bounds"""
    rises = []
    previous = 0
    for _, value in writes:
        rises.append({c for c in range(model.CHANNELS) if value >> c & 1 and not previous >> c & 1})
        previous = value
    holds = clear_holds([(at, channels) for (at, _), channels in zip(writes, rises)])
    index = next(i for i, (due, _) in enumerate(times) if due >= cycle)
    found = []
    for bound, gap in zip(holds, (1, 2)):
        runs = port_runs(times, bound, gap)
        run = runs[index][2]
        found.append((run, max(r[3] for r in runs if r[2] == run and r[3] is not None)))
    return found


def build_chain_hold_overload(rng):
    # The gaps between writes are clk cycles at either cadence, so the grade
    # takes more writes to hold the port into period 46.
    count = 2 * scaled(78) + 1
    case, writes, times = hold_case(rng, "chain_hold_overload", "channels 3, 5 and 7 enabled and disabled by %d "
                                    "CHAN_EN writes 80 to 108 cycles apart from cycle 1,427 of period 39, eight "
                                    "samples back to back at cycle 2,017, every stage at hop 4, two engines, "
                                    "one result word in %d cycles from the period in which the hold ends"
                                    % (count, scaled(SLOW_EVERY)), HOLD_CFG, 2, OVERLOAD_BURST, 39, 1427, count, 47,
                                    running=OVERLOAD_RUNNING, gaps=OVERLOAD_GAPS, tolerant=True)
    bounds = held_run(times, writes, slot(39, scaled(OVERLOAD_BURST)))

    # Deadlines of the bound on catch-up. The hold k is the number of period ends
    # of the run, which began in period Q, up to its last cycle with a clear under
    # way. Past 4k + 4 period ends, at the end of period Q + 4k + 4, the run is
    # overload. Requests raised before that keep their guard until dispatched, so
    # the queue can wait for one stage 0 dispatch per running channel, five in
    # all, and the slow consumer lets at least one through each period. The next
    # write to a pending request then drops it, and a period more covers the
    # drop and the status snapshot: DROPS0 is nonzero by the start of period
    # Q + 4k + 11. From then on the queue takes the backlog at one sample in 22
    # cycles or faster, and the backlog is at most the 8 (4k + 11) samples made
    # since the run began, so the run is over four periods later. The consumer
    # stays slow for four periods more, in which every sample must be taken
    # within a period of its due time.
    periods = {(run // PERIOD, last // PERIOD) for run, last in bounds}
    assert len(periods) == 1, "%s: the hold's periods are unsure, %s" % (case.name, periods)
    start, last = periods.pop()
    hold = last - start
    case.params[RUN_FROM] = start
    case.params[HOLD_ENDS] = hold
    case.params[DROP_BY] = slot(start + 4 * hold + 11)
    case.params[RUN_END_BY] = slot(start + 4 * hold + 15)
    case.params[SLOW_FROM] = slot(last)
    case.params[SLOW_TO] = slot(start + 4 * hold + 19)
    case.params[SLOW_EVERY_PARAM] = scaled(SLOW_EVERY)
    assert 8 * (4 * hold + 11) * 22 <= 4 * PERIOD, "%s: the backlog may take longer than four periods" % case.name
    assert times[-1][0] >= slot(start + 4 * hold + 25), "%s: the block ends before the records can drain" % case.name
    return case


# Two CHAN_EN writes closer than a configuration round trip (about 240 ns) can
# reach the main domain as the second alone, so the enable after a disable waits
# WRITE_GAP clk_reg cycles.
WRITE_GAP = 16

# Cycles from the sample that raises a frame's request to its record's header on
# res_data (1,099 on the RTL), and the point of the period that the writes after
# the header aim at, far from its ends.
RECORD_LATENCY = 1100
TRIGGER_POINT = 800
ENABLE_LEAD = ENABLE_GUARD + 100


def record_toggle_case(rng, name, description, reenable):
    """Channel 6 at hop 4 in stage 0, disabled (and enabled again) while a record is leaving.

    Each episode is a block whose last sample raises the request of the frame
    whose record sets off the writes, and a strict set from a clean enable. The
    next block starts a hop of periods after the period of the writes, so that
    its frames are the same whether the counts load at the re-enable or at the
    first sample.
    """
    case = Case(name, description)
    channel = 6
    cfg = [(2, 0, 13)] + [(8, 0, 0)] * 4
    spacing = scaled(1500)
    hop = 1 << cfg[0][0]
    triggers = [(11, 0), (3, 10), (3, 20)] + ([None] if reenable else [])
    writes = [0, 1 << channel] if reenable else [0]
    period = 1
    table = []
    episodes = []
    for index, (number, delay) in enumerate(trigger or (3, 0) for trigger in triggers):
        count = period % model.FRAME
        requests = 0
        samples = 0
        while requests <= number:
            count = (count + 1) % model.FRAME
            samples += 1
            requests += count % hop == model.hop_phase(channel, hop)
        # An enable lands in the period of the first sample, which rules the
        # frame counts however they are loaded.
        offset = (TRIGGER_POINT - spacing * (samples - 1) - RECORD_LATENCY - delay) % PERIOD
        if offset > PERIOD - EDGE_CYCLES:
            offset -= PERIOD
        offset = max(offset, ENABLE_LEAD + EDGE_CYCLES)
        first = slot(period, offset)

        config = NO_ENTRY
        if index == 0 or not reenable:
            config = case.config(1 << channel, cfg, period=period, offset=offset - ENABLE_LEAD)
        values = signal(rng, samples)
        case.block([(spacing * j, channel, v) for j, v in enumerate(values)], period=period, offset=offset)
        case.strict_set({channel: values}, cfg, {channel: period})
        table.append(channel | period << 8)
        if triggers[index]:
            episodes += [config, number | channel << 16, delay, WRITE_GAP,
                         len(writes) | sum(w << (8 + 8 * i) for i, w in enumerate(writes))]
        else:
            episodes += [config, NO_ENTRY, 0, 0, 0]
        period = (first + spacing * (samples - 1) + RECORD_LATENCY + delay) // PERIOD + hop
    case.table_param(FIRST_SAMPLES, table + [NO_ENTRY])
    case.table_param(EPISODES, episodes)
    case.params[EPISODE_COUNT] = len(triggers)
    case.params[CADENCE] = PERIOD
    case.watchdog = watchdog_for(slot(period) + 40000)
    return case


def build_reenable_in_record(rng):
    return record_toggle_case(rng, "reenable_in_record", "channel 6 disabled and enabled again while "
                              "its record leaves, at three delays after the header", True)


def build_disable_in_record(rng):
    return record_toggle_case(rng, "disable_in_record", "channel 6 disabled while its record leaves, "
                              "at three delays after the header", False)


def build_stall_order(rng):
    # The stall holds the records of frames 2 and 3 in the FIFO. Frames 4 and 6 then
    # wait in the band units, 5 and 7 in their engines before the split, and the
    # stall ends long before frame 8's request, so that no frame is dropped.
    case = Case("stall_order", "channel 6 alone at hop 4, a result stall that holds four frames "
                "in the engines and band units")
    channel = 6
    cfg = [(2, 0, 4)] + [(8, 0, 0)] * 4
    spacing = scaled(1892)
    period = 1
    count = 60
    values = signal(rng, count)
    hop = 1 << cfg[0][0]
    requests = [spacing * j for j in range(count)
                if (period + j + 1) % hop == model.hop_phase(channel, hop)]
    case.config(1 << channel, cfg, period=period)
    case.block([(spacing * j, channel, v) for j, v in enumerate(values)], period=period)
    case.strict_set({channel: values}, cfg, {channel: period})
    case.table_param(FIRST_SAMPLES, [channel | period << 8, NO_ENTRY])
    case.params[STALL_START] = requests[2] + 500
    case.params[STALL_LENGTH] = requests[7] + 3000 - case.params[STALL_START]
    assert requests[8] - requests[7] > 3000 + 3000
    case.params[CADENCE] = PERIOD
    case.watchdog = watchdog_for(slot(period, BLOCK_OFFSET) + spacing * count + 40000)
    return case


# sequence testbench parameter: what DROPS0 must read at the end of a run
EXPECTED_DROPS = 19

# A result stall from between records 2 and 3 holds records 3 and 4 in the
# FIFO, two records of 17 words, and two frames of each engine behind them.
# The host then writes CHAN_EN four times, 3.1 us apart so that the main domain
# sees each, and the stall ends 3 us after the last write.
HELD_RECORDS_OUT = 3
HELD_FIFO_RECORDS = 2
HELD_WRITES = (0x00, 0x80, 0x00, 0x80)
HELD_WRITE_SPACING = 343
HELD_WRITE_DELAY = 3650
HELD_STALL_AFTER = 330


def build_reenable_while_held(rng):
    # Channel 7 at hop 4 and m = 0, so that every frame is a record. Frames 5
    # and 7 wait in the band units, 6 and 8 in their engines, and requests
    # after them are dropped while block 0 goes on. Set 0 holds records 0 to 4
    # of the first enable. The held frames must be discarded, so the last
    # enable's records are block 1's frames alone, from record 0, in set 1.
    case = Case("reenable_while_held", "channel 7 alone at hop 4, disabled and enabled twice while a result "
                "stall holds four of its frames")
    channel = 7
    mask = 1 << channel
    cfg = [(2, 0, 9)] + [(8, 0, 0)] * 4
    spacing = scaled(1554)
    hop = 1 << cfg[0][0]
    phase = model.hop_phase(channel, hop)

    # block 0 and the first enable
    period = 1
    count = 42
    values = signal(rng, count)
    start = slot(period, BLOCK_OFFSET)
    times = [(start + spacing * j, channel) for j in range(count)]
    found = enable_starts(times, [(slot(period, CONFIG_OFFSET), {channel})])
    assert found is not None and found[0][channel][1:4] == (period, 0, 0)
    case.config(mask, cfg, period=period)
    case.block([(spacing * j, channel, v) for j, v in enumerate(values)], period=period)
    requests = [j for j in range(count) if (period + j + 1) % hop == phase]
    records = model.model_records({channel: values}, cfg, {channel: period}, ENGINES)
    kept = HELD_RECORDS_OUT + HELD_FIFO_RECORDS
    assert all(not found for key, found in records.items() if key != (channel, 0))
    case.record_set(STRICT, {(channel, 0): records[(channel, 0)][:kept]}, {(channel, 0): kept}, cfg, mask)

    # stall, and the drops of the requests after the held frames
    taken = kept + 2 * ENGINES
    stall_start = (spacing * requests[HELD_RECORDS_OUT - 1] + RECORD_LATENCY + spacing * requests[HELD_RECORDS_OUT]) // 2
    dropped = sum(1 for j in requests[taken:] if j + 1 < count)
    assert dropped > 0
    case.params[STALL_START] = stall_start
    case.params[EXPECTED_DROPS] = dropped

    # CHAN_EN writes after the input, and the stall's end
    write = start + spacing * (count - 1) + scaled(HELD_WRITE_DELAY)
    for value in HELD_WRITES:
        case.config(value, cfg, period=write // PERIOD, offset=write % PERIOD)
        last_write = write
        write += scaled(HELD_WRITE_SPACING)
    stall_end = last_write + scaled(HELD_STALL_AFTER)
    case.params[STALL_LENGTH] = stall_end - start - stall_start

    # block 1, the last enable's own frames
    period1 = period_after(stall_end, scaled(2000))
    count1 = 20
    values1 = signal(rng, count1)
    start1 = slot(period1, BLOCK_OFFSET)
    times1 = [(start1 + spacing * j, channel) for j in range(count1)]
    first1 = enable_starts(times1, [(last_write, {channel})])
    assert first1 is not None and first1[0][channel][1:4] == (period1, 0, 0), first1
    case.block([(spacing * j, channel, v) for j, v in enumerate(values1)], period=period1)
    case.strict_set({channel: values1}, cfg, {channel: period1})

    case.table_param(FIRST_SAMPLES, [channel | period << 8, channel | period1 << 8, NO_ENTRY])
    case.params[CADENCE] = PERIOD
    case.watchdog = watchdog_for(start1 + spacing * count1 + 40000)
    return case


BUILDERS = [
    ("workload", build_workload),
    ("idle", build_idle),
    ("two_channels", build_two_channels),
    ("bunched", build_bunched),
    ("staggered", build_staggered),
    ("backpressure", build_backpressure),
    ("fast_input", build_fast_input),
    ("registers", build_registers),
    ("config", build_config),
    ("extremes", build_extremes),
    ("resets", build_resets),
    ("reset_sweep", build_reset_sweep),
]

# runs of the 122.88 MHz grade's bench alone, which the locked bench does not know
GRADE_BUILDERS = [
    ("staggered_rated", build_staggered_rated),
]

# runs of the sequence testbench, in both grades, with seeds of their own
SEQUENCE_BUILDERS = [
    ("enable_phase_spread", build_enable_phase_spread),
    ("enable_phase_bunched", build_enable_phase_bunched),
    ("enable_phase_directed", build_enable_phase_directed),
    ("reenable_in_record", build_reenable_in_record),
    ("disable_in_record", build_disable_in_record),
    ("stall_order", build_stall_order),
    ("reenable_while_held", build_reenable_while_held),
    ("enable_phase_clear_edge", build_enable_phase_clear_edge),
    ("enable_phase_rated", build_enable_phase_rated),
    ("enable_phase_chain", build_enable_phase_chain),
    ("enable_phase_chain_rated", build_enable_phase_chain_rated),
    ("chain_hold", build_chain_hold),
    ("chain_hold_one_engine", build_chain_hold_one_engine),
    ("chain_hold_long", build_chain_hold_long),
    ("chain_hold_overload", build_chain_hold_overload),
]
SEQUENCE_SEED_BASE = 50


def main():
    global PERIOD, GENERATOR
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--output", help="default: tests/cases/bench, or tests/cases/fast at another cadence")
    parser.add_argument("--only", help="write this run's file alone")
    parser.add_argument("--seed", type=int, default=2160)
    parser.add_argument("--cadence", type=int, default=BASE_PERIOD, help="clock cycles in one sample period")
    args = parser.parse_args()

    builders = list(enumerate(BUILDERS))
    output = args.output or DEFAULT_OUTPUT
    if args.cadence != BASE_PERIOD:
        PERIOD = args.cadence
        GENERATOR = "model/gen_cases.py --cadence %d" % args.cadence
        builders += list(enumerate(GRADE_BUILDERS, len(BUILDERS)))
        output = args.output or GRADE_OUTPUT
    builders += list(enumerate(SEQUENCE_BUILDERS, SEQUENCE_SEED_BASE))

    os.makedirs(output, exist_ok=True)
    total = 0
    for index, (name, build) in builders:
        if args.only and args.only != name:
            continue
        rng = random.Random(args.seed * 100 + index)
        case = build(rng)
        path = case.write(output)
        size = os.path.getsize(path)
        total += size
        print("%-14s %7d bytes  %2d configs %2d blocks %3d sets  watchdog %d cycles"
              % (name, size, len(case.configs), len(case.blocks), len(case.sets), case.watchdog))
    print("total %d bytes" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
