import numpy
import pytest

from model.prototype import (SUPPORTED_TAPS, coefficient_table, prototype_float, prototype_integer,
                             twiddle_table)


@pytest.mark.parametrize("taps", SUPPORTED_TAPS)
def test_integer_prototype(taps):
    integer = prototype_integer(taps)
    assert len(integer) == 64 * taps
    assert integer == integer[::-1]
    assert max(integer) == 2047
    assert all(-2048 <= value <= 2047 for value in integer)


@pytest.mark.parametrize("taps", SUPPORTED_TAPS)
def test_window_matches_numpy(taps):
    length = 64 * taps
    time = numpy.arange(length)
    expected = numpy.kaiser(length, 5.0) * numpy.sinc((time - (length - 1) / 2) / 64)
    assert numpy.allclose(prototype_float(taps), expected, rtol=0, atol=1e-12)


@pytest.mark.parametrize("taps", SUPPORTED_TAPS)
def test_coefficient_table_order(taps):
    integer = prototype_integer(taps)
    table = coefficient_table(taps)
    assert len(table) == taps
    for tap in range(taps):
        for branch in range(64):
            assert table[tap][branch] == integer[64 * tap + 63 - branch]


@pytest.mark.parametrize("taps", SUPPORTED_TAPS)
def test_filter_output_fits_without_saturation(taps):
    table = coefficient_table(taps)
    largest = max(sum(abs(table[tap][branch]) for tap in range(taps)) for branch in range(64))
    assert (8192 * largest + 8192) >> 14 < 2048


@pytest.mark.parametrize("taps", SUPPORTED_TAPS)
def test_stop_band_attenuation(taps):
    points = 1 << 16
    response = numpy.abs(numpy.fft.fft(prototype_float(taps), points))
    response /= response[0]
    frequency = numpy.abs(numpy.fft.fftfreq(points))
    attenuation = -20 * numpy.log10(response[frequency >= 1 / 64].max())
    edge = 20 * numpy.log10(numpy.interp(1 / 128, frequency[:points // 2], response[:points // 2]))
    print(f"FIGURE stop_band_attenuation_db_taps{taps} {attenuation:.1f}")
    print(f"FIGURE band_edge_gain_db_taps{taps} {edge:.2f}")
    assert attenuation > 55.0
    assert -6.5 < edge < -5.5


def test_twiddle_table():
    table = twiddle_table()
    assert table[0] == (16384, 0, 16384)
    assert table[16] == (0, -16384, -16384)
    assert table[8] == (11585, -11585, 0)
    for c, d, c_plus_d in table:
        assert c_plus_d == c + d
        assert all(-32768 <= value <= 32767 for value in (c, d, c_plus_d))
