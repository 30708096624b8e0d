# ----------------------------------------------------------------------------
# test_restart_in_flight.py  armed restarts with old records still arriving
# ----------------------------------------------------------------------------
import pytest

from test_transient import RING, build, check_clean, check_trace, record, run


@pytest.fixture(scope="module")
def bench():
    return build(RING, 3)


# In the design the last records of the pass before an armed restart reach
# the writer after the start strobe, because a record leaves the data path
# at least 23 cycles after its count is at the pins. The bench sends the
# tail records of the old pass after the strobe, the first of them lag
# cycles after it (0 is the strobe's own cycle).
def restart_outcome(bench, name, last_old, tail, lag, restart_record, window, trigger_block):
    outcome = run(bench, name, [
        "start 0",
        f"records {last_old}",
        f"restart {4 * restart_record} {tail} {lag}",
        "clearing_done",
        f"records {record(trigger_block, 100)}",
        f"trigger {window[0]} {window[1]} {trigger_block}",
        "settle 400000",
    ], ["+trace"])
    check_clean(outcome)
    firsts = [line.split()[3:] for line in outcome.output.splitlines()
              if line.startswith("EVENT first_record")]
    tails = [line.split()[3] for line in outcome.output.splitlines()
             if line.startswith("EVENT tail")]
    # the restart's first record at the unit comes lag cycles after the
    # strobe and belongs to the old pass
    assert len(firsts) == 2 and int(firsts[1][0]) == lag, firsts
    assert int(firsts[1][1]) < restart_record or restart_record < record(4), firsts
    assert len(tails) == tail
    return outcome


def check_nothing_dropped(outcome):
    assert outcome.dropped == [], outcome.dropped
    assert outcome.counters["dropped"] == 0 and outcome.counters["drop_flag"] == 0


# A count jump from block 2 to block 68 (slot 5, epoch 1 of the ring of 7).
def check_count_jump(bench, lag):
    outcome = restart_outcome(bench, f"in_flight_jump_{lag}", record(2, 100), 6, lag,
                              record(68), (67, 72), 71)
    check_nothing_dropped(outcome)
    assert outcome.sent_blocks() == [68, 69, 70, 71, 72]
    assert outcome.omitted == [67]
    check_trace(outcome, RING, must_store=[0, 1, 68, 69, 70, 71, 72])


@pytest.mark.parametrize("lag", [0, 1, 2, 9])
def test_count_jump_with_records_in_flight(bench, lag):
    check_count_jump(bench, lag)


# The old pass's tail ends block 2 and runs over record 0 of block 3 after
# the strobe, and a count jump to the middle of block 40 follows. Block 2 is
# stored whole in its slot, though it does not become valid.
def test_count_jump_with_old_block_start_in_flight(bench):
    outcome = restart_outcome(bench, "in_flight_old_block_start", record(3) - 3, 8, 1,
                              record(40, 200), (39, 43), 43)
    check_nothing_dropped(outcome)
    assert outcome.sent_blocks() == [41, 42, 43]
    assert sorted(outcome.omitted) == [39, 40]
    check_trace(outcome, RING, must_store=[0, 1, 2, 41, 42, 43])


# Without a count jump the count runs on through the strobe, so the tail
# holds the records just below b0 = c0 div 4. A restart on record 0 of
# block 3 leaves block 3 whole in the new pass.
@pytest.mark.parametrize("lag", [1, 5])
def test_no_jump_restart_on_record_0(bench, lag):
    outcome = restart_outcome(bench, f"in_flight_record_0_{lag}", record(3) - 6, 6, lag,
                              record(3), (2, 6), 6)
    check_nothing_dropped(outcome)
    assert outcome.sent_blocks() == [3, 4, 5, 6]
    assert outcome.omitted == [2]
    check_trace(outcome, RING, must_store=[0, 1, 3, 4, 5, 6])


# A restart without a count jump inside block 3, at record 300, with the
# tail inside the block.
def test_no_jump_restart_inside_a_block(bench):
    outcome = restart_outcome(bench, "in_flight_inside", record(3, 294), 6, 1,
                              record(3, 300), (2, 6), 6)
    check_nothing_dropped(outcome)
    assert outcome.sent_blocks() == [4, 5, 6]
    assert sorted(outcome.omitted) == [2, 3]
    check_trace(outcome, RING, must_store=[0, 1, 4, 5, 6])


# A restart without a count jump at record 3 of block 3, so the tail holds
# the last records of block 2 and the first three of block 3. Block 3 holds
# records of both passes and must not become valid (rule 6).
def check_no_jump_after_record_0(bench):
    outcome = restart_outcome(bench, "in_flight_after_record_0", record(3) - 3, 6, 1,
                              record(3, 3), (2, 6), 6)
    check_nothing_dropped(outcome)
    assert outcome.sent_blocks() == [4, 5, 6]
    assert sorted(outcome.omitted) == [2, 3]
    check_trace(outcome, RING, must_store=[0, 1, 4, 5, 6])


def test_no_jump_restart_after_record_0(bench):
    check_no_jump_after_record_0(bench)


# A count jump back from block 41 to record 0 of block 10. The tail ends
# block 41, so its last burst reaches the controller after the new pass's
# first record. That burst belongs to the old pass and must not mark blocks
# up to 41 complete, or a trigger right after the clearing pass would find
# block 10 complete before it is written and omit it.
def check_backward_jump(bench):
    outcome = run(bench, "in_flight_backward", [
        f"start {4 * record(40)}",
        f"records {record(41, 505)}",
        f"restart {4 * record(10)} 10 1",
        "clearing_done",
        "trigger 10 11 -1",
        "settle 400000",
        f"records {record(14, 100)}",
        "trigger 12 14 14",
        "settle 400000",
    ], ["+trace"])
    check_clean(outcome)
    check_nothing_dropped(outcome)
    assert outcome.sent_blocks() == [10, 11, 12, 13, 14]
    assert outcome.omitted == []
    check_trace(outcome, RING, must_store=[40, 41, 10, 11, 12, 13, 14])


def test_backward_jump_with_old_block_end_in_flight(bench):
    check_backward_jump(bench)


# runs that the planted faults of test_transient_plants.py name
CHECKS = {
    "count_jump_lag_1": lambda bench: check_count_jump(bench, 1),
    "no_jump_after_record_0": check_no_jump_after_record_0,
    "backward_jump": check_backward_jump,
}
