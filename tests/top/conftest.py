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
