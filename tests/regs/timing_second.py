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


# Board A starts at count 0 and board B rejoins after an array reset at
# c0 = 25,000,000 with INT_LENGTH 104,167 (about 7 minutes in Verilator).
def test_rejoin_at_device_second():
    from test_regs import design_sources, tool, TESTBENCH
    from test_rejoin import TOP as BOARDS, check_rejoin

    work = BUILD / "rejoin_second"
    work.mkdir(parents=True, exist_ok=True)
    code, text = run([tool("verilator"), "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint",
                      "-Wno-style", "--top-module", BOARDS, "-GCYCLES_PER_SECOND=100000000",
                      "-GCOUNT_PER_SECOND=25000000", "-GREJOIN=1", "-GLENGTH=104167",
                      "-Mdir", work / "obj", *design_sources(), TESTBENCH / f"{BOARDS}.sv"], work)
    assert code == 0, text
    began = time.monotonic()
    code, text = run([work / "obj" / f"V{BOARDS}"], work, timeout=3600)
    print(f"{BOARDS} rejoin: {time.monotonic() - began:.0f} s")
    print(text)
    starts, labels = check_rejoin(text, 25_000_000, 104_167)
    assert labels[1][0] == 25_000_080
