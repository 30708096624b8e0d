# ----------------------------------------------------------------------------
# test_check_pinplan.py  the pin plan check fails on each broken plan
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
LPF = ROOT / "constraints" / "bfc_top.lpf"
CHECK = ROOT / "flow" / "pinplan" / "check_pinplan.py"


def run(lpf_text, tmp_path):
    lpf = tmp_path / "plan.lpf"
    lpf.write_text(lpf_text)
    return subprocess.run(
        [sys.executable, str(CHECK), "--lpf", str(lpf), "--top", str(ROOT / "rtl/top/bfc_top.sv")],
        capture_output=True, text=True, cwd=ROOT)


def replace_once(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def test_committed_plan_passes(tmp_path):
    result = run(LPF.read_text(), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


BROKEN = {
    "bit clock off a PCLK pin": [('"adc_dco[0]"             SITE "N6"', '"adc_dco[0]"             SITE "N3"'),
                                 ('"adc_fco[0]"             SITE "N3"', '"adc_fco[0]"             SITE "N6"')],
    "LVDS on a complement pin": [('"adc_data[9]"            SITE "J7"', '"adc_data[9]"            SITE "K7"')],
    "3.3 V standard in a 2.5 V bank": [('PORT "adc_data[0]"            IO_TYPE=LVDS DIFFRESISTOR=100',
                                        'PORT "adc_data[0]"            IO_TYPE=LVCMOS33')],
    "missing I/O standard": [('IOBUF  PORT "sdram_dq[5]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;\n', '')],
    "reference off the PLL input": [('"ref_clk_10m"            SITE "AD1"', '"ref_clk_10m"            SITE "AE2"')],
    "receive clock off a PCLK pin": [('"eth_b_rxc"              SITE "E17"', '"eth_b_rxc"              SITE "A22"')],
    "data pin in the wrong bank": [('"sdram_dq[0]"            SITE "T32"', '"sdram_dq[0]"            SITE "AJ29"')],
    "two ports on one pin": [('"pps_in"                 SITE "AB1"', '"pps_in"                 SITE "AC1"')],
    "missing clock constraint": [('FREQUENCY PORT "adc_dco[2]"          150 MHZ;\n', '')],
    "unparsed statement": [('BLOCK RESETPATHS;', 'BLOCK RESETPATH;')],
    "legal pin off the board pinout": [('"adc_data[24]"           SITE "K28"', '"adc_data[24]"           SITE "C29"')],
}


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_plan_fails(name, tmp_path):
    text = LPF.read_text()
    for old, new in BROKEN[name]:
        text = replace_once(text, old, new)
    result = run(text, tmp_path)
    assert result.returncode == 1, f"{name}: check passed\n{result.stdout}"
    assert "FAIL" in result.stdout
