# ----------------------------------------------------------------------------
# test_capture.py  converter capture testbench and pin plan checks
# ----------------------------------------------------------------------------
import importlib.util
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "rtl" / "capture" / "tb" / "run_capture_tb.sh"
PINPLAN_TESTS = ROOT / "flow" / "pinplan" / "test_check_pinplan.py"
TIME_LIMIT = 240


# ---------------------------------------------------------------- pin plan
# The pin plan tests run here as well, so one test folder covers the unit.
def load_pinplan_tests():
    spec = importlib.util.spec_from_file_location("capture_pinplan_tests", PINPLAN_TESTS)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


pinplan = load_pinplan_tests()
test_committed_plan_passes = pinplan.test_committed_plan_passes
test_broken_plan_fails = pinplan.test_broken_plan_fails


# ---------------------------------------------------------------- capture testbench
def scenario_list():
    text = SCRIPT.read_text()
    block = re.search(r"<<'LIST'\n(.*?)\nLIST\n", text, re.S)
    assert block, "no scenario list in the run script"
    return [line.split() for line in block.group(1).splitlines() if line.strip()]


def test_capture_testbench():
    for name in ("verilator", "timeout", "xargs"):
        if shutil.which(name) is None:
            pytest.fail(f"{name} is not installed")
    try:
        result = subprocess.run(["sh", str(SCRIPT)], cwd=ROOT, capture_output=True, text=True,
                                timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired as error:
        pytest.fail(f"capture testbench took over {TIME_LIMIT} s\n{error.stdout or ''}")
    output = result.stdout + result.stderr
    assert result.returncode == 0, output

    lines = result.stdout.splitlines()
    assert "capture tb: primitive models PASS" in lines, output
    assert lines[-1] == "capture tb: PASS", output
    for name, seed, expect in scenario_list():
        assert f"capture tb: {name} seed {seed} {expect} as expected" in lines, output
