# ----------------------------------------------------------------------------
# timing_second.py  station timing unit at the device second
# ----------------------------------------------------------------------------
import time

from test_regs import BUILD, passed, run, verilator_build

TOP = "tb_bfc_timing_second"
SECONDS = 10


def test_ten_device_seconds():
    binary = verilator_build(TOP, BUILD / "timing_second")
    began = time.monotonic()
    code, text = run([binary], BUILD / "timing_second", timeout=3600)
    elapsed = time.monotonic() - began
    print(f"{TOP}: {elapsed:.0f} s")
    print(text)
    assert code == 0 and passed(TOP, text), text
    assert sum(line.startswith("second ") for line in text.splitlines()) == SECONDS


def test_late_pulse_fails():
    binary = verilator_build(TOP, BUILD / "timing_second")
    code, text = run([binary, "+plant_late_pulse", "+seconds=4"], BUILD / "timing_second", timeout=3600)
    assert f"FAIL {TOP}" in text and "second 3: 2 PPS errors, expected 0" in text, text
