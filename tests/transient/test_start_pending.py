# ----------------------------------------------------------------------------
# test_start_pending.py  triggers between a start and its start strobe
# ----------------------------------------------------------------------------
import pytest

from test_transient import RING, build, check_clean, record, run

PENDING_CYCLES = 40


@pytest.fixture(scope="module")
def bench():
    return build(RING, 3)


def pending_spans(outcome):
    spans = []
    for line in outcome.output.splitlines():
        fields = line.split()
        if fields[:2] == ["EVENT", "pending"]:
            spans.append((int(fields[2]), int(fields[2]) + int(fields[3])))
    return spans


def ignored_cycles(outcome):
    return [int(line.split()[2]) for line in outcome.output.splitlines()
            if line.startswith("EVENT trigger_ignored")]


def check_triggers_while_pending(bench):
    # start_pending is held while the data path runs and no window is open,
    # so only it can make the unit ignore the register and pin triggers in
    # it. A register trigger after it opens the window of blocks 1 and 2.
    outcome = run(bench, "start_pending", [
        "start 0",
        f"records {record(2, 100)}",
        f"pending {PENDING_CYCLES}",
        "trigger 1 2 2",
        "cycles 4",
        "trigger_pin 1 2 2",
        f"cycles {PENDING_CYCLES}",
        "trigger 1 2 2",
        "settle 400000",
    ])
    check_clean(outcome)
    (low, high), = pending_spans(outcome)
    ignored = ignored_cycles(outcome)
    assert len(ignored) == 2 and all(low <= cycle < high for cycle in ignored), (low, high, ignored)
    assert outcome.counters["ignored"] == 2
    assert len(outcome.triggers) == 1 and outcome.triggers[0][0] >= high, outcome.triggers
    assert outcome.sent_blocks() == [1, 2]
    assert outcome.omitted == [] and outcome.dropped == []


def test_triggers_while_start_pending_are_ignored(bench):
    check_triggers_while_pending(bench)
