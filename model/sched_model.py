#!/usr/bin/env python3
"""Cycle-level event model of the decimator, frame scheduler and engines."""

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

# Decimator job timing, from the RTL: a job loads its eight delay-line reads
# one a cycle on the history port, commits 11 cycles after the last, and the
# next job starts two cycles after the commit, on the picker's choice of two
# cycles before. With the take of each sample, that is about one sample in 22
# cycles.
JOB_READS = 8
JOB_COMMIT_AFTER_READ = 11
JOB_RESTART = 2
JOB_DRAIN = 12
PICK_LATENCY = 2
HISTORY_CLEAR_WORDS = 124
RUN_COUNT_LIMIT = 511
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
    """The channel clears of the five frame buffers, or of the history. Each
    frame buffer clears its pending channels one at a time, lowest first,
    CLEAR_CYCLES_PER_CHANNEL words each, and gives way to its loads. The
    history clears HISTORY_CLEAR_WORDS words a channel and serves no client
    meanwhile. Each keeps one pending bit a channel, so an enable of a channel
    whose clear is still pending there joins that clear and does not restart
    it, and a disable does not stop it."""

    def __init__(self, stages=STAGES, words=CLEAR_CYCLES_PER_CHANNEL, overhead=CLEAR_OVERHEAD):
        self.stages = stages
        self.words = words
        self.overhead = overhead
        self.pending = [set() for _ in range(stages)]
        self.channel = [None] * stages
        self.remaining = [0] * stages
        self.idle_from = [0] * stages
        self.updated = None
        self.busy_from = None
        self.last_busy = None
        self.stretches = []

    def start(self, t, channels):
        if self.busy_from is None:
            self.busy_from = t
            self.updated = t
        for s in range(self.stages):
            self.pending[s].update(channels)
            if self.channel[s] is None:
                self.channel[s] = min(self.pending[s])
                self.remaining[s] = self.overhead + self.words

    def advance(self, t, load_from, load_until):
        if self.busy_from is None or t <= self.updated:
            return
        for s in range(self.stages):
            if self.channel[s] is None:
                continue
            loading = max(0, min(t, load_until[s] + 1) - max(self.updated, load_from[s]))
            self.remaining[s] -= t - self.updated - loading
            while self.channel[s] is not None and self.remaining[s] <= 0:
                self.pending[s].discard(self.channel[s])
                if self.pending[s]:
                    self.channel[s] = min(self.pending[s])
                    self.remaining[s] += self.words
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
        return self.updated + max(1, min(self.remaining[s] for s in range(self.stages) if self.channel[s] is not None))


class Sample:
    """A stage 0 sample at the port: the period it belongs to, whether a
    channel that waits for its first sample drops it, and whether it is a
    backlog sample."""

    __slots__ = ("channel", "due", "presented", "run", "belongs", "doubtful", "backlog")

    def __init__(self, channel, due, presented, run):
        self.channel = channel
        self.due = due
        self.presented = presented
        self.run = run
        self.belongs = None
        self.doubtful = False
        self.backlog = False


def run(case, engine_cycles=ENGINE_CYCLES, verbose=False, period_cycles=PERIOD_CYCLES, counter_cycles=None,
        count_rule="busy_run", busy_rule="hold", write_rule="catch_up"):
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
    ("hold") or takes a higher stage's request meanwhile ("pass"); write_rule:
    whether a write to a pending request that has not started drops it
    ("drop", the rule before holds were handled), or waits when the request is
    guarded or its channel is catching up, unless the engines are stalled
    ("catch_up")."""
    if counter_cycles is None:
        counter_cycles = period_cycles
    hop = 1 << case.hop_log2
    phase = [(c * hop) >> 3 for c in range(CHANNELS)]
    catch_rule = write_rule == "catch_up"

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
    history_clears = Clears(1, HISTORY_CLEAR_WORDS, 1)
    no_loads = [-1]

    # frame counts, and the positions of the delay lines (filter A of each
    # transition sees the stage's samples, filter B the A outputs), from the
    # period of the first stage 0 sample or from P at the enable
    count = [[0] * STAGES for _ in range(CHANNELS)]
    counted = [False] * CHANNELS
    position = [[[0, 0] for _ in range(STAGES - 1)] for _ in range(CHANNELS)]

    def load_counts(c, p):
        for s in range(STAGES):
            count[c][s] = (p >> (2 * s)) % FRAME
        for transition in range(STAGES - 1):
            for line in range(2):
                position[c][transition][line] = p >> (2 * transition + line) if count_rule != "enable" else 0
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
    # a sample into an input queue of eight, never while a clear is under way.
    # A sample accepted in a run that a clear has held and that has crossed a
    # period end is a backlog sample.
    offered = None
    last_accept = None
    run_start = None
    run_held = False
    run_cleared = False
    run_expired = False
    catch_over = False
    input_queue = collections.deque()

    def classify(sample, held, last_quiet):
        """The period a sample belongs to and its doubt, at its first presentation."""
        presented = sample.presented // counter_cycles
        began = sample.run // counter_cycles
        ends = min(2, presented - began)
        if last_quiet is not None and last_quiet >= sample.run:
            quiet = min(3, presented - last_quiet // counter_cycles)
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

    # The decimator. A delay line's write at an odd position leaves its job
    # pending, and a pending line takes one more sample. The picker takes the
    # deepest pending line whose destination line is open, and for filter B
    # the next stage's output register empty. A stage 0 sample is taken into
    # its output register and its line, and filter B's result goes into the
    # next stage's register and line. The history port serves, one a cycle, a
    # job's commit, then a take, then a job's read; while the history clears,
    # only the first of them is loaded and waits for the grant.
    pending_lines = set()
    out = [None] * STAGES
    out_select = 0
    select_from = 0
    job = None
    job_free = 0
    picks = collections.deque(maxlen=3)
    port_stuck = None
    port_busy_before = False

    def line_open(c, transition, line):
        return (c, transition, line) not in pending_lines or position[c][transition][line] % 2 == 0

    def write_line(c, transition, line):
        if position[c][transition][line] % 2 == 1:
            pending_lines.add((c, transition, line))
        position[c][transition][line] += 1

    def pick():
        best = None
        for key in pending_lines:
            c, transition, line = key
            if line == 0:
                startable = line_open(c, transition, 1)
            elif transition < STAGES - 2:
                startable = line_open(c, transition + 1, 0) and out[transition + 1] is None
            else:
                startable = out[STAGES - 1] is None
            if startable and (best is None or (-transition, -line, c) < (-best[1], -best[2], best[0])):
                best = key
        return best

    def next_select(select, valid):
        for step in range(1, STAGES + 1):
            if valid[(select + step) % STAGES]:
                return (select + step) % STAGES
        return select

    # catch-up flags, guards and the engine stall
    catch_up = [False] * CHANNELS
    last_catch = None
    events = collections.deque()
    pending = [[None] * STAGES for _ in range(CHANNELS)]
    guarded = [[False] * STAGES for _ in range(CHANNELS)]
    dispatched = False
    stalled = False
    period_end_done = None
    lock_from = [[-1] * STAGES for _ in range(CHANNELS)]
    lock_until = [[-1] * STAGES for _ in range(CHANNELS)]
    load_from = [-1] * STAGES
    load_until = [-1] * STAGES
    engine_free = [0] * case.engines

    def channel_work(c):
        return (any(key[0] == c for key in pending_lines) or (job is not None and job["line"][0] == c)
                or any(entry is not None and entry[0] == c for entry in out)
                or any(raised is not None for raised in pending[c]))

    def guard(c, s):
        return pending[c][s] is not None and (guarded[c][s] or (catch_up[c] and not catch_over)) and not stalled

    def any_pending():
        return any(raised is not None for row in pending for raised in row)

    frames = [0] * STAGES
    drops = [0] * STAGES
    requests_in_period = collections.Counter()
    requests_in_sample_period = collections.Counter()
    waits = [[] for _ in range(STAGES)]
    frame_cycles = []
    busy_cycles = 0
    port_hold = 0
    write_hold = 0
    open_hold = 0
    first_drops = 0
    out_of_step = 0
    last_backlog = None
    backlog_drops = 0
    backlog_samples = 0
    rule_waits = 0
    longest_rule_wait = 0
    stall_periods = 0
    catch_ends = 0
    runs = []
    full_from = None
    full_stretches = []

    t = min(arrivals[0][0] if arrivals else end_time, chan_writes[0][0])
    last_t = t - 1
    while t < end_time:
        acted = False
        clears.advance(t, load_from, load_until)
        history_clears.advance(t, no_loads, no_loads)

        # the job's reads in the cycles since the last one looked at, in which
        # nothing else used the history port
        if job is not None and job["reads"] and job["from"] < t and port_stuck is None:
            if port_busy_before:
                job["reads"] -= 1
                port_stuck = ("read", job["line"][0])
                last_read = job["from"]
            else:
                done = min(job["reads"], t - job["from"])
                job["reads"] -= done
                last_read = job["from"] + done - 1
            if job["reads"] == 0 and port_stuck is None:
                job["commit"] = last_read + JOB_COMMIT_AFTER_READ
        if job is not None:
            job["from"] = t

        # scheduler period ends since the last cycle looked at
        if period_end_done is None:
            period_end_done = t - t % counter_cycles - 1
        while period_end_done + counter_cycles < t:
            period_end_done += counter_cycles
            stalled = any_pending() and not dispatched
            stall_periods += stalled
            dispatched = False

        # CHAN_EN writes: a channel whose enable changes loses its queued
        # samples, output registers, lines, job, requests and counts, and a
        # rising one starts a clear
        while next_write < len(chan_writes) and chan_writes[next_write][0] <= t:
            value = chan_writes[next_write][1]
            next_write += 1
            changed = [c for c in range(CHANNELS) if (value ^ chan_en) >> c & 1]
            rising = [c for c in changed if value >> c & 1]
            chan_en = value
            for c in changed:
                counted[c] = False
                pending[c] = [None] * STAGES
                guarded[c] = [False] * STAGES
                catch_up[c] = False
                for s in range(STAGES):
                    if out[s] is not None and out[s][0] == c:
                        out[s] = None
                if job is not None and job["line"][0] == c:
                    job = None
                    job_free = t + JOB_DRAIN
                if port_stuck is not None and port_stuck[1] == c:
                    port_stuck = None
            pending_lines = set(key for key in pending_lines if key[0] not in changed)
            input_queue = collections.deque(sample for sample in input_queue if sample.channel not in changed)
            events = collections.deque(event for event in events if event[1] not in changed)
            if rising:
                clears.start(t, rising)
                history_clears.start(t, rising)
                if verbose:
                    print("enable: cycle %d channels %s" % (t, rising))
            if count_rule == "enable":
                for c in rising:
                    load_counts(c, t // counter_cycles)
            acted = True
        clearing = clears.busy() or history_clears.busy()
        port_busy = history_clears.busy()
        last_clear = t if clearing else max((unit.last_busy for unit in (clears, history_clears)
                                             if unit.last_busy is not None), default=None)

        # a request loaded while the history cleared is granted when it ends
        if port_stuck is not None and not port_busy:
            if port_stuck[0] == "read" and job is not None and job["reads"] == 0 and job["commit"] is None:
                job["commit"] = t + JOB_COMMIT_AFTER_READ - 1
            port_stuck = None
            acted = True

        # the next sample at the port, and its run
        if offered is None and next_arrival < len(arrivals) and arrivals[next_arrival][0] <= t:
            due, c = arrivals[next_arrival]
            next_arrival += 1
            if last_accept is None or due > last_accept + 2:
                if run_start is not None:
                    runs.append((run_start, last_accept))
                run_start = t
                run_held = False
                run_cleared = False
                run_expired = False
            offered = Sample(c, due, t, run_start)
            acted = True

        # A run that goes on past 4k + 4 period ends, k of them up to its last
        # cycle with a clear under way, is overload, and its channels stop
        # catching up.
        run_open = run_start is not None and run_start < t and (offered is not None or t <= last_accept + 2)
        catch_over = catch_rule and run_open and run_expired
        if run_open:
            start_period = run_start // counter_cycles
            length = min(RUN_COUNT_LIMIT, t // counter_cycles - start_period)
            hold = 0
            if last_clear is not None and last_clear > run_start:
                hold = min(RUN_COUNT_LIMIT, last_clear // counter_cycles - start_period)
            if length > 4 * hold + 4 and not run_expired:
                run_expired = True
                catch_ends += catch_rule and any(catch_up)
        if any(catch_up) and not catch_over:
            last_catch = t
        last_quiet = last_clear
        if catch_rule and last_catch is not None and (last_quiet is None or last_catch > last_quiet):
            last_quiet = last_catch

        # write events reach the scheduler; a request raised while its
        # channel catches up is guarded
        while events and events[0][0] <= t:
            _, c, s, n, ready = events.popleft()
            if pending[c][s] is not None:
                drops[s] += 1
                if last_backlog is not None and t - last_backlog < 2 * period_cycles:
                    backlog_drops += 1
                if verbose:
                    print("drop: cycle %d channel %d stage %d" % (t, c, s))
                pending[c][s] = None
                guarded[c][s] = False
            if n % hop == phase[c]:
                pending[c][s] = t
                guarded[c][s] = catch_up[c] and not catch_over
                if s == 0:
                    requests_in_period[t // counter_cycles] += 1
                    requests_in_sample_period[ready // counter_cycles] += 1
            acted = True

        # dispatch: lowest stage first, then the oldest request; the lowest
        # stage with a request waits for its frame buffer's load ("hold"), or
        # a higher stage takes the engine meanwhile ("pass")
        free = [e for e in range(case.engines) if engine_free[e] <= t]
        dispatched_now = False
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
                guarded[c][s] = False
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
                dispatched = True
                stalled = False
                dispatched_now = True
                acted = True

        # The decimator's cycle, on the registers as they stand: the job's
        # commit, the take of the queue's head (a first sample is aligned or
        # dropped a cycle ahead), the job's read, and the start of the next job.
        port_used = port_stuck is not None
        valid_before = [entry is not None for entry in out]
        queued = len(input_queue)
        if job is not None and job["commit"] is not None and job["commit"] <= t and not port_used:
            port_used = True
            if port_busy:
                port_stuck = ("commit", job["line"][0])
            c, transition, line = job["line"]
            pending_lines.discard(job["line"])
            if line == 0:
                write_line(c, transition, 1)
            else:
                if transition < STAGES - 2:
                    write_line(c, transition + 1, 0)
                out[transition + 1] = (c, t, t, None)
            job = None
            job_free = t + JOB_RESTART
            acted = True

        if input_queue:
            sample = input_queue[0]
            c = sample.channel
            if counted[c]:
                if not port_used and out[0] is None and not clears.clearing(c) and not history_clears.clearing(c) and line_open(c, 0, 0):
                    # the catch-up flag, from the channel's work as it stands
                    if catch_rule:
                        catch_up[c] = sample.backlog or (catch_up[c] and channel_work(c) and not catch_over)
                    input_queue.popleft()
                    out[0] = (c, sample.due, t, None)
                    write_line(c, 0, 0)
                    port_used = True
                    if port_busy:
                        port_stuck = ("take", c)
                    acted = True
            elif not clears.clearing(c) and not history_clears.clearing(c):
                old = count_rule == "busy_run" and t // counter_cycles - sample.belongs >= 3
                if sample.doubtful or old:
                    first_drops += 1
                    input_queue.popleft()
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
                acted = True

        if job is not None and job["reads"] and not port_used:
            job["reads"] -= 1
            if port_busy:
                port_stuck = ("read", job["line"][0])
            elif job["reads"] == 0:
                job["commit"] = t + JOB_COMMIT_AFTER_READ
            acted = True
        if job is not None:
            job["from"] = t + 1

        if job is None and t >= job_free:
            choice = None
            for cycle, line in picks:
                if cycle <= t - PICK_LATENCY:
                    choice = line
            if choice is not None and choice in pending_lines:
                job = {"line": choice, "reads": JOB_READS, "from": t + 1, "commit": None}
                acted = True

        # One frame buffer write a cycle, from the output register that the
        # decimator offers, which moves on every cycle to the next full one.
        # A write waits while its slots are locked or loading, and, under the
        # catch-up rule, while its request is guarded or its channel catches
        # up, unless the engines are stalled.
        if any(valid_before):
            valid_since = [entry is not None and entry[2] < t for entry in out]
            if select_from < t and any(valid_since):
                out_select = next_select(out_select, valid_since)
                for _ in range((t - select_from - 1) % sum(valid_since)):
                    out_select = next_select(out_select, valid_since)
            for s in range(STAGES):
                entry = out[s]
                if entry is not None and entry[2] < t and entry[3] is None and catch_rule and guard(entry[0], s):
                    out[s] = entry = (entry[0], entry[1], entry[2], t)
                    rule_waits += 1
            s = out_select
            entry = out[s]
            if entry is not None and entry[2] < t:
                c, ready, _, held = entry
                blocked = (load_from[s] <= t <= load_until[s] or lock_from[c][s] <= t <= lock_until[c][s]
                           or clears.clearing(c) or (catch_rule and guard(c, s)))
                if not blocked:
                    out[s] = None
                    if held is not None:
                        longest_rule_wait = max(longest_rule_wait, t - held)
                    if s == 0:
                        write_hold = max(write_hold, t - ready)
                        if clears.stretches and not clears.busy():
                            open_hold = max(open_hold, t - max(ready, clears.stretches[-1][1]))
                    count[c][s] = (count[c][s] + 1) % FRAME
                    events.append((t + EVENT_LATENCY, c, s, count[c][s], ready))
                    acted = True
            out_select = next_select(out_select, valid_before)
        select_from = t + 1

        # The port takes the offered sample, or discards it when its channel is
        # off. smp_ready follows the queue's fill at the start of the cycle.
        if offered is not None:
            take = queued < INPUT_QUEUE and not clearing and (last_accept is None or t > last_accept)
            if offered.presented == t:
                classify(offered, run_held or not take, last_quiet)
            if take:
                sample = offered
                offered = None
                last_accept = t
                sample.backlog = (run_cleared and t // counter_cycles > run_start // counter_cycles
                                  and not run_expired)
                backlog_samples += sample.backlog
                port_hold = max(port_hold, t - sample.due)
                if t - sample.due > period_cycles:
                    last_backlog = t
                if chan_en >> sample.channel & 1:
                    input_queue.append(sample)
                acted = True
            else:
                run_held = True
                run_cleared = run_cleared or clearing

        # the scheduler's period end: guards are lifted after a period with a
        # request pending and no dispatch, until the next dispatch
        if t % counter_cycles == counter_cycles - 1:
            period_end_done = t
            if not dispatched_now:
                stalled = any_pending() and not dispatched
                stall_periods += stalled
                dispatched = False

        # the picker's choice on this cycle's result, used two cycles on
        picks.append((t, pick()))

        # stretches of a full input queue, which hold smp_ready low
        full = len(input_queue) >= INPUT_QUEUE
        if full and full_from is None:
            full_from = t
        elif not full and full_from is not None:
            full_stretches.append((full_from, t))
            full_from = None
        port_busy_before = port_busy

        # next cycle where something can change
        last_t = t
        if not acted and input_queue and port_stuck is None:
            c = input_queue[0].channel
            if not clears.clearing(c) and not history_clears.clearing(c):
                acted = not counted[c] or (out[0] is None and line_open(c, 0, 0))
        if not acted:
            for s in range(STAGES):
                entry = out[s]
                if entry is not None:
                    c = entry[0]
                    if not (load_from[s] <= t + 1 <= load_until[s] or lock_from[c][s] <= t + 1 <= lock_until[c][s]
                            or clears.clearing(c) or (catch_rule and guard(c, s))):
                        acted = True
        if acted:
            t += 1
            continue
        candidates = [end_time]
        if offered is None and next_arrival < len(arrivals):
            candidates.append(arrivals[next_arrival][0])
        if offered is not None and last_accept is not None and last_accept >= t:
            candidates.append(last_accept + 1)
        if events:
            candidates.append(events[0][0])
        later = [engine_free[e] for e in range(case.engines)]
        later += load_until + [x + 1 for x in load_until]
        later += [x + 2 for x in load_until]
        if job is not None:
            if job["commit"] is not None:
                later.append(job["commit"])
            elif job["reads"] and port_stuck is None and not port_busy:
                later.append(t + job["reads"] + JOB_COMMIT_AFTER_READ)
        else:
            for cycle, line in picks:
                if line is not None:
                    later.append(max(job_free, cycle + PICK_LATENCY))
        if next_write < len(chan_writes):
            later.append(chan_writes[next_write][0])
        for unit in (clears, history_clears):
            if unit.next_change() is not None:
                later.append(unit.next_change())
        if run_open and not run_expired and not clearing:
            expiry = (start_period + 4 * hold + 5) * counter_cycles
            later += [expiry, expiry + 1]
        if run_expired and offered is None and last_accept is not None:
            later.append(last_accept + 3)
        if any_pending() or stalled:
            later.append(t - t % counter_cycles + counter_cycles - 1)
        candidates += [x for x in later if x > t]
        t = max(t + 1, min(candidates))

    if verbose:
        for first, last in clears.stretches:
            print("port held by clears: cycle %d of period %d to cycle %d of period %d"
                  % (first % counter_cycles, first // counter_cycles, last % counter_cycles, last // counter_cycles))

    # After the last clear the held run drains the source's backlog, and a
    # full input queue can hold smp_ready low meanwhile. At the end nothing
    # may be left that is over a period late at the port, or eight periods
    # late in an output register, or the drain has stalled.
    if run_start is not None:
        runs.append((run_start, last_accept))
    if full_from is not None:
        full_stretches.append((full_from, end_time))
    drain = 0
    ready_low = 0
    if clears.stretches:
        chain_end = clears.stretches[-1][1]
        for start, last in runs:
            if start < chain_end <= last and last_backlog is not None and start <= last_backlog <= last:
                drain = last - chain_end
                ready_low = max([0] + [until - chain_end for since, until in full_stretches
                                       if until > chain_end and since <= last])
    overdue = end_time - period_cycles
    undrained = sum(1 for due, _ in arrivals[next_arrival:] if due < overdue)
    undrained += offered is not None and offered.due < overdue
    undrained += sum(1 for entry in out if entry is not None and entry[1] < end_time - 8 * period_cycles)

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
        "open_hold": open_hold,
        "first_drops": first_drops,
        "out_of_step": out_of_step,
        "backlog_samples": backlog_samples,
        "rule_waits": rule_waits,
        "longest_rule_wait": longest_rule_wait,
        "stall_periods": stall_periods,
        "catch_ends": catch_ends,
        "drain": drain,
        "ready_low": ready_low,
        "undrained": undrained,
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


# Holds: with channels 0 to 3 running from eight periods before, a chain of
# writes 0xFF and 0x0F in turn, the last 0xFF, keeps channels 4 to 7 clearing
# and holds the port for one to about 40 periods while the samples of 0 to 3
# queue upstream, back to back in channel order. A, B and C are the chains of
# the fault (bursts from cycle 1,827, 1,405 and 1,073, the writes from cycle
# 1,427 of period 39, 1,005 of period 40 and 673 of period 40). The random
# chains draw the burst's cycle, the first write's cycle and the hold, and
# their gaps from 120 to 179 cycles or from 100 to 300 in turn, so that some
# of them let the port open between clears. Every chain runs on two engines
# at a hop of 4, one at a hop of 8 and three at a hop of 4, and runs on for
# 48 periods and twice its hold after the last write, so that the held
# backlog can drain.
HOLD_RANDOM_CASES = 24
HOLD_SEED = 41
HOLD_SETUPS = ((2, 2), (1, 3), (3, 2))


def hold_cases(period_cycles=PERIOD_CYCLES):
    def scaled(cycles):
        return cycles * period_cycles // PERIOD_CYCLES

    rng = random.Random(HOLD_SEED)
    chains = [("A", 1827, 39, 1427, 27, (120, 179)), ("B", 1405, 40, 1005, 29, (120, 179)),
              ("C", 1073, 40, 673, 561, (120, 179))]
    for number in range(HOLD_RANDOM_CASES):
        hold = 1 + 39 * number // (HOLD_RANDOM_CASES - 1)
        count = (hold * PERIOD_CYCLES // 150) | 1
        spread = (120, 179) if number % 2 == 0 else (100, 300)
        chains.append(("random %d" % number, rng.randrange(PERIOD_CYCLES - 16), rng.randint(16, 120),
                       rng.randrange(PERIOD_CYCLES), count, spread))

    cases = []
    for name, burst, period, offset, count, spread in chains:
        gaps = [scaled(rng.randint(*spread)) for _ in range(count - 1)]
        writes = chain_writes(period, scaled(offset), gaps, 0x0F, 0xF0, period_cycles)
        held = writes[-1][0] - writes[1][0] + 1
        periods = writes[-1][0] + 48 + 2 * held - writes[0][0]
        for engines, hop_log2 in HOLD_SETUPS:
            cases.append(Case("hold %s engines %d hop %d at %d" % (name, engines, 1 << hop_log2, period_cycles),
                              engines, hop_log2, (burst, 0), None, periods, True, writes))
    return cases


def report(case, result, seconds, enable_case):
    """Prints the case's line and returns whether it passed. Every case must drop no
    frame. At a hop of 4 at most two stage 0 requests fall into one period, at 8
    one, and the late burst of the standard cases adds one. The requests are
    counted by the period of the sample that raised them, since a clear or a load
    can hold a burst's writes over the period's end. In the enable cases every
    channel must also count from the period of its first used sample, and
    every backlog must have drained by the end of the run.

    Drops within two periods after the port took a sample that had waited for
    over a sample period are shown apart. Such a backlog brings the samples of
    two or more periods within one, and under the catch-up rule their writes
    wait for their requests instead of dropping them. The figures after the
    hold show how many writes waited and the longest wait, how long after the
    last clear the held run went on and held smp_ready low, the periods in
    which the scheduler found the engines stalled and lifted the guards, and
    the runs that the 4k + 4 bound ended while a channel caught up."""
    dropped = sum(result["drops"])
    backlog = result["backlog_drops"]
    most = max(1, 8 >> case.hop_log2) + (1 if case.arrival == "late bunched" else 0)
    bunched = result["most_stage0_requests_by_sample"]
    passed = dropped == 0 and result["total_frames"] > 0 and bunched <= most
    if enable_case:
        passed = passed and result["out_of_step"] == 0 and result["undrained"] == 0
    extra = ""
    if result["rule_waits"]:
        extra += "  writes waited %d, longest %d" % (result["rule_waits"], result["longest_rule_wait"])
    if result["drain"]:
        extra += "  drain %d, ready low to %d" % (result["drain"], result["ready_low"])
    if result["stall_periods"]:
        extra += "  stalled periods %d" % result["stall_periods"]
    if result["catch_ends"]:
        extra += "  catch-up ended by the run bound %d" % result["catch_ends"]
    if result["undrained"]:
        extra += "  not drained %d" % result["undrained"]
    print("%-38s %-4s frames %5d  dropped %d%s  stage 0 requests a period %d  frame_cycles %.0f  busy %.0f%%  "
          "max wait %s  hold %d/%d%s  first samples dropped %d, off by a period %d  (%.1f s)"
          % (case.name, "ok" if passed else "FAIL", result["total_frames"], dropped,
             " (%d after a backlog)" % backlog if backlog else "", bunched,
             result["mean_frame_cycles"], 100 * result["engine_busy"],
             "/".join(str(w) for w in result["max_wait"]), result["port_hold"], result["write_hold"],
             extra, result["first_drops"], result["out_of_step"], seconds))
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
    parser.add_argument("--write-rule", choices=("catch_up", "drop"), default="catch_up",
                        help="drop: a write to a pending request drops it, also after a hold")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    # standard cases at the given cadence, enable cases at both grades' cadences
    cases = [(case, args.period_cycles, args.counter_cycles, False)
             for case in standard_cases(args.engines, args.spacing, args.period_cycles)]
    cases += [(case, cadence, None, True) for cadence in (PERIOD_CYCLES, GRADE_PERIOD_CYCLES)
              for case in enable_cases(cadence) + hold_cases(cadence)]
    failed = 0
    passed = 0
    holds = []
    for case, period_cycles, counter_cycles, enable_case in cases:
        if args.only and args.only not in case.name:
            continue
        start = time.time()
        result = run(case, args.engine_cycles, args.verbose, period_cycles, counter_cycles,
                     args.count_rule, args.busy_rule, args.write_rule)
        if report(case, result, time.time() - start, enable_case):
            passed += 1
        else:
            failed += 1
        if case.name.startswith("hold "):
            result["name"] = case.name
            holds.append(result)
    print("%d passed, %d failed" % (passed, failed))

    # the hold cases together: drops, periods, and the drain after the last clear
    if holds:
        print("hold cases: %d run, %d dropped frames (%d in all), %d off by a period, %d not drained; "
              "after the last clear the held run went on for up to %d cycles and held smp_ready low to %d; "
              "longest sample wait %d cycles (%d of it after the port opened), longest write wait %d; "
              "%d with stalled periods, %d with catch-up ended by the run bound"
              % (len(holds), sum(1 for result in holds if sum(result["drops"])),
                 sum(sum(result["drops"]) for result in holds),
                 sum(1 for result in holds if result["out_of_step"]),
                 sum(1 for result in holds if result["undrained"]),
                 max(result["drain"] for result in holds), max(result["ready_low"] for result in holds),
                 max(result["write_hold"] for result in holds), max(result["open_hold"] for result in holds),
                 max(result["longest_rule_wait"] for result in holds),
                 sum(1 for result in holds if result["stall_periods"]),
                 sum(1 for result in holds if result["catch_ends"])))
        longest = max(holds, key=lambda result: result["drain"])
        waited = max(holds, key=lambda result: result["longest_rule_wait"])
        print("hold cases: longest drain %d cycles in %s, longest write wait %d cycles in %s"
              % (longest["drain"], longest["name"], waited["longest_rule_wait"], waited["name"]))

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
                result = run(case, args.engine_cycles, False, cadence, None, "first_sample", args.busy_rule,
                             args.write_rule)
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
