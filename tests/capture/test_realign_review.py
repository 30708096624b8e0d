# ----------------------------------------------------------------------------
# test_realign_review.py  realignment with a lost test-mode-off write
# ----------------------------------------------------------------------------
import fcntl
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "review" / "capture"
BINARY = BUILD / "obj" / "capture_review"
SOURCES = [
    "sim/ecp5/ECLKSYNCB.sv", "sim/ecp5/CLKDIVF.sv", "sim/ecp5/DELAYF.sv", "sim/ecp5/IDDRX2F.sv",
    "rtl/bfc_pkg.sv", "rtl/capture/bfc_capture_pkg.sv",
    "rtl/common/bfc_sync_bit.sv", "rtl/common/bfc_reset_sync.sv", "rtl/common/bfc_gray_counter_sync.sv",
    "rtl/capture/bfc_capture_io.sv", "rtl/capture/bfc_capture_align.sv",
    "rtl/capture/bfc_capture_port.sv", "rtl/capture/bfc_adc_spi.sv", "rtl/capture/bfc_capture_array.sv",
    "rtl/capture/tb/bfc_capture_adc_model.sv", "rtl/capture/tb/bfc_capture_tb.sv",
    "tests/capture/tb_capture_review.sv",
]
SUMMARY = re.compile(r"^review: lost (\d+), converter 1 valid samples (\d+), pattern samples (\d+)$", re.M)


def build():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    files = [ROOT / name for name in SOURCES]
    with open(BUILD / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if BINARY.exists() and all(f.stat().st_mtime < BINARY.stat().st_mtime for f in files):
            return
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                   "--top-module", "tb_capture_review", "-Mdir", str(BUILD / "obj"), "-o", "capture_review"]
        result = subprocess.run(command + [str(f) for f in files], cwd=ROOT, capture_output=True, text=True)
        assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]


def run(drop_off_write):
    build()
    result = subprocess.run([str(BINARY), "+scenario=nominal", "+seed=1", f"+drop_off_write={drop_off_write}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    match = SUMMARY.search(result.stdout)
    assert match, result.stdout[-3000:] + result.stderr[-3000:]
    lost, valid, pattern = (int(group) for group in match.groups())
    return result.stdout, lost, valid, pattern


def test_converter_data_after_realignment():
    output, lost, valid, pattern = run(0)
    assert lost == 0
    assert valid > 1000, output[-2000:]
    assert pattern == 0
    assert "tb: PASS nominal" in output


# The off-frame (0x00D = 0x00) is dropped once, as a converter without its
# sample clock drops a transfer. Converter 1 then sends 0xB54 on all eight
# lanes after the guard. The run of pattern reads must send it back to the
# clock gate and new test-mode writes, so it joins later with its own data
# and no valid sample is the pattern word.
def test_lost_pattern_off_write_keeps_converter_out():
    output, lost, valid, pattern = run(1)
    assert lost == 1, "the off-frame was not dropped"
    assert pattern == 0, f"{pattern} of {valid} valid samples of converter 1 are the test pattern"
    assert valid > 0, "converter 1 did not join after the second test-mode-off write"
