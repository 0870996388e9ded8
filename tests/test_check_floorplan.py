# ==============================================================================
# test_check_floorplan.py  Floorplan check on the placed design and faults
# ==============================================================================

import os
import subprocess
import textwrap

import pytest

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
CHECK = os.path.join(REPO, "scripts", "check_floorplan.py")
CONFIG = os.path.join(REPO, "flow", "config.mk")
PLACED = os.environ.get("PLACED_ODB", os.path.join(REPO, "build", "flow", "3_place.odb"))


def openroad_python(script, *arguments):
    # Faulty copies sit in a temporary folder, away from the generated floorplan settings.
    environment = dict(os.environ, FLOORPLAN_DIR=os.path.join(os.path.dirname(PLACED), "floorplan"))
    return subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, *arguments],
                          capture_output=True, text=True, env=environment)


def run_check(database, config=CONFIG):
    return openroad_python(CHECK, database, config)


def faulty_copy(tmp_path, edit):
    """Copy of the placed database with one fault written into it."""
    script = tmp_path / "edit.py"
    faulty = tmp_path / "faulty.odb"
    script.write_text(textwrap.dedent(f"""
        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, {PLACED!r})
        block = database.getChip().getBlock()
    """) + textwrap.dedent(edit) + f"\nodb.write_db(database, {str(faulty)!r})\n")
    result = openroad_python(str(script))
    assert faulty.exists(), result.stdout + result.stderr
    return str(faulty)


@pytest.fixture(scope="module")
def placed():
    # The check needs the flow's placed database; without it the test fails.
    assert os.path.exists(PLACED), f"no placed database at {PLACED}: run make -C flow place"
    return PLACED


def test_placed_design_passes(placed):
    result = run_check(placed)
    assert result.returncode == 0, result.stdout


def test_rotated_macro_fails(placed, tmp_path):
    faulty = faulty_copy(tmp_path, """
        macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock()][0]
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R90")
        macro.setPlacementStatus("FIRM")
        print(macro.getName())
    """)
    result = run_check(faulty)
    assert result.returncode == 1
    assert "has orientation R90" in result.stdout


def test_south_pin_on_north_edge_fails(placed, tmp_path):
    faulty = faulty_copy(tmp_path, """
        die = block.getDieArea()
        bpin = block.findBTerm("rx_in_valid[3]").getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        x0, x1 = box.xMin(), box.xMax()
        height = box.yMax() - box.yMin()
        odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(block.findBTerm("rx_in_valid[3]"))
        odb.dbBox.create(bpin, layer, x0, die.yMax() - height, x1, die.yMax())
        bpin.setPlacementStatus("FIRM")
    """)
    result = run_check(faulty)
    assert result.returncode == 1
    assert "pin rx_in_valid[3] is not on the south edge" in result.stdout


def test_signal_layer_above_m7_fails(placed, tmp_path):
    config = tmp_path / "config.mk"
    config.write_text(open(CONFIG).read().replace("MAX_ROUTING_LAYER   = M7", "MAX_ROUTING_LAYER   = M8"))
    result = run_check(placed, str(config))
    assert result.returncode == 1
    assert "MAX_ROUTING_LAYER is not M7" in result.stdout


def test_strip_not_loaded_fails(placed, tmp_path):
    config = tmp_path / "config.mk"
    config.write_text(open(CONFIG).read().replace("SKINKOR_STRIP_TCL     = $(FLOORPLAN_OUT)/strip.tcl",
                                                  "SKINKOR_STRIP_TCL     ="))
    result = run_check(placed, str(config))
    assert result.returncode == 1
    assert "global placement does not load the port strip blockage" in result.stdout


def test_broken_chain_fails(placed, tmp_path):
    faulty = faulty_copy(tmp_path, """
        # Up to 40 flops along the chain, stopping ahead of a lockup latch
        net = block.findBTerm("scan_in[5]").getNet()
        sink = None
        for step in range(40):
            sinks = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
            if not sinks:
                break
            sink = sinks[0]
            net = sink.getInst().findITerm("QN").getNet()
        sink.disconnect()
    """)
    result = run_check(faulty)
    assert result.returncode == 1
    assert "chain from scan_in[5] ends after" in result.stdout


def test_missing_lockup_fails(placed, tmp_path):
    faulty = faulty_copy(tmp_path, """
        latch = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DLL")][0]
        source = latch.findITerm("D").getNet()
        target = latch.findITerm("Q").getNet()
        for iterm in list(target.getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
                iterm.connect(source)
        odb.dbInst.destroy(latch)
    """)
    result = run_check(faulty)
    assert result.returncode == 1
    assert "without a lockup latch" in result.stdout
