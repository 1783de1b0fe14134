#!/usr/bin/env python3
"""Checks of the reference model against float references and its own bounds."""

import argparse
import os
import sys
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import foa_model as model

# A bin may differ from the float transform scaled by 2^-(7+E) by this many
# LSBs (complex magnitude). The largest seen over the cases below is about 1.7.
BIN_TOLERANCE = 3.0

FULL_SCALE = 2**23
WINDOW = np.array(model.WINDOW, dtype=float)


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


def words_from_positions(x, rotation):
    """Frame words whose samples sit at frame positions 0..255 of x."""
    words = []
    for k in range(model.POINTS):
        words.append((x[(2 * k - rotation) % model.FRAME], x[(2 * k + 1 - rotation) % model.FRAME]))
    return words


def float_bins(x, exponent, rotation=0):
    spectrum = np.fft.fft(8 * np.array(x, dtype=float) * WINDOW / 2**17) / 2**(7 + exponent)
    if rotation:
        spectrum = spectrum * np.exp(-2j * np.pi * np.arange(model.FRAME) / model.FRAME)
    return spectrum


def tone(amplitude, frequency, phase=0.3):
    return [int(round(amplitude * np.cos(2 * np.pi * frequency * p / model.FRAME + phase)))
            for p in range(model.FRAME)]


def test_rounding(broken):
    rng = np.random.default_rng(1)
    cases = [(5, 1), (7, 1), (-5, 1), (-7, 1), (6, 2), (10, 2), (-6, 2), (-10, 2), (3, 0)]
    cases += [(int(a), int(n)) for a, n in zip(rng.integers(-2**40, 2**40, 2000),
                                                rng.integers(0, 20, 2000))]
    for a, n in cases:
        expected = round(Fraction(a + (1 if broken else 0), 1 << n))
        check(model.rne(a, n) == expected, "rne(%d, %d) = %d, expected %d"
              % (a, n, model.rne(a, n), expected))
    check(model.sat(2**23, 24) == 2**23 - 1 and model.sat(-2**23 - 5, 24) == -2**23,
          "sat does not clamp to 24 bits")


def frame_cases():
    rng = np.random.default_rng(2)
    cases = []
    for amplitude in (FULL_SCALE - 1, 2**20, 4096, 84, 3):
        for _ in range(6):
            cases.append(("random %d" % amplitude,
                          [int(v) for v in rng.integers(-amplitude, amplitude + 1, model.FRAME)]))
        for frequency in (0, 1, 17.3, 40, 64, 100.5, 127, 128):
            cases.append(("tone %d at %.1f" % (amplitude, frequency), tone(amplitude, frequency)))
    return cases


def test_fft_against_float(broken):
    worst = 0.0
    for name, x in frame_cases():
        words = words_from_positions(x, 0)
        if broken:
            words[5] = (words[5][0] + 4096, words[5][1])
        bins, exponent = model.engine_frame(words, 0)
        reference = float_bins(x, exponent)
        for index, re, im in bins:
            error = abs(complex(re, im) - reference[index])
            worst = max(worst, error)
            check(error <= BIN_TOLERANCE, "%s: bin %d off by %.2f LSB" % (name, index, error))
            power = re * re + im * im
            reference_power = abs(reference[index]) ** 2
            bound = 2 * BIN_TOLERANCE * abs(reference[index]) + BIN_TOLERANCE**2
            check(abs(power - reference_power) <= bound,
                  "%s: bin %d power %d against %.1f" % (name, index, power, reference_power))
    print("    largest bin error %.2f LSB" % worst)


def rne_array(a, n):
    q = a >> n
    t = a - (q << n)
    half = 1 << (n - 1)
    return q + ((t > half) | ((t == half) & (q & 1) == 1))


def array_engine(x, rotation):
    """Second, vectorised reading of the engine rules, on frame positions."""
    xw = rne_array(np.array(x, dtype=np.int64) * np.array(model.WINDOW, dtype=np.int64), 14)
    k = np.arange(model.POINTS)
    z_re = xw[(2 * k - rotation) % model.FRAME]
    z_im = xw[(2 * k + 1 - rotation) % model.FRAME]
    reverse = np.array([int(format(i, "07b")[::-1], 2) for i in k])
    re = z_re[reverse]
    im = z_im[reverse]
    twiddle = np.array(model.TWIDDLE, dtype=np.int64)
    exponent = 0
    shift = 0
    for stage in range(1, 8):
        span = 1 << (stage - 1)
        re = (re >> shift).reshape(-1, 2, span)
        im = (im >> shift).reshape(-1, 2, span)
        e = np.arange(span) * 64 // span
        b_re = re[:, 1, :]
        b_im = im[:, 1, :]
        w_re = twiddle[e, 0]
        w_im = twiddle[e, 1]
        t_re = np.where(e == 0, b_re, rne_array(b_re * w_re - b_im * w_im, 17))
        t_im = np.where(e == 0, b_im, rne_array(b_re * w_im + b_im * w_re, 17))
        re = np.stack((re[:, 0, :] + t_re, re[:, 0, :] - t_re), axis=1).reshape(-1)
        im = np.stack((im[:, 0, :] + t_im, im[:, 0, :] - t_im), axis=1).reshape(-1)
        largest = max(re.max(), im.max(), -re.min() - 1, -im.min() - 1)
        shift = 0 if largest < 2**25 else 1 if largest < 2**26 else 2
        exponent += shift
    u_re = re >> shift
    u_im = im >> shift
    steps = np.arange(65)
    q = (model.POINTS - steps) % model.POINTS
    ev_re = u_re[steps] + u_re[q]
    ev_im = u_im[steps] - u_im[q]
    od_re = u_re[steps] - u_re[q]
    od_im = u_im[steps] + u_im[q]
    split = np.array(model.SPLIT, dtype=np.int64)
    t_re = rne_array(od_re * split[:, 0] - od_im * split[:, 1], 17)
    t_im = rne_array(od_re * split[:, 1] + od_im * split[:, 0], 17)
    bins = []
    for step in steps:
        bins.append((int(step), int(rne_array(ev_re[step] + t_re[step], 8)),
                     int(rne_array(ev_im[step] + t_im[step], 8))))
        if step != 64:
            bins.append((model.POINTS - int(step), int(rne_array(ev_re[step] - t_re[step], 8)),
                         -int(rne_array(ev_im[step] - t_im[step], 8))))
    return bins, exponent


def test_engine_second_reading(broken):
    cases = frame_cases() + overflow_cases(False)
    for name, x in cases:
        for rotation in (0, 1):
            words = words_from_positions(x, rotation)
            expected = model.engine_frame(words, rotation)
            found = array_engine(x, 1 - rotation if broken else rotation)
            check(found == expected, "%s rotation %d: the two readings differ" % (name, rotation))


def test_rotated_frame(broken):
    # The same 256 samples are placed once at an even and once at an odd count.
    for name, x in frame_cases():
        straight = [0] * model.FRAME
        rotated = [0] * model.FRAME
        for p in range(model.FRAME):
            straight[(10 + p) % model.FRAME] = x[p]
            offset = 64 if broken else 0
            rotated[(75 + p + offset) % model.FRAME] = x[p]
        words, rotation = model.frame_words(straight, 10)
        check(rotation == 0, "count 10 gave rotation %d" % rotation)
        bins_straight, exponent_straight = model.engine_frame(words, rotation)
        words, rotation = model.frame_words(rotated, 75)
        check(rotation == 1, "count 75 gave rotation %d" % rotation)
        bins_rotated, exponent_rotated = model.engine_frame(words, rotation)

        # compare powers on the coarser of the two scales
        exponent = max(exponent_straight, exponent_rotated)
        powers = {}
        for bins, own in ((bins_straight, exponent_straight), (bins_rotated, exponent_rotated)):
            scale = 4.0 ** (own - exponent)
            for index, re, im in bins:
                powers.setdefault(index, []).append((re * re + im * im) * scale)
        reference = float_bins(x, exponent)
        for index, (first, second) in powers.items():
            magnitude = abs(reference[index])
            bound = 4 * BIN_TOLERANCE * magnitude + 2 * BIN_TOLERANCE**2
            check(abs(first - second) <= bound,
                  "%s: bin %d power %.0f straight, %.0f rotated" % (name, index, first, second))


def overflow_cases(broken):
    rng = np.random.default_rng(3)
    cases = [("dc high", [FULL_SCALE - 1] * model.FRAME), ("dc low", [-FULL_SCALE] * model.FRAME)]
    for period in (2, 4, 6, 8, 16, 32, 64, 128, 256):
        for shift in (0, period // 4, period // 2):
            x = [FULL_SCALE - 1 if ((p + shift) % period) < period / 2 else -FULL_SCALE
                 for p in range(model.FRAME)]
            cases.append(("square %d shifted %d" % (period, shift), x))
    # square waves matched to a bin's sign pattern, the worst case for growth
    for frequency in (1, 3, 5, 17, 32, 63, 64, 96, 127):
        x = [FULL_SCALE - 1 if np.cos(2 * np.pi * frequency * p / model.FRAME + 0.1) >= 0
             else -FULL_SCALE for p in range(model.FRAME)]
        cases.append(("sign of tone %d" % frequency, x))
    for trial in range(20):
        cases.append(("random %d" % trial,
                      [int(v) for v in rng.integers(-FULL_SCALE, FULL_SCALE, model.FRAME)]))
        signs = rng.integers(0, 2, model.FRAME)
        cases.append(("random signs %d" % trial,
                      [FULL_SCALE - 1 if v else -FULL_SCALE for v in signs]))
    if broken:
        cases.append(("sample beyond 24 bits", [2**25] * model.FRAME))
    return cases


def test_no_overflow(broken):
    largest_sum = 0
    largest_part = 0
    for name, x in overflow_cases(broken):
        for rotation in (0, 1):
            trace = model.engine_trace(words_from_positions(x, rotation), rotation)
            parts = [a for point in trace["zw"] for a in point]
            for stage in range(1, 8):
                parts += [a for point in trace["v"][stage] for a in point]
            for _, *sums in trace["split_sums"]:
                parts += [a for point in sums for a in point]
            largest_part = max(largest_part, max(abs(a) for a in parts))
            check(all(model.fits(a, model.WORK_BITS) for a in parts),
                  "%s: a part does not fit in 28 bits" % name)
            check(all(model.fits(re, model.BIN_BITS) and model.fits(im, model.BIN_BITS)
                      for _, re, im in trace["bins"]),
                  "%s: a bin does not fit in 21 bits" % name)
            check(0 <= trace["exponent"] <= 14, "%s: exponent %d" % (name, trace["exponent"]))
            for stage in range(model.STAGES):
                sums = model.band_sums(stage, trace["bins"])
                largest_sum = max(largest_sum, max(sums))
                check(max(sums) < 2**model.SUM_BITS, "%s: stage %d band sum overflows" % (name, stage))
    print("    largest part 2^%.2f, largest band sum 2^%.2f"
          % (np.log2(largest_part), np.log2(largest_sum)))


def test_band_tables(broken):
    saved = model.BAND_TABLES
    if broken:
        tables = [list(table) for table in saved]
        upper, weight = tables[2][40]
        tables[2][40] = (upper + 1, weight)
        model.BAND_TABLES = tables
    try:
        for stage, lowest, count in zip(range(5), (6, 0, -6, -12, -16), (8, 6, 6, 6, 4)):
            spacing = 51200 / 4**stage / 256
            edges = [1000 * 10 ** ((n - 0.5) / 10) for n in range(lowest, lowest + count + 1)]

            # exact shares from the geometry of the bin and the band edges
            covered = [0.0] * count
            for k in range(model.POINTS + 1):
                low = (k - 0.5) * spacing
                high = (k + 0.5) * spacing
                expected = []
                for j in range(count):
                    overlap = min(high, edges[j + 1]) - max(low, edges[j])
                    expected.append(max(0.0, overlap) / spacing)
                sums = model.band_sums(stage, [(k, 1 << 20, 0)])
                total_power = 1 << 40
                for j in range(count):
                    share = sums[j] / total_power
                    check(abs(share - expected[j]) <= 2**-16,
                          "stage %d bin %d band %d share %.6f, edges give %.6f"
                          % (stage, k, j, share, expected[j]))
                    covered[j] += share
                inside = edges[0] <= low and high <= edges[-1]
                if inside:
                    check(sum(sums) == total_power,
                          "stage %d bin %d: shares add to %d of %d" % (stage, k, sum(sums), total_power))
                check(all(s == 0 for s in sums[count:]), "stage %d: a band above the count" % stage)

            # every band is as wide as its edges say
            for j in range(count):
                width = (edges[j + 1] - edges[j]) / spacing
                check(abs(covered[j] - width) <= (model.POINTS + 1) * 2**-16,
                      "stage %d band %d covers %.4f bins, edges give %.4f"
                      % (stage, j, covered[j], width))
    finally:
        model.BAND_TABLES = saved


def test_decimator(broken):
    taps = np.array(model.HALFBAND_TAPS, dtype=float)
    check(sum(model.HALFBAND_TAPS) == 2**17, "taps do not sum to 2^17")

    # float response of the taps
    def gain(frequency):
        n = np.arange(len(taps))
        return abs(np.sum(taps * np.exp(-2j * np.pi * frequency * n))) / 2**17

    # The taps reach -0.0122 dB at 0.14 of the rate and stay within 0.01 dB
    # up to 0.139, so the limit here is 0.0125 dB.
    passband = [gain(f) for f in np.linspace(0, 0.14, 200)]
    stopband = [gain(f) for f in np.linspace(0.36, 0.5, 200)]
    ripple = max(abs(20 * np.log10(g)) for g in passband)
    rejection = -20 * np.log10(max(stopband))
    check(ripple <= 0.0125, "passband deviation %.4f dB" % ripple)
    check(rejection >= 57, "stopband rejection %.1f dB" % rejection)

    # against a plain convolution, with full-scale signs to reach saturation
    rng = np.random.default_rng(5)
    x = [FULL_SCALE - 1 if v else -FULL_SCALE for v in rng.integers(0, 2, 2048)]
    full = np.convolve(np.array(x, dtype=np.int64), np.array(model.HALFBAND_TAPS, dtype=np.int64))
    expected = [max(-FULL_SCALE, min(FULL_SCALE - 1, round(Fraction(int(v), 2**17))))
                for v in full[1:len(x):2]]
    output = model.halfband(x)
    check(output == expected, "filter A differs from the convolution")
    saturated = sum(abs(v) >= FULL_SCALE - 1 for v in output)

    # bit-exact filters on tones, settled part only
    amplitude = 2**22
    n = np.arange(4096)
    stop_frequency = 0.30 if broken else 0.36
    x = [int(round(amplitude * np.cos(2 * np.pi * stop_frequency * i + 0.2))) for i in n]
    filtered = model.halfband(x)[16:]
    level = 20 * np.log10(max(abs(v) for v in filtered) / amplitude)
    check(level <= -57, "filter A passes %.1f dB at %.2f of its rate" % (level, stop_frequency))

    streams = model.decimate_stream(x)
    stage1 = streams[1][16:]
    level1 = 20 * np.log10(max(abs(v) for v in stage1) / amplitude)
    check(level1 <= -57, "stage 1 shows %.1f dB of a tone at %.2f of stage 0" % (level1, stop_frequency))

    x = [int(round(amplitude * np.cos(2 * np.pi * 0.03 * i))) for i in n]
    stage1 = np.array(model.decimate_stream(x)[1][64:], dtype=float)
    level_pass = 20 * np.log10(np.max(np.abs(stage1)) / amplitude)
    check(abs(level_pass) <= 0.02, "passband tone at stage 1 is %.3f dB" % level_pass)
    print("    ripple %.4f dB, taps reject %.1f dB, filter A %.1f dB, stage 1 %.1f dB, "
          "%d saturated outputs" % (ripple, rejection, level, level1, saturated))

    # A channel whose first sample has the index q filters as one that had zeros
    # before q, and its stage s stream starts at index q >> 2s.
    short = x[:700]
    for start in (0, 1, 2, 3, 5, 37, 254, 255):
        streams = model.decimate_stream(short, start)
        padded = model.decimate_stream([0] * start + short)
        for stage in range(model.STAGES):
            first = (start >> (2 * stage)) + (1 if broken and stage == 1 else 0)
            check(streams[stage] == padded[stage][first:],
                  "start %d: stage %d does not follow the zero-padded stream" % (start, stage))


def test_bin_64_once(broken):
    x = tone(2**22, 64, 0.4)
    bins, exponent = model.engine_frame(words_from_positions(x, 0), 0)
    if broken:
        bins = bins + [b for b in bins if b[0] == 64]
    indices = sorted(b[0] for b in bins)
    check(indices == list(range(model.POINTS + 1)), "bins are not 0 to 128, each once")
    check(bins[-1][0] == 64, "the last bin is not bin 64")
    sums = model.band_sums(0, bins)

    # float band sum with the same table
    reference = float_bins(x, exponent)
    expected = [0.0] * model.BANDS_MAX
    for index in range(model.POINTS + 1):
        upper, weight = model.BAND_TABLES[0][index]
        if upper == model.NO_BAND:
            continue
        power = abs(reference[index]) ** 2
        if 0 <= upper - 1 < 8:
            expected[upper - 1] += power * weight / 65536
        if upper < 8:
            expected[upper] += power * (1 - weight / 65536)
    band = 5
    check(max(range(8), key=lambda j: sums[j]) == band, "the tone is not in the 12.5 kHz band")
    error = abs(sums[band] - expected[band]) / expected[band]
    check(error < 1e-4, "12.5 kHz band %d against %.0f" % (sums[band], expected[band]))


def test_linear_capacity(broken):
    largest = (1 << model.ALIGNED_BITS) - 1
    check(model.align(2**48 - 1, 14) == largest, "align does not saturate")
    check(model.align(3 << 20, 2) == (3 << 24) >> 4, "align scale is wrong")
    lin_log2 = 16 if broken else 15
    averager = model.Averager(0, 0)
    record = None
    for _ in range(1 << lin_log2):
        record = averager.frame([largest] * 8, lin_log2, 0)
    check(record is not None, "no record after 2^%d frames" % lin_log2)
    check(record[1:9] == [largest] * 8,
          "linear average of 2^%d frames of 2^49 - 1 is %d" % (lin_log2, record[1]))
    header = model.parse_header(record[0])
    check(header["frames"] == 1 << 15 and header["bands"] == 8, "header %s" % header)


def test_exponential(broken):
    x = 10800
    shift = 16 if broken else 15
    averager = model.Averager(1, 4)
    frames = 4 << 15
    for _ in range(frames):
        record = averager.frame([x] * 4, 15, shift)
    expected = x * (1 - (1 - 2**-15) ** frames)
    value = record[5] / 2**15
    check(abs(value - expected) <= 1 + 1e-3 * expected,
          "exponential average %.1f, expected %.1f" % (value, expected))

    # a quiet band decays to zero
    for _ in range(12 << 15):
        record = averager.frame([0] * 4, 15, shift)
    check(record[5] == 0, "a quiet band holds %d" % record[5])


def test_frames_and_records(broken):
    rng = np.random.default_rng(4)
    channel = 3
    start = 1000
    samples = {channel: [int(v) for v in rng.integers(-2**20, 2**20, 2200)]}
    cfg = [(2, 1, 2), (3, 0, 0), (2, 0, 0), (2, 0, 0), (2, 0, 0)]
    frames = model.model_frames(samples, cfg, {channel: start})
    streams = model.decimate_stream(samples[channel], start)

    for stage in range(model.STAGES):
        hop = 1 << cfg[stage][0]
        count = (start >> (2 * stage)) % model.FRAME
        if broken and stage == 1:
            count += 1
        expected = []
        history = []
        for value in streams[stage]:
            history.append(value)
            count = (count + 1) % model.FRAME
            if count % hop == (channel * hop) >> 3:
                window = ([0] * model.FRAME + history)[-model.FRAME:]
                expected.append((count, window))
        found = frames[(channel, stage)]
        check(len(found) == len(expected), "stage %d: %d frames, expected %d"
              % (stage, len(found), len(expected)))
        for (count, window), (_, _, n, words, rotation) in zip(expected, found):
            check(n == count, "stage %d: frame at count %d, expected %d" % (stage, n, count))
            positions = [0] * model.FRAME
            for k, (lane0, lane1) in enumerate(words):
                positions[(2 * k - rotation) % model.FRAME] = lane0
                positions[(2 * k + 1 - rotation) % model.FRAME] = lane1
            check(positions == window, "stage %d count %d: frame is not the newest 256" % (stage, n))

    records = model.model_records(samples, cfg, {channel: start})
    stage0 = records[(channel, 0)]
    check(len(stage0) == len(frames[(channel, 0)]) // 2, "stage 0 records")
    for number, record in enumerate(stage0):
        header = model.parse_header(record[0])
        check(header == {"channel": channel, "stage": 0, "record": number,
                         "frames": 2, "drops": 0, "bands": 8},
              "record %d header %s" % (number, header))
        check(len(record) == 17, "record %d has %d words" % (number, len(record)))


TESTS = [
    ("rounding", test_rounding),
    ("fft against float", test_fft_against_float),
    ("engine second reading", test_engine_second_reading),
    ("rotated frame", test_rotated_frame),
    ("no overflow", test_no_overflow),
    ("band tables", test_band_tables),
    ("decimator", test_decimator),
    ("bin 64 once", test_bin_64_once),
    ("linear capacity", test_linear_capacity),
    ("exponential average", test_exponential),
    ("frames and records", test_frames_and_records),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--broken", action="store_true",
                        help="feed every test its broken input; each must fail")
    parser.add_argument("--only", help="run the tests whose name contains this text")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for name, test in TESTS:
        if args.only and args.only not in name:
            continue
        try:
            test(args.broken)
            outcome = None
        except CheckFailed as error:
            outcome = str(error)
        except Exception:
            outcome = traceback.format_exc()
        if args.broken:
            good = outcome is not None
            print("%s %s%s" % ("FAILS AS EXPECTED" if good else "DID NOT FAIL", name,
                               ": " + outcome.splitlines()[-1] if outcome else ""))
        else:
            good = outcome is None
            print("%s %s%s" % ("PASS" if good else "FAIL", name, ": " + outcome if outcome else ""))
        if good:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
