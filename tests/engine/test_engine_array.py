# ----------------------------------------------------------------------------
# test_engine_array.py  engine array against a direct NumPy reference
# ----------------------------------------------------------------------------
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine_case  # noqa: E402

CASES = ("swap_and_dropout", "short_integrations", "single_snapshot", "nine_beams", "array_reset",
         "restarts")


@pytest.mark.parametrize("name", CASES)
def test_bit_exact(name):
    problems, summary = engine_case.run(name)
    assert not problems, "\n".join(problems)
    assert summary["beams"] > 0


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
