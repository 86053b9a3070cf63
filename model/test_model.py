#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py : self-checks of the reference model
# -----------------------------------------------------------------------------

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import swe_model as model


CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(value, wanted, what=""):
    if value != wanted:
        raise AssertionError("%s: got %r, expected %r" % (what, value, wanted))


def pulse_series(shift):
    """Bipolar pulse of 12-bit values, delayed by `shift` frames."""
    shape = [0, 300, 900, 1500, 600, -700, -1400, -800, -200]
    values = [0] * model.FRAMES
    for n, v in enumerate(shape):
        values[20 + shift + n] = v
    return values


# =============================================================================
# Normalization and CORDIC
# =============================================================================

@check
def cordic_table():
    for i, angle in enumerate(model.CORDIC_ANGLES):
        expect(angle, round(math.atan(2.0 ** -i) / math.pi * 2 ** 19), "A[%d]" % i)


@check
def cordic_known_angles():
    for magnitude in (32000, 20000, 9000):
        for degrees in range(-180, 181, 15):
            theta = math.radians(degrees)
            x0 = round(magnitude * math.cos(theta))
            y0 = round(magnitude * math.sin(theta))
            wanted = max(-32767, min(32767, round(math.atan2(y0, x0) / math.pi * 32768)))
            phase, _ = model.cordic(x0, y0)
            if abs(phase - wanted) > 1:
                raise AssertionError("(%d, %d): phase %d, atan2 %d" % (x0, y0, phase, wanted))


@check
def cordic_half_turn_clamps():
    expect(model.cordic(-32768, 0)[0], 32767, "phase of (-32768, 0)")
    expect(model.cordic(-20000, 0)[0], 32767, "phase of (-20000, 0)")


@check
def cordic_zero_input():
    expect(model.cordic(0, 0), (0, 0), "phase and magnitude of (0, 0)")


@check
def cordic_magnitude():
    _, magnitude = model.cordic(20000, 0)
    if abs(magnitude - 1.6468 * 20000) > 0.001 * 20000:
        raise AssertionError("magnitude %d" % magnitude)


@check
def normalization():
    expect(model.normalize(2 ** 34, 0), (20, 2 ** 14, 0), "2^34")
    expect(model.normalize(-2 ** 35, 5), (20, -32768, 0), "-2^35")
    expect(model.normalize(32767, -32768), (0, 32767, -32768), "16 bits")
    expect(model.normalize(32768, -1), (1, 16384, -1), "17 bits")
    expect(model.normalize(0, 0), (0, 0, 0), "zero")


# =============================================================================
# Rounding and schedule
# =============================================================================

@check
def rounding():
    cases = {-32768: -2048, 32767: 2047, -32767: -2047, 0: 0, 7: 0, 8: 1,
             -8: 0, -9: -1, 32760: 2047, -32760: -2047}
    for v, wanted in cases.items():
        expect(model.round12(v), wanted, "r(%d)" % v)


@check
def slot_order():
    expect(model.slot_sample(0), (0, 0), "slot 0")
    expect(model.slot_sample(1), (4, 0), "slot 1")
    expect(model.slot_sample(191), (4, 95), "slot 191")
    expect(model.slot_sample(192), (1, 0), "slot 192")
    expect(model.slot_sample(479), (3, 95), "slot 479")
    expect(list(model.bin_depths(0)), list(range(0, 6)), "bin 0")
    expect(list(model.bin_depths(5)), list(range(18, 26)), "bin 5")
    expect(list(model.bin_depths(23)), list(range(90, 96)), "bin 23")


@check
def bin_completion():
    expect(model.COMPLETION_SLOT[0], 10, "line 0 bin 0")
    expect(model.COMPLETION_SLOT[96], 11, "line 4 bin 0")
    expect(model.COMPLETION_SLOT[24], 197, "line 1 bin 0")
    expect(model.COMPLETION_SLOT[95], 479, "line 3 bin 23")
    expect(len(model.COMPLETIONS), model.PIXELS, "completions a frame")


@check
def writer_queue():
    stats = model.writer_queue()
    expect(stats["held"], 2, "entries held")
    expect(stats["waiting"], 1, "entries waiting")


@check
def beat_packing():
    iq_i = np.zeros((model.FRAMES, model.LINES, model.DEPTHS), dtype=np.int64)
    iq_q = np.zeros_like(iq_i)
    iq_i[0, 28, 0] = 0x1234
    iq_q[0, 28, 0] = -2
    iq_i[1, 3, 95] = -32768
    beats = model.ensemble_to_beats(iq_i, iq_q)
    expect(len(beats), model.BEATS, "beats")
    expect("%064x" % beats[0], "1234fffe" + "0" * 56, "beat 0")
    expect(beats[384 + 3 * 96 + 95], 0x8000 << 16, "frame 1 line 3 depth 95")
    back_i, back_q = model.beats_to_ensemble(beats)
    expect(back_i[0][28][0], 0x1234, "I back")
    expect(back_q[0][28][0], -2, "Q back")
    expect(back_i[1][3][95], -32768, "-32768 back")


# =============================================================================
# Peak and interpolation
# =============================================================================

@check
def symmetric_peak():
    sums = [0] * model.LAGS
    sums[7], sums[8], sums[9] = 90, 100, 90
    result = model.peak(sums, 100, 100)
    expect((result.k, result.frac, result.delay, result.quality), (8, 0, 0, 255), "peak")


@check
def parabola_fraction():
    sums = [0] * model.LAGS
    sums[7], sums[8], sums[9] = 80, 100, 90
    result = model.peak(sums, 150, 150)
    expect((result.num, result.den, result.frac, result.delay), (10, 30, 43, 43), "fraction")
    expect(result.quality, 170, "quality")


@check
def shifted_series():
    for shift in (3, -2, 0, 7, -8):
        a = pulse_series(0)
        b = pulse_series(shift)
        result = model.peak(model.lag_sums(a, b), model.energy(a), model.energy(b))
        expect(result.delay, 256 * shift, "delay of shift %d" % shift)
        expect(result.quality, 255, "quality of shift %d" % shift)


@check
def lowest_index_tie():
    result = model.peak([5] * model.LAGS, 10, 10)
    expect((result.k, result.delay, result.quality), (0, -2048, 128), "tie")


@check
def silent_series():
    a = pulse_series(0)
    silent = [0] * model.FRAMES
    for pair in ((a, silent), (silent, a), (silent, silent)):
        result = model.peak(model.lag_sums(*pair), model.energy(pair[0]), model.energy(pair[1]))
        expect((result.delay, result.quality), (0, 0), "silent series")


@check
def delay_word():
    expect(model.delay_word(-256, 200), 0xC8FF00, "word")


# =============================================================================
# Top
# =============================================================================

def slice_words_of(delay, quality):
    return [[model.delay_word(delay, quality)] * 96 for _ in range(model.SLICES)]


@check
def flat_bin():
    for regression in model.top(slice_words_of(0, 0)):
        for speed, modulus, quality in regression.results:
            expect((speed, modulus, quality), (65535, 65535, 0), "flat bin")


@check
def one_frame_a_line():
    words = slice_words_of(256, 255)
    words[2][4 * 5 + 1] = model.delay_word(256, 77)
    regression = model.top(words)
    expect(regression[5].sums[0], 84 * 256, "N")
    expect(regression[0].results[0], (3000, 269, 255), "bin 0 window 0")
    expect(regression[5].results[2], (3000, 269, 255), "bin 5 window 2")
    expect(regression[5].results[3], (3000, 269, 77), "bin 5 window 3")
    expect(regression[5].results[9], (3000, 269, 77), "bin 5 window 9")
    expect(regression[5].results[10], (3000, 269, 255), "bin 5 window 10")


@check
def delay_31_dropped():
    words = slice_words_of(256, 255)
    words[7][4 * 3 + 3] = model.delay_word(-2048, 0)
    results = model.top(words)[3].results
    expect(results[24], (3000, 269, 255), "last window")


@check
def slope_floor():
    expect(model.speed_result(1024, [255]), (65535, 65535, 0), "|N| = floor")
    expect(model.speed_result(-1024, [255]), (65535, 65535, 0), "|N| = floor, negative")
    expect(model.speed_result(1025, [200]), (62938, 65535, 200), "just above")
    expect(model.speed_result(-6451, [9, 3]), (10000, 2998, 3), "0.3 frame a line")


# =============================================================================
# Whole ensemble
# =============================================================================

@check
def steady_phase_step():
    step = 0.5
    rng = np.random.default_rng(7)
    amplitude = (rng.normal(size=(1, model.LINES, model.DEPTHS))
                 + 1j * rng.normal(size=(1, model.LINES, model.DEPTHS))) * 3000
    frames = np.arange(model.FRAMES)[:, None, None]
    field = amplitude * np.exp(1j * step * frames)
    ensemble = model.run_ensemble(np.rint(field.real).astype(np.int64),
                                  np.rint(field.imag).astype(np.int64))
    wanted = step / math.pi * 32768
    for front in ensemble.front:
        for p in range(96):
            expect(front.stored[0][p], 0, "frame 0 stored")
            expect(front.phase[0][p], 0, "frame 0 phase")
            for f in range(1, model.FRAMES):
                if abs(front.stored[f][p] - wanted) > 16:
                    raise AssertionError("frame %d pixel %d: %d" % (f, p, front.stored[f][p]))
    expect(ensemble.delay_words[7][3], 0, "slice 7 pair 3 of bin 0")
    expect(len(ensemble.results), 600, "results")


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        else:
            passed += 1
            print("ok   %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
