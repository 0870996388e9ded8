# ==============================================================================
# test_clock_report.py  Clock report on the placed design and a bad input
# ==============================================================================

import os
import subprocess

import pytest

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
PLACED = os.environ.get("PLACED_ODB", os.path.join(REPO, "build", "flow", "3_place.odb"))


def clock_report(sdc=None, corners="SS:SLOW_LIB_FILES"):
    command = ["make", "--no-print-directory", "-C", os.path.join(REPO, "flow"), "clocks",
               f"CLOCK_ODB={PLACED}", f"CLOCK_CORNERS={corners}"]
    if sdc:
        command.append(f"CLOCK_SDC={sdc}")
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed():
    assert os.path.exists(PLACED), f"no placed database at {PLACED}: run make -C flow place"
    return PLACED


def test_placed_design_reports(placed):
    result = clock_report()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SS  core_clk" in result.stdout
    assert "SS  half_clk" in result.stdout


def test_constraints_without_clocks_fail(placed):
    result = clock_report(os.path.join(TESTS, "cases", "no_clocks.sdc"))
    assert result.returncode != 0
    assert "define no clock core_clk" in result.stdout
