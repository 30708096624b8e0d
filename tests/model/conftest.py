# ----------------------------------------------------------------------------
# conftest.py  model test import path and thread limits
# ----------------------------------------------------------------------------
import os
import sys
from pathlib import Path

# Limit BLAS threads before NumPy loads, because the host is shared.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

ROOT = Path(__file__).resolve().parents[2]

# Appended, so a PYTHONPATH given on the command line takes precedence.
sys.path.append(str(ROOT / "model"))

import numpy as np  # noqa: E402
import pytest  # noqa: E402


@pytest.fixture
def generator():
    return np.random.default_rng(7321)
