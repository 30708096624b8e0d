# ----------------------------------------------------------------------------
# test_engine_array.py  engine array against a direct NumPy reference
# ----------------------------------------------------------------------------
import json
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine_case  # noqa: E402

sys.path.insert(0, os.path.join(engine_case.ROOT, "model"))

from bfc_model import schedule  # noqa: E402

CASES = ("swap_and_dropout", "short_integrations", "single_snapshot", "nine_beams", "array_reset",
         "restarts", "restart_on_packet")

# Array cycles from the ddc_strobe of a sample to the beam_strobe that
# carries its count, the same after every reset and restart.
BEAM_LATENCY = 54


# restart_on_packet restarts 8 cycles late at b = 40,960, which opens a
# packet, is the first snapshot of a partial integration and is the swap
# target, so the first output of the run carries the new bank and the
# first dump is labelled with its count.
@pytest.mark.parametrize("name", CASES)
def test_bit_exact(name):
    problems, summary = engine_case.run(name)
    assert not problems, "\n".join(problems)
    assert summary["beams"] > 0
    assert summary["latencies"] == [BEAM_LATENCY], summary["latencies"]


# An always-ready consumer that takes a word in every other cycle, like the
# dump packetizer, gets the whole dump within 14 us of the integration's end,
# and after a pause a packet of 176 words within 4.5 us.  No in-order reader
# can go below about 1,160 cycles here: the bank is complete 109 cycles after
# the end, engine 8 reads its last word, baseline 297, in its 22nd spare
# slot about 585 cycles later, and 230 words at two cycles each follow it.
READOUT_LIMIT = 1400
PACKET_LIMIT = 450


@pytest.mark.parametrize("name", ("dump_rate", "dump_paced"))
def test_dump_readout_rate_and_order(name):
    problems, summary = engine_case.run(name)
    assert not problems, "\n".join(problems)
    assert summary["drops"] == 0
    assert summary["complete_dumps"] >= 4
    if name == "dump_rate":
        assert summary["readout_cycles"] and max(summary["readout_cycles"]) <= READOUT_LIMIT, summary
    assert max(summary["packet_cycles"]) <= PACKET_LIMIT, summary


def test_four_state():
    # Icarus keeps X: no unknown beam or dump value may appear after reset.
    problems, summary = engine_case.run("single_snapshot", simulator="icarus")
    assert not problems, "\n".join(problems)
    assert summary["beams"] > 0


def test_wrong_weight_is_caught():
    # The reference flips one bit of one weight; the comparison must report it.
    problems, _ = engine_case.run("swap_and_dropout", corrupt_weight=(6, 21))
    assert any("beam samples differ" in text for text in problems)


@pytest.mark.parametrize("restart, message", [
    ((1144, 20437, 0), "sample count 81748 follows 24572 outside a restart"),
    ((1144, 6144, 4), "strobe 20 cycles after the last outside a restart"),
])
def test_unannounced_jump_is_caught(restart, message):
    # A count jump or a late strobe without the timing unit's start_strobe
    # must stop the run at the channel tile's checks.
    with pytest.raises(RuntimeError) as raised:
        engine_case.run("restarts", restarts=[restart], marked=False)
    log = str(raised.value).split("see ")[-1]
    with open(log) as handle:
        assert message in handle.read()


@pytest.mark.parametrize("beams", (8, 9))
def test_dump_group_proof_rejects_bad_groups_and_close_reads(beams):
    # Groups of four neighbouring engines put two reads in one cycle, and a
    # spare slot next to another would name the wrong ring entry.
    with open(os.path.join(engine_case.ROOT, "rtl", "gen", "bfc_schedule_b%d.json" % beams)) as handle:
        tables = json.load(handle)
    layout = schedule.layout_from_tables(tables)
    assert schedule.check(layout) == []

    layout.dump_groups = [list(range(4 * g, 4 * g + 4)) for g in range(6)]
    assert any("read in the same cycle" in text for text in schedule.check(layout))

    layout = schedule.layout_from_tables(tables)
    rows = layout.engines[7].rows
    spare = next(t for t, row in enumerate(rows) if row.kind == schedule.KIND_SPARE)
    rows[(spare + 2) % layout.frame].kind = schedule.KIND_SPARE
    assert any("engine 7: dump reads at" in text for text in schedule.check(layout, frames=2))


def test_schedule_check():
    script = os.path.join(engine_case.ROOT, "model", "gen_schedule.py")
    result = subprocess.run([sys.executable, script, "--check"], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0, result.stdout


def test_schedule_self_test():
    script = os.path.join(engine_case.ROOT, "model", "gen_schedule.py")
    result = subprocess.run([sys.executable, script, "--self-test"], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0, result.stdout
    assert "MISSED" not in result.stdout
