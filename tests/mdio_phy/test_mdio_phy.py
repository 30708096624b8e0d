# ----------------------------------------------------------------------------
# test_mdio_phy.py  legal and illegal management frames on the PHY model
# ----------------------------------------------------------------------------
import fcntl
import hashlib
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "mdio_phy"
MODEL = ROOT / "tb" / "bfc_mdio_phy.sv"
BENCH = ROOT / "tests" / "mdio_phy" / "tb_mdio_phy.sv"
RUN_LIMIT = 60

ERROR = re.compile(r"^\d+ error mdio a: (.*)$", re.MULTILINE)
READ = re.compile(r"^tb: read (\w+) (\w+)$", re.MULTILINE)
SUMMARY = re.compile(r"tb_mdio_phy\.phy: (\d+) errors, (\d+) reads, (\d+) writes")


def build():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    target = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
               "--top-module", "tb_mdio_phy", "-Mdir", str(target), str(MODEL), str(BENCH)]
    key = " ".join(command) + "\n" + hashlib.sha256((MODEL.read_text() + BENCH.read_text())
                                                     .encode()).hexdigest()
    binary = target / "Vtb_mdio_phy"
    stamp = target / "command.txt"
    target.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text() == key:
            return binary
        stamp.unlink(missing_ok=True)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            pytest.fail(f"verilator failed:\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}")
        stamp.write_text(key)
    return binary


def run(**settings):
    binary = build()
    command = [str(binary)] + [f"+{key}={value}" for key, value in settings.items()]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{command} ran past {RUN_LIMIT} s")
    output = result.stdout + result.stderr
    reads = {int(register, 16): int(value, 16) for register, value in READ.findall(output)}
    return result.returncode, output, ERROR.findall(output), reads


# ---------------------------------------------------------------- legal frames
@pytest.mark.parametrize("settings", [
    {},
    {"change": -30, "sample": 341},
    {"change": -370, "sample": 399},
    {"period": 400, "high": 160},
    {"period": 400, "high": 240},
    {"release": 40, "change": -30},
])
def test_legal_frames_pass(settings):
    """A write, its read-back and the identifier at the edges of the
    timing budget: data 30 ns either side of the rising edge, read data
    taken from 340 ns to the next edge, MDC high 160 ns or low 160 ns, and
    the station's release 40 ns after the last register address edge."""
    returncode, output, errors, reads = run(**settings)
    assert errors == [] and returncode == 0, output[-2000:]
    assert reads == {0x10: 0xA55A, 0x02: 0x0BFC}
    summary = SUMMARY.search(output)
    assert summary and summary.groups() == ("0", "2", "1"), output[-2000:]


@pytest.mark.parametrize("sample", [10, 149, 339])
def test_read_data_is_wrong_outside_its_eye(sample):
    """A station that takes read data before 340 ns gets wrong bits."""
    _, output, errors, reads = run(sample=sample)
    assert errors == [], output[-2000:]
    assert sorted(reads) == [0x02, 0x10], output[-2000:]
    assert reads[0x10] != 0xA55A and reads[0x02] != 0x0BFC, reads


# ---------------------------------------------------------------- faults
@pytest.mark.parametrize("settings,message", [
    ({"preamble": 31}, "malformed frame, preamble of 31 ones"),
    ({"start": 0}, "malformed frame, start bits 00"),
    ({"operation": 3}, "malformed frame, operation 11"),
    ({"operation": 0}, "malformed frame, operation 00"),
    ({"turnaround": 0}, "bad turnaround, first bit 0 in a write"),
    ({"turnaround": 3}, "bad turnaround, second bit 1 in a write"),
    ({"turnaround": 0, "release": 410, "reads_only": 1}, "MDIO driven by the station in the first turnaround bit of a read"),
    ({"release": 200, "reads_only": 1}, "MDIO driven by the station in the first turnaround bit of a read (line 0, PHY released)"),
    ({"release": 41, "reads_only": 1}, "MDIO driven by the station in the first turnaround bit of a read (line 0, PHY released)"),
    ({"release": 200, "reads_only": 1, "first": 3}, "MDIO driven by the station in the first turnaround bit of a read (line 1, PHY drives 0)"),
    ({"drive_read": 1}, "MDIO driven by the station during read data"),
    ({"drive_read": 0}, "MDIO driven by the station during read data"),
    ({"period": 399}, "MDC period 399.0 ns, below 400.0 ns"),
    ({"period": 400, "high": 159}, "MDC high for 159.0 ns, below 160.0 ns"),
    ({"period": 400, "high": 241}, "MDC low for 159.0 ns, below 160.0 ns"),
    ({"change": -29}, "MDIO changed 29.0 ns before the rising MDC edge, setup needs 30.0 ns"),
    ({"change": -371}, "MDIO changed 29.0 ns after the rising MDC edge, hold needs 30.0 ns"),
])
def test_fault_fails_the_run(settings, message):
    returncode, output, errors, _ = run(**settings)
    assert errors and errors[0].startswith(message), output[-2000:]
    assert returncode != 0
