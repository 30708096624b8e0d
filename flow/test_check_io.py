# ----------------------------------------------------------------------------
# test_check_io.py  interface budget check on a small routed design
# ----------------------------------------------------------------------------
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "check_io.py"

SDF_HEAD = """(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "io_budget")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
"""

# Delays in ps: trigger pin 2.5 to 3.5 ns into its synchronizer, MISO 0.4 ns
# clock to output and 3.0 to 3.6 ns to its pad, PPS into its I/O cell.
INTERCONNECTS = [
    r"(INTERCONNECT trigger_in\$tr_io/O trigger_meta/M (2500:3000:3500) (2500:3000:3500))",
    r"(INTERCONNECT miso_register/Q spi_miso\$tr_io/I (3000:3300:3600) (3000:3300:3600))",
    r"(INTERCONNECT pps_in\$tr_io/O pps_in\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))",
    r"(INTERCONNECT pps_in\$tr_io\$IOL/INFF pps_late/M (1000:1200:1400) (1000:1200:1400))",
]

FLOP = """  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (400:400:400) (400:400:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:200:200))
    )
  )
"""

PPS_CELL = r"""  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE pps_in\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
  )
"""

TABLE = [
    "# interface\tcheck\tpins\tbound\trelative\tsource",
    "PPS\tcell\tpps_in\ttype~^IOLOGIC$ MODE~^IREG_OREG$ INFF~pps_sample CLK~^\\$glbnet\\$clk$\t-\tinput register in the I/O cell",
    "trigger pin\tin\ttrigger_in\t..{trigger}\t-\tone clk cycle",
    "station SPI, MISO\tout\tspi_miso\t..6.00\t-\thalf an SCK period less assumed terms",
]


def sdf_text(interconnects=INTERCONNECTS, pps_in_cell=True):
    cells = "".join(FLOP.format(name=name) for name in ("trigger_meta", "miso_register", "pps_late"))
    body = "".join(f"        {line}\n" for line in interconnects)
    return SDF_HEAD + body + "      )\n    )\n  )\n" + cells + (PPS_CELL if pps_in_cell else "") + ")\n"


def routed(pps_in_cell=True):
    """Nets 2 to 4 are the pads, 10 the array clock, 11 the PPS sample."""
    netnames = {
        "pps_in": {"bits": [2]}, "trigger_in": {"bits": [3]}, "spi_miso": {"bits": [4]},
        "$glbnet$clk": {"bits": [10]}, "pps_sample": {"bits": [11]},
    }

    def pad(site, bit):
        return {"type": "TRELLIS_IO", "attributes": {"NEXTPNR_BEL": site}, "connections": {"B": [bit]}}

    cells = {
        "pps_in$tr_io": pad("X0/Y92/PIOA", 2),
        "trigger_in$tr_io": pad("X0/Y92/PIOB", 3),
        "spi_miso$tr_io": pad("X0/Y50/PIOA", 4),
        "trigger_meta": {"type": "TRELLIS_FF", "connections": {"CLK": [10]}},
        "miso_register": {"type": "TRELLIS_FF", "connections": {"CLK": [10]}},
        "pps_late": {"type": "TRELLIS_FF", "connections": {"CLK": [10], "M": [11]}},
    }
    if pps_in_cell:
        cells["pps_in$tr_io$IOL"] = {
            "type": "IOLOGIC",
            "attributes": {"NEXTPNR_BEL": "X0/Y92/IOLOGICA"},
            "parameters": {"MODE": "IREG_OREG"},
            "connections": {"CLK": [10], "INFF": [11]},
        }
    else:
        # The PPS register moved into the fabric, beside the timing unit.
        cells["pps_register"] = {"type": "TRELLIS_FF", "connections": {"CLK": [10], "Q": [11]}}
    return {"modules": {"top": {"netnames": netnames, "cells": cells}}}


def make_run(path, sdf=None, netlist=None):
    path.mkdir()
    (path / "bfc_top.sdf").write_text(sdf if sdf is not None else sdf_text())
    (path / "routed.json").write_text(json.dumps(netlist if netlist is not None else routed()))
    return path


def table(path, trigger="10.00", extra=()):
    lines = [line.replace("{trigger}", trigger) for line in TABLE] + list(extra)
    path.write_text("\n".join(lines) + "\n")
    return path


def check(run, budget, *extra):
    command = [sys.executable, str(SCRIPT), str(run), str(budget), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_design_passes(tmp_path):
    summary = tmp_path / "io.txt"
    code, output = check(make_run(tmp_path / "run"), table(tmp_path / "b.tsv"), "--summary", str(summary))
    assert code == 0, output
    assert "2.500    3.500" in output, output
    assert "3.400    4.000" in output, output
    assert "every interface budget row is met" in output, output
    assert "trigger pin" in summary.read_text()


def test_bad_limit_fails(tmp_path):
    code, output = check(make_run(tmp_path / "run"), table(tmp_path / "b.tsv", trigger="3.00"))
    assert code != 0, output
    assert "trigger_in: 3.500 ns is above 3.000 ns (trigger_meta/M)" in output, output


def test_register_out_of_io_cell_fails(tmp_path):
    run = make_run(tmp_path / "run", sdf=sdf_text(pps_in_cell=False), netlist=routed(pps_in_cell=False))
    code, output = check(run, table(tmp_path / "b.tsv"))
    assert code != 0, output
    assert "pin pps_in: no I/O logic cell" in output, output


def test_wrong_cell_mode_fails(tmp_path):
    netlist = routed()
    netlist["modules"]["top"]["cells"]["pps_in$tr_io$IOL"]["parameters"]["MODE"] = "IDDRXN"
    code, output = check(make_run(tmp_path / "run", netlist=netlist), table(tmp_path / "b.tsv"))
    assert code != 0, output
    assert "MODE is 'IDDRXN'" in output, output


def test_missing_pin_fails(tmp_path):
    extra = ["PPS\tin\tpps_input\t..0.50\t-\tmisspelt pin"]
    code, output = check(make_run(tmp_path / "run"), table(tmp_path / "b.tsv", extra=extra))
    assert code != 0, output
    assert "pin pps_input is not in the routed netlist" in output, output


def test_missing_sdf_entry_fails(tmp_path):
    run = make_run(tmp_path / "run", sdf=sdf_text(interconnects=INTERCONNECTS[1:]))
    code, output = check(run, table(tmp_path / "b.tsv"))
    assert code != 0, output
    assert "no SDF entry leaves trigger_in$tr_io/O" in output, output


def test_unparsed_sdf_line_fails(tmp_path):
    broken = INTERCONNECTS[:1] + [r"(INTERCONNECT miso_register/Q spi_miso\$tr_io/I (late) (late))"] + INTERCONNECTS[2:]
    code, output = check(make_run(tmp_path / "run", sdf=sdf_text(interconnects=broken)), table(tmp_path / "b.tsv"))
    assert code != 0, output
    assert "unparsed line" in output, output


def test_unknown_sdf_statement_fails(tmp_path):
    extra = INTERCONNECTS + [r"(INCREMENT trigger_in\$tr_io/O trigger_meta/M (100:100:100))"]
    code, output = check(make_run(tmp_path / "run", sdf=sdf_text(interconnects=extra)), table(tmp_path / "b.tsv"))
    assert code != 0, output
    assert "unparsed line: (INCREMENT" in output, output


def test_unparsed_table_line_fails(tmp_path):
    code, output = check(make_run(tmp_path / "run"), table(tmp_path / "b.tsv", extra=["PPS\tin\tpps_in\t0.5"]))
    assert code != 0, output
    assert "expected 6 tab-separated fields" in output, output


def test_missing_run_file_fails(tmp_path):
    run = make_run(tmp_path / "run")
    (run / "routed.json").unlink()
    code, output = check(run, table(tmp_path / "b.tsv"))
    assert code != 0, output
    assert "routed.json does not exist" in output, output


def test_sum_and_difference_of_two_pins(tmp_path):
    extra = ["trigger and MISO\tin\ttrigger_in\t..8.00\t+spi_miso/I\tsum of two routes",
             "MISO against trigger\tout\tspi_miso\t0.00..\ttrigger_in/O\tdifference of two routes"]
    code, output = check(make_run(tmp_path / "run"), table(tmp_path / "b.tsv", extra=extra))
    assert code != 0, output
    assert "5.900    7.500" in output, output
    assert "spi_miso: -0.100 ns is below 0.000 ns" in output, output


def test_project_table_covers_the_pins():
    sys.path.insert(0, str(ROOT / "flow"))
    import check_io
    rows = check_io.load_table(ROOT / "flow" / "io_budget.tsv")
    covered = {pin.partition("/")[0] for row in rows for pin in row["pins"]}
    covered |= {row["relative"] for row in rows if row["relative"] and "/" not in row["relative"]}
    located = set()
    for line in (ROOT / "constraints" / "bfc_top.lpf").read_text().splitlines():
        if line.startswith("LOCATE COMP"):
            located.add(line.split('"')[1])
    # Clock inputs and the slow control outputs have no budget row.
    unbudgeted = {f"adc_dco[{index}]" for index in range(4)} | {f"adc_spi_cs_n[{index}]" for index in range(4)}
    unbudgeted |= {"adc_spi_sclk", "adc_spi_sdio", "phy_a_reset_n", "phy_b_reset_n", "spi_sck",
                   "eth_a_rxc", "eth_b_rxc"}
    assert covered <= located, sorted(covered - located)
    assert located - covered == unbudgeted, sorted(located - covered)
