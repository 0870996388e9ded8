# ==============================================================================
# test_check_floorplan.py  Floorplan check fails on a rotated macro
# ==============================================================================

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from make_case import write_case

TESTS = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(os.path.dirname(TESTS), "scripts", "check_floorplan.py")
GOOD = os.path.join(TESTS, "cases", "floorplan_good.def")


def run_check(path):
    return subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)


def test_good_case_has_legal_macros():
    result = run_check(GOOD)
    assert "orientation" not in result.stdout
    assert "north core edge" not in result.stdout


def test_rotated_macro_fails(tmp_path):
    bad = tmp_path / "floorplan_rotated.def"
    write_case(str(bad), rotated="u_bank2/u_sram_a/u_macro")
    result = run_check(str(bad))
    assert result.returncode == 1
    assert "u_bank2/u_sram_a/u_macro has orientation W" in result.stdout
