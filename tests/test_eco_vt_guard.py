# ==============================================================================
# test_eco_vt_guard.py  Clock-leaf slew guard of the threshold-voltage swaps
# ==============================================================================

import os
import re
import subprocess

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
CASES = os.path.join(TESTS, "cases")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def database(tmp_path, case):
    """Database of one DEF case, read with the kit's LEFs."""
    script = tmp_path / "read_case.tcl"
    result = tmp_path / f"{case}.odb"
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    script.write_text("".join(f"read_lef {os.path.join(PLATFORM, 'lef', lef)}\n" for lef in lefs)
                      + f"read_def {os.path.join(CASES, case + '.def')}\nwrite_db {result}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True)
    assert result.exists(), run.stdout + run.stderr
    return str(result)


def liberty_files(corner):
    """The kit's buffer, gate and register libraries of one corner, all three flavours."""
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += [f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
    return " ".join(os.path.join(PLATFORM, "lib", "NLDM", name) for name in files)


def swap_limits():
    """The swap stage's limits as the flow gives them."""
    with open(os.path.join(REPO, "flow", "Makefile")) as makefile:
        line = re.search(r"^ECO_VT_LIMITS = (.*)$", makefile.read(), re.M)
    assert line, "no ECO_VT_LIMITS in flow/Makefile"
    return dict(pair.split("=", 1) for pair in line.group(1).split())


def test_leaf_swap_over_typical_slew_is_undone(tmp_path):
    # The leaf buffer's slower flavour clears the setup miss at SS, and its
    # clock pins go to 66.3 ps at SS and 61.2 ps at TT: under 68 ps at SS, but
    # over the sign-off limit of 60 ps at TT.
    swaps = tmp_path / "swaps.tsv"
    env = dict(os.environ, **swap_limits(),
               NUM_CORES="4", ECO_MODE="func", ECO_IN_ODB=database(tmp_path, "clock_leaf_slew"),
               ECO_SPEF=os.path.join(CASES, "clock_leaf_slew.spef"), ECO_SPEF_READY="1",
               SKINKOR_SDC=os.path.join(CASES, "clock_leaf_slew.sdc"), SKINKOR_SCAN_SDC=os.devnull,
               ECO_SWAP_LIST=str(swaps), SLOW_LIB_FILES=liberty_files("SS"),
               TYPICAL_LIB_FILES=liberty_files("TT"), FAST_LIB_FILES=liberty_files("FF"))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(REPO, "flow", "eco_vt.tcl")],
                         env=env, cwd=tmp_path, capture_output=True, text=True)
    log = "\n".join(line for line in run.stdout.splitlines() if line.startswith("eco_vt:"))
    assert run.returncode == 0, run.stdout[-4000:] + run.stderr
    assert "eco_vt: clock round 1 for setup: 1 leaf swaps tried, 0 kept" in log, log
    assert ("eco_vt: clock leaf for setup: clock_leaf to BUFx6f_ASAP7_75t_R undone: "
            "leaf clock slew 61.2 ps at typical") in log, log

    # The swap list, made in order, leaves the leaf buffer as it was.
    master = "BUFx6f_ASAP7_75t_L"
    for line in swaps.read_text().splitlines():
        name, _, to, _ = line.split("\t")
        if name == "clock_leaf":
            master = to
    assert master == "BUFx6f_ASAP7_75t_L", swaps.read_text()
