# ==============================================================================
# test_scan_input_cone.py  Scan input cone check on good and bad netlists
# ==============================================================================

import os
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
SCRIPT = os.path.join(REPO, "scripts", "scan_input_cone.tcl")
LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = [os.path.join(LIB, name) for name in (
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
)]

def run_cone(netlist):
    missing = [lib for lib in LIBS if not os.path.exists(lib)]
    assert not missing, f"Liberty files missing: {missing}"
    environment = dict(os.environ, CONE_NETLIST=netlist, CONE_LIBS=" ".join(LIBS), CONE_TOP="scan_cone_case")
    return subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT],
                          env=environment, capture_output=True, text=True, timeout=300)

def test_buffered_scan_inputs_pass():
    run = run_cone(os.path.join(CASES, "scan_cone_good.v"))
    assert run.returncode == 0, run.stdout + run.stderr
    assert "scan_input_cone: PASS, 2 scan inputs reach 2 SI pins" in run.stdout

def test_scan_input_into_logic_fails():
    run = run_cone(os.path.join(CASES, "scan_cone_bad.v"))
    assert run.returncode == 1, run.stdout + run.stderr
    assert "scan_in[1] reaches u_gate/A (NAND2x1_ASAP7_75t_R)" in run.stdout
    assert "scan_input_cone: FAIL" in run.stdout

def test_missing_netlist_fails():
    run = run_cone(os.path.join(CASES, "no_such_netlist.v"))
    assert run.returncode == 1
    assert "no netlist at" in run.stdout
