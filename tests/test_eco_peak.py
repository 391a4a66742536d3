import importlib
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
ECO_SOURCE = ROOT / "build" / "eco" / "src"

PEAK = (0x050, 0x054)
EXPONENT_CONTROL = 0x00C
ROUTING = 0x008
FORCE_ON_LOW = (0x100, 0x108, 0x110, 0x118)


def load_patched_model():
    """The model package as patched for ECO 1, imported apart from the released one."""
    made = subprocess.run(["make", "--no-print-directory", "eco-src"], cwd=ROOT,
                          capture_output=True, text=True)
    if made.returncode != 0:
        pytest.fail(f"make eco-src failed:\n{made.stdout}{made.stderr}")
    if not (ECO_SOURCE / "model" / "topsail_ulc_model.py").is_file():
        pytest.fail(f"no patched model under {ECO_SOURCE}")

    # the patched package has the released one's name, so the released modules step aside
    released = {name: module for name, module in sys.modules.items()
                if name == "model" or name.startswith("model.")}
    for name in released:
        del sys.modules[name]
    sys.path.insert(0, str(ECO_SOURCE))
    try:
        return importlib.import_module("model.topsail_ulc_model")
    finally:
        sys.path.remove(str(ECO_SOURCE))
        for name in [name for name in sys.modules if name == "model" or name.startswith("model.")]:
            del sys.modules[name]
        sys.modules.update(released)


@pytest.fixture(scope="module")
def eco():
    return load_patched_model()


def dc_round(levels):
    """Every slot of remote r at levels[r] + j0."""
    return [[(level, 0)] * 64 for level in levels]


def read_peak(block, sector):
    data, ok = block.read(PEAK[sector])
    assert ok
    return data


def one_channel(channels, values, channel=7):
    rows = []
    for value in values:
        row = [None] * channels
        row[channel] = (value, -value)
        rows.append(row)
    return rows


def test_zero_after_reset_and_until_the_first_round(eco):
    block = eco.TopsailUlc()
    assert read_peak(block, 0) == 0
    assert read_peak(block, 1) == 0

    block.write(FORCE_ON_LOW[0], 1)
    block.run_round(dc_round([8191, 0, 0, 0]))
    assert read_peak(block, 0) == 834

    block.reset()
    assert [read_peak(block, sector) for sector in (0, 1)] == [0, 0]


def test_known_peaks_at_the_exponent_thresholds(eco):
    block = eco.TopsailUlc()
    block.write(ROUTING, 0x21)
    block.write(FORCE_ON_LOW[0], 1)
    block.write(FORCE_ON_LOW[1], 1)
    expected = {0x1010: (32767, 32768), 0x1011: (16383, 32768), 0x1213: (4095, 8192)}
    for control, peaks in expected.items():
        block.write(EXPONENT_CONTROL, control)
        for _ in range(7):
            output = block.run_round(dc_round([8191, -8192, 0, 0]))
        assert [read_peak(block, sector) for sector in (0, 1)] == list(peaks)
        assert [sector.peak for sector in output.sectors] == list(peaks)

    # automatic mode from the last manual values: 4095 steps sector 0 down, 8192 holds sector 1
    block.write(EXPONENT_CONTROL, 0)
    output = block.run_round(dc_round([8191, -8192, 0, 0]))
    assert [sector.exponent for sector in output.sectors] == [2, 2]
    assert [read_peak(block, sector) for sector in (0, 1)] == [8191, 8192]


def test_saturation_bit_belongs_to_the_round(eco):
    block = eco.TopsailUlc()
    block.write(ROUTING, 0x60)
    block.write(EXPONENT_CONTROL, 0x1000)
    for _ in range(7):
        output = block.run_round(dc_round([0, -8192, -8192, 0]))
    assert output.sectors[1].saturations > 0
    assert read_peak(block, 1) == 1 << 16 | 32768

    # exponent 2: -16384 with no clamp, so bit 16 clears with the next round
    block.write(EXPONENT_CONTROL, 0x1200)
    block.run_round(dc_round([0, -8192, -8192, 0]))
    assert read_peak(block, 1) == 16384
    assert read_peak(block, 0) == 0


def test_partial_sums_count_and_the_peak_follows_the_exponent(eco):
    sector = eco.Sector()
    values = [24000, 24000, -24000, -24000]
    words = []
    for _ in range(4):
        sector.accumulate(one_channel(eco.CHANNELS, values))
        words.append(sector.peak_word())
    # I clamps at 32767 and Q at -32768 after remote 1, then the sums fall again
    assert words == [1 << 16 | 32768, 24000, 12000, 12000]


def test_last_write_of_the_round_counts(eco):
    # channel 63 is the last output position, so remote 3's sum there is the round's last write
    tone = [[None] * eco.CHANNELS for _ in range(4)]
    tone[2][63] = tone[3][63] = (19995, 1)
    sector = eco.Sector()
    sector.accumulate(tone, manual=1)
    assert sector.peak_word() == 19994
    sector.accumulate(tone, manual=0)
    assert sector.peak_word() == 1 << 16 | 32767


def test_partial_sum_above_the_final_sum(eco):
    sector = eco.Sector()
    output = sector.accumulate(one_channel(eco.CHANNELS, [24000, 24000, -24000, 0]), manual=1)
    assert sector.peak_word() == 24000
    assert max(max(abs(i), abs(q)) for i, q in output.sums) == 12000


def test_manual_mode_keeps_the_peak(eco):
    sector = eco.Sector()
    sector.accumulate(one_channel(eco.CHANNELS, [20000, 20000, -30000, 0]), manual=5)
    assert sector.peak_word() == (20000 >> 5) * 2
    sector.accumulate(one_channel(eco.CHANNELS, [20000, 20000, -30000, 0]), manual=0)
    assert sector.peak_word() == 1 << 16 | 32768


def test_write_is_refused_and_changes_nothing(eco):
    block = eco.TopsailUlc()
    block.write(FORCE_ON_LOW[0], 1)
    block.run_round(dc_round([-8192, 0, 0, 0]))
    before = [read_peak(block, sector) for sector in (0, 1)]
    assert before[0] != 0
    for address, data in ((PEAK[0], 0), (PEAK[1], 0xFFFF_FFFF)):
        assert block.write(address, data) is False
    assert [read_peak(block, sector) for sector in (0, 1)] == before


def test_neighbours_stay_unmapped(eco):
    block = eco.TopsailUlc()
    for address in (0x058, 0x05C, 0x060):
        assert block.read(address) == (0, False)
        assert block.write(address, 1) is False
