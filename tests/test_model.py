# =============================================================================
# test_model.py  Checks of the Skinkor-OAM reference model
# =============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
from skinkor_model import (COUNT_LIMIT, IDLE_BLOCK, ContextBank, Entry, Event, InsertBuffer,
                           OP_READ, OP_READ_RESPONSE, RowB, build_oam_block, decode_result,
                           decode_ring, encode_ring, mask, parse_block, ring_forward, stamp,
                           time_difference)

CASE_FILE = ROOT / "tests" / "cases" / "stats_case.txt"


# -----------------------------------------------------------------------------
# Stamps and differences
# -----------------------------------------------------------------------------

def test_stamp_rounding():
    assert stamp(0, 100, 0, 4) & mask(32) == 100
    assert stamp(0, 100, 0, 5) & mask(32) == 101
    assert stamp(0, 100, 3, 2) & mask(32) == 101
    assert stamp(7, 999_999_999, 8, 0) == (8 << 32)


def test_seconds_borrow():
    later = (6 << 32) | 200
    earlier = (5 << 32) | 999_999_900
    assert time_difference(later, earlier, 30) == (300, False)
    assert time_difference(earlier, later, 30) == (-300, False)
    assert time_difference(0 << 32 | 50, 255 << 32 | 999_999_950, 24) == (100, False)


def test_saturation():
    assert time_difference(5 << 32, 1 << 32, 24) == (2**23 - 1, True)
    assert time_difference(1 << 32, 5 << 32, 30) == (-(2**29 - 1), True)
    assert time_difference((1 << 32) | 5, 0, 24) == (2**23 - 1, True)


# -----------------------------------------------------------------------------
# Blocks
# -----------------------------------------------------------------------------

def test_blocks():
    block = build_oam_block(3, 0xAB_12345678_9A)
    assert parse_block(block) == (3, 0xAB_12345678_9A)
    assert parse_block(build_oam_block(5, 1)) is None
    assert parse_block(IDLE_BLOCK) is None
    assert IDLE_BLOCK == 0x7A


# -----------------------------------------------------------------------------
# Statistics and tags
# -----------------------------------------------------------------------------

def test_stats_stop_at_count_limit():
    row = RowB()
    row.count = COUNT_LIMIT - 1
    row.last = 10
    assert row.update(25) == 15
    assert (row.sum, row.count) == (25, COUNT_LIMIT)
    row.update(-40)
    assert (row.sum, row.count, row.last, row.minimum) == (25, COUNT_LIMIT, -40, -40)


def test_tag_mismatch():
    bank = ContextBank(1, InsertBuffer())
    bank.operate(Event(2, 5, 7, 1_000, 0))
    assert bank.operate(Event(3, 5, 8, 100, 0)) is None
    assert bank.tag_mismatches == 1
    record = decode_result(bank.operate(Event(3, 5, 7, 100, 0)))
    assert (record["type"], record["path"], record["delay"]) == (1, 5, 900)
    assert bank.operate(Event(3, 5, 7, 100, 0)) is None
    assert bank.tag_mismatches == 2


# -----------------------------------------------------------------------------
# Insert buffer
# -----------------------------------------------------------------------------

def test_one_entry_per_path():
    buffer = InsertBuffer(4)
    assert buffer.allocate_cycle(Entry(6, "reply", 0), None, 0) == (8, None)
    assert buffer.allocate_cycle(None, Entry(6, "request", 0), 1) == (None, None)
    assert buffer.allocate_cycle(Entry(10, "reply", 0), Entry(14, "request", 0), 2) == (9, None)


def test_one_entry_per_path_two_banks():
    buffer = InsertBuffer(2)
    assert buffer.allocate_cycle(Entry(6, "reply", 0), None, 0) == (0, None)
    assert buffer.allocate_cycle(None, Entry(6, "request", 0), 1) == (None, None)
    assert buffer.allocate_cycle(Entry(10, "reply", 0), Entry(14, "request", 0), 2) == (1, None)


def test_stale_path_only_entry_three():
    buffer = InsertBuffer(4)
    buffer.allocate_cycle(Entry(3, "reply", 0), None, 0)
    assert buffer.expire(65_535) == 0
    assert buffer.expire(65_536) == 1
    assert buffer.stale[3]
    buffer.allocate_cycle(Entry(15, "reply", 0), None, 65_537)
    assert buffer.allocate_cycle(Entry(3, "reply", 0), None, 65_538) == (15, None)
    buffer.complete(15)
    assert not buffer.stale[3]


def test_stale_path_refused_when_entry_three_busy():
    buffer = InsertBuffer(4)
    buffer.stale[4] = True
    for path in (8, 12, 16, 20):
        buffer.allocate_cycle(None, Entry(path, "request", 0), 0)
    buffer.complete(0)
    assert buffer.allocate_cycle(Entry(4, "reply", 0), None, 1) == (None, None)


# -----------------------------------------------------------------------------
# Ring
# -----------------------------------------------------------------------------

def test_ring_pass_through():
    request = encode_ring(3, OP_READ, 0x02013, 0)
    assert decode_ring(ring_forward(request)) == (2, OP_READ, 0x02013, 0)
    assert ring_forward(encode_ring(0, OP_READ, 0, 0)) is None
    response = encode_ring(3, OP_READ_RESPONSE, 0, 0x534B4F41)
    assert ring_forward(response) == response


# -----------------------------------------------------------------------------
# Case file
# -----------------------------------------------------------------------------

def committed_rows(text):
    return [line.split() for line in text.splitlines() if line and not line.startswith("#")]


def test_case_file_is_fresh():
    assert CASE_FILE.read_text() == gen_cases.render()


def test_case_file_matches_model():
    rows = committed_rows(CASE_FILE.read_text())
    lines = [(row[0], int(row[1]), int(row[2]), int(row[3]), int(row[4])) for row in rows]
    expected = gen_cases.evaluate(lines)
    for row, model in zip(rows, expected):
        assert [str(value) for value in model] == row, row


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
