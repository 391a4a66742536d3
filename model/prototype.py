import math

import numpy

BRANCHES = 64
KAISER_BETA = 5.0
COEFFICIENT_PEAK = 2047
TWIDDLE_ONE = 16384
SUPPORTED_TAPS = (5, 6, 7)


def prototype_float(taps):
    length = BRANCHES * taps

    # offsets from the centre are half-integers, so t and L - 1 - t give bit-identical values
    offset = numpy.arange(length) - (length - 1) / 2
    window = numpy.i0(KAISER_BETA * numpy.sqrt(1.0 - (2.0 * offset / (length - 1)) ** 2))
    window = window / numpy.i0(KAISER_BETA)
    return window * numpy.sinc(offset / BRANCHES)


def prototype_integer(taps):
    response = prototype_float(taps)
    scale = COEFFICIENT_PEAK / response.max()
    return [math.floor(scale * value + 0.5) for value in response]


def coefficient_table(taps):
    """Return C[k][b] = H(64k + 63 - b)."""
    integer = prototype_integer(taps)
    return [[integer[BRANCHES * tap + BRANCHES - 1 - branch] for branch in range(BRANCHES)]
            for tap in range(taps)]


def twiddle(m):
    angle = 2.0 * math.pi * m / 64
    c = math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5)
    d = math.floor(-TWIDDLE_ONE * math.sin(angle) + 0.5)
    return c, d, c + d


def twiddle_table():
    return [twiddle(m) for m in range(64)]


def twiddle_exponent(stage, position):
    if stage == 1:
        index = position
        k1, k2, n = index // 32, (index // 16) % 2, index % 16
        return n * (k1 + 2 * k2)
    if stage == 2:
        index = position % 16
        k1, k2, n = index // 8, (index // 4) % 2, index % 4
        return 4 * n * (k1 + 2 * k2)
    raise ValueError(f"no twiddle stage {stage}")
