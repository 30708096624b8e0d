# ----------------------------------------------------------------------------
# test_mutate.py  operators, anchors and table rules of flow/mutate.py
# ----------------------------------------------------------------------------
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import mutate  # noqa: E402


def candidates(tmp_path, name, text, line):
    path = tmp_path / name
    path.write_text(text)
    context = mutate.file_context(tmp_path, name)
    return mutate.line_candidates(context, line)


# ---------------------------------------------------------------- SystemVerilog
def test_nonblocking_assignment_is_not_relational(tmp_path):
    found = candidates(tmp_path, "a.sv", "  always_ff @(posedge clk) q <= a <= b;\n", 0)
    assert found["relational_flip"] == ["always_ff @(posedge clk) q <= a < b;"]


def test_shifts_and_arrows_are_left_alone(tmp_path):
    found = candidates(tmp_path, "a.sv", "assign y = (a << 2) >>> c;\n", 0)
    assert "relational_flip" not in found
    assert found["constant_off_by_one"] == ["assign y = (a << 3) >>> c;"]


def test_declarations_and_comments_are_skipped(tmp_path):
    text = ("  input  logic [7:0] a,\n"
            "  logic [3:0] b;\n"
            "  // q <= a + 1;\n"
            "  parameter int DEPTH = 32\n")
    for line in range(4):
        assert candidates(tmp_path, "a.sv", text, line) == {}


def test_initializer_is_mutated_after_the_equals_only(tmp_path):
    found = candidates(tmp_path, "a.sv", "localparam int W [3:0] = A + 1;\n", 0)
    assert found["arithmetic_swap"] == ["localparam int W [3:0] = A - 1;"]
    assert found["constant_off_by_one"] == ["localparam int W [3:0] = A + 2;"]


def test_cast_width_and_part_select_bounds_are_not_constants(tmp_path):
    found = candidates(tmp_path, "a.sv", "assign y = 4'(p) + x[2:0] + 2'b01;\n", 0)
    assert found["constant_off_by_one"] == ["assign y = 4'(p) + x[2:0] + 2'b10;"]


def test_bit_select_stays_inside_its_declaration(tmp_path):
    text = "logic [3:0] stage;\nassign y = stage[3] & stage[0];\n"
    found = candidates(tmp_path, "a.sv", text, 1)
    assert found["bit_select_shift"] == ["assign y = stage[2] & stage[0];",
                                         "assign y = stage[3] & stage[1];"]


def test_reset_literal_and_negation(tmp_path):
    assert candidates(tmp_path, "a.sv", "if (!rst_n) q <= 1'b0;\n", 0) == {
        "negation_removed": ["if (rst_n) q <= 1'b0;"],
        "negation_added": ["if (!(!rst_n)) q <= 1'b0;"],
        "literal_inverted": ["if (!rst_n) q <= 1'b1;"],
    }


# ---------------------------------------------------------------- constraints and flow
def test_frequency_is_halved(tmp_path):
    found = candidates(tmp_path, "c.lpf", 'FREQUENCY NET "clk" 125 MHZ;\n', 0)
    assert found == {"frequency_lowered": ['FREQUENCY NET "clk" 62.5 MHZ;']}


def test_moved_pin_stays_in_its_bank_and_off_used_sites(tmp_path):
    text = ('LOCATE COMP "a" SITE "AD1";\nLOCATE COMP "b" SITE "AB1";\n'
            'IOBUF PORT "a" IO_TYPE=LVCMOS33;\n')
    found = candidates(tmp_path, "c.lpf", text, 0)
    pins = mutate.device_pins()
    sites = [line.split('"')[3] for line in found["locate_moved"]]
    assert sites and all(pins[site]["bank"] == pins["AD1"]["bank"] for site in sites)
    assert "AB1" not in sites and "AD1" not in sites


def test_flow_option_value_and_removal(tmp_path):
    text = "nextpnr-ecp5 --85k --speed 8 \\\n    --lpf x.lpf --quiet\n"
    first = candidates(tmp_path, "p.sh", text, 0)
    assert "nextpnr-ecp5 --85k --speed 6 \\" in first["option_changed"]
    assert "nextpnr-ecp5 --timing-allow-fail --85k --speed 8 \\" in first["option_added"]
    assert "command_removed" not in first
    second = candidates(tmp_path, "p.sh", text, 1)
    assert second["option_removed"] == ["--quiet", "--lpf x.lpf"]


# ---------------------------------------------------------------- checks and screens
UNITS = {"ddc": "bfc_ddc_array", "engine": "bfc_engine_array", "net": "bfc_net",
         "capture": "bfc_capture_array", "regs": "bfc_regs", "sdram": "bfc_sdram",
         "transient": "bfc_transient"}


@pytest.mark.parametrize("unit", UNITS)
def test_every_unit_file_has_a_check_and_a_screen(unit):
    files = sorted((ROOT / "rtl" / unit).glob("*.sv"))
    assert files
    for path in files:
        check, screens = mutate.check_for(str(path.relative_to(ROOT)))
        assert check and screens, path


def run_screens(root, screens):
    return [subprocess.run(["bash", "-c", command], cwd=root, capture_output=True).returncode
            for command in screens]


@pytest.mark.parametrize("unit", UNITS)
def test_screens_pass_and_reject_a_unit_that_does_not_build(tmp_path, unit):
    for folder in ("rtl", "sim", "flow/ooc"):
        shutil.copytree(ROOT / folder, tmp_path / folder)
    top = tmp_path / "rtl" / unit / f"{UNITS[unit]}.sv"
    _, screens = mutate.check_for(str(top.relative_to(tmp_path)))
    assert screens
    assert run_screens(tmp_path, screens) == [0] * len(screens)

    # A module left without its endmodule must stop every screen.
    text = top.read_text()
    top.write_text(text[:text.rindex("endmodule")])
    assert 0 not in run_screens(tmp_path, screens)


# ---------------------------------------------------------------- anchors
def row(anchor, replacement, occurrence=0):
    return {"id": "M001", "file": "a.sv", "anchor": anchor, "occurrence": occurrence,
            "operator": "relational_flip", "replacement": replacement}


def test_anchor_follows_a_moved_line(tmp_path):
    (tmp_path / "a.sv").write_text("module a;\n\n\n  assign y = a == b;\nendmodule\n")
    assert mutate.apply_row(tmp_path, row("assign y = a == b;", "assign y = a != b;")) == 4
    assert (tmp_path / "a.sv").read_text().splitlines()[3] == "  assign y = a != b;"


def test_occurrence_picks_the_second_copy(tmp_path):
    (tmp_path / "a.sv").write_text("x <= 1'b0;\nx <= 1'b0;\n")
    mutate.apply_row(tmp_path, row("x <= 1'b0;", "x <= 1'b1;", occurrence=1))
    assert (tmp_path / "a.sv").read_text() == "x <= 1'b0;\nx <= 1'b1;\n"


def test_missing_anchor_is_an_error(tmp_path):
    (tmp_path / "a.sv").write_text("assign y = a != b;\n")
    with pytest.raises(mutate.TableError, match="anchor not found"):
        mutate.apply_row(tmp_path, row("assign y = a == b;", "assign y = a != b;"))


# ---------------------------------------------------------------- results
ASSERTION = {"functions": ["test_scenario"], "message": "tb_sdram: FAIL power_up"}
BUILD_STEP = {"functions": ["test_icarus", "icarus", "icarus_build"], "message": "assert 1 == 0"}
BUILD_OUTPUT = {"functions": ["test_capture_testbench"],
                "message": "capture tb: build failed, see build/capture/tb/build.log"}
ELABORATION = {"functions": ["test_icarus_four_state"],
               "message": "rtl/net/bfc_net.sv:40: error: Unknown module type\n1 error(s) during elaboration."}


@pytest.mark.parametrize("command, code, output, failures, result", [
    ("python3 -m pytest -q t", 1, "2 failed, 3 passed in 1.0s", [ASSERTION, BUILD_STEP], "caught"),
    ("python3 -m pytest -q t", 1, "1 failed, 3 passed in 1.0s", [BUILD_STEP], "build failure"),
    ("python3 -m pytest -q t", 1, "1 failed, 3 passed in 1.0s", [BUILD_OUTPUT], "build failure"),
    ("python3 -m pytest -q t", 1, "1 failed in 1.0s", [ELABORATION], "build failure"),
    ("python3 -m pytest -q t", 1, "1 failed in 1.0s", [], "crash"),
    ("python3 -m pytest -q t", 1, "1 error in 1.0s", [BUILD_STEP], "crash"),
    ("python3 -m pytest -q t", 2, "Interrupted", [], "crash"),
    ("python3 -m pytest -q t", 0, "5 passed in 1.0s", [], "survived"),
    ("python3 check.py", 1, "check: FAIL: x", [], "caught"),
    ("python3 check.py", 1, "Traceback (most recent call last):", [], "crash"),
    ("python3 check.py", None, "", [], "timeout"),
    ("python3 check.py", 127, "command not found", [], "crash"),
])
def test_judge(command, code, output, failures, result):
    assert mutate.judge(command, code, output, failures) == result


PROBE = """
from pathlib import Path


def build():
    assert ANCHOR in Path("flow/pnr.sh").read_text(), "fault planted"


def test_probe():
    if STAGE == "build":
        build()
    assert ANCHOR in Path("flow/pnr.sh").read_text(), "fault planted"
"""


@pytest.mark.parametrize("stage, result, code", [("build", "build failure", 1), ("check", "caught", 0)])
def test_run_tells_a_build_failure_from_a_caught_fault(tmp_path, stage, result, code):
    # A probe check fails inside a function named build, or at a plain
    # assertion, when the planted line is present in its copy.
    planted = next(r for r in mutate.read_table(mutate.TABLE) if r["file"] == "flow/pnr.sh")
    probe = tmp_path / "test_probe.py"
    probe.write_text(f"ANCHOR = {planted['anchor']!r}\nSTAGE = {stage!r}\n" + PROBE)
    check = f"python3 -m pytest -q -p no:cacheprovider {probe}"
    table = tmp_path / "mutants.tsv"
    mutate.append_rows([dict(planted, id="M001", check=check)], "probe", table)
    run = subprocess.run([sys.executable, str(ROOT / "flow" / "mutate.py"), "--table", str(table),
                          "--work", str(tmp_path / "work"), "run"],
                         capture_output=True, text=True, cwd=ROOT)
    assert run.returncode == code, run.stdout + run.stderr
    assert re.search(rf"^M001\s+{result}\s", run.stdout, re.MULTILINE), run.stdout


# ---------------------------------------------------------------- table
def check_table(table):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "mutate.py"), "--table", str(table),
                           "check-table"], capture_output=True, text=True, cwd=ROOT)


def test_committed_table_passes():
    result = check_table(mutate.TABLE)
    assert result.returncode == 0, result.stdout


def test_table_rules_fail(tmp_path):
    rows = mutate.read_table(mutate.TABLE)
    table = tmp_path / "mutants.tsv"

    broken = [dict(rows[0], anchor=rows[0]["anchor"] + " // gone")] + rows[1:]
    mutate.append_rows(broken, "anchor missing", table)
    assert "anchor not found" in check_table(table).stdout

    table.unlink()
    broken = [dict(rows[0], replacement=rows[0]["replacement"] + " ")] + rows[1:]
    mutate.append_rows(broken, "replacement edited", table)
    assert "is not a" in check_table(table).stdout

    table.unlink()
    lpf = [r for r in rows if r["file"].endswith(".lpf") or r["file"].startswith("flow/")]
    mutate.append_rows([r for r in rows if r not in lpf], "no constraint rows", table)
    result = check_table(table)
    assert result.returncode == 1 and "constraints or flow" in result.stdout
