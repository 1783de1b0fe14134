#!/usr/bin/env python3
"""Cycle-level event model of the frame scheduler and engines."""

import argparse
import collections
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


class Case:
    def __init__(self, name, engines, hop_log2, arrival, enables, periods):
        self.name = name
        self.engines = engines
        self.hop_log2 = hop_log2
        self.arrival = arrival
        self.enables = enables
        self.periods = periods


# Where in the period each channel's sample comes: spread evenly or back to
# back, early or late in the period. The late patterns put the requests of
# several stages next to a stage 0 request whose frame buffer is loading, and
# the late burst runs across the end of the period, so that its last three
# channels count one period behind the others and up to three stage 0
# requests share a period of P.
ARRIVALS = {
    "even": (95, None),
    "bunched": (None, 2),
    "late even": (1080, None),
    "late bunched": (2055, 22),
}


def arrival_offset(arrival, channel, period_cycles=PERIOD_CYCLES):
    start, spacing = ARRIVALS[arrival]
    if spacing is None:
        return (start * period_cycles // PERIOD_CYCLES + channel * (period_cycles // CHANNELS)) % period_cycles
    if start is None:
        start = period_cycles // 2 + 4
    else:
        start = start * period_cycles // PERIOD_CYCLES
    return (start + spacing * channel) % period_cycles


def run(case, engine_cycles=ENGINE_CYCLES, verbose=False, period_cycles=PERIOD_CYCLES, counter_cycles=None,
        count_rule="first_sample", busy_rule="hold"):
    """period_cycles: cycles between a channel's samples; counter_cycles: the period
    of the scheduler's counter P, which is period_cycles when the two agree;
    count_rule: where a channel's counts come from, the period of its first
    sample after the enable, or ("enable") P at the enable; busy_rule: whether
    a free engine waits while the lowest stage with a request loads ("hold")
    or takes a higher stage's request meanwhile ("pass")."""
    if counter_cycles is None:
        counter_cycles = period_cycles
    hop = 1 << case.hop_log2
    phase = [(c * hop) >> 3 for c in range(CHANNELS)]

    # enables: one write per group, at a point of a sample period
    enable_time = {}
    clear_end = [0] * CHANNELS
    for period, offset, group in case.enables:
        start = period * period_cycles + offset
        for c in group:
            enable_time[c] = start
            clear_end[c] = start + CLEAR_OVERHEAD + CLEAR_CYCLES_PER_CHANNEL * len(group)

    # frame counts and the decimator's sample indices, from the period of the
    # first stage 0 sample or from P at the enable
    count = [[0] * STAGES for _ in range(CHANNELS)]
    counted = [False] * CHANNELS
    samples_seen = [[0] * STAGES for _ in range(CHANNELS)]
    filter_outputs = [[0] * (STAGES - 1) for _ in range(CHANNELS)]

    def load_counts(c, p):
        for s in range(STAGES):
            count[c][s] = (p >> (2 * s)) % FRAME
            if count_rule != "enable":
                samples_seen[c][s] = p >> (2 * s)
        for transition in range(STAGES - 1):
            if count_rule != "enable":
                filter_outputs[c][transition] = p >> (2 * transition + 1)
        counted[c] = True

    if count_rule == "enable":
        for c, start in enable_time.items():
            load_counts(c, start // counter_cycles)

    # stage 0 arrivals, one per channel per sample period
    first_period = min(p for p, _, _ in case.enables)
    end_time = (first_period + case.periods) * period_cycles
    arrivals = []
    for c, start in enable_time.items():
        t = (start // period_cycles) * period_cycles + arrival_offset(case.arrival, c, period_cycles)
        if t < start:
            t += period_cycles
        while t < end_time:
            arrivals.append((t, c))
            t += period_cycles
    arrivals.sort()
    next_arrival = 0

    # single in-order write stream to the frame buffers
    writes = collections.deque()

    # one multiply-accumulate for every half-band job
    jobs = collections.deque()
    job_done = None
    job_running = None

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
    waits = [[] for _ in range(STAGES)]
    frame_cycles = []
    busy_cycles = 0
    clear_hold = 0
    port_hold = 0

    t = arrivals[0][0] if arrivals else end_time
    while t < end_time:
        acted = False

        # samples offered at the input
        while next_arrival < len(arrivals) and arrivals[next_arrival][0] <= t:
            arrival, c = arrivals[next_arrival]
            writes.append((c, 0, arrival))
            next_arrival += 1
            acted = True

        # write events reach the scheduler
        while events and events[0][0] <= t:
            _, c, s, n = events.popleft()
            if pending[c][s] is not None:
                drops[s] += 1
                if verbose:
                    print("drop: cycle %d channel %d stage %d" % (t, c, s))
                pending[c][s] = None
            if n % hop == phase[c]:
                pending[c][s] = t
                if s == 0:
                    requests_in_period[t // counter_cycles] += 1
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

        # one frame buffer write a cycle, in order
        if writes:
            c, s, ready = writes[0]
            blocked = (t < clear_end[c]
                       or load_from[s] <= t <= load_until[s]
                       or lock_from[c][s] <= t <= lock_until[c][s])
            if not blocked:
                writes.popleft()
                if s == 0:
                    clear_hold = max(clear_hold, min(t, clear_end[c]) - ready)
                    port_hold = max(port_hold, t - max(ready, clear_end[c]))
                    if not counted[c]:
                        load_counts(c, ready // counter_cycles)
                count[c][s] = (count[c][s] + 1) % FRAME
                events.append((t + EVENT_LATENCY, c, s, count[c][s]))
                index = samples_seen[c][s]
                samples_seen[c][s] += 1
                if s < STAGES - 1 and index % 2 == 1:
                    jobs.append((c, s, "A"))
                acted = True

        # decimator jobs
        if job_done is not None and job_done <= t:
            c, transition, stage_filter = job_running
            if stage_filter == "A":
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
        if next_arrival < len(arrivals):
            candidates.append(arrivals[next_arrival][0])
        if events:
            candidates.append(events[0][0])
        if job_done is not None:
            candidates.append(job_done)
        later = [engine_free[e] for e in range(case.engines)]
        later += [x + 1 for x in load_until]
        later += [x + 1 for row in lock_until for x in row]
        later += clear_end
        candidates += [x for x in later if x > t]
        t = max(t + 1, min(candidates))

    total = sum(frames)
    cycles = end_time - first_period * period_cycles
    return {
        "frames": frames,
        "drops": drops,
        "mean_frame_cycles": sum(frame_cycles) / max(1, len(frame_cycles)),
        "mean_wait": [sum(w) / len(w) if w else 0.0 for w in waits],
        "max_wait": [max(w) if w else 0 for w in waits],
        "engine_busy": busy_cycles / (case.engines * cycles),
        "clear_hold": clear_hold,
        "port_hold": port_hold,
        "total_frames": total,
        "most_stage0_requests": max(requests_in_period.values(), default=0),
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
            for arrival in ARRIVALS:
                name = "engines %d hop %d %s %s" % (engines, 1 << hop_log2, enable_name, arrival)
                if name not in names:
                    names.add(name)
                    cases.append(Case(name, engines, hop_log2, arrival, enables, periods))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-cycles", type=int, default=ENGINE_CYCLES)
    parser.add_argument("--engines", type=int, help="run every case with this many engines")
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--period-cycles", type=int, default=PERIOD_CYCLES,
                        help="clock cycles between a channel's samples")
    parser.add_argument("--counter-cycles", type=int,
                        help="period of the scheduler's counter P (default: the sample period)")
    parser.add_argument("--spacing", type=int,
                        help="sample periods between the enables of the staggered pairs")
    parser.add_argument("--count-rule", choices=("first_sample", "enable"), default="first_sample",
                        help="where a channel's counts come from (enable: P at the enable)")
    parser.add_argument("--busy-rule", choices=("hold", "pass"), default="hold",
                        help="pass: a higher stage takes the engine while the lowest stage's frame buffer loads")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    failed = 0
    passed = 0
    for case in standard_cases(args.engines, args.spacing, args.period_cycles):
        if args.only and args.only not in case.name:
            continue
        start = time.time()
        result = run(case, args.engine_cycles, args.verbose, args.period_cycles, args.counter_cycles,
                     args.count_rule, args.busy_rule)
        seconds = time.time() - start
        dropped = sum(result["drops"])
        # at a hop of 4 at most two stage 0 requests fall into one period, at 8 one
        most = max(1, 8 >> case.hop_log2) + (1 if case.arrival == "late bunched" else 0)
        bunched = result["most_stage0_requests"]
        status = "ok" if dropped == 0 and result["total_frames"] > 0 and bunched <= most else "FAIL"
        if status == "ok":
            passed += 1
        else:
            failed += 1
        print("%-38s %-4s frames %5d  dropped %d  stage 0 requests a period %d  frame_cycles %.0f  busy %.0f%%  "
              "max wait %s  hold %d/%d  (%.1f s)"
              % (case.name, status, result["total_frames"], dropped, bunched,
                 result["mean_frame_cycles"], 100 * result["engine_busy"],
                 "/".join(str(w) for w in result["max_wait"]),
                 result["clear_hold"], result["port_hold"], seconds))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
