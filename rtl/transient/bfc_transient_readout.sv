// ----------------------------------------------------------------------------
// bfc_transient_readout.sv  window readout, release and abort
// ----------------------------------------------------------------------------
module bfc_transient_readout #(
  parameter int RING_BLOCKS = 8192,
  parameter int TAG_BITS    = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stop,
  input  logic               abort,

  input  logic               open,
  input  logic signed [54:0] open_first,
  input  logic [12:0]        open_blocks,
  input  logic signed [54:0] restart_block,
  input  logic signed [54:0] complete_block,

  output logic               window_open,
  output logic signed [54:0] window_next,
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

  localparam int SLOT_BITS = $clog2(RING_BLOCKS);

  typedef logic signed [54:0] block_t;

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

  assign expected_tag = TAG_BITS'(window_next >>> SLOT_BITS);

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
              frame_slot   <= 13'(window_next[SLOT_BITS-1:0]);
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

  // ==================================================================== table port B
  // The abort step clears only blocks the writer has completed. Its compare
  // is made in the cycle itself, because the walk moves one block a cycle.
  logic is_complete_now;
  assign is_complete_now = window_next <= complete_block;

  // A clear reaches the table one cycle after its release, still ahead of
  // any writer access that the release allows (decision point 3 of the
  // writer is three cycles later).
  logic [12:0] clear_address;

  always_ff @(posedge clk)
    if (!rst_n)
      entry_clear <= 1'b0;
    else begin
      entry_clear   <= release_block && (state != ABORT || is_complete_now);
      clear_address <= 13'(window_next[SLOT_BITS-1:0]);
    end

  assign entry_read    = state == WAIT && !abort && tests_ready && !below_restart && is_complete
                         && !stop && !entry_clear;
  assign entry_address = entry_clear ? clear_address : 13'(window_next[SLOT_BITS-1:0]);

  // ==================================================================== SDRAM reads
  // A burst is requested only when every sending port has room for its half
  // of it, because the controller does not wait for read words.
  logic [10:0] fifo_count [2];
  logic [2:0] bursts_in_flight;
  logic       room;

  assign bursts_in_flight = 3'(bursts_requested - bursts_received);
  assign room = (!sending[0] || fifo_count[0] + 11'(bursts_in_flight) * 11'd128 <= 11'd384)
             && (!sending[1] || fifo_count[1] + 11'(bursts_in_flight) * 11'd128 <= 11'd384);

  assign request_valid = state == STREAM && bursts_requested != 4'd8 && room;
  assign request_burst = 16'({frame_slot[SLOT_BITS-1:0], bursts_requested[2:0]});

  always_ff @(posedge clk)
    if (!rst_n || state != STREAM) begin
      bursts_requested <= '0;
      bursts_received  <= '0;
      read_index       <= '0;
    end else begin
      if (request_valid && request_grant)
        bursts_requested <= bursts_requested + 1'b1;
      if (read_valid) begin
        read_index <= read_index + 1'b1;
        if (read_index == 8'd255)
          bursts_received <= bursts_received + 1'b1;
      end
    end

  // ==================================================================== payload FIFOs
  // Words 0 and 1 of a record carry beams 0 to 3 for port A, words 2 and 3
  // beams 4 to 7 for port B.
  for (genvar p = 0; p < 2; p++) begin : port
    logic [31:0] fifo [512];
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic        push;
    logic        pop;
    logic        fetching;
    logic [31:0] fifo_word;

    assign push = read_valid && state == STREAM && sending[p] && read_index[1] == 1'(p);
    assign pop  = !payload_valid[p] && !fetching && fifo_count[p] != 11'd0;

    always_ff @(posedge clk) begin
      if (push)
        fifo[write_pointer] <= read_data;
      fifo_word <= fifo[read_pointer];
    end

    always_ff @(posedge clk)
      if (!rst_n || state != STREAM) begin
        write_pointer    <= '0;
        read_pointer     <= '0;
        fifo_count[p]    <= '0;
        fetching         <= 1'b0;
        payload_valid[p] <= 1'b0;
        payload_last[p]  <= 1'b0;
        port_words[p]    <= '0;
        port_done[p]     <= 1'b0;
      end else begin
        if (push)
          write_pointer <= write_pointer + 1'b1;
        fifo_count[p] <= fifo_count[p] + 11'(push) - 11'(pop);
        if (pop)
          read_pointer <= read_pointer + 1'b1;
        fetching <= pop;
        if (fetching) begin
          payload_valid[p] <= 1'b1;
          payload_data[p]  <= fifo_word;
          payload_last[p]  <= port_words[p] == 11'd1023;
        end else if (payload_valid[p] && payload_ready[p]) begin
          payload_valid[p] <= 1'b0;
          port_words[p]    <= port_words[p] + 1'b1;
          if (port_words[p] == 11'd1023)
            port_done[p] <= 1'b1;
        end
      end
  end

  assign frame_end = state == STREAM && (port_done | ~sending) == 2'b11
                  && bursts_received == 4'd8;

endmodule
