// ----------------------------------------------------------------------------
// bfc_transient_readout.sv  window readout, release and abort
// ----------------------------------------------------------------------------
module bfc_transient_readout #(
  parameter int RING_BLOCKS = 7281,
  parameter int TAG_BITS    = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stop,
  input  logic               abort,

  input  logic               open,
  input  logic signed [54:0] open_first,
  input  logic [12:0]        open_slot,
  input  logic [2:0]         open_epoch,
  input  logic [12:0]        open_blocks,
  input  logic signed [54:0] restart_block,
  input  logic signed [54:0] complete_block,

  output logic               window_open,
  output logic signed [54:0] window_next,
  output logic [12:0]        window_slot,
  output logic [12:0]        window_remaining,
  output logic               frame_active,
  output logic [12:0]        frame_slot,

  output logic               entry_read,
  output logic               entry_clear,
  output logic [12:0]        entry_address,
  input  logic [8:0]         entry_data,

  output logic               request_valid,
  input  logic               request_grant,
  output logic [15:0]        request_burst,
  input  logic               read_valid,
  input  logic [31:0]        read_data,

  input  logic [1:0]         port_able,
  input  logic [1:0]         port_free,
  output logic [1:0]         frame_start,
  output logic [63:0]        frame_count,
  output logic [3:0]         frame_mask,
  output logic               frame_bank,
  output logic [1:0]         payload_valid,
  output logic [1:0][31:0]   payload_data,
  output logic [1:0]         payload_last,
  input  logic [1:0]         payload_ready,

  output logic               block_sent,
  output logic               block_omitted,
  output logic [1:0]         packet_dropped
);

  typedef logic signed [54:0] block_t;

  localparam logic [12:0] LAST_SLOT = 13'(RING_BLOCKS - 1);

  typedef enum logic [2:0] {
    IDLE, WAIT, READ, CHECK, PORTS, STREAM, ABORT
  } state_t;

  state_t      state;
  logic        stopping;
  logic        abort_pending;
  logic [1:0]  sending;
  logic [3:0]  bursts_requested;
  logic [3:0]  bursts_received;
  logic [7:0]  read_index;
  logic [1:0]  port_done;
  logic [10:0] port_words [2];
  logic [2:0]  window_epoch;
  logic        window_slot_last;
  logic        frame_end;
  logic        release_block;
  logic        last_block;

  // ==================================================================== block tests
  logic                   below_restart;
  logic                   is_complete;
  logic [TAG_BITS-1:0]    expected_tag;
  logic                   entry_good;

  // The tests are registered, so WAIT ignores them for one cycle after
  // window_next moves.
  logic tests_ready;

  always_ff @(posedge clk) begin
    below_restart <= window_next < restart_block;
    is_complete   <= window_next <= complete_block;
    tests_ready   <= !(release_block || state == IDLE);
  end

  logic [1:0]             read_wait;

  assign expected_tag = TAG_BITS'(window_epoch);

  always_ff @(posedge clk)
    entry_good <= entry_data[8] && entry_data[5 +: TAG_BITS] == expected_tag;

  // ==================================================================== window and frames
  assign last_block = window_remaining == 13'd1;

  always_ff @(posedge clk)
    read_wait <= state == READ ? read_wait + 1'b1 : 2'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state            <= IDLE;
      window_open      <= 1'b0;
      window_next      <= '0;
      window_slot      <= '0;
      window_epoch     <= '0;
      window_slot_last <= 1'b0;
      window_remaining <= '0;
      frame_active     <= 1'b0;
      frame_slot       <= '0;
      stopping         <= 1'b0;
      abort_pending    <= 1'b0;
      sending          <= '0;
      frame_start      <= '0;
      block_sent       <= 1'b0;
      block_omitted    <= 1'b0;
      packet_dropped   <= '0;
    end else begin
      frame_start    <= '0;
      block_sent     <= 1'b0;
      block_omitted  <= 1'b0;
      packet_dropped <= '0;

      case (state)
        IDLE:
          if (open && !stop) begin
            window_open      <= 1'b1;
            window_next      <= open_first;
            window_slot      <= open_slot;
            window_epoch     <= open_epoch;
            window_slot_last <= open_slot == LAST_SLOT;
            window_remaining <= open_blocks;
            abort_pending    <= 1'b0;
            state            <= state_t'(open_blocks == 13'd0 || abort ? ABORT : WAIT);
          end

        // A block below the restart block is omitted at once. Any other
        // block waits until the writer has completed it.
        WAIT:
          if (abort)
            state <= ABORT;
          else if (tests_ready && (below_restart || is_complete))
            state <= state_t'(below_restart ? CHECK : READ);

        // two cycles to the entry and one to its test
        READ:
          if (abort)
            state <= ABORT;
          else if (read_wait == 2'd2)
            state <= CHECK;

        // A stop in the same cycle takes no action here, so that no block is
        // counted and no port starts a frame that is never sent.
        CHECK:
          if (abort)
            state <= ABORT;
          else if (stop)
            ;
          else if (below_restart || !entry_good) begin
            block_omitted <= 1'b1;
            state         <= state_t'(last_block ? IDLE : WAIT);
          end else begin
            frame_count <= 64'(window_next) << 11;
            frame_mask  <= entry_data[4:1];
            frame_bank  <= entry_data[0];
            state       <= PORTS;
          end

        // The readout waits only for a port that can take frames.
        PORTS:
          if (abort)
            state <= ABORT;
          else if (!stop && (port_free | ~port_able) == 2'b11) begin
            packet_dropped <= ~port_able;
            sending        <= port_able;
            if (port_able == 2'b00) begin
              state <= state_t'(last_block ? IDLE : WAIT);
            end else begin
              frame_start  <= port_able;
              frame_active <= 1'b1;
              frame_slot   <= window_slot;
              state        <= STREAM;
            end
          end

        STREAM: begin
          if (abort && window_open)
            abort_pending <= 1'b1;
          if (frame_end) begin
            frame_active <= 1'b0;
            block_sent   <= 1'b1;
            if (stopping)
              state <= IDLE;
            else if (abort_pending || abort)
              state <= state_t'(last_block ? IDLE : ABORT);
            else
              state <= state_t'(last_block ? IDLE : WAIT);
          end
        end

        // Abort: every unsent block is omitted, one per cycle, and the
        // complete ones are cleared as they leave.
        ABORT:
          if (window_remaining == 13'd0)
            state <= IDLE;
          else if (!stop)
            block_omitted <= 1'b1;

        default:
          state <= IDLE;
      endcase

      // release, and the window's end with the last one
      if (release_block) begin
        window_next      <= window_next + 55'sd1;
        window_remaining <= window_remaining - 1'b1;
        if (window_slot_last) begin
          window_slot      <= '0;
          window_epoch     <= window_epoch + 1'b1;
          window_slot_last <= LAST_SLOT == 13'd0;
        end else begin
          window_slot      <= window_slot + 1'b1;
          window_slot_last <= window_slot == LAST_SLOT - 1'b1;
        end
        if (last_block)
          window_open <= 1'b0;
      end
      if (state == ABORT && window_remaining == 13'd0)
        window_open <= 1'b0;

      // An array reset or a restart ends the window at once, and a frame in
      // progress is finished without a further table access.
      if (stop) begin
        window_open <= 1'b0;
        if (state == STREAM && !frame_end)
          stopping <= 1'b1;
        else begin
          state        <= IDLE;
          frame_active <= 1'b0;
          stopping     <= 1'b0;
        end
      end else if (state == IDLE)
        stopping <= 1'b0;
    end

  assign release_block = !stop && !stopping && (
                         (state == CHECK && !abort && (below_restart || !entry_good))
                      || (state == PORTS && !abort && (port_free | ~port_able) == 2'b11
                          && port_able == 2'b00)
                      || (state == STREAM && frame_end)
                      || (state == ABORT && window_remaining != 13'd0));

  logic abort_step;

  // ==================================================================== table port B
  // The abort step clears only blocks the writer has completed. Its compare
  // is made in the cycle itself, because the walk moves one block a cycle.
  logic is_complete_now;
  assign is_complete_now = window_next <= complete_block;

  // A clear reaches the table one cycle after its release, still ahead of
  // any writer access that the release allows (the writer decides from
  // window state at least three cycles old). The abort step's clear has a
  // register of its own, so nothing but an AND follows its compare.
  logic [12:0] clear_address;
  logic        clear_released;
  logic        clear_walked;

  always_ff @(posedge clk)
    if (!rst_n) begin
      clear_released <= 1'b0;
      clear_walked   <= 1'b0;
    end else begin
      clear_released <= release_block && state != ABORT;
      clear_walked   <= abort_step && is_complete_now;
      clear_address  <= window_slot;
    end

  assign abort_step  = !stop && !stopping && state == ABORT && window_remaining != 13'd0;
  assign entry_clear = clear_released || clear_walked;

  assign entry_read    = state == WAIT && !abort && tests_ready && !below_restart && is_complete
                         && !stop && !entry_clear;
  assign entry_address = entry_clear ? clear_address : window_slot;

  // ==================================================================== SDRAM reads
  // The nine bursts of a block are read in order. A burst is requested only
  // when every sending port has room for its share of it, because the
  // controller does not wait for read words. A burst of 512 halfwords
  // gives port A at most 285 and port B at most 228 of them. The room test
  // is registered, so the cycle after a grant requests nothing.
  localparam logic [10:0] SHARE_A     = 11'd148;
  localparam logic [10:0] SHARE_B     = 11'd120;
  localparam logic [10:0] LAST_WORD_A = 11'd1279;
  localparam logic [10:0] LAST_WORD_B = 11'd1023;

  logic [10:0] fifo_count [2];
  logic [2:0]  bursts_in_flight;
  logic [10:0] reserved_a;
  logic [10:0] reserved_b;
  logic        room;
  logic        granted;
  logic [15:0] slot_burst;

  assign bursts_in_flight = 3'(bursts_requested - bursts_received);

  always_comb
    case (bursts_in_flight)
      3'd0:    begin reserved_a = 11'd0;       reserved_b = 11'd0;       end
      3'd1:    begin reserved_a = SHARE_A;     reserved_b = SHARE_B;     end
      3'd2:    begin reserved_a = 2 * SHARE_A; reserved_b = 2 * SHARE_B; end
      default: begin reserved_a = 11'd512;     reserved_b = 11'd512;     end
    endcase

  always_ff @(posedge clk) begin
    room    <= (!sending[0] || fifo_count[0] + reserved_a <= 11'd512 - SHARE_A)
            && (!sending[1] || fifo_count[1] + reserved_b <= 11'd512 - SHARE_B);
    granted <= request_valid && request_grant;
  end

  assign request_valid = state == STREAM && bursts_requested != 4'd9 && room && !granted;

  always_ff @(posedge clk)
    slot_burst <= {window_slot, 3'd0} + 16'(window_slot);

  always_ff @(posedge clk)
    if (!rst_n || state != STREAM) begin
      bursts_requested <= '0;
      bursts_received  <= '0;
      read_index       <= '0;
      request_burst    <= slot_burst;
    end else begin
      if (request_valid && request_grant) begin
        bursts_requested <= bursts_requested + 1'b1;
        request_burst    <= request_burst + 1'b1;
      end
      if (read_valid) begin
        read_index <= read_index + 1'b1;
        if (read_index == 8'd255)
          bursts_received <= bursts_received + 1'b1;
      end
    end

  // ==================================================================== halfword split
  // Read word w of the block holds halfwords 2w and 2w + 1, and halfword h
  // is beam h mod 9 of its record. Beams 0 to 3 and 8 go to port A, beams
  // 4 to 7 to port B, each repacked two halfwords to a word. The masks are
  // indexed by the beam of the low halfword.
  localparam logic [8:0] LOW_TO_A  = 9'b1_0000_1111;
  localparam logic [8:0] LOW_TO_B  = 9'b0_1111_0000;
  localparam logic [8:0] HIGH_TO_A = 9'b1_1000_0111;
  localparam logic [8:0] HIGH_TO_B = 9'b0_0111_1000;

  logic [3:0]  beam_low;
  logic        split_valid;
  logic [31:0] split_data;
  logic [1:0]  take_low;
  logic [1:0]  take_high;

  always_ff @(posedge clk)
    if (!rst_n || state != STREAM) begin
      beam_low    <= '0;
      split_valid <= 1'b0;
    end else begin
      split_valid <= read_valid;
      split_data  <= read_data;
      take_low    <= {LOW_TO_B[beam_low], LOW_TO_A[beam_low]};
      take_high   <= {HIGH_TO_B[beam_low], HIGH_TO_A[beam_low]};
      if (read_valid)
        beam_low <= beam_low >= 4'd7 ? beam_low - 4'd7 : beam_low + 4'd2;
    end

  // ==================================================================== payload FIFOs
  for (genvar p = 0; p < 2; p++) begin : port
    logic [31:0] fifo [512];
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic        push;
    logic [31:0] push_data;
    logic        pop;
    logic        fetching;
    logic [31:0] fifo_word;
    logic        held_half;
    logic [15:0] half_word;
    logic        low;
    logic        high;
    logic [10:0] last_word;

    assign last_word = p == 0 ? LAST_WORD_A : LAST_WORD_B;

    assign low  = split_valid && sending[p] && take_low[p];
    assign high = split_valid && sending[p] && take_high[p];
    assign pop  = !payload_valid[p] && !fetching && fifo_count[p] != 11'd0;

    always_ff @(posedge clk) begin
      if (push)
        fifo[write_pointer] <= push_data;
      fifo_word <= fifo[read_pointer];
    end

    always_ff @(posedge clk)
      if (!rst_n || state != STREAM) begin
        push             <= 1'b0;
        held_half        <= 1'b0;
        write_pointer    <= '0;
        read_pointer     <= '0;
        fifo_count[p]    <= '0;
        fetching         <= 1'b0;
        payload_valid[p] <= 1'b0;
        payload_last[p]  <= 1'b0;
        port_words[p]    <= '0;
        port_done[p]     <= 1'b0;
      end else begin
        // a halfword left over waits for the next one of its port
        push <= 1'b0;
        case ({high, low})
          2'b11: begin
            push      <= 1'b1;
            push_data <= held_half ? {split_data[15:0], half_word} : split_data;
            half_word <= split_data[31:16];
          end
          2'b01: begin
            push      <= held_half;
            push_data <= {split_data[15:0], half_word};
            held_half <= !held_half;
            half_word <= split_data[15:0];
          end
          2'b10: begin
            push      <= held_half;
            push_data <= {split_data[31:16], half_word};
            held_half <= !held_half;
            half_word <= split_data[31:16];
          end
          default: ;
        endcase

        if (push)
          write_pointer <= write_pointer + 1'b1;
        fifo_count[p] <= fifo_count[p] + 11'(push) - 11'(pop);
        if (pop)
          read_pointer <= read_pointer + 1'b1;
        fetching <= pop;
        if (fetching) begin
          payload_valid[p] <= 1'b1;
          payload_data[p]  <= fifo_word;
          payload_last[p]  <= port_words[p] == last_word;
        end else if (payload_valid[p] && payload_ready[p]) begin
          payload_valid[p] <= 1'b0;
          port_words[p]    <= port_words[p] + 1'b1;
          if (port_words[p] == last_word)
            port_done[p] <= 1'b1;
        end
      end
  end

  assign frame_end = state == STREAM && (port_done | ~sending) == 2'b11
                  && bursts_received == 4'd9;

endmodule
