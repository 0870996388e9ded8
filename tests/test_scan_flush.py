# ==============================================================================
# test_scan_flush.py  Scan flush on a small stitched netlist and faults
# ==============================================================================

import os
import re
import subprocess
import sys

import pytest

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
FLUSH = os.path.join(REPO, "scripts", "scan_flush.py")
CASE = os.path.join(TESTS, "cases", "scan_flush_case.v")
LISTING = os.path.join(TESTS, "cases", "scan_flush_case.chains")


@pytest.fixture(scope="module")
def work(tmp_path_factory):
    # One work folder keeps the cell models between runs.
    return str(tmp_path_factory.mktemp("scan_flush"))


def flush(netlist, work, listing=LISTING, names=None):
    extra = ["--names", str(names)] if names else []
    return subprocess.run([sys.executable, FLUSH, "--top", "scan_case", "--chains", "2", "--listing",
                           str(listing), *extra, "--work", work, str(netlist)], capture_output=True, text=True)


def faulty_copy(tmp_path, old, new):
    """Copy of the case with one connection changed."""
    text = open(CASE).read()
    assert text.count(old) == 1, old
    faulty = tmp_path / "faulty.v"
    faulty.write_text(text.replace(old, new))
    return faulty


def chain_line(output, index):
    return re.search(rf"^chain +{index} .*$", output, re.M).group(0)


def test_stitched_case_passes(work):
    result = flush(CASE, work)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"chain +0 +4 flops +1 lockups +1 inverters +inverting +pass", result.stdout)
    assert re.search(r"chain +1 +2 flops +0 lockups +0 inverters +non-inverting +pass", result.stdout)
    assert "scan flush PASS: 2 chains, 6 flops, 1 lockups" in result.stdout


def test_scan_input_tied_low_fails(work, tmp_path):
    faulty = faulty_copy(tmp_path, ".SI(f0_qn)", ".SI(1'b0)")
    result = flush(faulty, work)
    assert result.returncode == 1
    assert "tied to constant 0 after 3 flops" in chain_line(result.stdout, 0)
    assert "1 storage cells on no chain: f0" in result.stdout
    assert "pass" in chain_line(result.stdout, 1)


def test_clock_gate_without_scan_enable_fails(work, tmp_path):
    # The trace is intact, so only the flush finds the gated flop holding.
    faulty = faulty_copy(tmp_path, ".SE(scan_enable), .GCLK", ".SE(1'b0), .GCLK")
    result = flush(faulty, work)
    assert result.returncode == 1
    assert "flush differs from cycle" in chain_line(result.stdout, 0)
    assert "pass" in chain_line(result.stdout, 1)


def test_flop_left_off_chain_fails(work, tmp_path):
    faulty = faulty_copy(tmp_path, ".SI(g0_qn)", ".SI(scan_in_1_buffered)")
    result = flush(faulty, work)
    assert result.returncode == 1
    assert "position 0 is flop g1, listed as flop g0" in chain_line(result.stdout, 1)
    assert "1 storage cells on no chain: g0" in result.stdout


def test_listing_out_of_order_fails(work, tmp_path):
    listing = tmp_path / "swapped.chains"
    listing.write_text(open(LISTING).read().replace("0 1 f1 ", "0 1 f2 ").replace("0 2 f2 ", "0 2 f1 "))
    result = flush(CASE, work, listing)
    assert result.returncode == 1
    assert "position 1 is flop f1, listed as flop f2" in chain_line(result.stdout, 0)


def stitched_names(tmp_path):
    """Listing from before a renaming step, and that step's name listing."""
    listing = tmp_path / "stitched.chains"
    listing.write_text(open(LISTING).read().replace("0 1 f1 ", "0 1 lane\\[0\\]\\[5\\] ")
                       .replace("1 0 g0 ", "1 0 g1 ").replace("1 1 g1 ", "1 1 g0 "))
    names = tmp_path / "names.txt"
    names.write_text("lane\\[0\\]\\[5\\] f1\ng1 g0\ng0 g1\n")
    return listing, names


def test_renamed_flops_pass(work, tmp_path):
    listing, names = stitched_names(tmp_path)
    result = flush(CASE, work, listing, names)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan flush PASS: 2 chains, 6 flops, 1 lockups" in result.stdout


def test_renamed_flops_without_names_fail(work, tmp_path):
    listing, names = stitched_names(tmp_path)
    result = flush(CASE, work, listing)
    assert result.returncode == 1
    assert "position 1 is flop f1, listed as flop lane[0][5]" in chain_line(result.stdout, 0)
    assert "position 0 is flop g0, listed as flop g1" in chain_line(result.stdout, 1)


def test_unparsed_name_listing_fails(work, tmp_path):
    listing, names = stitched_names(tmp_path)
    names.write_text("g1 g0\ng0\n")
    result = flush(CASE, work, listing, names)
    assert result.returncode == 1
    assert "scan flush FAIL: unparsed line 2 of" in result.stdout


def test_missing_name_listing_fails(work, tmp_path):
    listing, names = stitched_names(tmp_path)
    result = flush(CASE, work, listing, tmp_path / "absent.txt")
    assert result.returncode == 1
    assert "scan flush FAIL: no name listing at" in result.stdout


def test_scan_enable_tied_low_fails(work, tmp_path):
    faulty = faulty_copy(tmp_path, ".D(g0_qn), .SE(scan_en)", ".D(g0_qn), .SE(1'b0)")
    result = flush(faulty, work)
    assert result.returncode == 1
    assert "1 scan flops whose SE is not scan_en: g1 from constant 0" in result.stdout


def test_cell_without_model_fails(work, tmp_path):
    faulty = faulty_copy(tmp_path, "  assign data_out = g1_qn;", "  SDFHx9_ASAP7_75t_R g2 (.QN(data_out));")
    result = flush(faulty, work)
    assert result.returncode == 1
    assert "scan flush FAIL: no model for cell g2 of type SDFHx9_ASAP7_75t_R" in result.stdout


def test_unreadable_netlist_fails(work, tmp_path):
    faulty = faulty_copy(tmp_path, "endmodule\n\nmodule scan_case", "\nmodule scan_case")
    result = flush(faulty, work)
    assert result.returncode == 1
    assert "scan flush FAIL: yosys exited with 1" in result.stdout


def test_missing_netlist_fails(work, tmp_path):
    result = flush(tmp_path / "absent.v", work)
    assert result.returncode == 1
    assert "scan flush FAIL: no netlist at" in result.stdout
