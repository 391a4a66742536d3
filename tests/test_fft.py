import random

import numpy
import pytest

from model.prototype import twiddle_exponent
from model.topsail_ulc_model import (TWIDDLES, bitrev6, butterfly_type_two, fft64, fft64_bins,
                                     fft_twiddle_exponent, twiddle_product)


def reference(values):
    return numpy.fft.fft(numpy.array([complex(*value) for value in values]))


def wrap16(value):
    return (value + 32768) % 65536 - 32768


def test_small_inputs_match_numpy():
    # rounding after both twiddle stages, grown by the 16- and 4-point transforms behind them
    amplitude = 400
    bound = 16 * (0.5 * 2 ** 0.5 + 4 * amplitude * 2 ** 0.5 * 0.71 / 16384) \
        + 4 * (0.5 * 2 ** 0.5 + 16 * amplitude * 2 ** 0.5 * 0.71 / 16384)
    generator = random.Random(3)
    worst = 0.0
    for _ in range(200):
        values = [(generator.randint(-amplitude, amplitude),
                   generator.randint(-amplitude, amplitude)) for _ in range(64)]
        bins = fft64_bins(values)
        expected = reference(values)
        worst = max(worst, max(abs(complex(*bins[k]) - expected[k]) for k in range(64)))
    print(f"largest error {worst:.2f} against a bound of {bound:.2f}")
    assert worst <= bound


def test_impulse_and_constant_are_exact():
    impulse = [(0, 0)] * 64
    impulse[0] = (300, -200)
    assert fft64_bins(impulse) == [(300, -200)] * 64

    constant = [(100, 50)] * 64
    assert fft64_bins(constant) == [(6400, 3200)] + [(0, 0)] * 63


def test_output_order_is_bit_reversed():
    generator = random.Random(5)
    values = [(generator.randint(-300, 300), generator.randint(-300, 300)) for _ in range(64)]
    positions = fft64(values)
    bins = fft64_bins(values)
    assert all(positions[p] == bins[bitrev6(p)] for p in range(64))


def test_most_negative_everywhere():
    values = [(-32768, -32768)] * 64
    bins = fft64_bins(values)
    assert bins[0] == (-32768, -32768)
    assert bins[1:] == [(0, 0)] * 63


def test_three_multiplier_preadd_saturates():
    c, d, c_plus_d = TWIDDLES[8]
    assert (c, d, c_plus_d) == (11585, -11585, 0)

    # the pre-add a + b reaches 48,000, beyond 16 bits. With the 14-bit twiddle the rounded
    # product is 33,940, which wraps to -31,596 (-31,595 with an ideal twiddle)
    exact = (24000 * c_plus_d - d * 48000 + 8192) >> 14
    assert exact == 33940
    assert wrap16(exact) == -31596
    assert twiddle_product((24000, 24000), TWIDDLES[8]) == (32767, 0)


def test_preadd_case_inside_the_fft():
    # branch 4 alone reaches position 20 of the first stage, whose twiddle is W64^8
    assert fft_twiddle_exponent(20, 32) == 8
    values = [(0, 0)] * 64
    values[4] = (24000, 24000)
    bins = fft64_bins(values)
    expected = reference(values)
    for k in range(64):
        for model_part, true_part in zip(bins[k], (expected[k].real, expected[k].imag)):
            if abs(true_part) > 1000:
                assert (model_part > 0) == (true_part > 0), f"bin {k} changed sign"


def test_minus_j_on_saturated_value():
    x = [(0, 0)] * 64
    x[48] = (-32768, 0)
    butterfly_type_two(x, 32)
    assert x[32] == (0, 32767)
    assert x[48] == (0, -32768)

    # the first butterfly clamps 16 - 48 to -32768 before type two applies -j to it
    values = [(0, 0)] * 64
    values[16] = (-32768, 0)
    values[48] = (32767, 0)
    bins = fft64_bins(values)
    expected = reference(values)
    for k in range(64):
        for model_part, true_part in zip(bins[k], (expected[k].real, expected[k].imag)):
            if abs(true_part) > 1000:
                assert (model_part > 0) == (true_part > 0), f"bin {k} changed sign"
    assert bins[1] == (0, 32767)


@pytest.mark.parametrize("value", [(-32768, -32768), (32767, 32767), (-32768, 32767), (1, -1),
                                   (0, 0), (12345, -23456)])
def test_unit_twiddle_is_exact(value):
    assert twiddle_product(value, TWIDDLES[0]) == value


def test_unit_twiddle_is_exact_everywhere():
    generator = random.Random(7)
    for _ in range(2000):
        value = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        assert twiddle_product(value, TWIDDLES[0]) == value


def test_rom_exponents_follow_the_array_form():
    for position in range(64):
        assert twiddle_exponent(1, position) == fft_twiddle_exponent(position, 32)
        assert twiddle_exponent(2, position) == fft_twiddle_exponent(position % 16, 8)
