# ----------------------------------------------------------------------------
# test_regs.py  register block lint, simulation and planted faults
# ----------------------------------------------------------------------------
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "regs2" / "tests"
TESTBENCH = ROOT / "rtl" / "regs" / "tb"
HERE = ROOT / "tests" / "regs"
LINT_CONFIG = ROOT / "tests" / "regs" / "lint.vlt"


COMMON = ("bfc_sync_bit.sv", "bfc_reset_sync.sv", "bfc_gray_counter_sync.sv")

# The timing testbench runs in Verilator with the core's other corner: the
# read in slot cycle 0, a longer pin latency, a longer second and more
# restarts than the Icarus run.
VERILATOR_PARAMETERS = {
    "tb_bfc_timing": ("-GREAD_PHASE=0", "-GPIN_LATENCY_SLOTS=4", "-GCYCLES_PER_SECOND=4000",
                      "-GCOUNT_PER_SECOND=1000", "-GRESTARTS=200"),
}


def bench_file(top):
    local = HERE / f"{top}.sv"
    return local if local.exists() else TESTBENCH / f"{top}.sv"


def design_sources(rtl=ROOT / "rtl"):
    return [rtl / "bfc_pkg.sv",
            *(rtl / "common" / name for name in COMMON),
            *sorted((rtl / "regs").glob("*.sv"))]


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed")
    return path


def run(command, cwd, timeout=1200):
    result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True,
                            text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


# ---------------------------------------------------------------- simulators
def icarus_build(top, work, rtl=ROOT / "rtl"):
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{top}.vvp"
    code, text = run([tool("iverilog"), "-g2012", "-o", image, "-s", top,
                      *design_sources(rtl), bench_file(top)], work)
    assert code == 0, text
    return image


def icarus(top, work, rtl=ROOT / "rtl", plusargs=()):
    image = icarus_build(top, work, rtl)
    code, text = run([tool("vvp"), "-n", image, *plusargs], work)
    return text


def verilator_build(top, work, rtl=ROOT / "rtl"):
    work.mkdir(parents=True, exist_ok=True)
    code, text = run([tool("verilator"), "--binary", "--timing", "-j", "3",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
                      *VERILATOR_PARAMETERS.get(top, ()),
                      "-Mdir", work / "obj", *design_sources(rtl), bench_file(top)], work)
    assert code == 0, text
    return work / "obj" / f"V{top}"


def verilator(top, work, rtl=ROOT / "rtl", plusargs=()):
    binary = verilator_build(top, work, rtl)
    code, text = run([binary, *plusargs], work)
    return text


def passed(top, text):
    return f"PASS {top}" in text and "FAIL" not in text


# ---------------------------------------------------------------- static checks
def test_lint():
    for top in ("bfc_regs", "bfc_clock_detect"):
        code, text = run([tool("verilator"), "--lint-only", "-Wall", "-Wno-DECLFILENAME",
                          LINT_CONFIG, *design_sources(), "--top-module", top], ROOT)
        assert code == 0, text


def test_yosys_elaborates():
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = " ".join(str(path) for path in design_sources())
    code, text = run([tool("yosys"), "-q", "-p",
                      f"read_slang {sources} --top bfc_regs; hierarchy -check -top bfc_regs; proc; check -assert"],
                     BUILD)
    assert code == 0, text


def test_replicated_outputs_keep_their_flops():
    # Each reset and strobe copy must leave its own flop after synth_ecp5,
    # which merges identical flops unless the keep attribute holds them.
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / "bfc_regs_synth.json"
    sources = " ".join(str(path) for path in design_sources())
    code, text = run([tool("yosys"), "-q", "-p",
                      f"read_slang {sources} --top bfc_regs; synth_ecp5 -top bfc_regs -json {netlist}"],
                     BUILD)
    assert code == 0, text
    code, text = run([tool("python3"), ROOT / "flow" / "ooc" / "regs_copies.py", netlist], BUILD)
    assert code == 0 and "replicated outputs: PASS" in text, text


# ---------------------------------------------------------------- testbenches
# tb_bfc_regs takes about 90 s in Icarus against 40 s in Verilator, so
# Icarus only compiles it to keep the suite within five minutes.
@pytest.mark.parametrize("top", ["tb_bfc_timing", "tb_bfc_timing_boards", "tb_bfc_register_file",
                                 "tb_transient_registers"])
def test_icarus(top):
    text = icarus(top, BUILD / "icarus")
    assert passed(top, text), text[-3000:]


def test_icarus_compiles_register_block():
    icarus_build("tb_bfc_regs", BUILD / "icarus")


@pytest.mark.parametrize("top", ["tb_bfc_timing", "tb_bfc_timing_boards", "tb_bfc_register_file", "tb_bfc_regs",
                                 "tb_transient_registers"])
def test_verilator(top):
    text = verilator(top, BUILD / "verilator" / top)
    assert passed(top, text), text[-3000:]


def test_spi_rate_limit():
    # A read that follows a weight write left unanswered for the whole wait
    # still returns in time at 45 MHz SCK. At 50 MHz it cannot, and the
    # testbench must see the stale word.
    binary = verilator_build("tb_bfc_regs", BUILD / "verilator" / "tb_bfc_regs")
    code, text = run([binary, "+sck_half_ps=11000"], BUILD)
    assert passed("tb_bfc_regs", text), text[-3000:]
    code, text = run([binary, "+sck_half_ps=10000"], BUILD)
    assert "STATION_ID right after a timed-out write" in text and "FAIL tb_bfc_regs" in text, text[-3000:]


def test_reference_route_at_clock_edge():
    # A reference route that puts the transition 1 ns from the clk edges of
    # both boards is outside the place-and-route condition, and the two
    # boards must then be seen to label the same count a cycle apart.
    text = icarus("tb_bfc_timing_boards", BUILD / "icarus", plusargs=("+route_ps=10000", "+stop_on_error"))
    assert "grid" in text and "FAIL tb_bfc_timing_boards" in text, text[-3000:]


# ---------------------------------------------------------------- planted faults
# Each fault is applied to a copy of the RTL, and the named testbench must
# report a failure. The testbench stops at its first error.
FAULTS = [
    ("armed_count_ignored", "regs/bfc_timing.sv",
     "restart_count  <= armed_pending ? time_load : pps_next;",
     "restart_count  <= pps_next;", "tb_bfc_timing", icarus),
    ("divider_pass_short", "regs/bfc_timing.sv",
     "if (divider_step == 7'(REMAINDER_WIDTH - 1)) divider_state <= DIVIDER_LABEL;",
     "if (divider_step == 7'(REMAINDER_WIDTH - 2)) divider_state <= DIVIDER_LABEL;", "tb_bfc_timing", icarus),
    ("start_label_wraps", "regs/bfc_timing.sv",
     "if (frame_remainder < SLOT_WIDTH'(PIN_LATENCY_SLOTS)) begin",
     "if (1'b0) begin", "tb_bfc_timing", icarus),
    ("ring_start_moves_in_reset", "regs/bfc_timing.sv",
     "ring_epoch0       <= ring_epoch;",
     "ring_epoch0       <= ring_epoch;\n    end else if (!array_rst_n) begin\n      ring_epoch0       <= ring_epoch;",
     "tb_bfc_timing", icarus),
    ("pps_used_every_cycle", "regs/bfc_timing.sv",
     "assign pps_use = ref_acquired && ref_phase == 4'(PPS_PHASE);",
     "assign pps_use = ref_acquired;", "tb_bfc_timing", icarus),
    ("pps_used_every_cycle_boards", "regs/bfc_timing.sv",
     "assign pps_use = ref_acquired && ref_phase == 4'(PPS_PHASE);",
     "assign pps_use = ref_acquired;", "tb_bfc_timing_boards", icarus),
    ("reference_error_moves_phase", "regs/bfc_timing.sv",
     "ref_phase <= ref_phase == 4'(REF_CYCLES - 1) ? '0 : ref_phase + 4'd1;",
     "ref_phase <= ref_rise ? 4'd1 : ref_phase == 4'(REF_CYCLES - 1) ? '0 : ref_phase + 4'd1;",
     "tb_bfc_timing", icarus),
    ("start_waits_for_edge", "regs/bfc_timing.sv",
     "assign start          = before_expected && (restart_pending || armed_latched);",
     "assign start          = before_expected && (restart_pending || armed_latched) && pps_sample;",
     "tb_bfc_timing", icarus),
    ("missing_edge_not_counted", "regs/bfc_timing.sv",
     "assign pps_error_pulse[0] = locked_late && (pps_edge != expected_late);",
     "assign pps_error_pulse[0] = locked_late && pps_edge && !expected_late;", "tb_bfc_timing", icarus),
    ("arm_in_latch_cycle_lost", "regs/bfc_timing.sv",
     "armed_pending  <= pps_arm;",
     "armed_pending  <= 1'b0;", "tb_bfc_timing", icarus),
    ("length_taken_at_start", "regs/bfc_timing.sv",
     "active_int_length <= restart_length;",
     "active_int_length <= int_length;", "tb_bfc_timing", icarus),
    ("pps_register_uncompensated", "regs/bfc_timing.sv",
     "second_phase     <= SECOND_WIDTH'(2);",
     "second_phase     <= SECOND_WIDTH'(1);", "tb_bfc_timing", icarus),
    ("pps_count_late_at_acquisition", "regs/bfc_timing.sv",
     "assign pps_count = acquisition ? pps_next_previous : pps_count_state;",
     "assign pps_count = pps_count_state;", "tb_bfc_timing", icarus),
    ("start_pending_only_at_restarts", "regs/bfc_timing.sv",
     "start_pending        <= 2'(READ_PHASE) != 2'd0;",
     "start_pending        <= 2'(READ_PHASE) != 2'd0 && running;", "tb_bfc_timing", icarus),
    ("strobe_copy_a_cycle_late", "regs/bfc_timing.sv",
     "slot_strobe_copy[i] <= strobe_ahead;",
     "slot_strobe_copy[i] <= slot_strobe;", "tb_bfc_timing", icarus),
    ("swap_refused_in_array_reset", "regs/bfc_register_file.sv",
     "swap_request <= 1'b1;",
     "swap_request <= !array_reset;", "tb_bfc_register_file", icarus),
    ("weight_held_in_array_reset", "regs/bfc_register_file.sv",
     "weight_valid   <= 1'b1;",
     "weight_valid   <= !array_reset;", "tb_bfc_register_file", icarus),
    ("acquire_without_array_reset", "regs/bfc_register_file.sv",
     "pps_acquire   <= write_data[17] && write_data[0];",
     "pps_acquire   <= write_data[17];", "tb_bfc_register_file", icarus),
    ("high_word_latched_late", "regs/bfc_register_file.sv",
     "latch_sample_hi <= read_access && address == ADDRESS_SAMPLE_COUNT_LO;",
     "latch_sample_hi <= read_access && address == ADDRESS_SAMPLE_COUNT_HI;",
     "tb_bfc_register_file", icarus),
    ("transient_window_uncut", "regs/bfc_register_file.sv",
     "window_before_cut    <= window_before;",
     "window_before_cut    <= write_data[12:0];", "tb_transient_registers", icarus),
    ("transient_clear_shifted", "regs/bfc_register_file.sv",
     "clear_transient[1]   <= write_to(ADDRESS_TRANSIENT_OMITTED);",
     "clear_transient[1]   <= write_to(ADDRESS_TRIGGERS_IGNORED);", "tb_transient_registers", icarus),
    ("transient_abort_from_trigger_bit", "regs/bfc_register_file.sv",
     "transient_abort   <= hit_ring_control && write_data[1];",
     "transient_abort   <= hit_ring_control && write_data[0];", "tb_transient_registers", icarus),
    ("transient_buffered_bit_lost", "regs/bfc_register_file.sv",
     "transient_status_in  <= {transient_buffered, transient_drop_flag,",
     "transient_status_in  <= {1'b0, transient_drop_flag,", "tb_transient_registers", icarus),
    ("mdc_rises_a_cycle_late", "regs/bfc_mdio_master.sv",
     "localparam int HALF        = CLOCK_DIVIDE / 2;",
     "localparam int HALF        = CLOCK_DIVIDE / 2 + 1;", "tb_bfc_regs", verilator),
    ("drop_high_word_live", "regs/bfc_register_file.sv",
     "if (latch_drop_hi[n])   drop_count_hi[n]   <= drop_count_hi_input[n];",
     "drop_count_hi[n]   <= drop_count_hi_input[n];", "tb_converter_counts", icarus),
    ("reset_assert_synchronous", "common/bfc_reset_sync.sv",
     "always_ff @(posedge clk or negedge async_rst_n)",
     "always_ff @(posedge clk)", "tb_bfc_regs", verilator),
]


@pytest.mark.parametrize("name,path,original,fault,top,simulator", FAULTS, ids=[f[0] for f in FAULTS])
def test_fault_is_caught(name, path, original, fault, top, simulator):
    work = BUILD / "faults" / name
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "common").mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / "bfc_pkg.sv", copy)
    for name in COMMON:
        shutil.copy(ROOT / "rtl" / "common" / name, copy / "common")
    shutil.copytree(ROOT / "rtl" / "regs", copy / "regs", ignore=shutil.ignore_patterns("tb", "*.md"))
    target = copy / path
    text = target.read_text()
    assert text.count(original) == 1, f"fault site for {name} not found exactly once"
    target.write_text(text.replace(original, fault))
    output = simulator(top, work, rtl=copy, plusargs=("+stop_on_error",))
    (work / "simulation.txt").write_text(output)
    assert "FAIL" in output and f"PASS {top}" not in output, output[-3000:]


# ---------------------------------------------------------------- address map
# The register file refuses to elaborate when two blocks of its address
# table overlap. A copy with SATURATIONS moved into the REQUANT_SHIFT block
# must fail in every tool that reads the RTL.
def test_overlapping_blocks_fail_elaboration():
    work = BUILD / "map_overlap"
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "common").mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / "bfc_pkg.sv", copy)
    for name in COMMON:
        shutil.copy(ROOT / "rtl" / "common" / name, copy / "common")
    shutil.copytree(ROOT / "rtl" / "regs", copy / "regs", ignore=shutil.ignore_patterns("tb", "*.md"))
    target = copy / "regs" / "bfc_register_file.sv"
    original = "localparam logic [15:0] ADDRESS_SATURATIONS      = 16'h0D0;"
    assert target.read_text().count(original) == 1
    target.write_text(target.read_text().replace(original, original.replace("0D0", "0C8")))
    sources = design_sources(copy)
    message = "two address blocks of the register map overlap"

    code, text = run([tool("verilator"), "--lint-only", "--top-module", "bfc_regs", *sources], work)
    assert code != 0 and message in text, text[-2000:]
    code, text = run([tool("iverilog"), "-g2012", "-o", work / "overlap.vvp", "-s", "bfc_regs", *sources], work)
    assert code != 0 and message in text, text[-2000:]
    code, text = run([tool("yosys"), "-p", f"read_slang {' '.join(map(str, sources))} --top bfc_regs"], work)
    assert code != 0 and message in text, text[-2000:]
