import filecmp
import re
import subprocess
import sys
from pathlib import Path

import pytest

from model import generate_bank_maps as generator

REPOSITORY = Path(__file__).resolve().parents[1]
GENERATED = ["rtl/ulc_bank_map.sv", "flow/macro_sites.tcl"]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    output = tmp_path_factory.mktemp("bank_maps")
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "generate_bank_maps.py"),
                    "--output", str(output)], check=True)
    return output


@pytest.fixture(scope="module")
def placements():
    width, shapes = generator.read_lef(generator.default_lef())
    strips = generator.Strips(4.60, 0.46, 0.45)
    result = {}
    for column, (orientation, nominal) in generator.COLUMNS.items():
        for instance, name, stored in generator.BANKS[column]:
            result[name] = (stored, generator.place(width, shapes, strips, nominal, 0.01,
                                                    orientation, stored))
    return result


def committed_maps():
    text = (REPOSITORY / "rtl" / "ulc_bank_map.sv").read_text()
    maps = {}
    for name, body in re.findall(r"localparam bit_map_t (\w+) = \{([^}]*)\};", text):
        maps[name] = [int(entry) for entry in re.findall(r"5'd(\d+)", body)][::-1]
    return maps


@pytest.mark.parametrize("name", GENERATED)
def test_bank_maps_are_current(regenerated, name):
    assert filecmp.cmp(regenerated / name, REPOSITORY / name, shallow=False), \
        f"{name} differs from model/generate_bank_maps.py output"


def test_maps_avoid_spare_bits(placements):
    maps = committed_maps()
    assert maps["IDENTITY"] == list(range(32))
    for name, (stored, placement) in placements.items():
        entries = maps[name]
        assert sorted(entries) == list(range(32)), f"{name} is not a permutation of 32 bits"
        assert len(placement["spare"]) == 32 - stored
        kept = set(entries[:stored])
        assert not kept & set(placement["spare"]), f"{name} stores data in a spare bit"


def test_sites_cover_every_macro():
    text = (REPOSITORY / "flow" / "macro_sites.tcl").read_text()
    sites = re.findall(r"\{(\S+) ([\d.]+) (R0|MY|MX|R180)\}", text)
    instances = [instance for column in generator.COLUMNS for instance, _, _ in generator.BANKS[column]]
    assert [site[0] for site in sites] == instances
    for column, (_, nominal) in generator.COLUMNS.items():
        for instance, _, _ in generator.BANKS[column]:
            x = next(float(site[1]) for site in sites if site[0] == instance)
            assert abs(x - nominal) <= 2.30
