// ----------------------------------------------------------------------------
// bfc_capture_align.sv  lane deskew, word alignment and mailbox write
// ----------------------------------------------------------------------------
module bfc_capture_align
  import bfc_capture_pkg::*;
#(
  parameter int SCAN_SETTLE  = 8,
  parameter int SCAN_WINDOW  = 64,
  parameter int CHECK_WORDS  = 16,
  parameter int MIN_EYE_TAPS = 16,
  parameter int HALF_UI_TAPS = 67
) (
  input  logic                           geared_clock,
  input  logic                           async_rst_n,

  input  logic [CAPTURE_LANES-1:0][3:0]  nibble,
  output logic [CAPTURE_LANES-1:0]       delay_loadn,
  output logic [CAPTURE_LANES-1:0]       delay_move,
  output logic [CAPTURE_LANES-1:0]       delay_direction,

  output logic                           pattern_request,
  input  logic                           pattern_on,
  input  logic                           pattern_off,

  output logic [1:0][ENTRY_BITS-1:0]     mailbox_entry,
  output logic                           mailbox_toggle,
  output logic                           failed,

  output logic                           aligned,
  output logic [3:0]                     bitslip,
  output logic [TAP_WIDTH-1:0]           frame_delay
);

  localparam int TIMER_WIDTH = 16;
  localparam int WORDS_WIDTH = $clog2(CHECK_WORDS + 3);
  localparam int CHECK_BITS  = LANE_OFFSET_LO + LANE_OFFSETS + WORD_BITS - 1;
  // Emits skipped after each change of the checked lane, until the check
  // history holds CHECK_BITS bits of the new lane.
  localparam int CHECK_SKIP  = 2;
  localparam int LANE_BITS   = $clog2(CAPTURE_LANES);

  // ---------------------------------------------------------------- reset and handshake
  logic rst_n;
  logic pattern_on_sampled;
  logic pattern_off_sampled;

  bfc_reset_sync u_reset (
    .clk         (geared_clock),
    .async_rst_n (async_rst_n),
    .rst_n       (rst_n)
  );

  bfc_sync_bit #(.WIDTH(2)) u_pattern_sync (
    .clk   (geared_clock),
    .rst_n (rst_n),
    .d     ({pattern_on, pattern_off}),
    .q     ({pattern_on_sampled, pattern_off_sampled})
  );

  // ---------------------------------------------------------------- word phase
  logic [1:0] phase;
  logic [1:0] emit_phase;
  logic       emit;

  always_ff @(posedge geared_clock)
    if (!rst_n)              phase <= '0;
    else if (phase == 2'd2)  phase <= '0;
    else                     phase <= phase + 2'd1;

  assign emit = phase == emit_phase;

  // ---------------------------------------------------------------- sequence state
  typedef enum logic [4:0] {
    START, PATTERN_ON, SCAN_LOAD, SCAN_WAIT, SCAN_MEASURE, SCAN_STEP, CENTRE_LOAD,
    CENTRE_LANE, CENTRE_MOVE, CENTRE_SETTLE, FRAME_SEARCH, FRAME_CONFIRM, LANE_CHECK,
    WORD_CHECK, PATTERN_OFF, LOCKED, RETRY
  } state_t;

  state_t                 state;
  logic [TIMER_WIDTH-1:0] timer;
  logic [TAP_WIDTH-1:0]   tap;
  logic [TAP_WIDTH-1:0]   target;
  logic [WORDS_WIDTH-1:0] words;
  logic [LANE_BITS-1:0]   lane_index;
  logic [1:0]             frame_select;
  logic [TAP_WIDTH-1:0]   frame_centre;
  logic                   frame_ok;
  logic                   measure_start;
  logic                   scan_move;
  logic                   centre_pulse;

  assign measure_start = state == SCAN_WAIT && timer == TIMER_WIDTH'(SCAN_SETTLE - 1);
  assign scan_move     = state == SCAN_STEP && lane_index == LANE_BITS'(CAPTURE_LANES - 1)
                         && tap != TAP_WIDTH'(TAPS - 1);
  assign centre_pulse  = state == CENTRE_MOVE && tap != target && !timer[0];

  // ---------------------------------------------------------------- lanes
  // The newest bit of a lane sits at bit 0 of its history. A word whose last
  // bit is o bits old is history[o +: 12], MSB first.
  logic [CAPTURE_LANES-1:0][HISTORY_BITS-1:0] history;
  logic [CAPTURE_LANES-1:0]                   fail;

  for (genvar l = 0; l < CAPTURE_LANES; l++) begin : g_lane
    logic period_error;

    // Both patterns repeat every 12 bits, three nibbles, so the newest nibble
    // must equal the one three cycles older wherever the lane is sampled
    // cleanly.
    always_ff @(posedge geared_clock) begin
      history[l]   <= {history[l][HISTORY_BITS-5:0],
                       nibble[l][0], nibble[l][1], nibble[l][2], nibble[l][3]};
      period_error <= history[l][15:12] != history[l][3:0];
    end

    always_ff @(posedge geared_clock)
      if (!rst_n || measure_start)    fail[l] <= 1'b0;
      else if (state == SCAN_MEASURE) fail[l] <= fail[l] | period_error;

    always_ff @(posedge geared_clock)
      if (!rst_n) begin
        delay_loadn[l] <= 1'b1;
        delay_move[l]  <= 1'b0;
      end else begin
        delay_loadn[l] <= !(state == SCAN_LOAD || state == CENTRE_LOAD);
        delay_move[l]  <= scan_move || (centre_pulse && lane_index == LANE_BITS'(l));
      end

    assign delay_direction[l] = 1'b0;
  end

  // ---------------------------------------------------------------- eye scan records
  // Every lane is measured at once, then its record is updated in one of
  // nine cycles from a small LUT memory, so one adder and one comparator serve
  // all lanes. Records read at tap 0 count as empty, so no clearing pass is
  // needed.
  typedef struct packed {
    logic [TAP_WIDTH-1:0] run_start;
    logic [TAP_WIDTH:0]   run_length;
    logic [TAP_WIDTH-1:0] best_start;
    logic [TAP_WIDTH:0]   best_length;
  } record_t;

  record_t records [16];
  record_t record;
  record_t record_next;

  assign record = (tap == 0 && state == SCAN_STEP) ? '0 : records[lane_index];

  always_comb begin
    record_next = record;
    if (fail[lane_index]) begin
      record_next.run_length = '0;
    end else begin
      if (record.run_length == 0) record_next.run_start = tap;
      record_next.run_length = record.run_length + 1'b1;
      if (record.run_length >= record.best_length) begin
        record_next.best_length = record.run_length + 1'b1;
        record_next.best_start  = (record.run_length == 0) ? tap : record.run_start;
      end
    end
  end

  always_ff @(posedge geared_clock)
    if (state == SCAN_STEP) records[lane_index] <= record_next;

  // ---------------------------------------------------------------- eye centre
  // A run that reaches one end of the delay range shows only one edge of the
  // eye, so the centre is put half a bit period inside that edge.
  logic [TAP_WIDTH:0]   run_end;
  logic [TAP_WIDTH+1:0] late_edge;
  logic [TAP_WIDTH-1:0] centre_of;
  logic                 eye_open;

  assign run_end   = {1'b0, record.best_start} + record.best_length;
  assign late_edge = {2'b0, record.best_start} + (TAP_WIDTH + 2)'(HALF_UI_TAPS - 1);
  assign eye_open  = record.best_length >= (TAP_WIDTH + 1)'(MIN_EYE_TAPS);

  always_comb
    if (record.best_length[TAP_WIDTH])
      centre_of = TAP_WIDTH'(TAPS / 2);
    else if (record.best_start == 0)
      centre_of = (record.best_length > (TAP_WIDTH + 1)'(HALF_UI_TAPS))
                  ? TAP_WIDTH'(record.best_length - (TAP_WIDTH + 1)'(HALF_UI_TAPS)) : '0;
    else if (run_end[TAP_WIDTH])
      centre_of = (late_edge > (TAP_WIDTH + 2)'(TAPS - 1)) ? TAP_WIDTH'(TAPS - 1)
                                                          : TAP_WIDTH'(late_edge);
    else
      centre_of = record.best_start + TAP_WIDTH'(record.best_length >> 1);

  // ---------------------------------------------------------------- frame lane
  // The frame word is compared at its four possible ends, so the word found
  // is a select of four comparisons and needs no shifter.
  logic [3:0] frame_match;

  for (genvar o = 0; o < 4; o++) begin : g_frame_offset
    assign frame_match[o] = history[FRAME_LANE][FRAME_OFFSET_LO + o +: WORD_BITS] == FRAME_PATTERN;
  end

  assign frame_ok = frame_match[frame_select];

  // ---------------------------------------------------------------- lane check
  // One data lane at a time is compared with the test pattern at the five
  // ends within two bits of the frame word's end. The pattern has no rotation
  // equal to itself, so a clean lane matches at exactly one. The checked
  // lane's nibbles enter a history of their own, so only four bits pass the
  // lane multiplexer. The history holds the new lane after six nibbles, and
  // the first CHECK_SKIP emits after each change of lane are not checked.
  logic [CHECK_BITS-1:0]             checked_history;
  logic [3:0]                        checked_nibble;
  logic [LANE_OFFSETS-1:0]           match;
  logic [LANE_OFFSETS-1:0]           matched;
  logic [LANE_OFFSETS-1:0]           near_frame;
  logic [2:0]                        match_offset;
  logic [DATA_LANES-1:0][2:0]        lane_select;

  assign near_frame     = LANE_OFFSETS'(5'b11111) << frame_select;
  assign checked_nibble = nibble[lane_index[2:0]];

  always_ff @(posedge geared_clock)
    checked_history <= {checked_history[CHECK_BITS-5:0],
                        checked_nibble[0], checked_nibble[1], checked_nibble[2], checked_nibble[3]};

  for (genvar o = 0; o < LANE_OFFSETS; o++) begin : g_offset
    assign match[o] = checked_history[LANE_OFFSET_LO + o +: WORD_BITS] == TEST_PATTERN;
  end

  always_comb begin
    match_offset = '0;
    for (int o = LANE_OFFSETS - 1; o >= 0; o--)
      if (matched[o]) match_offset = 3'(o);
  end

  // ---------------------------------------------------------------- data lanes
  // A lane is delayed by 0 to 3 bits on its way into a short second history,
  // so its word ends on a nibble boundary there. The word is then taken in
  // its own cycle of the three, no later than the emit cycle, and written one
  // cycle after it. No lane needs a shifter.
  logic [1:0]                           write_phase;
  logic                                 write;
  logic [DATA_LANES-1:0][1:0]           capture_phase;
  logic [DATA_LANES-1:0][WORD_BITS-1:0] lane_word;
  logic                                 words_match;

  assign write       = phase == write_phase;
  assign words_match = lane_word == {DATA_LANES{TEST_PATTERN}};

  for (genvar l = 0; l < DATA_LANES; l++) begin : g_data
    logic [3:0]           end_offset;
    logic [6:0]           incoming;
    logic [3:0]           delayed;
    logic [WORD_BITS-1:0] aligned_history;

    assign end_offset = 4'(LANE_OFFSET_LO) + 4'(lane_select[l]);
    assign incoming   = {history[l][2:0], nibble[l][0], nibble[l][1], nibble[l][2], nibble[l][3]};

    always_comb
      case (end_offset[1:0])
        2'd0:    delayed = incoming[3:0];
        2'd1:    delayed = incoming[4:1];
        2'd2:    delayed = incoming[5:2];
        default: delayed = incoming[6:3];
      endcase

    always_ff @(posedge geared_clock) begin
      aligned_history <= {aligned_history[WORD_BITS-5:0], delayed};
      if (phase == capture_phase[l]) lane_word[l] <= aligned_history;
    end
  end

  // ---------------------------------------------------------------- sequence
  // Cycle of the three in which a lane word is taken: its word ends in
  // nibble 0 to 2 of the history at the emit cycle, so it was complete that
  // many cycles earlier.
  function automatic logic [1:0] capture_cycle(input logic [1:0] reference, input logic [2:0] offset);
    logic [1:0] earlier;
    earlier = 2'((LANE_OFFSET_LO + int'(offset)) / 4);
    case ({reference, earlier})
      4'b00_01: return 2'd2;
      4'b00_10: return 2'd1;
      4'b01_01: return 2'd0;
      4'b01_10: return 2'd2;
      4'b10_01: return 2'd1;
      4'b10_10: return 2'd0;
      default:  return reference;
    endcase
  endfunction

  // A lane's select and capture cycle are written in the cycle after its
  // check ends, from registers taken in every cycle, so the check's verdict
  // does not reach their enables, which sit with the lane registers (the
  // longest geared-clock path of R41 seed 8). Nothing reads them before the
  // word check, at least six cycles after the last lane.
  logic       lane_commit;
  logic [2:0] commit_lane;
  logic [2:0] commit_offset;
  logic [1:0] commit_phase;

  always_ff @(posedge geared_clock) begin
    commit_lane   <= lane_index[2:0];
    commit_offset <= match_offset;
    commit_phase  <= capture_cycle(emit_phase, match_offset);
  end

  always_ff @(posedge geared_clock) begin
    if (!rst_n) begin
      state           <= START;
      timer           <= '0;
      tap             <= '0;
      target          <= '0;
      words           <= '0;
      lane_index      <= '0;
      matched         <= '0;
      lane_select     <= '0;
      lane_commit     <= 1'b0;
      pattern_request <= 1'b0;
      emit_phase      <= '0;
      frame_select    <= '0;
      frame_centre    <= '0;
      write_phase     <= 2'd1;
      capture_phase   <= '0;
    end else begin
      timer       <= timer + 1'b1;
      lane_commit <= 1'b0;
      if (lane_commit) begin
        lane_select[commit_lane]   <= commit_offset;
        capture_phase[commit_lane] <= commit_phase;
      end

      case (state)
        START:
          if (timer == 16) begin
            state <= PATTERN_ON;
            timer <= '0;
          end

        // converter test pattern on
        PATTERN_ON: begin
          pattern_request <= 1'b1;
          if (pattern_on_sampled) begin
            state <= SCAN_LOAD;
            timer <= '0;
          end else if (&timer) begin
            state <= RETRY;
          end
        end

        // eye scan of every lane at once
        SCAN_LOAD: begin
          tap <= '0;
          if (timer == 3) begin
            state <= SCAN_WAIT;
            timer <= '0;
          end
        end

        SCAN_WAIT:
          if (measure_start) begin
            state <= SCAN_MEASURE;
            timer <= '0;
          end

        SCAN_MEASURE:
          if (timer == TIMER_WIDTH'(SCAN_WINDOW - 1)) begin
            state      <= SCAN_STEP;
            lane_index <= '0;
          end

        SCAN_STEP: begin
          timer      <= '0;
          lane_index <= lane_index + 1'b1;
          if (lane_index == LANE_BITS'(CAPTURE_LANES - 1)) begin
            if (scan_move) begin
              tap   <= tap + 1'b1;
              state <= SCAN_WAIT;
            end else begin
              state <= CENTRE_LOAD;
            end
          end
        end

        // each lane in turn is moved from tap 0 to its centre
        CENTRE_LOAD: begin
          tap        <= '0;
          lane_index <= '0;
          if (timer == 3) state <= CENTRE_LANE;
        end

        CENTRE_LANE: begin
          target <= centre_of;
          tap    <= '0;
          timer  <= '0;
          if (lane_index == LANE_BITS'(FRAME_LANE)) frame_centre <= centre_of;
          if (eye_open) state <= CENTRE_MOVE;
          else          state <= RETRY;
        end

        CENTRE_MOVE:
          if (tap == target) begin
            timer      <= '0;
            lane_index <= lane_index + 1'b1;
            if (lane_index == LANE_BITS'(CAPTURE_LANES - 1)) state <= CENTRE_SETTLE;
            else                                           state <= CENTRE_LANE;
          end else if (timer[0]) begin
            tap <= tap + 1'b1;
          end

        CENTRE_SETTLE:
          if (timer == TIMER_WIDTH'(SCAN_SETTLE)) begin
            state <= FRAME_SEARCH;
            timer <= '0;
          end

        // word boundary on the frame lane
        FRAME_SEARCH:
          if (|frame_match) begin
            emit_phase  <= phase;
            write_phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            for (int o = 3; o >= 0; o--)
              if (frame_match[o]) frame_select <= 2'(o);
            words <= '0;
            state <= FRAME_CONFIRM;
          end else if (timer == 63) begin
            state <= RETRY;
            timer <= '0;
          end

        FRAME_CONFIRM:
          if (emit) begin
            if (!frame_ok) begin
              state <= RETRY;
              timer <= '0;
            end else if (words == WORDS_WIDTH'(CHECK_WORDS - 1)) begin
              words      <= '0;
              lane_index <= '0;
              matched    <= near_frame;
              state      <= LANE_CHECK;
            end else begin
              words <= words + 1'b1;
            end
          end

        // bit offset of each data lane against the test pattern
        LANE_CHECK:
          if (emit) begin
            if (!frame_ok) begin
              state <= RETRY;
              timer <= '0;
            end else if (words == WORDS_WIDTH'(CHECK_WORDS + CHECK_SKIP)) begin
              words      <= '0;
              matched    <= near_frame;
              lane_index <= lane_index + 1'b1;
              lane_commit <= 1'b1;
              if (matched == 0) begin
                state <= RETRY;
                timer <= '0;
              end else if (lane_index == LANE_BITS'(DATA_LANES - 1)) begin
                state <= WORD_CHECK;
              end
            end else begin
              if (words >= WORDS_WIDTH'(CHECK_SKIP)) matched <= matched & match;
              words <= words + 1'b1;
            end
          end

        // every word as it goes to the mailbox, once the last lane select has
        // been written (a cycle after the check) and passed through the lane
        // history: the first three writes are not checked
        WORD_CHECK:
          if (emit && !frame_ok) begin
            state <= RETRY;
            timer <= '0;
          end else if (write) begin
            words <= words + 1'b1;
            if (words >= WORDS_WIDTH'(3) && !words_match) begin
              state <= RETRY;
              timer <= '0;
            end else if (words == WORDS_WIDTH'(CHECK_WORDS + 2)) begin
              state <= PATTERN_OFF;
              timer <= '0;
            end
          end

        // converter back to sampled data
        PATTERN_OFF: begin
          pattern_request <= 1'b0;
          if (emit && !frame_ok) begin
            state <= RETRY;
            timer <= '0;
          end else if (pattern_off_sampled) begin
            state <= LOCKED;
          end else if (&timer) begin
            state <= RETRY;
            timer <= '0;
          end
        end

        LOCKED:
          if (emit && !frame_ok) begin
            state <= RETRY;
            timer <= '0;
          end

        // The array side restarts from the clock gate and a new test-mode
        // write. The request is left as it is, so the sequencer starts no
        // job before the restart takes its enable away.
        RETRY: ;

        default: state <= START;
      endcase
    end
  end

  // ---------------------------------------------------------------- mailbox write
  // Entry {locked, frame good, lane 7 .. lane 0}. The toggle names the entry
  // written last, and the other entry is written next, so an entry is stable
  // for two sample periods after the toggle changes.
  logic frame_ok_held;
  logic locked_held;

  always_ff @(posedge geared_clock)
    if (emit) begin
      frame_ok_held <= frame_ok;
      locked_held   <= (state == LOCKED) && frame_ok;
    end

  always_ff @(posedge geared_clock)
    if (!rst_n) begin
      mailbox_toggle <= 1'b0;
      mailbox_entry  <= '0;
    end else if (write) begin
      mailbox_entry[!mailbox_toggle] <= {locked_held, frame_ok_held, lane_word};
      mailbox_toggle                 <= !mailbox_toggle;
    end

  // ---------------------------------------------------------------- status
  always_ff @(posedge geared_clock)
    if (!rst_n) begin
      aligned <= 1'b0;
      failed  <= 1'b0;
    end else begin
      aligned <= state == LOCKED;
      failed  <= state == RETRY;
    end

  // Bitslip and frame delay are taken in the first locked cycle and keep the
  // last alignment through a loss and a realignment. They take no reset,
  // because the port copies them until its synchronized aligned flag falls,
  // two array cycles after a reset has cleared aligned.
  always_ff @(posedge geared_clock)
    if (rst_n && state == LOCKED && !aligned) begin
      bitslip     <= {emit_phase, frame_select};
      frame_delay <= frame_centre;
    end

endmodule
