# ----------------------------------------------------------------------------
# test_ring_drop.py  held-off readout over ring passes, later triggers
# ----------------------------------------------------------------------------
import functools
import os
import re

import pytest
from _pytest.outcomes import Failed

import test_transient as bench
import test_transient_plants as plants
from test_transient import record

# A ring of 13 blocks laps in 106,496 cycles, so two passes fit a short run,
# and its length is not a power of two, so slots and epochs wrap by count.
# RING_DROP_BLOCKS=7281 runs the same cases on the design's ring over one
# pass, about 60 million cycles each, outside CI (make ring-drop).
RING_BLOCKS = int(os.environ.get("RING_DROP_BLOCKS", "13"))
TAG_BITS    = 3
LAPS        = 2 if RING_BLOCKS <= 64 else 1
TIME_LIMIT  = max(bench.TIME_LIMIT, RING_BLOCKS * 8192 * LAPS // 20_000)

# ==================================================================== windows
# The trigger falls in block 2 and opens blocks 0 to 3. The ports are held
# from before it until record 16 of the block four past the last lap, and
# let go while the writer is in slots 4 to 7, so that every decision at a
# window slot is at least one block away from a release. Window B reaches
# back over the last lap, and window C is new and runs across the ring's
# last slot.
LAP         = LAPS * RING_BLOCKS
HOLD_START  = record(2, 100)
HOLD_END    = record(LAP + 4, 16)
WINDOW_A    = (0, 3, 2)
WINDOW_B    = (LAP, LAP + 7, LAP + 8)
AT_B        = record(LAP + 8, 100)
WINDOW_C    = (LAP + 12, LAP + 15, LAP + 14)
AT_C        = record(LAP + 14, 100)
SETTLE      = 400_000


@pytest.fixture(autouse=True)
def time_limit(monkeypatch):
    monkeypatch.setattr(bench, "TIME_LIMIT", TIME_LIMIT)


def trigger(window):
    first, last, block = window
    return f"trigger {first} {last} {block}"


def span(window):
    first, last, _ = window
    return list(range(first, last + 1))


def records(last, first=0):
    """Waits up to record last in steps of 512 blocks, which keeps each
    wait inside the bench's limit of 10 million cycles."""
    steps = list(range(first + record(512), last, record(512))) + [last]
    return [f"records {step}" for step in steps]


def hold_script(signals):
    """Both ports held by the given signals over the hold, then two later
    triggers."""
    def both(value):
        return [f"{signal} {port} {value}" for signal in signals for port in range(2)]

    return ["start 0", *both(0), *records(HOLD_START), trigger(WINDOW_A),
            *records(HOLD_END, HOLD_START), *both(1),
            *records(AT_B, HOLD_END), trigger(WINDOW_B), f"settle {SETTLE}",
            *records(AT_C, AT_B), trigger(WINDOW_C), f"settle {SETTLE}"]


def command_cycles(outcome, name):
    return [int(match.group(1)) for match in
            re.finditer(rf"^EVENT command (\d+) {name}$", outcome.output, re.MULTILINE)]


def frozen_slot_blocks(window, hold_from, hold_to):
    """Blocks that the writer must drop by rule 1 of the specification,
    section 9.3: a block beginning while an unreleased window block shares
    its slot. The window stays unreleased over the whole hold."""
    first, last, _ = window
    slots = {block % RING_BLOCKS for block in range(first, last + 1)}
    return [block for block in range(hold_from // 512 + 1, hold_to // 512 + 1)
            if block % RING_BLOCKS in slots and block > last]


def check_triggers(outcome, windows):
    got = [values[1:] for values in outcome.triggers]
    wanted = [[block, block - first, last + 1 - block] for first, last, block in windows]
    assert got == wanted, got


# ==================================================================== cases
def test_held_ports_drop_and_omit():
    """Both ports can take frames but their buffers stay busy. The writer
    drops the blocks that meet window A's slots on every lap, window A is
    then sent whole from the frozen slots, window B omits and counts the
    dropped blocks of the last lap and sends the rest, and window C is
    sent whole."""
    binary = bench.build(RING_BLOCKS, TAG_BITS)
    outcome = bench.run(binary, "held_ports_drop_and_omit", hold_script(["room"]))
    bench.check_clean(outcome)
    check_triggers(outcome, [WINDOW_A, WINDOW_B, WINDOW_C])

    dropped = frozen_slot_blocks(WINDOW_A, HOLD_START, HOLD_END)
    assert dropped == [lap * RING_BLOCKS + slot for lap in range(1, LAPS + 1) for slot in range(4)]
    assert sorted(outcome.dropped) == dropped

    invalid = [block for block in span(WINDOW_B) if block in dropped]
    assert sorted(outcome.omitted) == invalid
    wanted = span(WINDOW_A) + [block for block in span(WINDOW_B) if block not in invalid] \
        + span(WINDOW_C)
    assert outcome.sent_blocks() == wanted
    assert outcome.headers.keys() == set(wanted)

    # nothing left the ports during the hold
    released = command_cycles(outcome, "room")[2]
    first_sent = min(int(line.split()[2]) for line in outcome.output.splitlines()
                     if line.startswith("EVENT frame_start"))
    assert first_sent > released

    # the flag is cleared by window B, which opens after the last drop
    assert outcome.counters == dict(dropped=len(dropped), omitted=len(invalid), ignored=0,
                                    packets_a=0, packets_b=0, drop_flag=0)
    assert outcome.state == (0, 0, 0)


def test_held_ports_flag_stays():
    """The same hold with no later trigger leaves the drop flag set."""
    binary = bench.build(RING_BLOCKS, TAG_BITS)
    script = hold_script(["room"])
    script = script[:script.index(trigger(WINDOW_B))] + [f"settle {SETTLE}"]
    outcome = bench.run(binary, "held_ports_flag_stays", script)
    bench.check_clean(outcome)
    assert outcome.sent_blocks() == span(WINDOW_A)
    assert sorted(outcome.dropped) == frozen_slot_blocks(WINDOW_A, HOLD_START, HOLD_END)
    assert outcome.counters["drop_flag"] == 1 and outcome.counters["omitted"] == 0


def test_dead_links_do_not_hold():
    """Neither port can take frames over the same span, and their buffers
    stay busy as well. The readout drops
    both packets of each window block as it becomes complete and goes on,
    so window A closes within the hold and the writer drops nothing. After
    the links return, window B, over the slots that window A held in the
    case above, is sent whole."""
    binary = bench.build(RING_BLOCKS, TAG_BITS)
    outcome = bench.run(binary, "dead_links_do_not_hold", hold_script(["able", "room"]))
    bench.check_clean(outcome)
    check_triggers(outcome, [WINDOW_A, WINDOW_B, WINDOW_C])

    # With both ports dropping, the release falls in the cycle of the drop,
    # so the bench's event names the block after the dropped one.
    assert outcome.dropped == [] and outcome.omitted == []
    assert sorted(outcome.packets_dropped) == sorted((port, block + 1) for block in span(WINDOW_A)
                                                     for port in range(2))
    assert outcome.sent_blocks() == span(WINDOW_B) + span(WINDOW_C)
    assert not any(block in outcome.sent for block in span(WINDOW_A))

    links_up = command_cycles(outcome, "able")[2]
    assert outcome.window_closed[0] < links_up
    assert outcome.counters == dict(dropped=0, omitted=0, ignored=0, packets_a=4, packets_b=4,
                                    drop_flag=0)
    assert outcome.state == (0, 0, 0)


# ==================================================================== planted faults
# Each fault must make its case fail. The first two are also planted by
# test_transient_plants.py against other scenarios.
WRITER  = "rtl/transient/bfc_transient_writer.sv"
READOUT = "rtl/transient/bfc_transient_readout.sv"
TOP     = "rtl/transient/bfc_transient.sv"

PLANTS = {
    "frozen_slots_written": (
        [(WRITER, "    slot_in_window <= offset_open && offset < offset_limit;",
          "    slot_in_window <= 1'b0;")],
        test_held_ports_drop_and_omit),
    "port_down_waited_for": (
        [(READOUT, "          else if (!stop && (port_free | ~port_able) == 2'b11) begin",
          "          else if (!stop && port_free == 2'b11) begin")],
        test_dead_links_do_not_hold),
    "drop_not_counted": (
        [(TOP, "    .event_pulse (block_dropped),", "    .event_pulse (1'b0),")],
        test_held_ports_drop_and_omit),
    "omission_not_counted": (
        [(TOP, "    .event_pulse (block_omitted),", "    .event_pulse (1'b0),")],
        test_held_ports_drop_and_omit),
}


@pytest.mark.parametrize("name", sorted(PLANTS))
def test_planted_fault_fails(name, monkeypatch):
    edits, case = PLANTS[name]
    sources = plants.planted_sources(f"ring_drop_{name}", edits)
    planted = functools.partial(bench.build, sources=sources,
                                name=f"../plants/ring_drop_{name}/ring{RING_BLOCKS}")
    monkeypatch.setattr(bench, "build", planted)
    with pytest.raises((AssertionError, Failed)):
        case()
