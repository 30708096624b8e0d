# ----------------------------------------------------------------------------
# conftest.py  top-level testbench fixtures
# ----------------------------------------------------------------------------
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "model"))

import tb_harness  # noqa: E402


@pytest.fixture(scope="session")
def loopback_binary():
    return tb_harness.build("loopback", "verilator")


@pytest.fixture(scope="session")
def loopback_image():
    return tb_harness.build("loopback", "icarus")


# ---------------------------------------------------------------- run order
# The longest runs are started first, so that a parallel session does not end
# on one long run while the other workers stand idle. Durations are those of
# the runs alone on 15 cores (runs/ci_time.md, section 5).
LONG_RUNS = (
    "test_two_boards_rejoin_on_grid",
    "test_phase_sweep_after_array_resets",
    "test_phase_sweep_keeps_pin_to_beam_delay",
    "test_power_on_reset_during_sdram_bursts",
    "test_converter_dropout_and_recovery",
    "test_beams_dumps_and_readout_at_240_frames",
    "test_saturation_counts_of_nine_beams",
    "test_basic_traffic_from_seed_2",
)
LONG_FILES = (
    "test_top_transient.py",
    "test_top_scenarios.py",
    "test_top_sdram_resets.py",
    "test_top_link_and_reads.py",
    "test_top_start.py",
    "test_top_align_faults.py",
)


def run_order(item):
    name = item.originalname or item.name
    if name in LONG_RUNS:
        return (0, LONG_RUNS.index(name))
    file = Path(str(item.fspath)).name
    if file in LONG_FILES:
        return (1, LONG_FILES.index(file))
    return (2, 0)


def pytest_collection_modifyitems(items):
    items.sort(key=run_order)
