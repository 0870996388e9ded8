# ==============================================================================
# test_queue_network.py  Event queue's write networks against the crossbar
# ==============================================================================
# The queue's column write ports move events through two networks of 2:1
# steps. This runs the queue beside the frozen RTL's crossbar queue in
# Icarus and compares every output in every cycle; a copy of the queue with
# the rotation turned the wrong way must show differences.

import os
import re
import subprocess

TESTS = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(TESTS)
CASES = os.path.join(TESTS, "cases")
CYCLES = 10000


def compare(queue_file, tmp_path):
    binary = str(tmp_path / "queue_compare")
    build = subprocess.run(
        ["iverilog", "-g2012", "-o", binary,
         os.path.join(CASES, "queue_compare_tb.sv"),
         os.path.join(CASES, "event_queue_crossbar.sv"),
         os.path.join(CASES, "clock_gate_behavioural.sv"), queue_file],
        capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run(["vvp", "-n", binary, f"+cycles={CYCLES}"],
                         capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout + run.stderr
    found = re.search(r"QUEUE COMPARE (\d+) cycles, (\d+) differences", run.stdout)
    assert found, run.stdout + run.stderr
    assert int(found.group(1)) == CYCLES
    return int(found.group(2))


def test_networks_match_crossbar(tmp_path):
    assert compare(os.path.join(REPO, "rtl", "event_queue.sv"), tmp_path) == 0


def test_wrong_rotation_differs(tmp_path):
    with open(os.path.join(REPO, "rtl", "event_queue.sv")) as source:
        text = source.read()
    broken = text.replace("(c + COLUMNS - (1 << s)) % COLUMNS", "(c + (1 << s)) % COLUMNS")
    assert broken != text
    path = tmp_path / "event_queue_wrong_rotation.sv"
    path.write_text(broken)
    assert compare(str(path), tmp_path) > 0
