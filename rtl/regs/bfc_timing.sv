// ----------------------------------------------------------------------------
// bfc_timing.sv  station count, PPS and slot grid
// ----------------------------------------------------------------------------
module bfc_timing
  import bfc_pkg::*;
#(
  parameter int          READ_PHASE        = 2,
  parameter int          PIN_LATENCY_SLOTS = 4,
  parameter int          START_SLOTS       = 32,
  parameter int unsigned MISSING_CYCLES    = 150_000_000
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        array_rst_n,

  input  logic                        pps_sample,
  input  logic                        pps_arm,
  input  logic [COUNT_WIDTH-1:0]      time_load,
  input  logic [INT_LENGTH_WIDTH-1:0] int_length,

  output logic                        slot_strobe,
  output logic [COUNT_WIDTH-1:0]      slot_count,
  output logic                        running,
  output logic                        frame_phase_valid,
  output logic [INT_LENGTH_WIDTH-1:0] integration_phase,
  output logic [INT_LENGTH_WIDTH-1:0] active_int_length,

  output logic [COUNT_WIDTH-1:0]      pps_count,
  output logic                        pps_armed,
  output logic                        pps_missing,
  output logic [31:0]                 pps_period
);

  localparam int FRAME_SLOTS = FRAME_CYCLES / SLOT_CYCLES;

  // ---------------------------------------------------------------- PPS edge
  logic pps_previous;
  logic pps_edge;

  // The previous level follows the pin through reset. An edge in the first
  // cycle after reset is then seen, and a pulse already high is not.
  always_ff @(posedge clk)
    pps_previous <= pps_sample;

  assign pps_edge = pps_sample && !pps_previous;

  // ---------------------------------------------------------------- PPS count and arming
  // The next count is precomputed to keep a 64-bit adder out of the path
  // from the PPS edge to the counters. PPS edges are at least two cycles
  // apart, which gives the register time to follow.
  logic [COUNT_WIDTH-1:0] pps_next;
  logic [COUNT_WIDTH-1:0] armed_count;
  logic [COUNT_WIDTH-1:0] restart_count;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pps_count   <= '0;
      pps_next    <= COUNT_WIDTH'(SLOTS_PER_SECOND);
      pps_armed   <= 1'b0;
      armed_count <= '0;
    end else begin
      pps_next <= pps_count + COUNT_WIDTH'(SLOTS_PER_SECOND);

      if (pps_edge) pps_count <= restart_count;

      if (pps_arm) begin
        pps_armed   <= 1'b1;
        armed_count <= time_load;
      end else if (pps_edge) begin
        pps_armed   <= 1'b0;
      end
    end

  assign restart_count = pps_armed ? armed_count : pps_next;

  // ---------------------------------------------------------------- PPS period and loss
  logic [31:0] since_pps;
  logic        pps_seen;

  always_ff @(posedge clk)
    if (!rst_n) begin
      since_pps   <= '0;
      pps_seen    <= 1'b0;
      pps_period  <= '0;
      pps_missing <= 1'b0;
    end else begin
      if (pps_edge) begin
        since_pps   <= 32'd1;
        pps_seen    <= 1'b1;
        pps_missing <= 1'b0;
        if (pps_seen) pps_period <= since_pps;
      end else begin
        if (since_pps != '1) since_pps <= since_pps + 32'd1;
        if (since_pps >= MISSING_CYCLES) pps_missing <= 1'b1;
      end
    end

  // ---------------------------------------------------------------- restart
  // The data path restarts at the first PPS edge after a reset and at every
  // armed edge. The cycle in which the edge is sampled is phase 0 of the
  // slot whose count is the new pps_count.
  logic datapath_rst_n;
  logic restart_pending;
  logic restart;

  assign datapath_rst_n = rst_n && array_rst_n;
  assign restart        = pps_edge && (restart_pending || pps_armed);

  always_ff @(posedge clk)
    if (!datapath_rst_n)  restart_pending <= 1'b1;
    else if (pps_edge)    restart_pending <= 1'b0;

  // ---------------------------------------------------------------- restart sequence and divider
  // The restart loads the PPS count, and the next cycle subtracts
  // PIN_LATENCY_SLOTS to give the read label. The cycle after that loads the
  // divider with the read count START_SLOTS slots on. The first divider pass
  // reduces that count modulo 20 * INT_LENGTH one bit per cycle, and the
  // second divides the remainder by 20 to give f mod INT_LENGTH and the
  // slot within the frame. All of it takes SEQUENCE_CYCLES cycles, which
  // must end before the result is used 4 * START_SLOTS cycles after the edge.
  localparam int REMAINDER_WIDTH = 26;
  localparam int SEQUENCE_CYCLES = 2 + COUNT_WIDTH + REMAINDER_WIDTH;

  if (SEQUENCE_CYCLES + 2 > SLOT_CYCLES * START_SLOTS) begin : divider_bound
    $error("START_SLOTS leaves the divider too little time");
  end

  typedef enum logic [2:0] {
    SEQUENCE_IDLE, SEQUENCE_LABEL, SEQUENCE_LOAD, SEQUENCE_MODULO, SEQUENCE_FRAME
  } sequence_state_t;

  sequence_state_t              sequence_state;
  logic [6:0]                   divider_step;
  logic [COUNT_WIDTH-1:0]       dividend;
  logic [REMAINDER_WIDTH-1:0]   divisor;
  logic [REMAINDER_WIDTH-1:0]   remainder;
  logic [REMAINDER_WIDTH-1:0]   remainder_shifted;
  logic [REMAINDER_WIDTH:0]     remainder_trial;
  logic [5:0]                   frame_remainder_shifted;
  logic [5:0]                   frame_remainder_trial;
  logic [4:0]                   frame_remainder;
  logic [INT_LENGTH_WIDTH-1:0]  frame_quotient;

  // One adder serves the slot increment, the label and the divider load.
  logic [COUNT_WIDTH-1:0]       count_operand;
  logic [COUNT_WIDTH-1:0]       count_sum;

  always_comb
    case (sequence_state)
      SEQUENCE_LABEL: count_operand = -COUNT_WIDTH'(PIN_LATENCY_SLOTS);
      SEQUENCE_LOAD:  count_operand =  COUNT_WIDTH'(START_SLOTS);
      default:        count_operand =  COUNT_WIDTH'(1);
    endcase

  assign count_sum = slot_count + count_operand;

  assign remainder_shifted       = {remainder[REMAINDER_WIDTH-2:0], dividend[COUNT_WIDTH-1]};
  assign remainder_trial         = {1'b0, remainder_shifted} - {1'b0, divisor};
  assign frame_remainder_shifted = {frame_remainder, remainder[REMAINDER_WIDTH-1]};
  assign frame_remainder_trial   = frame_remainder_shifted - 6'(FRAME_SLOTS);

  always_ff @(posedge clk)
    if (!datapath_rst_n) begin
      sequence_state  <= SEQUENCE_IDLE;
      divider_step    <= '0;
      dividend        <= '0;
      divisor         <= '0;
      remainder       <= '0;
      frame_remainder <= '0;
      frame_quotient  <= '0;
    end else if (restart) begin
      sequence_state <= SEQUENCE_LABEL;
    end else begin
      case (sequence_state)
        SEQUENCE_LABEL: sequence_state <= SEQUENCE_LOAD;

        SEQUENCE_LOAD: begin
          dividend       <= count_sum;
          divisor        <= (REMAINDER_WIDTH'(active_int_length) << 4) +
                            (REMAINDER_WIDTH'(active_int_length) << 2);
          remainder      <= '0;
          divider_step   <= '0;
          sequence_state <= SEQUENCE_MODULO;
        end

        SEQUENCE_MODULO: begin
          dividend     <= dividend << 1;
          remainder    <= remainder_trial[REMAINDER_WIDTH] ? remainder_shifted
                                                           : remainder_trial[REMAINDER_WIDTH-1:0];
          divider_step <= divider_step + 7'd1;
          if (divider_step == 7'(COUNT_WIDTH - 1)) begin
            divider_step    <= '0;
            frame_remainder <= '0;
            sequence_state  <= SEQUENCE_FRAME;
          end
        end

        SEQUENCE_FRAME: begin
          remainder       <= remainder << 1;
          frame_remainder <= frame_remainder_trial[5] ? frame_remainder_shifted[4:0]
                                                      : frame_remainder_trial[4:0];
          frame_quotient  <= {frame_quotient[INT_LENGTH_WIDTH-2:0], !frame_remainder_trial[5]};
          divider_step    <= divider_step + 7'd1;
          if (divider_step == 7'(REMAINDER_WIDTH - 1)) sequence_state <= SEQUENCE_IDLE;
        end

        default: ;
      endcase
    end

  // ---------------------------------------------------------------- slot grid and count
  logic [1:0]                   phase;
  logic [1:0]                   phase_next;
  logic [COUNT_WIDTH-1:0]       count_next;
  logic [5:0]                   slots_since_restart;
  logic                         tracking;
  logic                         tracking_next;
  logic [4:0]                   frame_slot;
  logic [4:0]                   frame_slot_next;
  logic [INT_LENGTH_WIDTH-1:0]  phase_in_integration;
  logic [INT_LENGTH_WIDTH-1:0]  phase_in_integration_next;
  logic                         running_next;
  logic                         slot_end;
  logic                         phase_load;

  assign slot_end   = phase == 2'd3;
  assign phase_load = slot_end && slots_since_restart == 6'(START_SLOTS - 1);

  always_comb begin
    phase_next                = phase + 2'd1;
    count_next                = slot_count;
    tracking_next             = tracking;
    frame_slot_next           = frame_slot;
    phase_in_integration_next = phase_in_integration;
    running_next              = running;

    if (restart) begin
      phase_next    = 2'd1;
      count_next    = restart_count;
      tracking_next = 1'b0;
      running_next  = 1'b0;
    end else if (sequence_state == SEQUENCE_LABEL) begin
      count_next    = count_sum;
    end else if (slot_end) begin
      count_next = count_sum;
      if (phase_load) begin
        tracking_next             = 1'b1;
        frame_slot_next           = frame_remainder;
        phase_in_integration_next = frame_quotient;
      end else if (tracking) begin
        if (frame_slot == 5'(FRAME_SLOTS - 1)) begin
          frame_slot_next           = '0;
          phase_in_integration_next = phase_in_integration == active_int_length - 1'b1
                                    ? '0 : phase_in_integration + 1'b1;
        end else begin
          frame_slot_next = frame_slot + 5'd1;
        end
      end
      if (tracking_next && frame_slot_next == '0) running_next = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (!datapath_rst_n) begin
      phase                <= '0;
      slot_count           <= '0;
      slots_since_restart  <= 6'(START_SLOTS);
      tracking             <= 1'b0;
      frame_slot           <= '0;
      phase_in_integration <= '0;
      running              <= 1'b0;
      active_int_length    <= int_length;
      slot_strobe          <= 1'b0;
    end else begin
      phase                <= phase_next;
      slot_count           <= count_next;
      tracking             <= tracking_next;
      frame_slot           <= frame_slot_next;
      phase_in_integration <= phase_in_integration_next;
      running              <= running_next;
      slot_strobe          <= running_next && phase_next == 2'(READ_PHASE);

      if (restart) begin
        slots_since_restart <= '0;
        active_int_length   <= int_length;
      end else if (slot_end && slots_since_restart != 6'(START_SLOTS)) begin
        slots_since_restart <= slots_since_restart + 6'd1;
      end
    end

  assign frame_phase_valid = running;
  assign integration_phase = phase_in_integration;

endmodule
