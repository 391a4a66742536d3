import pytest

from model.topsail_ulc_model import (TopsailUlc, frame_read_address, frame_read_cycle,
                                     frame_write_address, frame_write_cycle, slot_counts,
                                     slot_samples, start_cycle)

ROUNDS = 8


def frame_buffer_errors(start):
    """Play eight rounds of the in-place frame buffer and list every bad read."""
    events = []
    for input_round in range(ROUNDS + 1):
        for slot in range(64):
            for remote in range(4):
                arrival = 4 * slot + remote
                cycle = frame_write_cycle(remote, slot, input_round)
                address = frame_write_address(arrival, input_round)
                events.append((cycle, 0, address, (input_round, remote, slot)))
    for processing_round in range(ROUNDS):
        for step in range(256):
            remote, branch = divmod(step, 64)
            cycle = frame_read_cycle(step, processing_round, start)
            address = frame_read_address(step, processing_round)
            events.append((cycle, 1, address, (processing_round, remote, branch)))

    # writes sort first in a cycle, so a read meeting a write of its own address is seen
    events.sort(key=lambda event: (event[0], event[1]))

    memory = {}
    written_in = {}
    errors = []
    for cycle, kind, address, sample in events:
        if kind == 0:
            memory[address] = sample
            written_in[address] = cycle
        elif written_in.get(address) == cycle:
            errors.append((cycle, address, "read and write in one cycle"))
        elif memory.get(address) != sample:
            errors.append((cycle, address, f"read {memory.get(address)} for {sample}"))
    return errors


def test_every_step_reads_its_sample():
    assert frame_buffer_errors(194) == []


def test_write_follows_the_previous_read():
    # arrival i of round n + 1 goes where step i of round n read
    for processing_round in range(4):
        for arrival in range(256):
            assert frame_write_address(arrival, processing_round + 1) == \
                frame_read_address(arrival, processing_round)


def test_legal_processing_starts():
    legal = [start for start in range(180, 280) if not frame_buffer_errors(start)]
    assert legal == list(range(194, 260))


def test_closest_pair():
    assert frame_write_cycle(0, 63, 0) == 256
    assert frame_read_cycle(63, 0) == 257


def test_slot_samples_take_the_first_valid():
    valid = [1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1]
    samples = [(cycle, -cycle) for cycle in range(12)]
    assert slot_samples(valid, samples, 3) == [(0, 0), (0, 0), (11, -11)]
    assert slot_counts(valid, 3) == (1, 1)


def test_start_cycle_is_the_first_sync():
    assert start_cycle([0, 0, 0, 1, 0, 1]) == 3
    assert start_cycle([0, 0, 0]) is None


def test_reset_phase_moves_no_remote():
    # remote r valid in cycles 4m + r, the sync in cycles 256k; the reset ends in any cycle
    cycles = 1024
    valids = [[int(cycle % 4 == remote) for cycle in range(cycles)] for remote in range(4)]
    samples = [[(cycle, remote) for cycle in range(cycles)] for remote in range(4)]
    sync = [int(cycle % 256 == 0) for cycle in range(cycles)]
    alignments = set()
    for reset_end in range(8):
        start = reset_end + start_cycle(sync[reset_end:])
        slots = [slot_samples(valids[remote][start:], samples[remote][start:], 16)
                 for remote in range(4)]
        alignments.add(tuple(slots[remote][0][0] - slots[0][0][0] for remote in range(4)))
    assert alignments == {(0, 1, 2, 3)}


def test_counts_saturate():
    assert slot_counts([0] * 4 * 70000, 70000) == (65535, 0)
    assert slot_counts([1] * 4 * 30000, 30000) == (0, 65535)


def test_counters_through_the_model():
    model = TopsailUlc()
    valids = []
    samples = []
    for remote in range(4):
        valid = [0] * 256
        for slot in range(64):
            if not (remote == 1 and slot in (5, 6, 7)):
                valid[4 * slot + remote] = 1
        if remote == 2:
            valid[4 * 10 + 3] = 1
            valid[4 * 11 + 3] = 1
        valids.append(valid)
        samples.append([(remote, cycle) for cycle in range(256)])
    result = model.run_cycles(valids, samples)

    assert model.read(0x024) == (3, True)
    assert model.read(0x038) == (2, True)
    assert model.read(0x020) == (0, True)
    assert result.processing_round == 0

    assert model.write(0x024, 0x1234)
    assert model.read(0x024) == (0, True)


@pytest.mark.parametrize("start", [193, 260])
def test_frame_buffer_check_catches_a_bad_start(start):
    assert frame_buffer_errors(start)
