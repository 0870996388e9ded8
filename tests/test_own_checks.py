# ==============================================================================
# test_own_checks.py  Utilization, SLVT and hold-cell scripts on small cases
# ==============================================================================

import os
import subprocess

import pytest

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
CASES = os.path.join(TESTS, "cases")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def database(tmp_path, case):
    """Database of one DEF case, read with the kit's LEFs."""
    script = tmp_path / "read_case.tcl"
    result = tmp_path / f"{case}.odb"
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    script.write_text("".join(f"read_lef {os.path.join(LEF, lef)}\n" for lef in lefs)
                      + f"read_def {os.path.join(CASES, case + '.def')}\nwrite_db {result}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True)
    assert result.exists(), run.stdout + run.stderr
    return str(result)


def python_check(name, odb):
    return subprocess.run(["openroad", "-python", "-no_splash", "-exit",
                           os.path.join(REPO, "scripts", name), odb], capture_output=True, text=True)


def hold_check(odb, sdc="small_block.sdc"):
    return subprocess.run(["make", "--no-print-directory", "-C", os.path.join(REPO, "flow"), "hold",
                           f"HOLD_ODB={odb}", f"HOLD_SDC={os.path.join(CASES, sdc)}"],
                          capture_output=True, text=True)


@pytest.fixture
def small_block(tmp_path):
    return database(tmp_path, "small_block")


def test_small_block_passes(small_block):
    result = python_check("utilization.py", small_block)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "not counted: taps 0.03 um2" in result.stdout

    result = python_check("slvt_share.py", small_block)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SLVT cells 25.0% by instance (budget 35%): 1 of 4" in result.stdout

    result = hold_check(small_block)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold buffers 0, delay cells 0" in result.stdout
    assert "with 0 violating endpoints" in result.stdout


def test_database_without_floorplan_fails(tmp_path):
    result = python_check("utilization.py", database(tmp_path, "no_floorplan"))
    assert result.returncode == 1
    assert "no core area" in result.stdout + result.stderr


def test_mostly_slvt_fails(tmp_path):
    result = python_check("slvt_share.py", database(tmp_path, "mostly_slvt"))
    assert result.returncode == 1
    assert "SLVT cells 100.0% by instance (budget 35%)" in result.stdout


def test_hold_buffer_and_delay_cell_over_budget_fail(tmp_path):
    result = hold_check(database(tmp_path, "delay_cells"))
    assert result.returncode != 0
    assert "hold cells 19.0% of standard-cell area (budget 10%): hold buffers 1, delay cells 1" in result.stdout


def test_eco_hold_buffer_counts(tmp_path):
    # The wiring ECO names its hold buffers eco_hold_<N>; they count as hold
    # buffers beside the resizer's hold<N>.
    result = hold_check(database(tmp_path, "eco_hold_cell"))
    assert result.returncode != 0
    assert "hold cells 19.0% of standard-cell area (budget 10%): hold buffers 1, delay cells 1" in result.stdout


def test_hold_budget_survives_a_constraint_variable(tmp_path):
    # The scan constraints set a top-level variable named budget (1,280 for
    # tod_clk); the hold check's own budget of 10% must stay.
    result = hold_check(database(tmp_path, "delay_cells"), "small_block_budget_variable.sdc")
    assert result.returncode != 0
    assert "hold cells 19.0% of standard-cell area (budget 10%)" in result.stdout


def test_hold_violation_at_tt_fails(small_block):
    result = hold_check(small_block, "small_block_hold_margin.sdc")
    assert result.returncode != 0
    assert "TT func hold WNS -59.1 ps with 2 violating endpoints" in result.stdout
