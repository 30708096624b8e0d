# ----------------------------------------------------------------------------
# conftest.py  full-length checker test paths
# ----------------------------------------------------------------------------
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE), str(HERE.parents[1] / "tests" / "top"), str(HERE.parents[1] / "model"),
               str(HERE.parents[1] / "tests" / "sdram_model")]
