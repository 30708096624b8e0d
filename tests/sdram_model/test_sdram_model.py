# ----------------------------------------------------------------------------
# test_sdram_model.py  legal and illegal sequences on the SDRAM model
# ----------------------------------------------------------------------------
import fcntl
import hashlib
import os
import pathlib
import re
import shutil
import subprocess

import pytest

from sdram_script import RAS, RCD, RFC, RP, RRD, WR, Script

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "sdram_model"
# BFC_SDRAM_MODEL points the test at another copy of the model, for planted faults.
MODEL = pathlib.Path(os.environ.get("BFC_SDRAM_MODEL", ROOT / "tb" / "bfc_sdram_model.sv"))
BENCH = ROOT / "tests" / "sdram_model" / "tb_sdram_model.sv"
RUN_LIMIT = 120

ERROR = re.compile(r"%Error: .*sdram (\S+): (.*)$")
MODEL_SUMMARY = re.compile(r"tb_sdram_model\.sdram: (\d+) errors, (\d+) reads, (\d+) writes")
BENCH_SUMMARY = re.compile(r"^tb: (\d+) cycles, (\d+) captures, (\d+) mismatches")


# ==================================================================== build and run
def build(parameters):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    name = "_".join(f"{key}{value}" for key, value in sorted(parameters.items())) or "default"
    target = BUILD / "obj" / name
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
               "--top-module", "tb_sdram_model", "-Mdir", str(target)]
    command += [f"-G{key}={value}" for key, value in sorted(parameters.items())]
    command += [str(MODEL), str(BENCH)]
    sources = MODEL.read_text() + BENCH.read_text()
    key = " ".join(command) + "\n" + hashlib.sha256(sources.encode()).hexdigest()
    binary = target / "Vtb_sdram_model"
    stamp = target / "command.txt"
    target.mkdir(parents=True, exist_ok=True)

    # Workers share one build per parameter set.
    with open(target.parent / f"{name}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text() == key:
            return binary
        stamp.unlink(missing_ok=True)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            pytest.fail(f"verilator failed:\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}")
        stamp.write_text(key)
    return binary


class Outcome:
    def __init__(self, output):
        self.output = output
        self.rules = []
        self.errors = self.reads = self.writes = None
        self.captures = self.mismatches = None
        for line in output.splitlines():
            match = ERROR.search(line)
            if match:
                self.rules.append(match.group(1))
            match = MODEL_SUMMARY.search(line)
            if match:
                self.errors, self.reads, self.writes = (int(g) for g in match.groups())
            match = BENCH_SUMMARY.search(line)
            if match:
                self.captures, self.mismatches = int(match.group(2)), int(match.group(3))
        if self.errors is None or self.captures is None:
            pytest.fail(f"run ended without its summaries:\n{output[-4000:]}")
        if self.errors != len(self.rules):
            pytest.fail(f"model counted {self.errors} errors but printed {len(self.rules)}:\n"
                        f"{output[-4000:]}")


def run(script, name, capture_ps=6100, parameters=None, plusargs=()):
    binary = build(parameters or {})
    folder = BUILD / "runs" / os.environ.get("PYTEST_XDIST_WORKER", "main") / name
    folder.mkdir(parents=True, exist_ok=True)
    commands = folder / "commands.txt"
    commands.write_text(script.text())
    try:
        result = subprocess.run([str(binary), f"+commands={commands}", f"+capture_ps={capture_ps}",
                                 "+verilator+error+limit+1000", "+verilator+seed+7",
                                 "+verilator+rand+reset+2", *plusargs],
                                cwd=folder, capture_output=True, text=True, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{name} ran over {RUN_LIMIT} s")
    output = result.stdout + result.stderr
    (folder / "output.txt").write_text(output)
    if result.returncode != 0:
        pytest.fail(f"{name} exited with {result.returncode}:\n{output[-4000:]}")
    return Outcome(output)


# ==================================================================== sequences
def started(**mode):
    script = Script()
    script.power_up()
    script.initialise(**mode)
    return script


def legal_sequence():
    script = started()

    # bursts of eight, sequential
    script.command("active", ba=0, a=5)
    script.nop(RRD - 1)
    script.command("active", ba=1, a=100)
    script.nop(RCD - 1)
    script.write(0, 5, 8, [0x10203040 + 0x01010101 * i for i in range(8)])
    script.nop(7)
    masks = [0x0, 0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x0]
    script.write(1, 100, 0, [0xA0000000 + i for i in range(8)], masks=masks)
    script.nop(7)
    script.read(0, 5, 12)
    script.nop(7)
    script.read(1, 100, 0, masks=masks)
    script.nop(10)

    # READ interrupted by READ, then BURST TERMINATE
    script.read(0, 5, 8, beats=2)
    script.nop(1)
    script.read(1, 100, 0, beats=3)
    script.nop(2)
    script.command("terminate")
    script.nop(4)

    # WRITE interrupted by WRITE
    script.write(0, 5, 16, [0x11111111, 0x22222222])
    script.nop(1)
    script.write(0, 5, 24, [0x33333333 + i for i in range(8)])
    script.nop(7)
    script.read(0, 5, 16, beats=2)
    script.nop(1)
    script.read(0, 5, 24)
    script.nop(11)

    # masked beats up to the PRECHARGE edge
    script.write(1, 100, 8, [0x55555555, 0x66666666, 0x77777777])
    script.nop(2)
    script.command("nop", dqm=0xF)
    script.command("precharge", ba=1, dqm=0xF)
    script.nop(RP - 1)
    script.command("precharge", a=1 << 10)
    script.nop(RP - 1)
    script.refresh()

    # bursts of four, interleaved, CAS latency 2
    script.load_mode(burst=4, interleaved=True, latency=2)
    script.command("active", ba=2, a=7)
    script.nop(RCD - 1)
    script.write(2, 7, 6, [0xC0DE0000 + i for i in range(4)])
    script.nop(3)
    script.read(2, 7, 5)
    script.nop(3)
    script.read(2, 7, 6)
    script.nop(3)
    script.command("precharge", ba=2)
    script.nop(RP + 1)

    # full page with wrap and BURST TERMINATE
    script.load_mode(burst="page")
    script.command("active", ba=3, a=8191)
    script.nop(RCD - 1)
    script.write(3, 8191, 505, [0x0F000000 + i for i in range(20)])
    script.nop(19)
    script.command("terminate")
    script.read(3, 8191, 505, beats=20)
    script.nop(19)
    script.command("terminate")
    script.nop(4)
    script.command("precharge", ba=3)
    script.nop(RP - 1)

    # single-location writes under bursts of eight
    script.load_mode(burst=8, single_write=True)
    script.command("active", ba=0, a=5)
    script.nop(RCD - 1)
    script.write(0, 5, 10, [0xBEEF0010])
    script.nop(1)
    script.read(0, 5, 8)
    script.nop(7)

    # READ to WRITE with a masked beat and a free cycle
    script.read(0, 5, 8, beats=4, masks=[0, 0, 0, 0xF])
    script.nop(3)
    script.command("terminate")
    script.nop(2)
    script.write(0, 5, 13, [0x5A5A5A5A])
    script.nop(WR)
    script.command("precharge", a=1 << 10)
    script.nop(RP - 1)
    script.refresh(8)

    # row held open past seven refresh intervals, then eight refreshes
    script.command("active", ba=3, a=8191)
    script.wait_ns(55_000)
    script.command("precharge", ba=3)
    script.nop(RP - 1)
    script.refresh(8)
    script.nop(10)
    return script


def test_legal_sequence_passes():
    script = legal_sequence()
    outcome = run(script, "legal")
    assert outcome.rules == [], outcome.output[-4000:]
    assert outcome.captures == script.expected_captures()
    assert outcome.captures > 60
    assert outcome.mismatches == 0, outcome.output[-4000:]


# ==================================================================== read data eye
# Read data is valid at the FPGA pins from 4.1 to 8.1 ns after the capturing
# array edge (14.1 to 18.1 ns after the launching edge).
@pytest.mark.parametrize("capture_ps, good", [
    (6100, True), (4200, True), (8000, True), (0, False), (4000, False), (8200, False),
    (2000, False),
])
def test_capture_phase(capture_ps, good):
    script = legal_sequence()
    outcome = run(script, f"capture_{capture_ps}", capture_ps=capture_ps)
    assert outcome.rules == [], outcome.output[-4000:]
    assert outcome.captures == script.expected_captures()
    if good:
        assert outcome.mismatches == 0, outcome.output[-4000:]
    else:
        assert outcome.mismatches == outcome.captures, outcome.output[-4000:]


# ==================================================================== broken rules
def open_row(script, bank=0, row=3):
    script.command("active", ba=bank, a=row)
    script.nop(RCD - 1)


def case_trcd(script):
    script.command("active", ba=0, a=3)
    script.write(0, 3, 0, [1] * 8)


def case_trp(script):
    open_row(script)
    script.nop(RAS)
    script.command("precharge", ba=0)
    script.command("active", ba=0, a=4)


def case_tras_min(script):
    script.command("active", ba=0, a=3)
    script.nop(RAS - 2)
    script.command("precharge", ba=0)


def case_tras_max(script):
    script.refresh(7)
    script.command("active", ba=0, a=3)
    script.wait_ns(100_050)
    script.command("precharge", ba=0)


def case_trc(script):
    script.command("active", ba=0, a=3)
    script.nop(RAS - 1)
    script.command("precharge", ba=0)
    script.nop(RP - 1)
    script.command("active", ba=0, a=4)


def case_trrd(script):
    script.command("active", ba=0, a=3)
    script.command("active", ba=1, a=3)


def case_twr(script):
    open_row(script)
    script.nop(RAS)
    script.write(0, 3, 0, [7] * 8)
    script.nop(7)
    script.command("precharge", ba=0)


def case_twr_unmasked_at_precharge(script):
    open_row(script)
    script.nop(RAS)
    script.write(0, 3, 0, [7] * 8)
    script.nop(6)
    script.command("precharge", ba=0)


def case_trfc(script):
    script.command("refresh")
    script.nop(RFC - 2)
    script.command("active", ba=0, a=3)


def case_tmrd(script):
    script.command("mode", a=0x033)
    script.command("active", ba=0, a=3)


def case_refresh(script):
    script.wait_ns(90_000)


def case_read_idle_bank(script):
    script.command("read", ba=2, a=0)


def case_write_idle_bank(script):
    script.write(2, 0, 0, [1] * 8)


def case_active_to_active_bank(script):
    open_row(script)
    script.nop(RAS)
    script.command("active", ba=0, a=9)


def case_unwritten(script):
    open_row(script)
    script.write(0, 3, 0, [1, 2, 3, 4, 5, 6, 7, 8], masks=[0, 0, 0, 0, 0x2, 0, 0, 0])
    script.nop(7)
    script.command("read", ba=0, a=0)
    script.nop(12)


def case_command_setup(script):
    script.command("active", ba=0, a=3, command_ps=-1000)


def case_command_hold(script):
    script.command("active", ba=0, a=3)
    script.command("nop", command_ps=-9000)


def case_data_setup(script):
    open_row(script)
    script.write(0, 3, 0, [1] * 8)
    script.at(script.now - 1).data_ps = -2000


def case_data_hold(script):
    open_row(script)
    script.write(0, 3, 0, [1] * 8)
    script.at(script.now + 7).data_ps = -8000


def case_mask_setup(script):
    open_row(script)
    script.write(0, 3, 0, [1] * 8)
    script.nop(7)
    begin = script.read(0, 3, 0, masks=[0, 0, 0x1, 0, 0, 0, 0, 0])
    script.at(begin + 3).data_ps = -1000


def case_refresh_with_bank_active(script):
    open_row(script)
    script.nop(RAS)
    script.command("refresh")


def case_contention(script):
    open_row(script)
    script.write(0, 3, 0, [1] * 8)
    script.nop(7)
    script.read(0, 3, 0)
    script.nop(3)
    script.command("write", ba=0, a=0, drive=1, data=9)


def case_cke_low(script):
    script.command("nop", cke=0)


def case_reserved_mode(script):
    script.command("mode", a=0x035)


def case_auto_precharge(script):
    open_row(script)
    script.command("write", ba=0, a=1 << 10, drive=1, data=3)


ILLEGAL = {
    "trcd": (case_trcd, {"tRCD"}),
    "trp": (case_trp, {"tRP"}),
    "tras_min": (case_tras_min, {"tRAS"}),
    "tras_max": (case_tras_max, {"tRAS"}),
    "trrd": (case_trrd, {"tRRD"}),
    "twr": (case_twr, {"tWR"}),
    "twr_unmasked_at_precharge": (case_twr_unmasked_at_precharge, {"tWR"}),
    "trfc": (case_trfc, {"tRFC"}),
    "tmrd": (case_tmrd, {"tMRD"}),
    "refresh": (case_refresh, {"refresh"}),
    "read_idle_bank": (case_read_idle_bank, {"bank"}),
    "write_idle_bank": (case_write_idle_bank, {"bank"}),
    "active_to_active_bank": (case_active_to_active_bank, {"bank"}),
    "unwritten": (case_unwritten, {"unwritten"}),
    "command_setup": (case_command_setup, {"tIS"}),
    "command_hold": (case_command_hold, {"tIH"}),
    "data_setup": (case_data_setup, {"tDS"}),
    "data_hold": (case_data_hold, {"tDH"}),
    "mask_setup": (case_mask_setup, {"tIS"}),
    "refresh_with_bank_active": (case_refresh_with_bank_active, {"bank"}),
    "contention": (case_contention, {"contention"}),
    "cke_low": (case_cke_low, {"CKE"}),
    "reserved_mode": (case_reserved_mode, {"mode"}),
    "auto_precharge": (case_auto_precharge, {"unsupported"}),
}


@pytest.mark.parametrize("name", sorted(ILLEGAL))
def test_broken_rule_fails(name):
    case, rules = ILLEGAL[name]
    script = started()
    case(script)
    script.nop(12)
    outcome = run(script, name)
    assert outcome.errors > 0, outcome.output[-4000:]
    assert set(outcome.rules) == rules, outcome.output[-4000:]


# tRC equals tRAS plus tRP in the assumed part, so at 10 ns cycles it can only
# be broken alone against a longer tRC.
def test_trc_fails_alone():
    script = started()
    case_trc(script)
    script.nop(12)
    outcome = run(script, "trc", parameters={"T_RC_NS": "80.0"})
    assert outcome.errors > 0, outcome.output[-4000:]
    assert set(outcome.rules) == {"tRC"}, outcome.output[-4000:]


# ==================================================================== power-up
def power_up_case(name):
    script = Script()
    if name == "command_in_wait":
        script.power_up(wait_cycles=150)
        script.initialise()
    elif name == "clock_stop_in_wait":
        script.power_up()
        script.at(100).period_ps = 30000
        script.initialise()
    elif name == "no_precharge_all":
        script.power_up()
        script.refresh(2)
        script.load_mode()
    elif name == "one_refresh":
        script.power_up()
        script.initialise(refreshes=1)
    elif name == "no_mode_register":
        script.power_up()
        script.command("precharge", a=1 << 10)
        script.nop(RP - 1)
        script.refresh(2)
    elif name == "command_with_cke_low":
        script.power_up()
        script.at(script.now - 1).cke = 0
        script.command("precharge", a=1 << 10)
        script.nop(RP - 1)
        script.refresh(2)
        script.load_mode()
        return script, {"CKE", "power-up"}
    script.command("active", ba=0, a=3)
    script.nop(12)
    return script, {"clock"} if name == "clock_stop_in_wait" else {"power-up"}


@pytest.mark.parametrize("name", ["command_in_wait", "clock_stop_in_wait", "no_precharge_all",
                                  "one_refresh", "no_mode_register", "command_with_cke_low"])
def test_power_up_rule_fails(name):
    script, rules = power_up_case(name)
    outcome = run(script, f"power_up_{name}")
    assert outcome.errors > 0, outcome.output[-4000:]
    assert set(outcome.rules) == rules, outcome.output[-4000:]


def test_power_up_sequence_passes():
    script = started()
    script.command("active", ba=0, a=3)
    script.nop(12)
    outcome = run(script, "power_up_legal")
    assert outcome.rules == [], outcome.output[-4000:]


# ==================================================================== clock stop and new power-up
# With +sdram_restart a clock that stops is the loss of the board clock, and
# the model then wants a whole power-up again and holds no earlier word.
WORDS = [0x5A000000 + i for i in range(8)]


def restart_case(name):
    script = started()
    script.command("active", ba=0, a=3)
    script.nop(RCD - 1)
    script.write(0, 3, 0, WORDS)
    script.nop(8)
    script.at(script.now - 1).period_ps = 2_000_000
    if name == "command_in_wait":
        script.power_up(wait_cycles=150)
        script.initialise()
    elif name == "no_initialise":
        script.power_up()
    else:
        script.power_up()
        script.initialise()
    script.command("active", ba=0, a=3)
    script.nop(RCD - 1)
    if name == "old_word":
        script.command("read", ba=0, a=0)
    else:
        script.write(0, 3, 0, WORDS[::-1])
        script.nop(8)
        script.read(0, 3, 0)
    script.nop(12)
    return script


def test_restart_after_clock_stop_passes():
    outcome = run(restart_case("legal"), "restart_legal", plusargs=["+sdram_restart"])
    assert outcome.rules == [] and outcome.mismatches == 0, outcome.output[-4000:]
    assert outcome.output.count("new power-up from") == 1, outcome.output[-4000:]


@pytest.mark.parametrize("name, plusargs, rules", [
    ("legal", [], {"clock", "CKE"}),
    ("no_initialise", ["+sdram_restart"], {"power-up"}),
    ("command_in_wait", ["+sdram_restart"], {"power-up"}),
    ("old_word", ["+sdram_restart"], {"unwritten"}),
])
def test_restart_rule_fails(name, plusargs, rules):
    outcome = run(restart_case(name), f"restart_{name}_{len(plusargs)}", plusargs=plusargs)
    assert outcome.errors > 0, outcome.output[-4000:]
    assert set(outcome.rules) == rules, outcome.output[-4000:]
