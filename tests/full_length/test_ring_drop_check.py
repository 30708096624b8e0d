# ----------------------------------------------------------------------------
# test_ring_drop_check.py  ring-drop run checker on planted inputs
# ----------------------------------------------------------------------------
import copy

import pytest

import full_length
import ring_drop
from test_full_length_check import WINDOW, save_sdram, sdram_lines, totals_of


# ---------------------------------------------------------------- plan
@pytest.fixture(scope="module")
def short_case():
    return full_length.load_case(ring_drop.CASE, short=True)


def plan(case):
    built, scenes = full_length.prepare(case)
    return ring_drop.plan_windows(built, scenes)


def test_short_plan_spans_the_wrap(short_case):
    """The first window is dropped on both ports, and the later one omits
    its blocks and sends the rest across the ring wrap."""
    expectation = plan(copy.deepcopy(short_case))
    first, later = expectation.windows
    held = [item.block for item in first.items]
    assert ring_drop.window_blocks(expectation, "omit") == held
    sent = ring_drop.window_blocks(expectation, "send")
    assert sent == list(range(held[-1] + 1, later.trigger_block + later.after))
    assert min(sent) % ring_drop.RING_BLOCKS > max(sent) % ring_drop.RING_BLOCKS


def test_plan_refuses_links_up_during_the_first_window(short_case):
    case = copy.deepcopy(short_case)
    for event in case["events"]:
        if event["link"][1]:
            event["at_us"] = 3400
    with pytest.raises(ValueError, match="not surely dropped"):
        plan(case)


def test_plan_refuses_a_window_still_open(short_case):
    case = copy.deepcopy(short_case)
    case["duration_us"] = 6000
    with pytest.raises(ValueError, match="still be open"):
        plan(case)


# ---------------------------------------------------------------- SDRAM
def test_sdram_log_passes(tmp_path):
    lines = sdram_lines()
    faults, figures = ring_drop.sdram_faults(save_sdram(tmp_path / "sdram.txt", lines), WINDOW,
                                             totals_of(lines))
    assert faults == []
    assert figures["read_bursts"] == 9 * len(WINDOW)


def test_dropped_write_burst_fails(tmp_path):
    lines = sdram_lines()
    totals = totals_of(lines)
    writes = [line for line in lines if line[1] == "W"]
    lines.remove(writes[5])
    faults, _ = ring_drop.sdram_faults(save_sdram(tmp_path / "sdram.txt", lines), WINDOW, totals)
    assert any("breaks in the write bursts" in fault for fault in faults)
    assert any("device model" in fault for fault in faults)


def test_read_of_a_dropped_block_fails(tmp_path):
    """A block whose packets were dropped on both ports is not read."""
    lines = sdram_lines()
    faults, _ = ring_drop.sdram_faults(save_sdram(tmp_path / "sdram.txt", lines), WINDOW[1:],
                                       totals_of(lines))
    assert any("read bursts" in fault for fault in faults)


def test_plan_beyond_memory_is_refused():
    assert "needs at least" in ring_drop.memory_fault(10 ** 9)
    assert ring_drop.memory_fault(100) is None
