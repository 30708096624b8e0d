// ----------------------------------------------------------------------------
// bfc_timing.sv  reference phase, PPS flywheel, station count and slot grid
// ----------------------------------------------------------------------------
module bfc_timing
  import bfc_pkg::*;
#(
  parameter int          READ_PHASE        = 2,
  parameter int          PIN_LATENCY_SLOTS = 4,
  parameter int unsigned CYCLES_PER_SECOND = 100_000_000,
  parameter int unsigned COUNT_PER_SECOND  = 25_000_000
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
  output logic                        running,
  output logic                        frame_phase_valid,
  output logic [INT_LENGTH_WIDTH-1:0] integration_phase,
  output logic [INT_LENGTH_WIDTH-1:0] active_int_length,

  output logic [COUNT_WIDTH-1:0]      pps_count,
  output logic                        pps_armed,
  output logic                        pps_locked,
  output logic                        pps_missing,
  output logic [1:0]                  pps_error_pulse,
  output logic [31:0]                 pps_period
);

  localparam int          FRAME_SLOTS     = FRAME_CYCLES / SLOT_CYCLES;
  localparam int          REF_CYCLES      = 10;
  localparam int          PPS_PHASE       = 2;
  localparam int unsigned LATCH_CYCLES    = 1000;
  localparam int          REMAINDER_WIDTH = 26;
  localparam int          SEQUENCE_CYCLES = 2 + COUNT_WIDTH + REMAINDER_WIDTH;
  localparam int          SECOND_WIDTH    = $clog2(CYCLES_PER_SECOND);

  if (CYCLES_PER_SECOND % REF_CYCLES != 0 ||
      CYCLES_PER_SECOND != SLOT_CYCLES * COUNT_PER_SECOND) begin : second_check
    $error("CYCLES_PER_SECOND must be 4 x COUNT_PER_SECOND and a multiple of 10");
  end

  if (CYCLES_PER_SECOND < 2 * LATCH_CYCLES || SEQUENCE_CYCLES + 2 >= LATCH_CYCLES) begin : latch_check
    $error("CYCLES_PER_SECOND leaves no room for the latch point and the restart divider");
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
  logic pps_use;
  logic pps_used_previous;
  logic pps_edge;

  assign pps_use  = ref_acquired && ref_phase == 4'(PPS_PHASE);
  assign pps_edge = pps_use && pps_sample && !pps_used_previous;

  always_ff @(posedge clk)
    if (!rst_n || !ref_acquired) pps_used_previous <= 1'b1;
    else if (pps_use)            pps_used_previous <= pps_sample;

  // ---------------------------------------------------------------- flywheel
  // second_phase is 0 in every expected cycle. The flags ahead of it are
  // registered one cycle early to keep the wide compare off the enables.
  logic [SECOND_WIDTH-1:0] second_phase;
  logic                    latch_point;
  logic                    before_expected;
  logic                    expected;
  logic                    acquisition;

  assign acquisition = pps_edge && !pps_locked && !pps_acquire;

  always_ff @(posedge clk)
    if (!rst_n || pps_acquire) begin
      pps_locked      <= 1'b0;
      second_phase    <= '0;
      latch_point     <= 1'b0;
      before_expected <= 1'b0;
      expected        <= 1'b0;
    end else begin
      if (acquisition) begin
        pps_locked   <= 1'b1;
        second_phase <= SECOND_WIDTH'(1);
      end else if (second_phase == SECOND_WIDTH'(CYCLES_PER_SECOND - 1)) begin
        second_phase <= '0;
      end else begin
        second_phase <= second_phase + 1'b1;
      end
      latch_point     <= pps_locked && second_phase == SECOND_WIDTH'(CYCLES_PER_SECOND - LATCH_CYCLES - 1);
      before_expected <= pps_locked && second_phase == SECOND_WIDTH'(CYCLES_PER_SECOND - 2);
      expected        <= before_expected;
    end

  // ---------------------------------------------------------------- PPS status
  logic [31:0] since_pps;
  logic        pps_seen;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pps_missing        <= 1'b0;
      pps_error_pulse[0] <= 1'b0;
      since_pps          <= '0;
      pps_seen           <= 1'b0;
      pps_period         <= '0;
    end else begin
      pps_error_pulse[0] <= pps_locked && (pps_edge != expected);

      if (acquisition || (expected && pps_edge)) pps_missing <= 1'b0;
      else if (expected)                         pps_missing <= 1'b1;

      if (pps_edge) begin
        since_pps <= 32'd1;
        pps_seen  <= 1'b1;
        if (pps_seen) pps_period <= since_pps;
      end else if (since_pps != '1) begin
        since_pps <= since_pps + 32'd1;
      end
    end

  // ---------------------------------------------------------------- arming and latch point
  // An arm taken at the latch point belongs to that expected cycle. An arm
  // pulse in the latch cycle itself waits for the next one.
  logic                        armed_pending;
  logic                        armed_latched;
  logic [COUNT_WIDTH-1:0]      pps_next;
  logic [COUNT_WIDTH-1:0]      restart_count;
  logic [INT_LENGTH_WIDTH-1:0] restart_length;

  assign pps_armed = armed_pending || armed_latched;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pps_count      <= '0;
      pps_next       <= COUNT_WIDTH'(COUNT_PER_SECOND);
      armed_pending  <= 1'b0;
      armed_latched  <= 1'b0;
      restart_count  <= '0;
      restart_length <= int_length;
    end else begin
      pps_next <= pps_count + COUNT_WIDTH'(COUNT_PER_SECOND);

      if (acquisition)          pps_count <= pps_next;
      else if (before_expected) pps_count <= restart_count;

      if (pps_acquire) begin
        armed_pending <= armed_pending || armed_latched || pps_arm;
        armed_latched <= 1'b0;
      end else if (latch_point) begin
        armed_latched  <= armed_pending;
        armed_pending  <= pps_arm;
        restart_count  <= armed_pending ? time_load : pps_next;
        restart_length <= int_length;
      end else begin
        if (pps_arm)         armed_pending <= 1'b1;
        if (before_expected) armed_latched <= 1'b0;
      end
    end

  // ---------------------------------------------------------------- restart divider
  // Started at every latch point. The first pass reduces the restart label
  // modulo 20 x INT_LENGTH one bit per cycle, and the second divides the
  // remainder by 20 to give the slot within the frame and f mod INT_LENGTH.
  typedef enum logic [2:0] {
    DIVIDER_IDLE, DIVIDER_LABEL, DIVIDER_LOAD, DIVIDER_MODULO, DIVIDER_FRAME
  } divider_state_t;

  divider_state_t              divider_state;
  logic [6:0]                  divider_step;
  logic [COUNT_WIDTH-1:0]      restart_label;
  logic [COUNT_WIDTH-1:0]      dividend;
  logic [REMAINDER_WIDTH-1:0]  divisor;
  logic [REMAINDER_WIDTH-1:0]  remainder;
  logic [REMAINDER_WIDTH-1:0]  remainder_shifted;
  logic [REMAINDER_WIDTH:0]    remainder_trial;
  logic [5:0]                  frame_remainder_shifted;
  logic [5:0]                  frame_remainder_trial;
  logic [4:0]                  frame_remainder;
  logic [INT_LENGTH_WIDTH-1:0] frame_quotient;

  assign remainder_shifted       = {remainder[REMAINDER_WIDTH-2:0], dividend[COUNT_WIDTH-1]};
  assign remainder_trial         = {1'b0, remainder_shifted} - {1'b0, divisor};
  assign frame_remainder_shifted = {frame_remainder, remainder[REMAINDER_WIDTH-1]};
  assign frame_remainder_trial   = frame_remainder_shifted - 6'(FRAME_SLOTS);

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
    end else if (latch_point) begin
      divider_state <= DIVIDER_LABEL;
    end else begin
      case (divider_state)
        DIVIDER_LABEL: begin
          restart_label <= restart_count - COUNT_WIDTH'(PIN_LATENCY_SLOTS);
          divider_state <= DIVIDER_LOAD;
        end

        DIVIDER_LOAD: begin
          dividend      <= restart_label;
          divisor       <= (REMAINDER_WIDTH'(restart_length) << 4) +
                           (REMAINDER_WIDTH'(restart_length) << 2);
          remainder     <= '0;
          divider_step  <= '0;
          divider_state <= DIVIDER_MODULO;
        end

        DIVIDER_MODULO: begin
          dividend     <= dividend << 1;
          remainder    <= remainder_trial[REMAINDER_WIDTH] ? remainder_shifted
                                                          : remainder_trial[REMAINDER_WIDTH-1:0];
          divider_step <= divider_step + 7'd1;
          if (divider_step == 7'(COUNT_WIDTH - 1)) begin
            divider_step    <= '0;
            frame_remainder <= '0;
            divider_state   <= DIVIDER_FRAME;
          end
        end

        DIVIDER_FRAME: begin
          remainder       <= remainder << 1;
          frame_remainder <= frame_remainder_trial[5] ? frame_remainder_shifted[4:0]
                                                      : frame_remainder_trial[4:0];
          frame_quotient  <= {frame_quotient[INT_LENGTH_WIDTH-2:0], !frame_remainder_trial[5]};
          divider_step    <= divider_step + 7'd1;
          if (divider_step == 7'(REMAINDER_WIDTH - 1)) divider_state <= DIVIDER_IDLE;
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
  logic [4:0]                  frame_slot;
  logic [INT_LENGTH_WIDTH-1:0] phase_in_integration;
  logic                        first_pending;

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
      first_pending        <= 1'b0;
    end else begin
      running      <= running_next;
      phase        <= phase_next;
      slot_strobe  <= running_next && phase_next == 2'(READ_PHASE);
      start_strobe <= running_next && phase_next == 2'(READ_PHASE) && (start || first_pending);

      if (start) begin
        first_pending        <= 2'(READ_PHASE) != 2'd0;
        frame_slot           <= frame_remainder;
        phase_in_integration <= frame_quotient;
      end else begin
        if (phase_next == 2'(READ_PHASE)) first_pending <= 1'b0;
        if (slot_end) begin
          if (frame_slot == 5'(FRAME_SLOTS - 1)) begin
            frame_slot           <= '0;
            phase_in_integration <= phase_in_integration == active_int_length - 1'b1
                                  ? '0 : phase_in_integration + 1'b1;
          end else begin
            frame_slot <= frame_slot + 5'd1;
          end
        end
      end
    end

  // slot_count and the length in use hold their values through the array
  // reset, so SAMPLE_COUNT keeps the last count read.
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_count        <= '0;
      active_int_length <= int_length;
    end else if (datapath_rst_n && start) begin
      slot_count        <= restart_label;
      active_int_length <= restart_length;
    end else if (datapath_rst_n && slot_end) begin
      slot_count        <= slot_count + 1'b1;
    end

  assign frame_phase_valid = running;
  assign integration_phase = phase_in_integration;

endmodule
