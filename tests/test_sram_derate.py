"""The SRAM derate check passes the committed constraints and fails weakened copies."""
import importlib.util
import shutil
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("check_sram_derate", ROOT / "scripts/check_sram_derate.py")
check_sram_derate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_sram_derate)

SDCS = sorted(ROOT.glob("constraints/*.sdc"))


def copies(tmp_path, old="", new="", only=None):
    paths = []
    for sdc in SDCS:
        path = tmp_path / sdc.name
        shutil.copy(sdc, path)
        if old and (only is None or sdc.name == only):
            text = path.read_text()
            assert old in text
            path.write_text(text.replace(old, new))
        paths.append(str(path))
    return paths


def check(paths, corners="SS,FF"):
    return check_sram_derate.main(["check_sram_derate.py", "--corners", corners] + paths)


def test_committed_constraints_pass():
    assert len(SDCS) == 9
    assert check([str(sdc) for sdc in SDCS]) == 0


@pytest.mark.parametrize("old,new", [
    # the delay derate alone, as before
    ("set_timing_derate -early 1.10 -cell_check $sram_cells\nset_timing_derate -late 1.10 -cell_check $sram_cells\n", ""),
    # an early factor under 1 eases hold
    ("-early 1.10 -cell_check", "-early 0.90 -cell_check"),
    ("-late 1.10 -cell_check", "-late 1.05 -cell_check"),
])
def test_weaker_check_derate_fails(tmp_path, old, new):
    assert check(copies(tmp_path, old, new), "SS") == 1


@pytest.mark.parametrize("old,new", [
    ("set sram_cells", "set sram_macros"),
    ("*/fakeregfile*}", "*/fakeregfile_128x64}"),
])
def test_missing_or_differing_block_fails(tmp_path, old, new):
    assert check(copies(tmp_path, old, new, only="pbc_func.sdc"), "SS") == 1


def test_missing_file_fails(tmp_path):
    assert check([str(sdc) for sdc in SDCS] + [str(tmp_path / "none.sdc")], "SS") == 1
