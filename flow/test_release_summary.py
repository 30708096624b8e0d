# ----------------------------------------------------------------------------
# test_release_summary.py  release verdict on made-up seed results
# ----------------------------------------------------------------------------
import hashlib
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "release_summary.py"
TIMING = ("clock target fmax slack\n"
          "$glbnet$clk 100.00 109.83 0.895 met\n"
          "$glbnet$clk_tx 125.00 175.59 2.305 met\n")


def make_release(root, failing=(), broken=None, steps=("coverage", "netlist-smoke", "fourstate", "align-faults")):
    for seed in (1, 2, 3, 4):
        folder = root / "pnr" / f"seed{seed}"
        folder.mkdir(parents=True)
        lines = []
        for check in ("timing", "crossings", "hold", "io"):
            lines.append(f"{check} {'failed' if (seed, check) in failing else 'met'}")
        if broken == seed:
            lines[2] = "hold maybe"
        (folder / "checks.txt").write_text("\n".join(lines) + "\n")
        (folder / "timing.txt").write_text(TIMING)
        (folder / "bfc_top.bit").write_bytes(bytes([seed]) * 64)
        (folder / "place.log").write_text(f"Info: Checksum: 0x0000000{seed}\n\nInfo: Checksum: 0x1000000{seed}\n")
        (folder / "nextpnr.log").write_text(f"Info: Checksum: 0x2000000{seed}\nInfo: Program finished normally.\n")
    (root / "release").mkdir()
    for step in steps:
        (root / "release" / f"{step}.status").write_text("met\n")


def run(root):
    return subprocess.run([sys.executable, str(SCRIPT), "1", "2", "3", "4", "--committed", "3",
                           "--pnr", str(root / "pnr"), "--steps", str(root / "release"),
                           "--summary", str(root / "summary.txt")],
                          capture_output=True, text=True)


def test_passes_when_every_seed_meets(tmp_path):
    make_release(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "release: PASS" in result.stdout
    sha = hashlib.sha256(bytes([3]) * 64).hexdigest()
    assert "   3        met        met        met        met  0x10000003  0x20000003  " + sha in result.stdout


def test_passes_with_one_other_seed_failing(tmp_path):
    make_release(tmp_path, failing={(1, "timing")})
    assert run(tmp_path).returncode == 0


@pytest.mark.parametrize("case", [
    {"failing": {(3, "hold")}},
    {"failing": {(1, "timing"), (2, "io")}},
    {"broken": 4},
    {"steps": ("coverage", "fourstate")},
])
def test_fails(tmp_path, case):
    make_release(tmp_path, **case)
    result = run(tmp_path)
    assert result.returncode == 1, result.stdout
    assert "release: FAIL" in result.stdout


def test_fails_without_bitstream(tmp_path):
    make_release(tmp_path)
    (tmp_path / "pnr" / "seed3" / "bfc_top.bit").unlink()
    assert run(tmp_path).returncode == 1


@pytest.mark.parametrize("log", ["place.log", "nextpnr.log"])
def test_fails_without_checksum(tmp_path, log):
    make_release(tmp_path)
    (tmp_path / "pnr" / "seed1" / log).write_text("Info: Program finished normally.\n")
    result = run(tmp_path)
    assert result.returncode == 1, result.stdout
    assert f"seed1/{log} has no checksum" in result.stdout


STOPPED_LOG = ("Info: Max frequency for clock '$glbnet$clk': 97.10 MHz (FAIL at 100.00 MHz)\n"
               "Info: Max frequency for clock '$glbnet$clk_tx': 160.00 MHz (PASS at 125.00 MHz)\n"
               "Info: Checksum: 0x20000001\n"
               "Info: Max frequency for clock '$glbnet$clk_tx': 181.06 MHz (PASS at 125.00 MHz)\n"
               "ERROR: Max frequency for clock             '$glbnet$clk': 98.36 MHz (FAIL at 100.00 MHz)\n"
               "0 warnings, 1 error\n")


def stop_seed_at_timing(root, seed, log=STOPPED_LOG):
    folder = root / "pnr" / f"seed{seed}"
    for name in ("checks.txt", "timing.txt", "bfc_top.bit"):
        (folder / name).unlink()
    (folder / "nextpnr.log").write_text(log)


def test_seed_stopped_at_timing_is_a_failed_seed(tmp_path):
    make_release(tmp_path)
    stop_seed_at_timing(tmp_path, 1)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert ("   1     failed    not run    not run    not run  0x10000001           -  "
            "nextpnr stopped at its timing failure") in result.stdout
    assert "other seeds meeting every check: 2 of 3" in result.stdout
    clock = next(line for line in result.stdout.splitlines() if line.startswith("$glbnet$clk "))
    assert clock.split()[2:4] == ["98.36", "109.83"]
    tx = next(line for line in result.stdout.splitlines() if line.startswith("$glbnet$clk_tx "))
    assert tx.split()[2] == "181.06"


@pytest.mark.parametrize("log", [
    "Info: Max frequency for clock '$glbnet$clk': 98.36 MHz (FAIL at 100.00 MHz)\nInfo: Program finished normally.\n",
    "ERROR: Unable to route net 'x'\n",
])
def test_missing_checks_without_timing_stop_is_an_error(tmp_path, log):
    make_release(tmp_path)
    stop_seed_at_timing(tmp_path, 1, log)
    result = run(tmp_path)
    assert result.returncode == 1, result.stdout
    assert "checks.txt is missing" in result.stdout


def test_committed_seed_stopped_at_timing_fails(tmp_path):
    make_release(tmp_path)
    stop_seed_at_timing(tmp_path, 3)
    result = run(tmp_path)
    assert result.returncode == 1, result.stdout
    assert "committed seed 3: failed" in result.stdout
