# ----------------------------------------------------------------------------
# test_transient_plants.py  transient testbench runs on planted faults
# ----------------------------------------------------------------------------
import pathlib

import pytest
from _pytest.outcomes import Failed

import test_restart_in_flight as restart
import test_transient as bench

PLANTS = pathlib.Path(bench.BUILD).parent / "plants"
WRITER = "rtl/transient/bfc_transient_writer.sv"
READOUT = "rtl/transient/bfc_transient_readout.sv"
TOP = "rtl/transient/bfc_transient.sv"

# Each fault is a list of edits, and every listed run must fail on it.
FAULTS = {
    "slot_in_readout_ignored": (
        [(WRITER, "  assign frozen = (slot_in_window && window_block != held_block) || slot_in_frame || !held_tracked;",
          "  assign frozen = (slot_in_window && window_block != held_block) || !held_tracked;")],
        ["model:restart_during_frame", "model:restart_mid_block_during_frame"]),
    "complete_one_block_early": (
        [(READOUT, "    is_complete   <= window_next <= complete_block;",
          "    is_complete   <= window_next <= complete_block + 55'sd1;")],
        ["model:last_burst_held", "scenario:blocks_below_start"]),
    "abort_keeps_entries": (
        [(READOUT, "      clear_walked   <= abort_step && is_complete_now;",
          "      clear_walked   <= 1'b0;")],
        ["model:abort_after_held_readout", "scenario:host_abort"]),
    "readout_waits_for_valid": (
        [(READOUT, "            block_omitted <= 1'b1;\n            state         <= state_t'(last_block ? IDLE : WAIT);",
          "            state         <= WAIT;"),
         (READOUT, "                      (state == CHECK && !abort && (below_restart || !entry_good))",
          "                      (1'b0)")],
        ["model:window_below_restart_block", "scenario:blocks_below_start"]),
    "restart_rules_removed": (
        [(WRITER, "      complete_pending <= write_fetch && fetch_index == 8'd255 && fetch_info.last\n"
                  "                          && fetch_info.generation == generation",
          "      complete_pending <= write_fetch && fetch_index == 8'd255 && fetch_info.last"),
         (WRITER, "  assign complete_write    = complete_pending && complete_info.whole && !clearing;",
          "  assign complete_write    = complete_pending && complete_info.whole;"),
         (TOP, "    .a_write   (clearing || writer_entry_write),\n"
               "    .a_address (clearing ? clear_address : writer_entry_address),\n"
               "    .a_data    (clearing ? 9'd0 : writer_entry_data),",
          "    .a_write   (writer_entry_write || clearing),\n"
          "    .a_address (writer_entry_write ? writer_entry_address : clear_address),\n"
          "    .a_data    (writer_entry_write ? writer_entry_data : 9'd0),"),
         (READOUT, "    below_restart <= window_next < restart_block;", "    below_restart <= 1'b0;")],
        ["model:burst_in_flight_at_restart"]),
    "trigger_taken_while_clearing": (
        [(TOP, "  assign trigger_taken = trigger && running && !start_pending && !window_open && !clearing\n",
          "  assign trigger_taken = trigger && running && !start_pending && !window_open\n")],
        ["model:trigger_while_frame_finishes", "scenario:ignored_triggers"]),
    "abort_only_in_frame": (
        [(READOUT, "        WAIT:\n          if (abort)\n            state <= ABORT;\n          else if",
          "        WAIT:\n          if (1'b0)\n            state <= ABORT;\n          else if"),
         (READOUT, "            state            <= state_t'(open_blocks == 13'd0 || abort ? ABORT : WAIT);",
          "            state            <= state_t'(open_blocks == 13'd0 ? ABORT : WAIT);")],
        ["model:abort_with_trigger_block_in_writer"]),
    "port_down_waited_for": (
        [(READOUT, "          else if (!stop && (port_free | ~port_able) == 2'b11) begin",
          "          else if (!stop && port_free == 2'b11) begin")],
        ["scenario:port_cannot_take_frames"]),
    "mask_of_last_record": (
        [(WRITER, "                      (decide ? 4'd0 : block_mask) | held_mask,",
          "                      held_mask,")],
        ["scenario:mask_and_bank_in_window"]),
    "stop_ignored": (
        [(READOUT, "      if (stop) begin\n        window_open <= 1'b0;",
          "      if (1'b0) begin\n        window_open <= 1'b0;")],
        ["scenario:array_reset_during_readout", "scenario:restart_during_readout"]),
    "epoch_kept_at_wrap": (
        [(READOUT, "          window_epoch     <= window_epoch + 1'b1;",
          "          window_epoch     <= window_epoch;")],
        ["scenario:ring_wrap_full_size", "scenario:restart_after_count_jump"]),
    "buffer_overrun": (
        [(WRITER, "  assign overflow     = keep_now && fill_busy;",
          "  assign overflow     = 1'b0;"),
         (WRITER, "  assign gather_write = at_decision && keep_now && !fill_busy;",
          "  assign gather_write = at_decision && keep_now;")],
        ["scenario:buffer_overflow"]),
    "frozen_slots_written": (
        [(WRITER, "    slot_in_window <= offset_open && offset < offset_limit;",
          "    slot_in_window <= 1'b0;")],
        ["scenario:readout_held_off", "model:abort_after_held_readout"]),
    "slot_wraps_late": (
        [(WRITER, "    track_slot_next  <= track_slot == LAST_SLOT ? 13'd0 : track_slot + 1'b1;",
          "    track_slot_next  <= track_slot == LAST_SLOT + 1'b1 ? 13'd0 : track_slot + 1'b1;")],
        ["scenario:window_bit_exact"]),
    "writer_epoch_kept_at_wrap": (
        [(WRITER, "    track_epoch_next <= track_slot == LAST_SLOT ? track_epoch + 1'b1 : track_epoch;",
          "    track_epoch_next <= track_epoch;")],
        ["scenario:window_bit_exact"]),
    "tracker_never_steps": (
        [(WRITER, "      end else if (held_valid && phase == 3'd0 && held_next) begin",
          "      end else if (1'b0) begin")],
        ["scenario:window_bit_exact"]),
    "slot_bursts_by_eight": (
        [(WRITER, "    slot_burst      <= {held_slot, 3'd0} + 16'(held_slot);",
          "    slot_burst      <= {held_slot, 3'd0};")],
        ["scenario:records_eight_cycles_apart"]),
    "readout_bursts_by_eight": (
        [(READOUT, "    slot_burst <= {window_slot, 3'd0} + 16'(window_slot);",
          "    slot_burst <= {window_slot, 3'd0};")],
        ["scenario:window_bit_exact"]),
    "halfword_lanes_swapped": (
        [(WRITER, "      buffer_low[word_address] <= word_record[15:0];",
          "      buffer_low[word_address] <= word_record[31:16];"),
         (WRITER, "      buffer_high[word_address] <= word_record[31:16];",
          "      buffer_high[word_address] <= word_record[15:0];")],
        ["scenario:records_eight_cycles_apart"]),
    "straddle_ignored": (
        [(WRITER, "    straddle  <= burst_offset >= 9'd504;", "    straddle  <= 1'b0;")],
        ["scenario:last_burst_held_over_straddle"]),
    "beam_8_to_port_b": (
        [(READOUT, "  localparam logic [8:0] LOW_TO_A  = 9'b1_0000_1111;\n"
                   "  localparam logic [8:0] LOW_TO_B  = 9'b0_1111_0000;",
          "  localparam logic [8:0] LOW_TO_A  = 9'b0_0000_1111;\n"
          "  localparam logic [8:0] LOW_TO_B  = 9'b1_1111_0000;")],
        ["scenario:window_bit_exact"]),
    "port_halfwords_reversed": (
        [(READOUT, "            push_data <= held_half ? {split_data[15:0], half_word} : split_data;",
          "            push_data <= held_half ? {half_word, split_data[15:0]} : split_data;")],
        ["scenario:window_bit_exact"]),
    "former_pass_untracked": (
        [(WRITER, "      held_tracked <= held_same || held_next || held_former_same || held_former_next;",
          "      held_tracked <= held_same || held_next;")],
        ["restart:count_jump_lag_1"]),
    "no_decision_at_restart_record": (
        [(WRITER, "      held_first <= fresh || held_count != expected_count || (previous_below && !held_below);",
          "      held_first <= fresh || held_count != expected_count;")],
        ["restart:no_jump_after_record_0"]),
    "former_burst_completes": (
        [(WRITER, "                      generation ^ held_former,",
          "                      generation,")],
        ["restart:backward_jump"]),
    "window_slot_not_wrapped": (
        [(TOP, "  assign open_slot  = open_below ? 13'(open_position + 15'(RING_BLOCKS))",
          "  assign open_slot  = open_below ? 13'(open_position)")],
        ["scenario:restart_after_count_jump"]),
}


def planted_sources(name, edits):
    folder = PLANTS / name / "src"
    sources = []
    for source in bench.SOURCES:
        relative = source.relative_to(bench.ROOT)
        text = source.read_text()
        for path, old, new in edits:
            if str(relative) == path:
                assert text.count(old) == 1, f"{name}: planted line not found once in {path}"
                text = text.replace(old, new)
        target = folder / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        sources.append(target)
    return sources


RUNS = [(fault, run) for fault, (_, runs) in sorted(FAULTS.items()) for run in runs]


@pytest.mark.parametrize("fault, run", RUNS)
def test_fault_fails(fault, run):
    edits, _ = FAULTS[fault]
    sources = planted_sources(fault, edits)
    kind, name = run.split(":")
    ring_blocks = {"model": 4, "restart": bench.RING}.get(kind) or bench.SCENARIOS[name][0]
    binary = bench.build(ring_blocks, 1 if kind == "model" else 3, sources=sources,
                         name=f"../plants/{fault}/ring{ring_blocks}")
    check = ((lambda b: bench.check_model_case(b, name)) if kind == "model"
             else restart.CHECKS[name] if kind == "restart" else bench.SCENARIOS[name][1])
    with pytest.raises((AssertionError, Failed)):
        check(binary)
