from model.topsail_ulc_model import CHANNELS, Sector


def one_channel(values, channel=7):
    rows = []
    for value in values:
        row = [None] * CHANNELS
        row[channel] = (value, -value)
        rows.append(row)
    return rows


def run_sector(values, rounds, manual=None):
    sector = Sector()
    results = [sector.accumulate(one_channel(values), manual) for _ in range(rounds)]
    return sector, results


def test_partial_sum_saturation_raises_the_exponent():
    sector, results = run_sector([20000, 20000, -30000, 0], 8)
    assert results[0].sums[7] == (2767, -2768)
    assert [result.exponent for result in results] == [0, 1, 2, 2, 2, 2, 2, 2]
    assert results[-1].sums[7][0] << results[-1].exponent == 10000
    assert [result.saturations for result in results] == [1, 0, 0, 0, 0, 0, 0, 0]
    assert sector.saturation_count == 1


def test_clamped_pair_settles_at_exponent_two():
    sector, results = run_sector([24000, 24000, -24000, -24000], 8)
    assert results[0].sums[7][0] == -15233
    assert [result.exponent for result in results] == [0, 1, 2, 2, 2, 2, 2, 2]
    assert results[-1].sums[7] == (0, 0)
    assert results[1].peak == 24000
    assert results[2].peak == 12000


def test_exponent_falls_for_small_sums():
    sector = Sector()
    sector.exponent = 5
    results = [sector.accumulate(one_channel([1000, 0, 0, 0])) for _ in range(7)]
    assert [result.exponent for result in results] == [5, 4, 3, 2, 1, 0, 0]


def test_exponent_holds_in_the_band():
    sector, results = run_sector([3000, 3000, 0, 0], 4)
    assert results[0].peak == 6000
    assert [result.exponent for result in results] == [0, 0, 0, 0]


def test_exponent_limits():
    sector = Sector()
    assert sector.next_exponent(15, 32768, True) == 15
    assert sector.next_exponent(0, 0, False) == 0

    # a manual round after a high automatic exponent, then automatic from the manual value
    sector.exponent = 15
    result = sector.accumulate(one_channel([32767, 32767, 0, 0]), manual=0)
    assert result.exponent == 0
    assert result.saturations == 1
    assert sector.exponent == 1


def test_manual_exponent():
    sector, results = run_sector([20000, 20000, -30000, 0], 3, manual=5)
    assert [result.exponent for result in results] == [5, 5, 5]
    assert results[0].sums[7][0] == (20000 >> 5) * 2 + (-30000 >> 5)
    assert sector.saturation_count == 0

    # automatic mode carries on from the manual value of the last round
    result = sector.accumulate(one_channel([20000, 20000, -30000, 0]))
    assert result.exponent == 4


def test_shift_is_arithmetic():
    sector = Sector()
    sector.exponent = 2
    result = sector.accumulate(one_channel([-5, 0, 0, 0]))
    assert result.sums[7] == (-2, 1)


def test_one_event_when_both_parts_clamp():
    sector = Sector()
    rows = [[None] * CHANNELS for _ in range(4)]
    rows[0][3] = (30000, -30000)
    rows[1][3] = (30000, -30000)
    result = sector.accumulate(rows)
    assert result.sums[3] == (32767, -32768)
    assert result.saturations == 1
