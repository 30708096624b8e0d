# ----------------------------------------------------------------------------
# test_sdram.py  SDRAM controller testbench runs
# ----------------------------------------------------------------------------
import fcntl
import hashlib
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "sdram" / "tests"
PRIMITIVES = ("ODDRX1F", "OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "BB")
SOURCES = ([ROOT / "sim" / "ecp5" / f"{name}.sv" for name in PRIMITIVES]
           + sorted((ROOT / "rtl" / "sdram").glob("*.sv"))
           + [ROOT / "tb" / "bfc_sdram_model.sv",
              ROOT / "tests" / "sdram" / "tb_sdram_standin.sv",
              ROOT / "tests" / "sdram" / "tb_sdram.sv"])

# Every scenario runs against the checking model of tb/, except the power-on
# resets in mid-traffic: the model allows one power-up only.
SCENARIOS = ("power_up", "banks_rows", "back_to_back", "refresh_collision")
TIME_LIMIT = 600


# ==================================================================== build and run
def build(name, parameters=()):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    target = BUILD / name
    binary = target / "Vtb_sdram"
    command = ["verilator", "--binary", "--timing", "--timescale-override", "1ns/1ps",
               "-j", "2", "-O2", "--top-module", "tb_sdram", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Mdir", str(target), *parameters] + [str(p) for p in SOURCES]
    stamp = target / "command.txt"
    digest = hashlib.sha256("".join(p.read_text() for p in SOURCES).encode()).hexdigest()
    key = " ".join(command) + "\n" + digest
    target.mkdir(parents=True, exist_ok=True)
    # Parallel workers share one build per variant.
    with open(target / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text() == key:
            return binary
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            pytest.fail(f"verilator failed:\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}")
        stamp.write_text(key)
    return binary


def run(binary, scenario):
    try:
        result = subprocess.run([str(binary), f"+scenario={scenario}", "+verilator+error+limit+1000"],
                                cwd=ROOT,
                                capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{scenario} ran over {TIME_LIMIT} s")
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def bench():
    return build("nominal")


@pytest.fixture(scope="module")
def standin_bench():
    return build("standin", ("-GSTANDIN=1",))


# ==================================================================== scenarios
@pytest.mark.parametrize("scenario", SCENARIOS)
def test_scenario(bench, scenario):
    code, output = run(bench, scenario)
    assert code == 0, output
    assert f"tb_sdram: PASS {scenario}" in output.splitlines(), output
    assert "ERROR" not in output and "%Error" not in output, output


@pytest.mark.parametrize("scenario", ["power_on_reset", "reset_without_clock"])
def test_power_on_reset(standin_bench, scenario):
    code, output = run(standin_bench, scenario)
    assert code == 0, output
    assert f"tb_sdram: PASS {scenario}" in output.splitlines(), output
    assert "ERROR" not in output, output


def test_back_to_back_efficiency(bench):
    code, output = run(bench, "back_to_back")
    line = next((l for l in output.splitlines() if "data efficiency" in l), None)
    assert line is not None, output
    efficiency = float(line.split("data efficiency")[1].split(",")[0])
    assert efficiency >= 0.945, line


# ==================================================================== the bench on a bad design
# A refresh limit past 7.8 us and a capture clock 3.75 ns early must fail. The
# early clock also moves the DQ outputs into the hold window of the SDRAM.
@pytest.mark.parametrize("name, parameters, scenario, message", [
    ("late_refresh", ("-GREFRESH_LIMIT=1100",), "back_to_back", "refresh"),
    ("early_capture", ("-GCAPTURE_PHASE=1.5",), "banks_rows", "sdram tDH"),
])
def test_bench_rejects(name, parameters, scenario, message):
    binary = build(name, parameters)
    code, output = run(binary, scenario)
    assert f"tb_sdram: FAIL {scenario}" in output or code != 0, output
    assert f"tb_sdram: PASS {scenario}" not in output, output
    assert any(("ERROR" in line or "%Error" in line) and message in line
               for line in output.splitlines()), output
