import math

import pytest

from model.prototype import coefficient_table
from model.topsail_ulc_model import CHANNELS, PolyphaseFilter, TopsailUlc

SILENT = [(0, 0)] * 64


def tone_rounds(remote_tones, rounds):
    """remote_tones[r] is a list of (channel, amplitude, phase); returns rounds[m][r][s]."""
    result = []
    for round_index in range(rounds):
        remotes = []
        for remote in range(4):
            slots = []
            for slot in range(64):
                time = 64 * round_index + slot
                value = 0j
                for channel, amplitude, phase in remote_tones.get(remote, []):
                    angle = 2 * math.pi * channel * time / 64 + phase
                    value += amplitude * complex(math.cos(angle), math.sin(angle))
                slots.append((math.floor(value.real + 0.5), math.floor(value.imag + 0.5)))
            remotes.append(slots)
        result.append(remotes)
    return result


def magnitude(value):
    return abs(complex(*value))


def test_zero_history_after_reset():
    taps = 6
    table = coefficient_table(taps)
    bank = PolyphaseFilter(taps)
    impulse = [list(SILENT) for _ in range(4)]
    impulse[1][9] = (8191, -8192)
    outputs = [bank.process(impulse)]
    outputs += [bank.process([list(SILENT) for _ in range(4)]) for _ in range(taps)]
    for tap in range(taps):
        coefficient = table[tap][9]
        expected = ((coefficient * 8191 + 8192) >> 14, (coefficient * -8192 + 8192) >> 14)
        assert outputs[tap][1][9] == expected
    assert outputs[taps][1][9] == (0, 0)
    assert all(outputs[0][remote][branch] == (0, 0)
               for remote in range(4) for branch in range(64) if (remote, branch) != (1, 9))


def test_tone_lands_in_its_channel():
    model = TopsailUlc()
    results = model.run(tone_rounds({2: [(5, 1000, 0.0)]}, 8))
    for result in results[:5]:
        assert all(sums == (0, 0) for sector in result.sectors for sums in sector.sums)
    for result in results[5:]:
        sums = result.sectors[0].sums
        assert 7900 < magnitude(sums[5]) < 8100
        assert max(magnitude(sums[k]) for k in range(CHANNELS) if k != 5) < 50
        assert result.sectors[1].sums == sums


@pytest.mark.parametrize("taps", [5, 7])
def test_other_tap_counts(taps):
    model = TopsailUlc(taps)
    results = model.run(tone_rounds({0: [(60, 1000, 0.0)]}, taps + 1))
    assert model.read(0x000) == (0x554C_0000 + taps, True)
    assert all(sums == (0, 0) for sums in results[taps - 2].sectors[0].sums)
    assert 7900 < magnitude(results[taps - 1].sectors[0].sums[60]) < 8100


def test_reset_in_mid_traffic_matches_a_fresh_model():
    rounds = tone_rounds({0: [(3, 2000, 0.3)], 3: [(40, 700, 1.0), (41, 300, 2.0)]}, 12)
    model = TopsailUlc()
    model.write(0x010, 1000 << 16 | 4000)
    model.run(rounds[:4])
    model.reset()
    after = model.run(rounds[4:])
    fresh = TopsailUlc().run(rounds[4:])
    assert [result.sectors for result in after] == [result.sectors for result in fresh]
    assert model.read(0x010) == (0, True)


def test_carrier_in_band_stays_off_after_reset():
    # amplitude 800 gives an FFT output near 6,400, so Ps is close to 2,500
    rounds = tone_rounds({0: [(12, 800, 0.0)]}, 12)
    model = TopsailUlc()
    model.write(0x010, 1000 << 16 | 4000)
    results = model.run(rounds)
    assert 2400 <= model.detector.level(0, 12) <= 2600
    assert not any(result.detector_gate[0][12] for result in results)
    assert all(result.sectors[0].sums[12] == (0, 0) for result in results)


def test_force_on_then_clear_returns_the_detector_gate():
    rounds = tone_rounds({0: [(12, 800, 0.0)]}, 12)
    model = TopsailUlc()
    model.write(0x010, 1000 << 16 | 4000)

    def masks(index, target):
        if index == 7:
            target.write(0x100, 1 << 12)
        if index == 9:
            target.write(0x100, 0)

    results = model.run(rounds, masks)
    gates = [result.gate[0][12] for result in results]
    assert gates == [False] * 7 + [True, True] + [False] * 3
    assert magnitude(results[8].sectors[0].sums[12]) > 6000
    assert results[10].sectors[0].sums[12] == (0, 0)


def test_masks_act_before_the_detector_starts():
    model = TopsailUlc()
    model.write(0x10C, 1 << (40 - 32))
    results = model.run(tone_rounds({1: [(40, 1000, 0.0)]}, 3))
    assert all(result.gate[1][40] for result in results)
    assert all(not result.detector_gate[1][40] for result in results)
    assert magnitude(results[2].sectors[0].sums[40]) > 1000


def test_routing_changes_between_rounds():
    rounds = tone_rounds({0: [(20, 1000, 0.0)], 1: [(20, 1000, 0.0)]}, 9)
    model = TopsailUlc()

    def routing(index, target):
        if index == 7:
            target.write(0x008, 0x21)

    results = model.run(rounds, routing)
    both = results[6].sectors[0].sums[20]
    assert results[6].sectors[1].sums[20] == both
    assert results[7].sectors[0].sums[20] == results[7].fft[0][20]
    assert results[7].sectors[1].sums[20] == results[7].fft[1][20]
    assert magnitude(both) > 15000


def test_registers():
    model = TopsailUlc()
    assert model.read(0x000) == (0x554C_0006, True)
    assert model.read(0x004) == (0, True)
    assert model.read(0x008) == (0xFF, True)
    assert model.read(0x0FC) == (0, False)
    assert not model.write(0x000, 1)
    assert not model.write(0x004, 1)
    assert not model.write(0x04C, 1)
    assert not model.write(0x1A0, 1)

    assert model.write(0x00E, 0xFFFF_FFFF)
    assert model.read(0x00C) == (0x1F1F, True)
    assert model.write(0x18C, 0x8000_0001)
    assert model.read(0x18C) == (0x8000_0001, True)
    assert model.registers.forced_off(1, 63) and model.registers.forced_off(1, 32)
    assert not model.registers.forced_off(1, 31)

    model.write(0x00C, 0x0015)
    assert model.read(0x048) == (5, True)
    assert model.read(0x04C) == (0, True)

    model.write(0x00C, 0)
    model.run(tone_rounds({}, 6))
    assert model.read(0x004) == (3, True)


def test_saturation_counter_clears_on_write():
    model = TopsailUlc()
    tones = {remote: [(33, 3000, 0.0)] for remote in range(4)}
    model.run(tone_rounds(tones, 6))
    count, ok = model.read(0x040)
    assert ok and count > 0
    assert model.read(0x04C) == (1, True)
    assert model.write(0x040, 0)
    assert model.read(0x040) == (0, True)
    assert model.read(0x044) == (count, True)
