# ==============================================================================
# test_result_path_compare.py  Result path netlist against RTL, and a broken copy
# ==============================================================================

import os
import re
import subprocess
import sys

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
SCRIPT = os.path.join(REPO, "scripts", "result_path_compare.py")
NETLIST = os.path.join(REPO, "build", "flow", "1_synth.v")
BROKEN_BIT = 62

FLOP = re.compile(r"^  \w+ \\result_data\[%d\]\$\S* +\(\n.*?^  \);\n" % BROKEN_BIT, re.M | re.S)
DIFFERENCE = re.compile(r"RESULT DIFF .*result_data ([0-9a-f]{16}), netlist ([0-9a-f]{16})")


def synthesized_netlist():
    assert os.path.isfile(NETLIST), f"no synthesized netlist at {NETLIST}; run make -C flow synth first"
    return NETLIST


def compare(netlist, work, *options):
    return subprocess.run([sys.executable, SCRIPT, "--work", str(work), *options, netlist],
                          capture_output=True, text=True, timeout=300)


def test_netlist_matches_rtl(tmp_path):
    result = compare(synthesized_netlist(), tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESULT PATH COMPARE PASS" in result.stdout
    assert result.stdout.count(" 0 differences") == 3


def test_inverted_flop_input_fails(tmp_path):
    text = open(synthesized_netlist()).read()
    flops = FLOP.findall(text)
    assert len(flops) == 1, f"expected one flop of result_data[{BROKEN_BIT}], found {len(flops)}"
    inverted = re.sub(r"\.D\(([^)]*)\)", r".D(~\1)", flops[0])
    assert inverted != flops[0]
    broken = tmp_path / "result_data_inverted.v"
    broken.write_text(text.replace(flops[0], inverted))

    result = compare(str(broken), tmp_path / "work", "--cycles", "1000")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "RESULT PATH COMPARE FAIL" in result.stdout
    differences = DIFFERENCE.findall(result.stdout)
    assert differences, result.stdout
    for rtl, netlist in differences:
        assert int(rtl, 16) ^ int(netlist, 16) == 1 << BROKEN_BIT
