# ==============================================================================
# test_clock_report.py  Clock targets on a small case and the placed design
# ==============================================================================

import os
import subprocess

import pytest

from test_own_checks import database

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
CASES = os.path.join(TESTS, "cases")
PLACED = os.environ.get("PLACED_ODB", os.path.join(REPO, "build", "flow", "3_place.odb"))


def clock_report(odb, sdc=None, corners="SS:SLOW_LIB_FILES"):
    command = ["make", "--no-print-directory", "-C", os.path.join(REPO, "flow"), "clocks",
               f"CLOCK_ODB={odb}", f"CLOCK_CORNERS={corners}"]
    if sdc:
        command.append(f"CLOCK_SDC={sdc}")
    return subprocess.run(command, capture_output=True, text=True)


def report_lines(result):
    return [" ".join(line.split()) for line in result.stdout.splitlines()]


@pytest.fixture(scope="module")
def clock_block(tmp_path_factory):
    return database(tmp_path_factory.mktemp("clock_block"), "clock_block")


@pytest.fixture(scope="module")
def placed():
    assert os.path.exists(PLACED), f"no placed database at {PLACED}: run make -C flow place"
    return PLACED


# ------------------------------------------------------------------------------
# Small case
# ------------------------------------------------------------------------------

def test_targets_met(clock_block):
    result = clock_report(clock_block, os.path.join(CASES, "clock_block.sdc"))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = report_lines(result)
    assert "SS core_clk mean arrival 350.0 ps 350 within 20 ps PASS" in lines
    assert "SS half_clk mean arrival 350.0 ps 350 within 20 ps PASS" in lines
    assert "SS skew over core_clk and half_clk 20.0 ps at most 80 ps PASS" in lines
    assert "SS core_clk input flops before mean 10.0 to 10.0 ps 0 to 30 ps PASS 0 of 1 outside" in lines
    assert "SS half_clk output flops after mean 10.0 to 10.0 ps 0 to 30 ps PASS 0 of 1 outside" in lines
    assert "SS clock targets: 0 of 7 missed" in lines


# Each case misses one comparison and meets the other six.
@pytest.mark.parametrize("case, miss", [
    ("clock_block_core_late", "SS core_clk mean arrival 380.0 ps 350 within 20 ps MISS"),
    ("clock_block_half_late", "SS half_clk mean arrival 375.0 ps 350 within 20 ps MISS"),
    ("clock_block_skew", "SS skew over core_clk and half_clk 100.0 ps at most 80 ps MISS"),
    ("clock_block_input_early",
     "SS core_clk input flops before mean 32.5 to 32.5 ps 0 to 30 ps MISS 1 of 1 outside, worst in_reg 32.5 ps"),
    ("clock_block_output_early",
     "SS core_clk output flops after mean -2.0 to -2.0 ps 0 to 30 ps MISS 1 of 1 outside, worst out_reg -2.0 ps"),
])
def test_missed_target_fails(clock_block, case, miss):
    result = clock_report(clock_block, os.path.join(CASES, case + ".sdc"))
    assert result.returncode != 0
    lines = report_lines(result)
    assert miss in lines, result.stdout
    assert [line for line in lines if " MISS" in line] == [miss]
    assert "SS clock targets: 1 of 7 missed" in lines


def test_constraints_without_clocks_fail(clock_block):
    result = clock_report(clock_block, os.path.join(CASES, "no_clocks.sdc"))
    assert result.returncode != 0
    assert "define no clock core_clk" in result.stdout


# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

# Before the clock tree each clock net drives all its registers unbuffered,
# so the placed design must miss the insertion target.
def test_placed_design_misses_insertion(placed):
    result = clock_report(placed)
    assert result.returncode != 0
    lines = report_lines(result)
    assert not [line for line in lines if line.startswith("clock_report:")], result.stdout
    assert [line for line in lines if line.startswith("SS core_clk mean arrival ") and line.endswith(" MISS")]
    assert [line for line in lines if line.startswith("SS core_clk input flops before mean ")]
    assert [line for line in lines if line.startswith("SS core_clk output flops after mean ")]
