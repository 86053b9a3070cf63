#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swe_model.py : bit-exact reference model of the tracking engine
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import sys

import numpy as np


# =============================================================================
# Parameters
# =============================================================================

LAG_MACS = 8
FRAMES = 64
LINES = 32
SLICES = 8
SLICE_LINES = 5
DEPTHS = 96
BINS = 24
PIXELS = SLICE_LINES * BINS
PAIRS = SLICE_LINES - 1
LAGS = 16
LAG_MIN = -8
WINDOWS = 25
WINDOW_LINES = 8
SLOTS = 480
BEATS_PER_FRAME = 4 * DEPTHS
BEATS = FRAMES * BEATS_PER_FRAME

SATURATED = 65535

ScaleRegisters = collections.namedtuple(
    "ScaleRegisters", ["k_speed", "k_mod", "slope_floor"])
RESET_REGISTERS = ScaleRegisters(k_speed=15750, k_mod=503, slope_floor=1024)


# =============================================================================
# Input stream
# =============================================================================

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def ensemble_to_beats(iq_i, iq_q):
    """Pack an ensemble (arrays [frame][line][depth]) into 256-bit beats."""
    iq_i = np.asarray(iq_i, dtype=np.int64) & 0xFFFF
    iq_q = np.asarray(iq_q, dtype=np.int64) & 0xFFFF
    beats = []
    for f in range(FRAMES):
        for j in range(4):
            for d in range(DEPTHS):
                beat = 0
                for k in range(SLICES):
                    lane = (int(iq_i[f, 4 * k + j, d]) << 16) | int(iq_q[f, 4 * k + j, d])
                    beat |= lane << (32 * k)
                beats.append(beat)
    return beats


def beats_to_ensemble(beats):
    """Unpack 24,576 beats into I and Q lists [frame][line][depth]."""
    if len(beats) != BEATS:
        raise ValueError("an ensemble is %d beats, got %d" % (BEATS, len(beats)))
    iq_i = [[[0] * DEPTHS for _ in range(LINES)] for _ in range(FRAMES)]
    iq_q = [[[0] * DEPTHS for _ in range(LINES)] for _ in range(FRAMES)]
    for n, beat in enumerate(beats):
        f, rest = divmod(n, BEATS_PER_FRAME)
        j, d = divmod(rest, DEPTHS)
        for k in range(SLICES):
            lane = (beat >> (32 * k)) & 0xFFFFFFFF
            iq_i[f][4 * k + j][d] = to_signed(lane >> 16, 16)
            iq_q[f][4 * k + j][d] = to_signed(lane, 16)
    return iq_i, iq_q


def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith("//")]


def write_hex(path, words, digits, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def slice_input(iq_i, iq_q, k):
    """Lines 4k to 4k+4 of slice k; slice 7's neighbour line is zero."""
    lines_i, lines_q = [], []
    for f in range(FRAMES):
        frame_i, frame_q = [], []
        for line in range(SLICE_LINES):
            region_line = 4 * k + line
            if region_line < LINES:
                frame_i.append([int(v) for v in iq_i[f][region_line]])
                frame_q.append([int(v) for v in iq_q[f][region_line]])
            else:
                frame_i.append([0] * DEPTHS)
                frame_q.append([0] * DEPTHS)
        lines_i.append(frame_i)
        lines_q.append(frame_q)
    return lines_i, lines_q


# =============================================================================
# Frame schedule
# =============================================================================

def slot_sample(s):
    """Slice line and depth processed in slot s."""
    if s < 192:
        return (0 if s % 2 == 0 else 4), s >> 1
    return 1 + (s - 192) // DEPTHS, (s - 192) % DEPTHS


def bin_depths(b):
    return range(max(0, 4 * b - 2), min(DEPTHS - 1, 4 * b + 5) + 1)


SLOT_ORDER = [slot_sample(s) for s in range(SLOTS)]
DEPTH_BINS = [[b for b in range(BINS) if d in bin_depths(b)] for d in range(DEPTHS)]


def bin_completion_slots():
    """(slot, pixel) for every pixel of a frame, in completion order."""
    last = {}
    for s, (line, depth) in enumerate(SLOT_ORDER):
        for b in DEPTH_BINS[depth]:
            last[BINS * line + b] = s
    return sorted((s, p) for p, s in last.items())


COMPLETIONS = bin_completion_slots()
COMPLETION_SLOT = {p: s for s, p in COMPLETIONS}


# =============================================================================
# Normalization and CORDIC
# =============================================================================

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
HALF_TURN = 1 << 19


def signed_width(v):
    """Least w with -2^(w-1) <= v < 2^(w-1)."""
    return (v if v >= 0 else ~v).bit_length() + 1


def normalize(r_i, r_q):
    e = max(0, max(signed_width(r_i), signed_width(r_q)) - 16)
    return e, r_i >> e, r_q >> e


def cordic(x0, y0):
    """Phase and magnitude of (x0, y0), 16-bit inputs."""
    x, y, z = 4 * x0, 4 * y0, 0
    if x0 < 0:
        x, y = -x, -y
        z = HALF_TURN if y0 >= 0 else -HALF_TURN
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    if x0 == 0 and y0 == 0:
        phase = 0
    else:
        phase = min(32767, max(-32767, (z + 8) >> 4))
    return phase, x >> 2


# =============================================================================
# Slice front end
# =============================================================================

FrontEnd = collections.namedtuple(
    "FrontEnd", ["r_i", "r_q", "exponent", "x0", "y0", "phase", "magnitude", "stored"])


def front_end(lines_i, lines_q):
    """Lag-one products, axial kernel, CORDIC and ensemble write of a slice.

    Every field is indexed [frame][pixel]."""
    result = FrontEnd(*[[[0] * PIXELS for _ in range(FRAMES)] for _ in range(8)])
    previous = [(0, 0)] * SLOTS

    for f in range(FRAMES):
        frame_i, frame_q = lines_i[f], lines_q[f]
        sum_i = [0] * PIXELS
        sum_q = [0] * PIXELS

        # lag-one products and kernel
        for s, (line, depth) in enumerate(SLOT_ORDER):
            xi = frame_i[line][depth]
            xq = frame_q[line][depth]
            if f == 0:
                pi = pq = 0
            else:
                yi, yq = previous[s]
                pi = xi * yi + xq * yq
                pq = xq * yi - xi * yq
            previous[s] = (xi, xq)
            for b in DEPTH_BINS[depth]:
                sum_i[BINS * line + b] += pi
                sum_q[BINS * line + b] += pq

        # phase of each bin
        for _, p in COMPLETIONS:
            e, x0, y0 = normalize(sum_i[p], sum_q[p])
            phase, magnitude = cordic(x0, y0)
            result.r_i[f][p] = sum_i[p]
            result.r_q[f][p] = sum_q[p]
            result.exponent[f][p] = e
            result.x0[f][p] = x0
            result.y0[f][p] = y0
            result.phase[f][p] = phase
            result.magnitude[f][p] = magnitude
            result.stored[f][p] = 0 if f == 0 else phase
    return result


def ensemble_memory(stored):
    """Words of the four ensemble macros, {(macro, address): 128-bit word}."""
    words = {}
    for p in range(PIXELS):
        for f in range(FRAMES):
            key = (f >> 4, 2 * p + ((f >> 3) & 1))
            words[key] = words.get(key, 0) | ((stored[f][p] & 0xFFFF) << (16 * (f & 7)))
    return words


# =============================================================================
# Lag correlator and peak
# =============================================================================

def round12(v):
    if v == -32768:
        return -2048
    return min(2047, max(-2047, (v + 8) >> 4))


def series(stored, p):
    return [round12(stored[f][p]) for f in range(FRAMES)]


def lag_sums(a, b):
    sums = []
    for tau in range(LAG_MIN, LAG_MIN + LAGS):
        first = max(0, -tau)
        last = min(FRAMES, FRAMES - tau)
        sums.append(sum(a[f] * b[f + tau] for f in range(first, last)))
    return sums


def energy(a):
    return sum(v * v for v in a)


Peak = collections.namedtuple(
    "Peak", ["k", "num", "den", "frac", "delay", "quality"])


def peak(sums, energy_a, energy_b):
    k = max(range(LAGS), key=lambda i: (sums[i], -i))
    num = den = frac = 0
    if 0 < k < LAGS - 1:
        num = sums[k + 1] - sums[k - 1]
        den = 2 * sums[k] - sums[k - 1] - sums[k + 1]
        if den != 0:
            size = min(128, (abs(num) * 128 + (den >> 1)) // den)
            frac = size if num > 0 else -size if num < 0 else 0
    delay = 256 * (k + LAG_MIN) + frac
    if sums[k] > 0:
        quality = min(255, 512 * sums[k] // (energy_a + energy_b))
    else:
        quality = 0
    if energy_a == 0 or energy_b == 0:
        delay = quality = 0
    return Peak(k, num, den, frac, delay, quality)


def delay_word(delay, quality):
    return (quality << 16) | (delay & 0xFFFF)


Correlation = collections.namedtuple(
    "Correlation", ["bin", "pair", "sums", "energy_a", "energy_b", "peak", "word"])


def correlator(stored):
    """The 96 delay words of a slice, bin by bin and pair by pair."""
    out = []
    for b in range(BINS):
        series_list = [series(stored, BINS * n + b) for n in range(SLICE_LINES)]
        for n in range(PAIRS):
            a, bb = series_list[n], series_list[n + 1]
            sums = lag_sums(a, bb)
            energy_a, energy_b = energy(a), energy(bb)
            result = peak(sums, energy_a, energy_b)
            word = delay_word(result.delay, result.quality)
            out.append(Correlation(b, n, sums, energy_a, energy_b, result, word))
    return out


# =============================================================================
# Top
# =============================================================================

def collect_delays(slice_words, b):
    """Delays 0 to 30 of bin b and their quality bytes."""
    delays, qualities = [], []
    for i in range(LINES - 1):
        word = slice_words[i // 4][PAIRS * b + i % 4]
        delays.append(to_signed(word, 16))
        qualities.append(word >> 16)
    return delays, qualities


def arrival_times(delays):
    times = [0]
    for d in delays:
        times.append(times[-1] + d)
    return times


def window_sums(times):
    return [sum((2 * x - 7) * times[j + x] for x in range(WINDOW_LINES))
            for j in range(WINDOWS)]


def speed_result(n, qualities, registers=RESET_REGISTERS):
    """(speed, modulus, quality) of one window."""
    if abs(n) <= registers.slope_floor:
        return SATURATED, SATURATED, 0
    speed = min(SATURATED, registers.k_speed * 4096 // abs(n))
    modulus = min(SATURATED, registers.k_mod * speed * speed >> 24)
    return speed, modulus, min(qualities)


def result_word(speed, modulus, quality):
    return (quality << 32) | (modulus << 16) | speed


Regression = collections.namedtuple(
    "Regression", ["delays", "qualities", "times", "sums", "results"])


def top(slice_words, registers=RESET_REGISTERS):
    bins = []
    for b in range(BINS):
        delays, qualities = collect_delays(slice_words, b)
        times = arrival_times(delays)
        sums = window_sums(times)
        results = [speed_result(sums[j], qualities[j:j + WINDOW_LINES - 1], registers)
                   for j in range(WINDOWS)]
        bins.append(Regression(delays, qualities, times, sums, results))
    return bins


# =============================================================================
# Whole ensemble
# =============================================================================

Ensemble = collections.namedtuple(
    "Ensemble", ["front", "correlation", "delay_words", "regression", "results"])


def run_ensemble(iq_i, iq_q, registers=RESET_REGISTERS):
    fronts, correlations, words = [], [], []
    for k in range(SLICES):
        front = front_end(*slice_input(iq_i, iq_q, k))
        correlation = correlator(front.stored)
        fronts.append(front)
        correlations.append(correlation)
        words.append([c.word for c in correlation])
    regression = top(words, registers)
    results = [result_word(*r) for bin_result in regression for r in bin_result.results]
    return Ensemble(fronts, correlations, words, regression, results)


# =============================================================================
# Ensemble writer queue
# =============================================================================

def writer_queue(latency=20, frames=FRAMES):
    """Worst occupancy of the ensemble writer's queue at full input rate.

    A displacement arrives `latency` cycles after its bin completes. The
    writer serves one entry at a time: a frame with f & 7 = 0 writes the
    word in one macro cycle, other frames read and write it in two. An entry
    that arrives in a cycle can start in the next one. `waiting` counts
    entries not yet started, `held` also counts the entry being served.
    """
    arrivals = collections.defaultdict(list)
    for f in range(frames):
        for s, p in COMPLETIONS:
            arrivals[f * SLOTS + s + latency].append((f, p))

    queue = collections.deque()
    busy_until = 0
    worst_waiting = worst_held = 0
    worst_cycle = None
    last_access = {}
    closest_reuse = None
    for cycle in range(frames * SLOTS + latency + 8):
        if busy_until <= cycle and queue:
            f, p = queue.popleft()
            busy_until = cycle + (1 if f & 7 == 0 else 2)
            word = (f >> 4, 2 * p + ((f >> 3) & 1))
            if word in last_access:
                gap = cycle - last_access[word]
                closest_reuse = gap if closest_reuse is None else min(closest_reuse, gap)
            last_access[word] = busy_until - 1
        queue.extend(arrivals.get(cycle, ()))
        waiting = len(queue)
        held = waiting + (1 if busy_until > cycle else 0)
        if held > worst_held:
            worst_cycle = cycle
        worst_waiting = max(worst_waiting, waiting)
        worst_held = max(worst_held, held)
    return {"waiting": worst_waiting, "held": worst_held,
            "worst_cycle": worst_cycle, "closest_reuse": closest_reuse}


def print_queue(latency):
    print("bin completion slots within a frame (slot: pixel = 24 * line + bin)")
    for line in range(SLICE_LINES):
        slots = [COMPLETION_SLOT[BINS * line + b] for b in range(BINS)]
        print("  line %d: %s" % (line, " ".join("%3d" % s for s in slots)))

    gaps = collections.Counter(b[0] - a[0] for a, b in zip(COMPLETIONS, COMPLETIONS[1:]))
    print("gaps between completions (cycles: count): %s"
          % ", ".join("%d: %d" % (g, gaps[g]) for g in sorted(gaps)))
    print("completions a frame: %d in %d slots" % (len(COMPLETIONS), SLOTS))

    stats = writer_queue(latency)
    print("writer queue, latency %d, %d frames at full rate" % (latency, FRAMES))
    print("  worst entries waiting (not started):  %d" % stats["waiting"])
    print("  worst entries held (until written):   %d" % stats["held"])
    print("  first worst cycle:                    %d" % stats["worst_cycle"])
    print("  closest accesses to one word:         %d cycles" % stats["closest_reuse"])


# =============================================================================
# Dump of intermediate values
# =============================================================================

def dump(ensemble, outdir):
    os.makedirs(outdir, exist_ok=True)
    for k in range(SLICES):
        front = ensemble.front[k]
        with open(os.path.join(outdir, "slice%d_kernel.txt" % k), "w") as out:
            out.write("# frame pixel slot r_i r_q exponent x0 y0 phase magnitude stored\n")
            for f in range(FRAMES):
                for s, p in COMPLETIONS:
                    out.write("%d %d %d %d %d %d %d %d %d %d %d\n" % (
                        f, p, s, front.r_i[f][p], front.r_q[f][p], front.exponent[f][p],
                        front.x0[f][p], front.y0[f][p], front.phase[f][p],
                        front.magnitude[f][p], front.stored[f][p]))

        with open(os.path.join(outdir, "slice%d_displacement.txt" % k), "w") as out:
            out.write("# pixel, stored displacement of frames 0 to 63\n")
            for p in range(PIXELS):
                out.write("%d %s\n" % (p, " ".join(str(front.stored[f][p]) for f in range(FRAMES))))

        with open(os.path.join(outdir, "slice%d_series.txt" % k), "w") as out:
            out.write("# pixel, 12-bit series of frames 0 to 63\n")
            for p in range(PIXELS):
                out.write("%d %s\n" % (p, " ".join(str(v) for v in series(front.stored, p))))

        with open(os.path.join(outdir, "slice%d_memory.txt" % k), "w") as out:
            out.write("# macro address word\n")
            for (macro, address), word in sorted(ensemble_memory(front.stored).items()):
                out.write("%d %3d %032x\n" % (macro, address, word))

        with open(os.path.join(outdir, "slice%d_correlation.txt" % k), "w") as out:
            out.write("# bin pair S[-8..7] energy_a energy_b k num den frac delay quality word\n")
            for c in ensemble.correlation[k]:
                out.write("%d %d %s %d %d %d %d %d %d %d %d %06x\n" % (
                    c.bin, c.pair, " ".join(str(v) for v in c.sums), c.energy_a, c.energy_b,
                    c.peak.k, c.peak.num, c.peak.den, c.peak.frac, c.peak.delay,
                    c.peak.quality, c.word))

    with open(os.path.join(outdir, "top_delays.txt"), "w") as out:
        out.write("# bin i delay quality time\n")
        for b, r in enumerate(ensemble.regression):
            for i in range(LINES):
                delay = r.delays[i] if i < LINES - 1 else 0
                quality = r.qualities[i] if i < LINES - 1 else 0
                out.write("%d %d %d %d %d\n" % (b, i, delay, quality, r.times[i]))

    with open(os.path.join(outdir, "top_results.txt"), "w") as out:
        out.write("# bin window n speed modulus quality word\n")
        for b, r in enumerate(ensemble.regression):
            for j, (speed, modulus, quality) in enumerate(r.results):
                out.write("%d %d %d %d %d %d %010x\n" % (
                    b, j, r.sums[j], speed, modulus, quality,
                    result_word(speed, modulus, quality)))


def case_path(case):
    if os.path.exists(case):
        return case
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return os.path.join(root, "tests", "cases", case + ".iq.hex")


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Kurume-SWE reference model")
    parser.add_argument("--dump", nargs=2, metavar=("CASE", "OUTDIR"),
                        help="write intermediate values of a case (name or .iq.hex file)")
    parser.add_argument("--queue", action="store_true",
                        help="print bin completion slots and the writer queue occupancy")
    parser.add_argument("--latency", type=int, default=20,
                        help="cycles from bin completion to the writer queue")
    args = parser.parse_args()

    if args.queue:
        print_queue(args.latency)
    if args.dump:
        case, outdir = args.dump
        iq_i, iq_q = beats_to_ensemble(read_hex(case_path(case)))
        ensemble = run_ensemble(iq_i, iq_q)
        dump(ensemble, outdir)
        print("wrote %s" % outdir)
    if not (args.queue or args.dump):
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
