# ----------------------------------------------------------------------------
# test_check_timing.py  check_timing.py on made-up reports, good and bad
# ----------------------------------------------------------------------------
import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "check_timing.py"
CLOCKS = pathlib.Path(__file__).resolve().parent / "report_clocks.txt"


def required():
    table = {}
    for line in CLOCKS.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, mhz = line.split()
            table[name] = float(mhz)
    return table


def run(tmp_path, fmax, log="Info: Program finished normally.\n"):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"fmax": fmax}))
    log_file = tmp_path / "nextpnr.log"
    log_file.write_text(log)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), str(log_file),
                           "--clock-file", str(CLOCKS)], capture_output=True, text=True)


def good_fmax():
    return {name: {"achieved": mhz * 1.1, "constraint": mhz} for name, mhz in required().items()}


def test_every_clock_met_passes(tmp_path):
    result = run(tmp_path, good_fmax())
    assert result.returncode == 0, result.stdout


def test_lost_constraints_fail(tmp_path):
    # A route from a written placement loses the global nets' constraints and
    # is timed at nextpnr's default of 12 MHz, where every clock is met.
    fmax = {name: {"achieved": 66.0, "constraint": 12.0} for name in required()}
    result = run(tmp_path, fmax)
    assert result.returncode != 0
    assert "below their required frequency" in result.stdout


def test_missed_clock_fails(tmp_path):
    fmax = good_fmax()
    fmax["$glbnet$clk"]["achieved"] = 91.1
    result = run(tmp_path, fmax)
    assert result.returncode != 0
    assert "misses its constraint" in result.stdout


def test_absent_clock_fails(tmp_path):
    fmax = good_fmax()
    del fmax["$glbnet$clk_tx"]
    result = run(tmp_path, fmax)
    assert result.returncode != 0
    assert "absent" in result.stdout


def test_nextpnr_error_fails(tmp_path):
    result = run(tmp_path, good_fmax(), log="ERROR: Max frequency for clock failed\n")
    assert result.returncode != 0
