import random

from model.topsail_ulc_model import (ACCUMULATOR_LIMIT, EnergyDetector, effective_gate,
                                     scaled_power)

TAPS = 6
START = TAPS - 1


def run_detector(powers, on, off, detector=None):
    """Feed one channel a power per round from the start round on; return levels and gates."""
    detector = detector or EnergyDetector(TAPS)
    levels = []
    gates = []
    for index, power in enumerate(powers):
        gates.append(detector.evaluate(START + index, 0, 0, power, on, off))
        levels.append(detector.level(0, 0))
    return levels, gates


def test_settles_from_below():
    levels, _ = run_detector([0] + [1000] * 200, 0, 0)
    assert levels[-1] == 1000
    assert all(level <= 1000 for level in levels)
    assert levels.index(1000) < 200


def test_settles_from_above():
    levels, _ = run_detector([5000] + [1000] * 200, 0, 0)
    assert levels[-1] == 1000
    assert all(level >= 1000 for level in levels)


def test_no_dead_band_below_on():
    levels, gates = run_detector([0] + [100] * 100, 90, 0)
    assert levels[-1] == 100
    assert gates[-1]
    assert not gates[0]


def test_first_round_in_band_stays_off():
    # the energy SRAM holds an on gate and a large level from before the reset
    detector = EnergyDetector(TAPS, accumulator=[[60000] * 64 for _ in range(4)],
                              gate=[[True] * 64 for _ in range(4)])
    levels, gates = run_detector([2500] * 30, 4000, 1000, detector)
    assert levels[0] == 2500
    assert gates == [False] * 30


def test_gates_are_off_before_the_start_round():
    detector = EnergyDetector(TAPS, gate=[[True] * 64 for _ in range(4)])
    for processing_round in range(START):
        assert not detector.evaluate(processing_round, 0, 0, 60000, 0, 0)
    assert detector.evaluate(START, 0, 0, 60000, 0, 0)


def test_hysteresis():
    powers = [5000] * 3 + [2500] * 40 + [0] * 60
    levels, gates = run_detector(powers, 4000, 1000)
    for level, gate, previous in zip(levels[1:], gates[1:], gates):
        if level >= 4000:
            assert gate
        elif level < 1000:
            assert not gate
        else:
            assert gate == previous
    assert gates[0] and gates[42] and not gates[-1]


def test_on_test_comes_first():
    levels, gates = run_detector([3000] * 5, 2000, 5000)
    assert gates == [True] * 5
    levels, gates = run_detector([1500] * 5, 2000, 5000)
    assert gates == [False] * 5


def test_masks_act_after_the_state():
    detector = EnergyDetector(TAPS)
    powers = [2500] * 12
    force_on = [False, False, True, True, True, False, False] + [False] * 5
    effective = []
    for index, (power, forced) in enumerate(zip(powers, force_on)):
        gate = detector.evaluate(START + index, 0, 0, power, 4000, 1000)
        effective.append(effective_gate(gate, forced, False))
    assert effective == force_on
    assert not detector.gate[0][0]


def test_force_off_does_not_change_an_on_gate():
    detector = EnergyDetector(TAPS)
    powers = [5000] + [2500] * 10
    force_off = [False, False, True, True, False] + [False] * 6
    effective = []
    for index, (power, forced) in enumerate(zip(powers, force_off)):
        gate = detector.evaluate(START + index, 0, 0, power, 4000, 1000)
        effective.append(effective_gate(gate, False, forced))
    assert effective == [not forced for forced in force_off]


def test_force_off_wins_over_force_on():
    assert not effective_gate(True, True, True)
    assert not effective_gate(False, True, True)
    assert effective_gate(False, True, False)


def test_full_scale_power():
    assert scaled_power((-32768, -32768)) == 65535
    assert scaled_power((32767, 0)) == 65532
    assert scaled_power((127, 0)) == 0
    levels, _ = run_detector([65535] * 50, 0, 0)
    assert levels[-1] == 65535


def test_accumulator_stays_in_twenty_bits():
    generator = random.Random(11)
    detector = EnergyDetector(TAPS)
    for index in range(3000):
        power = generator.choice([0, 65535, generator.randint(0, 65535)])
        detector.evaluate(START + index, 0, 0, power, 0, 0)
        assert detector.accumulator[0][0] <= ACCUMULATOR_LIMIT
