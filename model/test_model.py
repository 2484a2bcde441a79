#!/usr/bin/env python3
# Reference model self-checks

import filecmp
import math
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bukhara_tre as model
import make_cases

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(12))


# interpolation at mu 0 returns twice the centre tap
def check_interpolation_at_zero():
    rng = random.Random(1)
    for _ in range(2000):
        taps = [rng.randint(-128, 127) for _ in range(4)]
        assert model.interpolate(*taps, 0) == 2 * taps[1], taps


# interpolation follows the Catmull-Rom curve within the floor errors
def check_interpolation_curve():
    rng = random.Random(2)
    for _ in range(2000):
        x_m1, x_0, x_1, x_2 = [rng.randint(-128, 127) for _ in range(4)]
        mu = rng.randint(0, 127)
        t = mu / 128.0
        exact = (2 * x_0 + (x_1 - x_m1) * t + (2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2) * t * t
                 + (-x_m1 + 3 * x_0 - 3 * x_1 + x_2) * t ** 3)
        assert abs(model.interpolate(x_m1, x_0, x_1, x_2, mu) - exact) <= 3, (x_m1, x_0, x_1, x_2, mu)


# interpolator output stays within 14 bits and under 3,100
def check_interpolation_range():
    largest = 0
    for code in range(256):
        taps = [(-128, 127)[(code >> i) & 1] for i in range(4)]
        for mu in range(128):
            largest = max(largest, abs(model.interpolate(*taps, mu)))
    rng = random.Random(3)
    for _ in range(20000):
        taps = [rng.randint(-128, 127) for _ in range(4)]
        largest = max(largest, abs(model.interpolate(*taps, rng.randint(0, 127))))
    assert largest < 3100, largest


# angle and magnitude of the CORDIC against atan2
def cordic_error(corr_i, corr_q, reference_angle=None):
    magnitude, angle = model.cordic(corr_i, corr_q)
    x = corr_i >> 10
    y = corr_q >> 10
    if reference_angle is None:
        reference_angle = math.atan2(y, x)
    expected = (reference_angle / (2 * math.pi) * 65536) % 65536
    angle_error = abs((angle - expected + 32768) % 65536 - 32768)
    magnitude_error = abs(magnitude - CORDIC_GAIN * math.hypot(x, y))
    return angle_error, magnitude_error, math.hypot(x, y)


def check_cordic(offset=0.0):
    rng = random.Random(4)
    for _ in range(5000):
        corr_i = rng.randint(-(1 << 30), 1 << 30)
        corr_q = rng.randint(-(1 << 30), 1 << 30)
        x = corr_i >> 10
        y = corr_q >> 10
        angle_error, magnitude_error, size = cordic_error(corr_i, corr_q, math.atan2(y, x) + offset)
        assert angle_error <= 16, (corr_i, corr_q, angle_error)
        assert magnitude_error <= 0.002 * size + 16, (corr_i, corr_q, magnitude_error)


# expected-symbol and sine tables
def check_tables():
    for llr in range(-32, 32):
        value = 127 * math.tanh(llr / 8)
        assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6, llr
        assert model.EXPECTED_TABLE[llr] == model.round_half_away(value)
    for llr in range(1, 32):
        assert model.EXPECTED_TABLE[-llr] == -model.EXPECTED_TABLE[llr]
    assert model.EXPECTED_TABLE[0] == 0 and model.EXPECTED_TABLE[31] == 127 and model.EXPECTED_TABLE[8] == 97
    for index in range(256):
        assert model.COS_TABLE[index] == model.SIN_TABLE[(index + 64) % 256]
        assert model.COS_TABLE[index] == model.COS_TABLE[(256 - index) % 256]
        assert model.SIN_TABLE[index] == -model.SIN_TABLE[(256 - index) % 256]
        assert model.SIN_TABLE[index] == model.SIN_TABLE[(128 - index) % 256]
    assert model.COS_TABLE[0] == 511 and model.COS_TABLE[64] == 0 and model.SIN_TABLE[192] == -511


# the search picks the timing column of a known offset on a clean burst
def search_column(offset_samples):
    rng = random.Random(5)
    bits, samples = make_cases.qpsk_burst(rng, 256, offset_samples, 0, 0.2, 80, 0.0)
    llrs = [(20 * bit_i, 20 * bit_q) for bit_i, bit_q in bits]
    result = model.run_iteration(make_cases.pack_beats(samples), (0, 0, 0), llrs, 0, 64, 512)
    return result["winner"] // 4


def check_search(expected=(0, 1, 2)):
    for column, offset in zip(expected, (-0.5, 0.0, 0.5)):
        found = search_column(offset)
        assert found == column, (offset, found, column)


# ties go to the lowest hypothesis
def check_tie():
    beats = [0] * 8
    result = model.run_iteration(beats, (0, 0, 0), [(0, 0)] * 8, 0, 64, 512)
    assert result["winner"] == 0 and max(result["magnitudes"]) == 0


# samples outside the burst are zero
def check_zero_padding():
    rng = random.Random(6)
    beats = [rng.getrandbits(32) for _ in range(5)]
    samples_i, samples_q = model.unpack_samples(beats)
    padded_i, padded_q = model.unpack_samples(beats + [0, 0, 0])
    for tau_h in (-383, -256, -1, 0, 255, 382):
        assert (model.soft_symbols(samples_i, samples_q, 5, tau_h, 700, 123)
                == model.soft_symbols(padded_i, padded_q, 5, tau_h, 700, 123)), tau_h


# estimate word fields
def check_estimate_word():
    word = model.estimate_word(-256, -32768, 65535, 1, 1, 11)
    assert model.to_signed(word, 10) == -256
    assert model.to_signed(word >> 10, 16) == -32768
    assert (word >> 26) & 0xFFFF == 65535
    assert (word >> 42) & 1 == 1 and (word >> 43) & 1 == 1 and word >> 44 == 11
    assert model.estimate_word(255, 32767, 0, 0, 0, 0) == 255 | (32767 << 10)


# bank states, set rules and counters on short scripts
def check_set_rules():
    block = model.Model()
    set_first = 1 << 12
    assert block.posterior_beat(set_first, 1, 0)
    assert block.posterior_beat(0, 0, 1)
    assert block.counters[model.SETS_EMPTY] == 1
    assert block.sample_beat(0, 0, 0) and block.counters[model.SAMPLE_DROPS] == 1
    for beat in range(1025):
        assert block.sample_beat(beat, int(beat == 0), 0)
    assert block.banks[0].state == "full" and len(block.banks[0].beats) == 1024
    assert block.counters[model.SAMPLE_DROPS] == 2
    assert block.sample_beat(7, 1, 0)
    assert not block.posterior_beat(1 << 12, 1, 0)
    assert not block.posterior_beat(1 << 12, 1, 0)
    assert block.counters[model.SETS_WAITED] == 1
    assert block.sample_beat(8, 0, 1)
    assert block.posterior_beat(1 << 12, 1, 1)
    assert block.counters[model.SETS_SHORT] == 1 and block.counters[model.ITERATIONS] == 1
    assert block.set_log == ["empty", "waited"]
    assert not block.sample_beat(9, 1, 1)
    assert block.posterior_beat(1 << 13, 1, 1) and block.banks[0].state == "empty"
    assert block.sample_beat(9, 1, 1) and block.banks[0].estimate == (0, 0, 0)
    assert block.counters[model.BURSTS] == 3


# regenerate every case and compare with the committed files
def compare_cases(folder):
    differences = []
    for case in sorted(os.listdir(folder)):
        committed = os.path.join(make_cases.CASES_DIR, case)
        names = sorted(os.listdir(os.path.join(folder, case)))
        if not os.path.isdir(committed) or sorted(n for n in os.listdir(committed) if n.endswith(".hex")) != names:
            differences.append(case)
            continue
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, case), committed, names, shallow=False)
        differences.extend(os.path.join(case, name) for name in mismatch + errors)
    assert not differences, differences


def generate(folder):
    committed = make_cases.CASES_DIR
    make_cases.CASES_DIR = folder
    try:
        for make in make_cases.CASES:
            make()
    finally:
        make_cases.CASES_DIR = committed


def check_cases_current():
    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        compare_cases(folder)


# negative checks must fail on a deliberately wrong input
def check_cordic_wrong_reference():
    expect_failure(lambda: check_cordic(offset=0.01))


def check_search_wrong_expectation():
    expect_failure(lambda: check_search(expected=(2, 1, 0)))


def check_cases_corrupted():
    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        path = os.path.join(folder, "edges", "sym.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[-1] = "%07x\n" % (int(lines[-1], 16) ^ 1)
        with open(path, "w") as handle:
            handle.writelines(lines)
        expect_failure(lambda: compare_cases(folder))


def expect_failure(check):
    try:
        check()
    except AssertionError:
        return
    raise AssertionError("check passed on a bad input")


CHECKS = [
    check_interpolation_at_zero,
    check_interpolation_curve,
    check_interpolation_range,
    check_cordic,
    check_tables,
    check_search,
    check_tie,
    check_zero_padding,
    check_estimate_word,
    check_set_rules,
    check_cases_current,
    check_cordic_wrong_reference,
    check_search_wrong_expectation,
    check_cases_corrupted,
]


# run every check and report each
def main():
    failures = 0
    for check in CHECKS:
        print("%-32s ..." % check.__name__, flush=True)
        try:
            check()
            print("%-32s PASS" % check.__name__, flush=True)
        except Exception as error:
            failures += 1
            print("%-32s FAIL %r" % (check.__name__, error), flush=True)
    print("%d of %d checks passed" % (len(CHECKS) - failures, len(CHECKS)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
