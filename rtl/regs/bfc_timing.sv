// ----------------------------------------------------------------------------
// bfc_timing.sv  reference phase, PPS flywheel, station count and slot grid
// ----------------------------------------------------------------------------
module bfc_timing
  import bfc_pkg::*;
#(
  parameter int          READ_PHASE        = 2,
  parameter int          PIN_LATENCY_SLOTS = 4,
  parameter int unsigned CYCLES_PER_SECOND = 100_000_000,
  parameter int unsigned COUNT_PER_SECOND  = 25_000_000,
  parameter int          STROBE_COPIES     = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        array_rst_n,

  input  logic                        ref_sample,
  input  logic                        pps_sample,
  input  logic                        pps_arm,
  input  logic                        pps_acquire,
  input  logic [COUNT_WIDTH-1:0]      time_load,
  input  logic [INT_LENGTH_WIDTH-1:0] int_length,

  output logic                        slot_strobe,
  output logic [COUNT_WIDTH-1:0]      slot_count,
  output logic                        start_strobe,
  output logic                        start_pending,
  output logic                        running,
  output logic [STROBE_COPIES-1:0]    slot_strobe_copy,
  output logic [STROBE_COPIES-1:0]    running_copy,
  output logic                        frame_phase_valid,
  output logic [INT_LENGTH_WIDTH-1:0] integration_phase,
  output logic [INT_LENGTH_WIDTH-1:0] active_int_length,
  output logic [12:0]                 ring_slot0,
  output logic [2:0]                  ring_epoch0,

  output logic [COUNT_WIDTH-1:0]      pps_count,
  output logic                        pps_armed,
  output logic                        pps_locked,
  output logic                        pps_missing,
  output logic [1:0]                  pps_error_pulse,
  output logic [31:0]                 pps_period
);

  localparam int          FRAME_SLOTS     = FRAME_CYCLES / SLOT_CYCLES;
  localparam int          SLOT_WIDTH      = $clog2(FRAME_SLOTS);
  localparam int          REMAINDER_WIDTH = SLOT_WIDTH + INT_LENGTH_WIDTH;
  localparam int          BLOCK_SLOTS     = PERIOD_CYCLES / SLOT_CYCLES * BLOCK_RECORDS;
  localparam int          BLOCK_SHIFT     = $clog2(BLOCK_SLOTS);
  localparam int          BLOCK_BITS      = COUNT_WIDTH - BLOCK_SHIFT;
  localparam int          RING_SLOT_WIDTH = 13;
  localparam int          EPOCH_WIDTH     = 3;
  localparam int          RING_EPOCHS     = 2 ** EPOCH_WIDTH;
  localparam int          RING_PERIOD     = RING_BLOCKS * RING_EPOCHS;
  localparam int          RING_WIDTH      = $clog2(RING_PERIOD);
  localparam int          REF_CYCLES      = 10;
  localparam int          PPS_PHASE       = 2;
  localparam int unsigned LATCH_CYCLES    = 1000;
  localparam int          SEQUENCE_CYCLES = 1 + COUNT_WIDTH + REMAINDER_WIDTH + 1;
  localparam int          SECOND_WIDTH    = $clog2(CYCLES_PER_SECOND);

  if (CYCLES_PER_SECOND % REF_CYCLES != 0 ||
      CYCLES_PER_SECOND != SLOT_CYCLES * COUNT_PER_SECOND) begin : second_check
    $error("CYCLES_PER_SECOND must be 4 x COUNT_PER_SECOND and a multiple of 10");
  end

  if (CYCLES_PER_SECOND < 2 * LATCH_CYCLES || SEQUENCE_CYCLES + 2 >= LATCH_CYCLES) begin : latch_check
    $error("CYCLES_PER_SECOND leaves no room for the latch point and the restart divider");
  end

  if (PIN_LATENCY_SLOTS < 0 || PIN_LATENCY_SLOTS >= FRAME_SLOTS) begin : latency_check
    $error("PIN_LATENCY_SLOTS must lie within one frame");
  end

  if (2 ** BLOCK_SHIFT != BLOCK_SLOTS || 2 ** RING_SLOT_WIDTH < RING_BLOCKS) begin : ring_check
    $error("ring block is not a power of two in slots, or ring_slot0 is too narrow");
  end

  // ---------------------------------------------------------------- reference phase
  // ref_sample comes straight from a fabric flop on the reference pin. The
  // PLL holds clk locked to the reference, so no synchronizer is placed.
  logic       ref_previous;
  logic       ref_rise;
  logic       ref_acquired;
  logic [3:0] ref_phase;
  logic       ref_bad;
  logic       ref_mismatch;

  assign ref_rise     = ref_sample && !ref_previous;
  assign ref_mismatch = (ref_phase == 4'd0) != ref_rise;

  always_ff @(posedge clk)
    if (!rst_n) begin
      ref_previous       <= 1'b1;
      ref_acquired       <= 1'b0;
      ref_phase          <= '0;
      ref_bad            <= 1'b0;
      pps_error_pulse[1] <= 1'b0;
    end else begin
      ref_previous       <= ref_sample;
      pps_error_pulse[1] <= 1'b0;

      if (pps_acquire) begin
        ref_acquired <= 1'b0;
      end else if (!ref_acquired) begin
        if (ref_rise) begin
          ref_acquired <= 1'b1;
          ref_phase    <= 4'd1;
        end
        ref_bad <= 1'b0;
      end else begin
        ref_phase <= ref_phase == 4'(REF_CYCLES - 1) ? '0 : ref_phase + 4'd1;
        if (ref_phase == 4'(REF_CYCLES - 1)) begin
          pps_error_pulse[1] <= ref_bad || ref_mismatch;
          ref_bad            <= 1'b0;
        end else if (ref_mismatch) begin
          ref_bad            <= 1'b1;
        end
      end
    end

  // ---------------------------------------------------------------- PPS sampling
  // Only the sample of reference phase 2, 20 to 40 ns after the reference
  // edge at the pin, is used, so a PPS that changes 3 to 12 ns after that
  // edge is taken in the same cycle on every board.
  //
  // The I/O cell sample is registered once more here, because the pin sits
  // far from this unit. Every fact about the sample cycle goes through the
  // same register, so pps_edge below is the edge of the cycle before. The
  // flywheel and the PPS status then apply it one cycle late, and their
  // outputs are taken from the next-state logic, which puts every output
  // back in the cycle it had without the register.
  logic pps_use;
  logic pps_sample_late;
  logic pps_use_late;
  logic pps_clear_late;
  logic pps_used_previous;
  logic pps_edge;

  assign pps_use = ref_acquired && ref_phase == 4'(PPS_PHASE);

  always_ff @(posedge clk) begin
    pps_sample_late <= pps_sample;
    pps_use_late    <= rst_n && pps_use;
    pps_clear_late  <= !rst_n || !ref_acquired;
  end

  logic pps_used_previous_next;

  always_comb
    if (pps_clear_late)    pps_used_previous_next = 1'b1;
    else if (pps_use_late) pps_used_previous_next = pps_sample_late;
    else                   pps_used_previous_next = pps_used_previous;

  // pps_edge is formed a cycle ahead from the inputs of the three registers
  // above and kept in a register of its own. It is equal in every cycle to
  // pps_use_late && pps_sample_late && !pps_used_previous, and no longer
  // puts the pin-side registers in series with the flywheel and status logic.
  always_ff @(posedge clk) begin
    pps_used_previous <= pps_used_previous_next;
    pps_edge          <= rst_n && pps_use && pps_sample && !pps_used_previous_next;
  end

  // ---------------------------------------------------------------- flywheel
  // second_phase is 0 in every expected cycle. The flags ahead of it are
  // registered one cycle early to keep the wide compare off the enables.
  // An acquisition edge is applied a cycle late and starts second_phase at 2
  // instead of 1. Its cycle is the only one in which pps_locked and
  // second_phase differ from an unregistered sample, and neither feeds a flag
  // there, because no flag compares second_phase with 1.
  logic                    pps_locked_state;
  logic [SECOND_WIDTH-1:0] second_phase;
  logic                    latch_point;
  logic                    two_before_expected;
  logic                    before_expected;
  logic                    before_expected_next;
  logic                    expected;
  logic                    acquisition_ready;
  logic                    acquisition;

  assign acquisition          = pps_edge && acquisition_ready;
  assign pps_locked           = pps_locked_state || acquisition;
  assign before_expected_next = rst_n && !pps_acquire && two_before_expected;

  always_ff @(posedge clk)
    acquisition_ready <= rst_n && !pps_locked && !pps_acquire;

  always_ff @(posedge clk)
    if (!rst_n || pps_acquire) begin
      pps_locked_state    <= 1'b0;
      second_phase        <= '0;
      latch_point         <= 1'b0;
      two_before_expected <= 1'b0;
      before_expected     <= 1'b0;
      expected            <= 1'b0;
    end else begin
      if (acquisition) begin
        pps_locked_state <= 1'b1;
        second_phase     <= SECOND_WIDTH'(2);
      end else if (second_phase == SECOND_WIDTH'(CYCLES_PER_SECOND - 1)) begin
        second_phase <= '0;
      end else begin
        second_phase <= second_phase + 1'b1;
      end
      latch_point         <= pps_locked_state && second_phase == SECOND_WIDTH'(CYCLES_PER_SECOND - LATCH_CYCLES - 1);
      two_before_expected <= pps_locked_state && second_phase == SECOND_WIDTH'(CYCLES_PER_SECOND - 3);
      before_expected     <= before_expected_next;
      expected            <= before_expected;
    end

  // ---------------------------------------------------------------- PPS status
  // These registers run a cycle behind, and the outputs are their next
  // values.
  logic        locked_late;
  logic        expected_late;
  logic        pps_missing_state;
  logic [31:0] since_pps;
  logic        pps_seen;
  logic [31:0] pps_period_state;
  logic [31:0] since_pps_previous;

  always_ff @(posedge clk)
    if (!rst_n) begin
      locked_late   <= 1'b0;
      expected_late <= 1'b0;
    end else begin
      locked_late   <= pps_locked;
      expected_late <= expected;
    end

  assign pps_error_pulse[0] = locked_late && (pps_edge != expected_late);
  assign pps_missing        = acquisition || (expected_late && pps_edge) ? 1'b0
                            : expected_late ? 1'b1 : pps_missing_state;
  assign pps_period         = pps_edge && pps_seen ? since_pps_previous : pps_period_state;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pps_missing_state  <= 1'b0;
      since_pps          <= '0;
      since_pps_previous <= '0;
      pps_seen           <= 1'b0;
      pps_period_state   <= '0;
    end else begin
      pps_missing_state  <= pps_missing;
      pps_period_state   <= pps_period;
      since_pps_previous <= since_pps;

      if (pps_edge) begin
        since_pps <= 32'd2;
        pps_seen  <= 1'b1;
      end else if (since_pps != '1) begin
        since_pps <= since_pps + 32'd1;
      end
    end

  // ---------------------------------------------------------------- arming and latch point
  // An arm taken at the latch point belongs to that expected cycle. An arm
  // pulse in the latch cycle itself waits for the next one.
  logic                        armed_pending;
  logic                        armed_latched;
  logic                        armed_latched_next;
  logic [COUNT_WIDTH-1:0]      pps_count_state;
  logic [COUNT_WIDTH-1:0]      pps_next;
  logic [COUNT_WIDTH-1:0]      pps_next_previous;
  logic [COUNT_WIDTH-1:0]      restart_count;
  logic [INT_LENGTH_WIDTH-1:0] restart_length;

  logic [COUNT_WIDTH-1:0]      next_after_acquisition;
  logic [COUNT_WIDTH-1:0]      next_after_state;

  assign pps_armed = armed_pending || armed_latched;
  assign pps_count = acquisition ? pps_next_previous : pps_count_state;

  assign next_after_acquisition = pps_next_previous + COUNT_WIDTH'(COUNT_PER_SECOND);
  assign next_after_state       = pps_count_state + COUNT_WIDTH'(COUNT_PER_SECOND);

  always_comb
    if (!rst_n || pps_acquire) armed_latched_next = 1'b0;
    else if (latch_point)      armed_latched_next = armed_pending;
    else if (before_expected)  armed_latched_next = 1'b0;
    else                       armed_latched_next = armed_latched;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pps_count_state   <= '0;
      pps_next          <= COUNT_WIDTH'(COUNT_PER_SECOND);
      pps_next_previous <= COUNT_WIDTH'(COUNT_PER_SECOND);
      armed_pending     <= 1'b0;
      restart_count     <= '0;
      restart_length    <= int_length;
    end else begin
      // Both sums are formed from registers and the acquisition edge only
      // picks one, so the edge does not enter the 64-bit carry chain (the
      // worst array-clock path of R41 seeds 7 and 8).
      pps_next          <= acquisition ? next_after_acquisition : next_after_state;
      pps_next_previous <= pps_next;

      if (before_expected) pps_count_state <= restart_count;
      else                 pps_count_state <= pps_count;

      if (pps_acquire) begin
        armed_pending <= armed_pending || armed_latched || pps_arm;
      end else if (latch_point) begin
        armed_pending  <= pps_arm;
        restart_count  <= armed_pending ? time_load : pps_next;
        restart_length <= int_length;
      end else if (pps_arm) begin
        armed_pending <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    armed_latched <= armed_latched_next;

  // ---------------------------------------------------------------- restart divider
  // Started at every latch point. The first pass reduces c0 modulo
  // FRAME_SLOTS x INT_LENGTH one bit per cycle, and the second divides the
  // remainder by FRAME_SLOTS to give the slot within the frame and
  // f mod INT_LENGTH of c0. The last step moves both back by
  // PIN_LATENCY_SLOTS to the label of slot_count. Dividing the label itself
  // would put a start at c0 < PIN_LATENCY_SLOTS, whose label wraps below
  // 2^64, on another frame grid.
  //
  // The ring block m0 = c0 div BLOCK_SLOTS is the top BLOCK_BITS of c0, so
  // its reduction modulo RING_BLOCKS x RING_EPOCHS takes the same bits in
  // the first BLOCK_BITS steps of the first pass. The epoch is found in the
  // first steps of the second pass.
  typedef enum logic [2:0] {
    DIVIDER_IDLE, DIVIDER_LOAD, DIVIDER_MODULO, DIVIDER_FRAME, DIVIDER_LABEL
  } divider_state_t;

  divider_state_t              divider_state;
  logic [6:0]                  divider_step;
  logic [COUNT_WIDTH-1:0]      restart_label;
  logic [COUNT_WIDTH-1:0]      dividend;
  logic [REMAINDER_WIDTH-1:0]  divisor;
  logic [REMAINDER_WIDTH-1:0]  remainder;
  logic [REMAINDER_WIDTH:0]    remainder_shifted;
  logic [REMAINDER_WIDTH+1:0]  remainder_trial;
  logic [SLOT_WIDTH:0]         frame_remainder_shifted;
  logic [SLOT_WIDTH+1:0]       frame_remainder_trial;
  logic [SLOT_WIDTH-1:0]       frame_remainder;
  logic [INT_LENGTH_WIDTH-1:0] frame_quotient;
  logic [SLOT_WIDTH-1:0]       start_slot;
  logic [INT_LENGTH_WIDTH-1:0] start_frame;

  logic [RING_WIDTH-1:0]       ring_remainder;
  logic [RING_WIDTH:0]         ring_shifted;
  logic [RING_WIDTH+1:0]       ring_trial;
  logic [RING_WIDTH-1:0]       epoch_divisor;
  logic [RING_WIDTH:0]         epoch_trial;
  logic [EPOCH_WIDTH-1:0]      ring_epoch;

  assign remainder_shifted       = {remainder, dividend[COUNT_WIDTH-1]};
  assign remainder_trial         = {1'b0, remainder_shifted} - (REMAINDER_WIDTH+2)'(divisor);
  assign frame_remainder_shifted = {frame_remainder, remainder[REMAINDER_WIDTH-1]};
  assign frame_remainder_trial   = {1'b0, frame_remainder_shifted} - (SLOT_WIDTH+2)'(FRAME_SLOTS);
  assign ring_shifted            = {ring_remainder, dividend[COUNT_WIDTH-1]};
  assign ring_trial              = {1'b0, ring_shifted} - (RING_WIDTH+2)'(RING_PERIOD);
  assign epoch_trial             = {1'b0, ring_remainder} - {1'b0, epoch_divisor};

  // FRAME_SLOTS x INT_LENGTH as a sum of shifted lengths
  function automatic logic [REMAINDER_WIDTH-1:0] frame_multiple(input logic [INT_LENGTH_WIDTH-1:0] length);
    frame_multiple = '0;
    for (int i = 0; i < SLOT_WIDTH + 1; i++)
      if (((FRAME_SLOTS >> i) & 1) != 0) frame_multiple = frame_multiple + (REMAINDER_WIDTH'(length) << i);
  endfunction

  always_ff @(posedge clk)
    if (!rst_n) begin
      divider_state   <= DIVIDER_IDLE;
      divider_step    <= '0;
      restart_label   <= '0;
      dividend        <= '0;
      divisor         <= '0;
      remainder       <= '0;
      frame_remainder <= '0;
      frame_quotient  <= '0;
      start_slot      <= '0;
      start_frame     <= '0;
      ring_remainder  <= '0;
      epoch_divisor   <= '0;
      ring_epoch      <= '0;
    end else if (latch_point) begin
      divider_state <= DIVIDER_LOAD;
    end else begin
      case (divider_state)
        DIVIDER_LOAD: begin
          restart_label  <= restart_count - COUNT_WIDTH'(PIN_LATENCY_SLOTS);
          dividend       <= restart_count;
          divisor        <= frame_multiple(restart_length);
          remainder      <= '0;
          ring_remainder <= '0;
          divider_step   <= '0;
          divider_state  <= DIVIDER_MODULO;
        end

        DIVIDER_MODULO: begin
          dividend     <= dividend << 1;
          remainder    <= remainder_trial[REMAINDER_WIDTH+1] ? remainder_shifted[REMAINDER_WIDTH-1:0]
                                                             : remainder_trial[REMAINDER_WIDTH-1:0];
          if (divider_step < 7'(BLOCK_BITS))
            ring_remainder <= ring_trial[RING_WIDTH+1] ? ring_shifted[RING_WIDTH-1:0]
                                                       : ring_trial[RING_WIDTH-1:0];
          divider_step <= divider_step + 7'd1;
          if (divider_step == 7'(COUNT_WIDTH - 1)) begin
            divider_step    <= '0;
            frame_remainder <= '0;
            epoch_divisor   <= RING_WIDTH'(RING_BLOCKS * (RING_EPOCHS / 2));
            ring_epoch      <= '0;
            divider_state   <= DIVIDER_FRAME;
          end
        end

        DIVIDER_FRAME: begin
          remainder       <= remainder << 1;
          frame_remainder <= frame_remainder_trial[SLOT_WIDTH+1] ? frame_remainder_shifted[SLOT_WIDTH-1:0]
                                                                 : frame_remainder_trial[SLOT_WIDTH-1:0];
          frame_quotient  <= {frame_quotient[INT_LENGTH_WIDTH-2:0], !frame_remainder_trial[SLOT_WIDTH+1]};
          if (divider_step < 7'(EPOCH_WIDTH)) begin
            if (!epoch_trial[RING_WIDTH]) ring_remainder <= epoch_trial[RING_WIDTH-1:0];
            ring_epoch    <= {ring_epoch[EPOCH_WIDTH-2:0], !epoch_trial[RING_WIDTH]};
            epoch_divisor <= epoch_divisor >> 1;
          end
          divider_step    <= divider_step + 7'd1;
          if (divider_step == 7'(REMAINDER_WIDTH - 1)) divider_state <= DIVIDER_LABEL;
        end

        DIVIDER_LABEL: begin
          if (frame_remainder < SLOT_WIDTH'(PIN_LATENCY_SLOTS)) begin
            start_slot  <= frame_remainder + SLOT_WIDTH'(FRAME_SLOTS - PIN_LATENCY_SLOTS);
            start_frame <= frame_quotient == '0 ? restart_length - 1'b1 : frame_quotient - 1'b1;
          end else begin
            start_slot  <= frame_remainder - SLOT_WIDTH'(PIN_LATENCY_SLOTS);
            start_frame <= frame_quotient;
          end
          divider_state <= DIVIDER_IDLE;
        end

        default: ;
      endcase
    end

  // ---------------------------------------------------------------- start
  // The registers of the slot grid take their restart values at the clock
  // edge that opens the expected cycle, so that cycle is phase 0 of slot c0.
  logic datapath_rst_n;
  logic restart_pending;
  logic start;

  assign datapath_rst_n = rst_n && array_rst_n;
  assign start          = before_expected && (restart_pending || armed_latched);

  always_ff @(posedge clk)
    if (!datapath_rst_n) restart_pending <= 1'b1;
    else if (start)      restart_pending <= 1'b0;

  // ---------------------------------------------------------------- slot grid
  logic [1:0]                  phase;
  logic [1:0]                  phase_next;
  logic                        running_next;
  logic                        slot_end;
  logic [SLOT_WIDTH-1:0]       frame_slot;
  logic [INT_LENGTH_WIDTH-1:0] phase_in_integration;

  assign slot_end     = running && phase == 2'd3;
  assign running_next = running || start;
  assign phase_next   = start ? 2'd0 : running ? phase + 2'd1 : phase;

  always_ff @(posedge clk)
    if (!datapath_rst_n) begin
      running              <= 1'b0;
      phase                <= '0;
      frame_slot           <= '0;
      phase_in_integration <= '0;
      slot_strobe          <= 1'b0;
      start_strobe         <= 1'b0;
      start_pending        <= 1'b0;
    end else begin
      running      <= running_next;
      phase        <= phase_next;
      slot_strobe  <= running_next && phase_next == 2'(READ_PHASE);
      start_strobe <= running_next && phase_next == 2'(READ_PHASE) && (start || start_pending);

      if (start) begin
        start_pending        <= 2'(READ_PHASE) != 2'd0;
        frame_slot           <= start_slot;
        phase_in_integration <= start_frame;
      end else begin
        if (phase_next == 2'(READ_PHASE)) start_pending <= 1'b0;
        if (slot_end) begin
          if (frame_slot == SLOT_WIDTH'(FRAME_SLOTS - 1)) begin
            frame_slot           <= '0;
            phase_in_integration <= phase_in_integration == active_int_length - 1'b1
                                  ? '0 : phase_in_integration + 1'b1;
          end else begin
            frame_slot <= frame_slot + 1'b1;
          end
        end
      end
    end

  // slot_count, the length in use and the ring start hold their values
  // through the array reset, so SAMPLE_COUNT keeps the last count read.
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_count        <= '0;
      active_int_length <= int_length;
      ring_slot0        <= '0;
      ring_epoch0       <= '0;
    end else if (datapath_rst_n && start) begin
      slot_count        <= restart_label;
      active_int_length <= restart_length;
      ring_slot0        <= RING_SLOT_WIDTH'(ring_remainder);
      ring_epoch0       <= ring_epoch;
    end else if (datapath_rst_n && slot_end) begin
      slot_count        <= slot_count + 1'b1;
    end

  assign integration_phase = phase_in_integration;

  // ---------------------------------------------------------------- strobe copies
  // slot_strobe and running drive whole units across the die, so each
  // consumer has its own register. The copies cannot take the grid's own
  // next-state cone without a long route after it, so the grid is run one
  // cycle ahead from the next values of its registers, and each copy only
  // registers that value and takes the data path reset. A copy then equals
  // its source in every cycle.
  logic       restart_pending_next;
  logic       start_next;
  logic       running_ahead_base;
  logic [1:0] phase_ahead_base;
  logic       running_ahead;
  logic       strobe_ahead;

  assign restart_pending_next = !datapath_rst_n || (restart_pending && !start);
  assign start_next           = before_expected_next && (restart_pending_next || armed_latched_next);
  assign running_ahead_base   = datapath_rst_n && running_next;
  assign phase_ahead_base     = datapath_rst_n ? phase_next : 2'd0;

  always_ff @(posedge clk) begin
    running_ahead <= running_ahead_base || start_next;
    strobe_ahead  <= (running_ahead_base || start_next)
                  && (start_next ? 2'd0 : running_ahead_base ? phase_ahead_base + 2'd1 : phase_ahead_base)
                     == 2'(READ_PHASE);
  end

  (* keep *)
  always_ff @(posedge clk)
    if (!datapath_rst_n) frame_phase_valid <= 1'b0;
    else                 frame_phase_valid <= running_ahead;

  for (genvar i = 0; i < STROBE_COPIES; i++) begin : copy
    (* keep *)
    always_ff @(posedge clk)
      if (!datapath_rst_n) begin
        slot_strobe_copy[i] <= 1'b0;
        running_copy[i]     <= 1'b0;
      end else begin
        slot_strobe_copy[i] <= strobe_ahead;
        running_copy[i]     <= running_ahead;
      end
  end

`ifndef SYNTHESIS
  // Compared only after the first data path reset, because a simulator that
  // starts its flops at random values has no configuration reset.
  bit copies_reset;

  initial copies_reset = 1'b0;

  always @(posedge clk) begin
    if (copies_reset && (slot_strobe_copy != {STROBE_COPIES{slot_strobe}}
                         || running_copy != {STROBE_COPIES{running}} || frame_phase_valid != running))
      $fatal(1, "FAIL timing: strobe copy differs from the slot grid");
    if (!datapath_rst_n) copies_reset <= 1'b1;
  end
`endif

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n)
      assert (pps_edge == (pps_use_late && pps_sample_late && !pps_used_previous))
        else $error("registered pps_edge differs from its sources");
`endif

endmodule
