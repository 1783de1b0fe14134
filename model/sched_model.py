#!/usr/bin/env python3
"""Cycle-level event model of the frame scheduler and engines."""

import argparse
import collections
import random
import sys
import time

CHANNELS = 8
STAGES = 5
FRAME = 256
PERIOD_CYCLES = 2160
LOAD_CYCLES = 128
ENGINE_CYCLES = 1090
DECIMATOR_JOB_CYCLES = 10
CLEAR_CYCLES_PER_CHANNEL = 128
CLEAR_OVERHEAD = 2
EVENT_LATENCY = 1
INPUT_QUEUE = 8
GRADE_PERIOD_CYCLES = 2400


class Case:
    """enables: (period, offset, channels) for each write that enables more
    channels, or writes: (period, offset, CHAN_EN) for every write of a chain.
    all_samples: every channel's samples come from the first write on, and a
    disabled channel's samples are taken and discarded."""

    def __init__(self, name, engines, hop_log2, arrival, enables, periods, all_samples=False, writes=None):
        self.name = name
        self.engines = engines
        self.hop_log2 = hop_log2
        self.arrival = arrival
        self.periods = periods
        self.all_samples = all_samples
        if writes is None:
            writes = []
            value = 0
            for period, offset, group in sorted(enables, key=lambda enable: enable[:2]):
                for c in group:
                    value |= 1 << c
                writes.append((period, offset, value))
        self.writes = writes


# Where in the period each channel's sample comes: spread evenly or back to
# back, early or late in the period. The late patterns put the requests of
# several stages next to a stage 0 request whose frame buffer is loading, and
# the late burst runs across the end of the period, so that its last three
# channels count one period behind the others and up to three stage 0
# requests share a period of P. A case can also give its own (start, spacing).
ARRIVALS = {
    "even": (95, None),
    "bunched": (None, 2),
    "late even": (1080, None),
    "late bunched": (2055, 22),
    "clear edge": (2100, 0),
    "rated": (2063, 2),
    "chain": (1405, 0),
    "chain rated": (834, 2),
}
STANDARD_ARRIVALS = ("even", "bunched", "late even", "late bunched")


def arrival_offset(arrival, channel, period_cycles=PERIOD_CYCLES):
    start, spacing = ARRIVALS[arrival] if isinstance(arrival, str) else arrival
    if spacing is None:
        return (start * period_cycles // PERIOD_CYCLES + channel * (period_cycles // CHANNELS)) % period_cycles
    if start is None:
        start = period_cycles // 2 + 4
    else:
        start = start * period_cycles // PERIOD_CYCLES
    return (start + spacing * channel) % period_cycles


class Clears:
    """The channel clears of the five frame buffers. Each frame buffer clears
    its pending channels one at a time, lowest first, CLEAR_CYCLES_PER_CHANNEL
    words each, and gives way to its loads. A frame buffer keeps one pending bit
    a channel, so an enable of a channel whose clear is still pending there
    joins that clear and does not restart it, and a disable does not stop it."""

    def __init__(self):
        self.pending = [set() for _ in range(STAGES)]
        self.channel = [None] * STAGES
        self.remaining = [0] * STAGES
        self.idle_from = [0] * STAGES
        self.updated = None
        self.busy_from = None
        self.last_busy = None
        self.stretches = []

    def start(self, t, channels):
        if self.busy_from is None:
            self.busy_from = t
            self.updated = t
        for s in range(STAGES):
            self.pending[s].update(channels)
            if self.channel[s] is None:
                self.channel[s] = min(self.pending[s])
                self.remaining[s] = CLEAR_OVERHEAD + CLEAR_CYCLES_PER_CHANNEL

    def advance(self, t, load_from, load_until):
        if self.busy_from is None or t <= self.updated:
            return
        for s in range(STAGES):
            if self.channel[s] is None:
                continue
            loading = max(0, min(t, load_until[s] + 1) - max(self.updated, load_from[s]))
            self.remaining[s] -= t - self.updated - loading
            while self.channel[s] is not None and self.remaining[s] <= 0:
                self.pending[s].discard(self.channel[s])
                if self.pending[s]:
                    self.channel[s] = min(self.pending[s])
                    self.remaining[s] += CLEAR_CYCLES_PER_CHANNEL
                else:
                    self.channel[s] = None
                    self.idle_from[s] = t + self.remaining[s]
        self.updated = t
        if all(channel is None for channel in self.channel):
            end = max(self.idle_from)
            self.stretches.append((self.busy_from, end))
            self.last_busy = end - 1
            self.busy_from = None

    def busy(self):
        return self.busy_from is not None

    def clearing(self, c):
        return any(c in pending for pending in self.pending)

    def next_change(self):
        if self.busy_from is None:
            return None
        return self.updated + max(1, min(self.remaining[s] for s in range(STAGES) if self.channel[s] is not None))


class Sample:
    """A stage 0 sample at the port: the period it belongs to, and whether a
    channel that waits for its first sample drops it."""

    __slots__ = ("channel", "due", "presented", "run", "belongs", "doubtful")

    def __init__(self, channel, due, presented, run):
        self.channel = channel
        self.due = due
        self.presented = presented
        self.run = run
        self.belongs = None
        self.doubtful = False


def run(case, engine_cycles=ENGINE_CYCLES, verbose=False, period_cycles=PERIOD_CYCLES, counter_cycles=None,
        count_rule="busy_run", busy_rule="hold"):
    """period_cycles: cycles between a channel's samples; counter_cycles: the period
    of the scheduler's counter P, which is period_cycles when the two agree;
    count_rule: where a channel's counts come from, the period in which the port's
    busy run that brought its first sample after the enable began, or that
    sample's own period once the run has crossed two period ends and three
    have passed with no clear under way, with doubtful samples dropped, a first
    sample three period ends old at its channel's start among them ("busy_run"),
    the same without the clear test ("two_ends", the rule before chains of
    clears were handled), the period in which the first sample was first
    presented ("first_sample"), or P at the enable ("enable"); busy_rule:
    whether a free engine waits while the lowest stage with a request loads
    ("hold") or takes a higher stage's request meanwhile ("pass")."""
    if counter_cycles is None:
        counter_cycles = period_cycles
    hop = 1 << case.hop_log2
    phase = [(c * hop) >> 3 for c in range(CHANNELS)]

    # CHAN_EN writes, at the cycle each reaches the frame buffers
    chan_writes = sorted((period * period_cycles + offset, value) for period, offset, value in case.writes)
    next_write = 0
    chan_en = 0
    enable_time = {}
    for start, value in chan_writes:
        for c in range(CHANNELS):
            if value >> c & 1 and c not in enable_time:
                enable_time[c] = start
    clears = Clears()

    # frame counts and the decimator's sample indices, from the period of the
    # first stage 0 sample or from P at the enable
    count = [[0] * STAGES for _ in range(CHANNELS)]
    counted = [False] * CHANNELS
    samples_seen = [[0] * STAGES for _ in range(CHANNELS)]
    filter_outputs = [[0] * (STAGES - 1) for _ in range(CHANNELS)]

    def load_counts(c, p):
        for s in range(STAGES):
            count[c][s] = (p >> (2 * s)) % FRAME
            samples_seen[c][s] = p >> (2 * s) if count_rule != "enable" else 0
        for transition in range(STAGES - 1):
            filter_outputs[c][transition] = p >> (2 * transition + 1) if count_rule != "enable" else 0
        counted[c] = True

    # stage 0 arrivals, one per channel per sample period
    first_period = chan_writes[0][0] // period_cycles
    end_time = (first_period + case.periods) * period_cycles
    arrivals = []
    for c in range(CHANNELS):
        if case.all_samples:
            t = first_period * period_cycles + arrival_offset(case.arrival, c, period_cycles)
        elif c in enable_time:
            start = enable_time[c]
            t = (start // period_cycles) * period_cycles + arrival_offset(case.arrival, c, period_cycles)
            if t < start:
                t += period_cycles
        else:
            continue
        while t < end_time:
            arrivals.append((t, c))
            t += period_cycles
    arrivals.sort()
    next_arrival = 0

    # The sample port: the source presents its samples in order, each once it is
    # due and the port has taken the one before. A busy run of the port goes on
    # while smp_valid is low for no more than a cycle at a time. The port takes
    # a sample a cycle into an input queue of eight, never while a clear is
    # under way, and the queue's head passes to the stage 0 write register.
    offered = None
    last_accept = None
    run_start = None
    run_held = False
    input_queue = collections.deque()
    stage0 = None

    def classify(sample, held, last_clear):
        """The period a sample belongs to and its doubt, at its first presentation."""
        presented = sample.presented // counter_cycles
        began = sample.run // counter_cycles
        ends = min(2, presented - began)
        if last_clear is not None and last_clear >= sample.run:
            quiet = min(3, presented - last_clear // counter_cycles)
        else:
            quiet = min(3, presented - began)
        sample.belongs = began
        if count_rule in ("first_sample", "enable"):
            sample.belongs = presented
        elif count_rule == "two_ends":
            if ends == 2:
                sample.belongs = presented
            sample.doubtful = ends == 1 and held
        elif ends == 2 and quiet == 3:
            sample.belongs = presented
        else:
            sample.doubtful = ends == 2 or (ends == 1 and held)

    # filter outputs, written in order
    writes = collections.deque()

    # one multiply-accumulate for every half-band job
    jobs = collections.deque()
    job_done = None
    job_running = None
    job_discarded = False

    events = collections.deque()
    pending = [[None] * STAGES for _ in range(CHANNELS)]
    lock_from = [[-1] * STAGES for _ in range(CHANNELS)]
    lock_until = [[-1] * STAGES for _ in range(CHANNELS)]
    load_from = [-1] * STAGES
    load_until = [-1] * STAGES
    engine_free = [0] * case.engines

    frames = [0] * STAGES
    drops = [0] * STAGES
    requests_in_period = collections.Counter()
    requests_in_sample_period = collections.Counter()
    waits = [[] for _ in range(STAGES)]
    frame_cycles = []
    busy_cycles = 0
    port_hold = 0
    write_hold = 0
    first_drops = 0
    out_of_step = 0
    last_backlog = None
    backlog_drops = 0

    t = min(arrivals[0][0] if arrivals else end_time, chan_writes[0][0])
    while t < end_time:
        acted = False
        clears.advance(t, load_from, load_until)

        # CHAN_EN writes: a channel whose enable changes loses its queued
        # samples, requests, jobs and counts, and a rising one starts a clear
        while next_write < len(chan_writes) and chan_writes[next_write][0] <= t:
            value = chan_writes[next_write][1]
            next_write += 1
            changed = [c for c in range(CHANNELS) if (value ^ chan_en) >> c & 1]
            rising = [c for c in changed if value >> c & 1]
            chan_en = value
            for c in changed:
                counted[c] = False
                pending[c] = [None] * STAGES
                if stage0 is not None and stage0[0] == c:
                    stage0 = None
                if job_done is not None and job_running[0] == c:
                    job_discarded = True
            input_queue = collections.deque(sample for sample in input_queue if sample.channel not in changed)
            writes = collections.deque(entry for entry in writes if entry[0] not in changed)
            jobs = collections.deque(job for job in jobs if job[0] not in changed)
            events = collections.deque(event for event in events if event[1] not in changed)
            if rising:
                clears.start(t, rising)
                if verbose:
                    print("enable: cycle %d channels %s" % (t, rising))
            if count_rule == "enable":
                for c in rising:
                    load_counts(c, t // counter_cycles)
            acted = True
        clearing = clears.busy()
        last_clear = t if clearing else clears.last_busy

        # the next sample at the port, and its run
        if offered is None and next_arrival < len(arrivals) and arrivals[next_arrival][0] <= t:
            due, c = arrivals[next_arrival]
            next_arrival += 1
            if last_accept is None or due > last_accept + 2:
                run_start = t
                run_held = False
            offered = Sample(c, due, t, run_start)
            acted = True

        # queue head to the stage 0 write register; a first sample waits for its
        # channel's clear, and a doubtful one is dropped. Two bits of the
        # sample's period are kept, so one three or more period ends old is
        # dropped too.
        if input_queue and stage0 is None:
            sample = input_queue[0]
            c = sample.channel
            if counted[c]:
                stage0 = (c, 0, sample.due)
                input_queue.popleft()
                acted = True
            elif not clears.clearing(c):
                late = count_rule == "busy_run" and t // counter_cycles - sample.belongs >= 3
                if sample.doubtful or late:
                    first_drops += 1
                    if verbose:
                        print("first sample dropped: cycle %d channel %d" % (t, c))
                else:
                    start = sample.belongs
                    if count_rule in ("busy_run", "two_ends"):
                        now = t // counter_cycles
                        start = now - (now - start) % 4
                    load_counts(c, start)
                    made = sample.due // counter_cycles
                    out_of_step += start != made
                    if verbose:
                        print("first sample: cycle %d channel %d made in period %d counts from %d"
                              % (t, c, made, start))
                    stage0 = (c, 0, sample.due)
                input_queue.popleft()
                acted = True

        # The port takes the offered sample, or discards it when its channel is
        # off.
        if offered is not None:
            take = len(input_queue) < INPUT_QUEUE and not clearing and (last_accept is None or t > last_accept)
            if offered.presented == t:
                classify(offered, run_held or not take, last_clear)
            if take:
                sample = offered
                offered = None
                last_accept = t
                port_hold = max(port_hold, t - sample.due)
                if t - sample.due > period_cycles:
                    last_backlog = t
                if chan_en >> sample.channel & 1:
                    input_queue.append(sample)
                acted = True
            else:
                run_held = True

        # write events reach the scheduler
        while events and events[0][0] <= t:
            _, c, s, n, ready = events.popleft()
            if pending[c][s] is not None:
                drops[s] += 1
                if last_backlog is not None and t - last_backlog < 2 * period_cycles:
                    backlog_drops += 1
                if verbose:
                    print("drop: cycle %d channel %d stage %d" % (t, c, s))
                pending[c][s] = None
            if n % hop == phase[c]:
                pending[c][s] = t
                if s == 0:
                    requests_in_period[t // counter_cycles] += 1
                    requests_in_sample_period[ready // counter_cycles] += 1
            acted = True

        # dispatch: lowest stage first, then the oldest request; the lowest
        # stage with a request waits for its frame buffer's load ("hold"), or
        # a higher stage takes the engine meanwhile ("pass")
        free = [e for e in range(case.engines) if engine_free[e] <= t]
        if free:
            best = None
            for s in range(STAGES):
                if load_from[s] <= t + 1 <= load_until[s]:
                    if busy_rule == "hold" and any(pending[c][s] is not None for c in range(CHANNELS)):
                        break
                    continue
                for c in range(CHANNELS):
                    raised = pending[c][s]
                    if raised is not None and (best is None or raised < best[0]):
                        best = (raised, c, s)
                if best is not None:
                    break
            if best is not None:
                raised, c, s = best
                pending[c][s] = None
                engine_free[free[0]] = t + engine_cycles + 1
                load_from[s] = t + 1
                load_until[s] = t + LOAD_CYCLES
                # The lock also covers the dispatch cycle, so that a write
                # landing with the dispatch cannot replace the frame's oldest sample.
                lock_from[c][s] = t
                lock_until[c][s] = t + LOAD_CYCLES + 1
                frames[s] += 1
                waits[s].append(t - raised)
                frame_cycles.append(engine_cycles)
                busy_cycles += min(engine_cycles, end_time - t)
                acted = True

        # one frame buffer write a cycle: the stage 0 register or the oldest
        # filter output, whichever is older and not held by a load or lock
        heads = ([stage0] if stage0 is not None else []) + ([writes[0]] if writes else [])
        for entry in sorted(heads, key=lambda head: head[2]):
            c, s, ready = entry
            if load_from[s] <= t <= load_until[s] or lock_from[c][s] <= t <= lock_until[c][s]:
                continue
            if entry is stage0:
                stage0 = None
                write_hold = max(write_hold, t - ready)
            else:
                writes.popleft()
            count[c][s] = (count[c][s] + 1) % FRAME
            events.append((t + EVENT_LATENCY, c, s, count[c][s], ready))
            index = samples_seen[c][s]
            samples_seen[c][s] += 1
            if s < STAGES - 1 and index % 2 == 1:
                jobs.append((c, s, "A"))
            acted = True
            break

        # decimator jobs
        if job_done is not None and job_done <= t:
            c, transition, stage_filter = job_running
            if job_discarded:
                job_discarded = False
            elif stage_filter == "A":
                index = filter_outputs[c][transition]
                filter_outputs[c][transition] += 1
                if index % 2 == 1:
                    jobs.append((c, transition, "B"))
            else:
                writes.append((c, transition + 1, t))
            job_done = None
            acted = True
        if job_done is None and jobs:
            job_running = jobs.popleft()
            job_done = t + DECIMATOR_JOB_CYCLES
            acted = True

        # next cycle where something can change
        if acted:
            t += 1
            continue
        candidates = [end_time]
        if offered is None and next_arrival < len(arrivals):
            candidates.append(arrivals[next_arrival][0])
        if offered is not None and last_accept is not None:
            candidates.append(last_accept + 1)
        if events:
            candidates.append(events[0][0])
        if job_done is not None:
            candidates.append(job_done)
        later = [engine_free[e] for e in range(case.engines)]
        later += [x + 1 for x in load_until]
        later += [x + 1 for row in lock_until for x in row]
        if next_write < len(chan_writes):
            later.append(chan_writes[next_write][0])
        if clears.next_change() is not None:
            later.append(clears.next_change())
        candidates += [x for x in later if x > t]
        t = max(t + 1, min(candidates))

    if verbose:
        for first, last in clears.stretches:
            print("port held by clears: cycle %d of period %d to cycle %d of period %d"
                  % (first % counter_cycles, first // counter_cycles, last % counter_cycles, last // counter_cycles))

    total = sum(frames)
    cycles = end_time - first_period * period_cycles
    return {
        "frames": frames,
        "drops": drops,
        "backlog_drops": backlog_drops,
        "mean_frame_cycles": sum(frame_cycles) / max(1, len(frame_cycles)),
        "mean_wait": [sum(w) / len(w) if w else 0.0 for w in waits],
        "max_wait": [max(w) if w else 0 for w in waits],
        "engine_busy": busy_cycles / (case.engines * cycles),
        "port_hold": port_hold,
        "write_hold": write_hold,
        "first_drops": first_drops,
        "out_of_step": out_of_step,
        "port_held": clears.stretches,
        "total_frames": total,
        "most_stage0_requests": max(requests_in_period.values(), default=0),
        "most_stage0_requests_by_sample": max(requests_in_sample_period.values(), default=0),
    }


# points of the period at which the staggered pairs 0-1, 6-7, 4-5 and 2-3 are
# enabled, in eighths of a period, so that two pairs' enables land before their
# samples and two after. Counts loaded at the enable drop frames here.
STAGGER_POINTS = (1, 1, 7, 7)


def standard_cases(engines_override=None, spacing=None, period_cycles=PERIOD_CYCLES):
    """spacing: when given, the staggered cases enable the pairs 0-1, 2-3, 4-5 and
    6-7 that many sample periods apart instead of one period apart."""
    together = [(3, 0, list(range(CHANNELS)))]
    points = [point * period_cycles // 8 + 40 for point in STAGGER_POINTS]
    staggered = [(3, points[0], [0, 1]), (4, points[1], [6, 7]), (5, points[2], [4, 5]), (6, points[3], [2, 3])]
    if spacing is not None:
        staggered = [(3 + spacing * pair, points[pair], [2 * pair, 2 * pair + 1]) for pair in range(CHANNELS // 2)]
    cases = []
    names = set()
    for engines, hop_log2 in ((1, 3), (2, 2), (3, 2)):
        if engines_override is not None:
            engines = engines_override
        # two rounds of every channel's stage 4 hop
        periods = 2 * (1 << hop_log2) * 256
        for enables, enable_name in ((together, "together"), (staggered, "staggered")):
            for arrival in STANDARD_ARRIVALS:
                name = "engines %d hop %d %s %s" % (engines, 1 << hop_log2, enable_name, arrival)
                if name not in names:
                    names.add(name)
                    cases.append(Case(name, engines, hop_log2, arrival, enables, periods))
    return cases


# Enable cases, with every channel's samples from the first enable on and two
# engines at a hop of 4. In "clear edge" the clear of channels 0 and 1 starts at
# cycle 2,039 and holds the burst at 2,100 over the period's end. In "rated" the
# pairs' enables land where those of the sequence bench's rated run do, channels
# 4 and 5 just before the burst of period 256. The random cases enable the pairs
# 5 to 15 periods apart at random points.
RANDOM_RATED_CASES = 48
RANDOM_SEED = 2160

# Chains of clears: eight periods after the base channels are enabled, the
# host enables and disables more channels in turn, the last write enabling
# them. Each enable clears the channels whose last clear has ended, so the
# port is held for periods. In "chain" the samples come back to back from
# cycle 1,405 and 25 writes 120 to 179 cycles apart land from cycle 1,039 of
# period 40. In "chain rated" the rated burst comes from cycle 834 and 27
# writes 150 to 249 cycles apart land from cycle 468 of period 102. The random
# chains draw the burst's cycle and spacing (0 or 2), the channels, 1 to 31
# writes and gaps of 100 to 300 cycles. Every chain also runs on one engine at
# a hop of 8.
CHAIN_RANDOM_CASES = 12
CHAIN_SEED = 6


def chain_writes(period, offset, gaps, base, toggled, period_cycles):
    writes = [(period - 8, offset, base)]
    start = period * period_cycles + offset
    for number in range(len(gaps) + 1):
        writes.append((start // period_cycles, start % period_cycles, base | toggled if number % 2 == 0 else base))
        if number < len(gaps):
            start += gaps[number]
    return writes


def enable_cases(period_cycles=PERIOD_CYCLES):
    def scaled(cycles):
        return cycles * period_cycles // PERIOD_CYCLES

    rated = [(230, scaled(67), [0, 1]), (245, scaled(153), [2, 3]), (256, scaled(2015), [4, 5]),
             (268, scaled(1955), [6, 7])]
    cases = [Case("clear edge", 2, 2, "clear edge", [(7, scaled(2039), [0, 1])], 64, True),
             Case("rated", 2, 2, "rated", rated, 102, True)]
    rng = random.Random(RANDOM_SEED)
    for number in range(RANDOM_RATED_CASES):
        period = rng.randint(8, 264)
        enables = []
        for pair in range(CHANNELS // 2):
            enables.append((period, rng.randrange(period_cycles), [2 * pair, 2 * pair + 1]))
            period += rng.randint(5, 15)
        cases.append(Case("rated random %d" % number, 2, 2, "rated", enables, period + 64 - enables[0][0], True))

    rng = random.Random(CHAIN_SEED)
    chains = []
    gaps = [scaled(rng.randint(120, 179)) for _ in range(24)]
    chains.append(("chain", "chain", chain_writes(40, scaled(1039), gaps, 0x0F, 0xF0, period_cycles)))
    gaps = [scaled(rng.randint(150, 249)) for _ in range(26)]
    chains.append(("chain rated", "chain rated", chain_writes(102, scaled(468), gaps, 0x0F, 0xF0, period_cycles)))
    for number in range(CHAIN_RANDOM_CASES):
        for name, spacing in (("chain", 0), ("chain rated", 2)):
            toggled = rng.randrange(1, 256)
            base = rng.randrange(256) & ~toggled
            gaps = [scaled(rng.randint(100, 300)) for _ in range(2 * rng.randint(0, 15))]
            period = rng.randint(16, 200)
            writes = chain_writes(period, scaled(rng.randrange(PERIOD_CYCLES)), gaps, base, toggled, period_cycles)
            chains.append(("%s random %d" % (name, number), (rng.randrange(PERIOD_CYCLES - 16), spacing), writes))
    for name, arrival, writes in chains:
        periods = writes[-1][0] + 48 - writes[0][0]
        cases.append(Case(name, 2, 2, arrival, None, periods, True, writes))
        cases.append(Case("hop 8 " + name, 1, 3, arrival, None, periods, True, writes))

    for case in cases:
        case.name += " at %d" % period_cycles
    return cases


def report(case, result, seconds, enable_case):
    """Prints the case's line and returns whether it passed. Every case must drop no
    frame. At a hop of 4 at most two stage 0 requests fall into one period, at 8
    one, and the late burst of the standard cases adds one. The requests are
    counted by the period of the sample that raised them, since a clear or a load
    can hold a burst's writes over the period's end. In the enable cases every
    channel must also count from the period of its first used sample.

    Frames dropped within two periods after the port took a sample that had
    waited for over a sample period are counted apart and pass. Such a backlog
    brings the samples of two or three periods within one, faster than the rated
    input, and the engines can't always serve its requests before the channels'
    next samples. The request and period tests still hold the count rule there."""
    dropped = sum(result["drops"])
    backlog = result["backlog_drops"]
    most = max(1, 8 >> case.hop_log2) + (1 if case.arrival == "late bunched" else 0)
    bunched = result["most_stage0_requests_by_sample"]
    passed = dropped == backlog and result["total_frames"] > 0 and bunched <= most
    if enable_case:
        passed = passed and result["out_of_step"] == 0
    print("%-38s %-4s frames %5d  dropped %d%s  stage 0 requests a period %d  frame_cycles %.0f  busy %.0f%%  "
          "max wait %s  hold %d/%d  first samples dropped %d, off by a period %d  (%.1f s)"
          % (case.name, "ok" if passed else "FAIL", result["total_frames"], dropped,
             " (%d after a backlog)" % backlog if backlog else "", bunched,
             result["mean_frame_cycles"], 100 * result["engine_busy"],
             "/".join(str(w) for w in result["max_wait"]), result["port_hold"], result["write_hold"],
             result["first_drops"], result["out_of_step"], seconds))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-cycles", type=int, default=ENGINE_CYCLES)
    parser.add_argument("--engines", type=int, help="run every standard case with this many engines")
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--period-cycles", type=int, default=PERIOD_CYCLES,
                        help="clock cycles between a channel's samples in the standard cases")
    parser.add_argument("--counter-cycles", type=int,
                        help="period of the scheduler's counter P in the standard cases (default: the sample period)")
    parser.add_argument("--spacing", type=int,
                        help="sample periods between the enables of the staggered pairs")
    parser.add_argument("--count-rule", choices=("busy_run", "two_ends", "first_sample", "enable"), default="busy_run",
                        help="where a channel's counts come from (two_ends: the busy run rule without the test "
                        "for clears, first_sample: the period of its first sample's first presentation, "
                        "enable: P at the enable)")
    parser.add_argument("--busy-rule", choices=("hold", "pass"), default="hold",
                        help="pass: a higher stage takes the engine while the lowest stage's frame buffer loads")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    # standard cases at the given cadence, enable cases at both grades' cadences
    cases = [(case, args.period_cycles, args.counter_cycles, False)
             for case in standard_cases(args.engines, args.spacing, args.period_cycles)]
    cases += [(case, cadence, None, True) for cadence in (PERIOD_CYCLES, GRADE_PERIOD_CYCLES)
              for case in enable_cases(cadence)]
    failed = 0
    passed = 0
    for case, period_cycles, counter_cycles, enable_case in cases:
        if args.only and args.only not in case.name:
            continue
        start = time.time()
        result = run(case, args.engine_cycles, args.verbose, period_cycles, counter_cycles,
                     args.count_rule, args.busy_rule)
        if report(case, result, time.time() - start, enable_case):
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))

    # Planted: with the counts from the period of the first presentation, the
    # clear edge case must put channel 1 a period late and the rated cases must
    # fail too, or the enable cases would test nothing.
    if args.count_rule == "busy_run" and not args.only:
        for cadence in (PERIOD_CYCLES, GRADE_PERIOD_CYCLES):
            failing = 0
            dropping = 0
            rated = 0
            late = 0
            for case in enable_cases(cadence):
                if "chain" in case.name:
                    continue
                result = run(case, args.engine_cycles, False, cadence, None, "first_sample", args.busy_rule)
                if "clear edge" in case.name:
                    late = result["out_of_step"]
                    continue
                rated += 1
                dropping += sum(result["drops"]) > 0
                failing += (sum(result["drops"]) > 0 or result["out_of_step"] > 0
                            or result["most_stage0_requests_by_sample"] > 2)
            print("first presentation rule at %d: clear edge case %d channel off by a period, %d of %d rated "
                  "cases fail, %d of them with drops" % (cadence, late, failing, rated, dropping))
            if late == 0 or failing == 0:
                print("sched_model: FAIL (the first presentation rule passes the enable cases at %d)" % cadence)
                failed += 1
            else:
                print("sched_model: the first presentation rule fails the enable cases at %d, as it must" % cadence)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
