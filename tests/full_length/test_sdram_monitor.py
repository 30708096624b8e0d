# ----------------------------------------------------------------------------
# test_sdram_monitor.py  burst monitor against the SDRAM model's counts
# ----------------------------------------------------------------------------
import shutil
import subprocess

import pytest

import full_length
from test_sdram_model import legal_sequence

ROOT = full_length.ROOT
BUILD = full_length.BUILD / "monitor"
SOURCES = [ROOT / "tb" / "bfc_sdram_model.sv", ROOT / "tb" / "bfc_sdram_monitor.sv",
           ROOT / "tests" / "sdram_model" / "tb_sdram_model.sv",
           ROOT / "tests" / "full_length" / "tb_sdram_monitor.sv"]


@pytest.fixture(scope="module")
def monitor_run():
    """The SDRAM model's legal sequence (every burst length, interrupted and
    terminated bursts, masked beats, a full page with wrap, single writes)
    with the monitor on the same pins."""
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    if BUILD.exists():
        shutil.rmtree(BUILD)
    BUILD.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", "2",
               "--top-module", "tb_sdram_monitor",
               "-Mdir", str(BUILD / "obj")] + [str(path) for path in SOURCES]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"verilator failed:\n{(result.stdout + result.stderr)[-4000:]}")
    commands = BUILD / "commands.txt"
    commands.write_text(legal_sequence().text())
    result = subprocess.run([str(BUILD / "obj" / "Vtb_sdram_monitor"), f"+commands={commands}",
                             "+sdram_log=sdram.txt", "+verilator+seed+7",
                             "+verilator+rand+reset+2"],
                            cwd=BUILD, capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    (BUILD / "simulator.txt").write_text(output)
    if result.returncode != 0:
        pytest.fail(f"run exited with {result.returncode}:\n{output[-4000:]}")
    return BUILD


def test_monitor_counts_as_the_model(monitor_run):
    bursts, refreshes = full_length.parse_bursts(monitor_run / "sdram.txt")
    totals = full_length.model_totals(monitor_run / "simulator.txt")
    reads = sum(burst.words for burst in bursts if burst.kind == "R")
    writes = sum(burst.words for burst in bursts if burst.kind == "W")
    assert totals is not None and totals[1] > 0
    assert (reads, writes) == totals
    assert refreshes > 0
    beats = {(burst.kind, burst.beats) for burst in bursts}
    assert ("R", 2) in beats and ("R", 20) in beats and ("W", 1) in beats
    assert any(burst.words < burst.beats for burst in bursts if burst.kind == "R")
