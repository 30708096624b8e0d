# ----------------------------------------------------------------------------
# test_fix_review.py  trigger block, ring wrap and abort at their edges
# ----------------------------------------------------------------------------
import pytest

from test_transient import RING, build, check_clean, record, run


@pytest.fixture(scope="module")
def bench():
    return build(RING, 3)


# The pin count leads the writer by two records, so after record 1,533 the
# pins are at record 0 of block 3 while the writer is still in block 2.
@pytest.mark.parametrize("first, expected", [(2, [2, 3]), (3, [3])])
def test_trigger_at_record_0_of_its_block(bench, first, expected):
    outcome = run(bench, f"review_trigger_block_{first}", [
        "start 0",
        f"records {record(3) - 2}",
        f"trigger {first} 3 3",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.triggers[0][1] == 3
    assert outcome.sent_blocks() == expected
    assert outcome.omitted == [] and outcome.dropped == []
    assert outcome.state == (0, 0, 0)


# Blocks 5 and 6 hold the last two entries of the ring of 7 with tag 0,
# blocks 7 and 8 its first two with tag 1, and block 8 is still in the writer.
def test_window_across_the_last_entry(bench):
    outcome = run(bench, "review_last_entry", [
        "start 0",
        f"records {record(8, 100)}",
        "trigger 5 8 8",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [5, 6, 7, 8]
    assert outcome.omitted == [] and outcome.dropped == []


# An abort in the cycle after the trigger acts on its window: nothing is
# sent, all four blocks are counted as omitted, and the window closes.
def test_abort_in_the_cycle_after_the_trigger(bench):
    outcome = run(bench, "review_abort_after_trigger", [
        "start 0",
        f"records {record(4, 100)}",
        "trigger 1 4 4",
        "abort",
        "settle 400000",
        f"records {record(5, 100)}",
        "trigger 4 5 5",
        "settle 400000",
    ])
    check_clean(outcome)
    assert len(outcome.triggers) == 2
    assert sorted(outcome.omitted) == [1, 2, 3, 4]
    assert outcome.counters["omitted"] == 4 and outcome.counters["ignored"] == 0
    assert outcome.sent_blocks() == [4, 5]
    assert outcome.state == (0, 0, 0)


# A restart that falls on record 0 of block 40 makes block 40 whole and
# sendable, while one at record 200 leaves it omitted (restart_during_readout).
def test_restart_on_record_0_of_its_block(bench):
    outcome = run(bench, "review_restart_on_record_0", [
        "start 0",
        f"records {record(2, 100)}",
        f"restart {4 * record(40)}",
        "clearing_done",
        f"records {record(41, 100)}",
        "trigger 39 41 41",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [40, 41]
    assert outcome.omitted == [39]
    assert outcome.dropped == []


# After an array reset the data path starts with the count moved back from
# block 10 to block 3. The first record of the new pass reaches the writer
# 24 cycles after the start here. Until then complete_block must not name
# block 9 from before the reset, or a trigger two cycles after the start
# omits blocks 3 and 4 before they are written.
def start_after_reset_script(wait):
    return [
        "start 0",
        f"records {record(10, 100)}",
        "array_reset 100 0",
        "cycles 5",
        "clearing_done",
        "cycles 1000",
        f"start {4 * record(3)}",
        f"cycles {wait}",
        "trigger 3 4 3",
        "settle 400000",
    ]


def test_trigger_after_start_with_first_record_in(bench):
    outcome = run(bench, "review_start_after_reset_late", start_after_reset_script(200))
    check_clean(outcome)
    assert outcome.sent_blocks() == [3, 4]
    assert outcome.omitted == []


def test_trigger_in_first_cycles_after_start(bench):
    outcome = run(bench, "review_start_after_reset_early", start_after_reset_script(1))
    check_clean(outcome)
    assert outcome.omitted == [], f"blocks {outcome.omitted} omitted"
    assert outcome.sent_blocks() == [3, 4]
