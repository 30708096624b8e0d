# ----------------------------------------------------------------------------
# test_sdram_power_up.py  SDRAM pins from reset to the mode register
# ----------------------------------------------------------------------------
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "sdram" / "power_up"
PRIMITIVES = ("ODDRX1F", "OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "BB")
SOURCES = ([ROOT / "sim" / "ecp5" / f"{name}.sv" for name in PRIMITIVES]
           + sorted((ROOT / "rtl" / "sdram").glob("*.sv"))
           + [ROOT / "tests" / "sdram" / "tb_sdram_power_up.sv"])


def build():
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / "tb_sdram_power_up.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-s", "tb_sdram_power_up", "-o", str(image)]
                            + [str(path) for path in SOURCES], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return image


def test_power_up_pins():
    """CKE low and the device deselected in the power-on reset, then CKE
    high with NOP for exactly INIT_CYCLES + 1 edges, PRECHARGE ALL, eight AUTO
    REFRESH and LOAD MODE REGISTER 0x037 at the spacing that the
    specification gives in section 10.3."""
    image = build()
    result = subprocess.run(["vvp", "-n", str(image)], cwd=BUILD, capture_output=True, text=True,
                            timeout=120)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "tb_sdram: PASS power_up_pins" in output.splitlines(), output[-3000:]
    assert "ERROR" not in output, output[-3000:]
