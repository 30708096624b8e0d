# ----------------------------------------------------------------------------
# test_check_pack.py  device fit check on made-up packing logs
# ----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "check_pack.py"

TABLE = """Info: Device utilisation:
Info: \t          TRELLIS_IO:     140/    365    38%
Info: \t                DCCA:      11/     56    19%
Info: \t              DP16KD:     109/    208    52%
Info: \t          MULT18X18D:     104/    156    66%
Info: \t             EHXPLLL:       1/      4    25%
Info: \t          TRELLIS_FF:   57760/  83640    69%
Info: \t        TRELLIS_COMB:   62065/  83640    74%

"""
END = "Info: Program finished normally.\n"


def run(tmp_path, text):
    log = tmp_path / "pack.log"
    log.write_text(text)
    summary = tmp_path / "utilisation.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(log), "--summary", str(summary)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_design_that_fits_passes(tmp_path):
    code, output = run(tmp_path, "Info: Packing IOs..\n" + TABLE + END)
    assert code == 0, output
    assert "check_pack: PASS" in output, output
    assert (tmp_path / "utilisation.txt").read_text() == output


def test_overfull_cell_type_fails(tmp_path):
    code, output = run(tmp_path, TABLE.replace("104/    156", "160/    156") + END)
    assert code == 1, output
    assert "MULT18X18D: 160 used, 156 on the device" in output, output


def test_missing_table_fails(tmp_path):
    code, output = run(tmp_path, "Info: Packing IOs..\n" + END)
    assert code == 1, output
    assert "no device utilisation table" in output, output


def test_unparsed_row_fails(tmp_path):
    code, output = run(tmp_path, TABLE.replace("DCCA:      11/     56    19%", "DCCA: eleven of 56") + END)
    assert code == 1, output
    assert "cannot parse utilisation line" in output, output


def test_missing_cell_type_fails(tmp_path):
    text = "".join(line for line in TABLE.splitlines(True) if "EHXPLLL" not in line)
    code, output = run(tmp_path, text + END)
    assert code == 1, output
    assert "no EHXPLLL row" in output, output


def test_pin_error_fails(tmp_path):
    text = ("ERROR: IO pin 'ref_clk_10m$tr_io' constrained to pin 'ZZ99', which does not exist "
            "for package 'CABGA756'.\nERROR: Packing design failed.\n")
    code, output = run(tmp_path, text)
    assert code == 1, output
    assert "constrained to pin 'ZZ99'" in output, output
    assert "nextpnr did not finish normally" in output, output


def test_unfinished_run_fails(tmp_path):
    code, output = run(tmp_path, TABLE)
    assert code == 1, output
    assert "nextpnr did not finish normally" in output, output


def test_missing_log_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.log")],
                            capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cannot read" in result.stderr, result.stderr
