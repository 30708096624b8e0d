// ----------------------------------------------------------------------------
// bfc_transient_writer.sv  record gathering and SDRAM burst writes
// ----------------------------------------------------------------------------
module bfc_transient_writer #(
  parameter int RING_BLOCKS = 8192,
  parameter int TAG_BITS    = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               array_reset,
  input  logic               restart,
  input  logic               clearing,

  input  logic               record_valid,
  input  logic [127:0]       record_data,
  input  logic [61:0]        record_count,
  input  logic [3:0]         record_mask,
  input  logic               record_bank,

  input  logic               window_open,
  input  logic signed [54:0] window_next,
  input  logic [12:0]        window_remaining,
  input  logic               frame_active,
  input  logic [12:0]        frame_slot,

  input  logic               init_done,
  output logic               request_valid,
  input  logic               request_grant,
  output logic [15:0]        request_burst,
  input  logic               write_fetch,
  output logic [31:0]        write_data,

  output logic               entry_write,
  output logic [12:0]        entry_address,
  output logic [8:0]         entry_data,

  output logic signed [54:0] complete_block,
  output logic               block_dropped
);

  localparam int SLOT_BITS = $clog2(RING_BLOCKS);

  typedef logic signed [54:0] block_t;

  localparam block_t NO_BLOCK = {1'b1, 54'd0};

  function automatic logic [12:0] slot_of(input block_t block);
    return 13'(block[SLOT_BITS-1:0]);
  endfunction

  // ==================================================================== record intake
  logic         held_valid;
  logic [127:0] held_data;
  logic [61:0]  held_count;
  logic [3:0]   held_mask;
  logic         held_bank;
  logic [2:0]   phase;
  logic         fresh;
  logic [61:0]  expected_count;

  block_t       held_block;
  logic [8:0]   held_index;
  logic         held_first;

  assign held_block = block_t'(held_count[61:9]);
  assign held_index = held_count[8:0];

  // the count compare is registered in phase 0
  always_ff @(posedge clk)
    if (held_valid && phase == 3'd0)
      held_first <= fresh || held_count != expected_count;

  always_ff @(posedge clk)
    if (!rst_n) begin
      held_valid     <= 1'b0;
      phase          <= '0;
      fresh          <= 1'b1;
      expected_count <= '0;
    end else begin
      if (record_valid && !array_reset) begin
        held_valid <= 1'b1;
        held_data  <= record_data;
        held_count <= record_count;
        held_mask  <= record_mask;
        held_bank  <= record_bank;
        phase      <= '0;
      end else if (held_valid) begin
        phase <= phase + 1'b1;
        if (phase == 3'd6)
          held_valid <= 1'b0;
      end

      if (held_valid && phase == 3'd3) begin
        fresh          <= 1'b0;
        expected_count <= held_count + 1'b1;
      end

      // a restart or reset makes the next record a decision point
      if (restart || array_reset) begin
        fresh      <= 1'b1;
        held_valid <= 1'b0;
      end
    end

  // ==================================================================== freeze decision
  // The window block sharing the record's slot is next + offset. It freezes
  // the slot only when it lies below the record's own block, because a
  // window block that is being written now is written as usual.
  logic [12:0] offset;
  block_t      window_block;
  logic        slot_in_window;
  logic        slot_in_frame;
  logic        frozen;

  always_ff @(posedge clk) begin
    offset         <= 13'((slot_of(held_block) - slot_of(window_next)) & 13'(RING_BLOCKS - 1));
    slot_in_frame  <= frame_active && frame_slot == slot_of(held_block);
    window_block   <= window_next + block_t'(offset);
    slot_in_window <= window_open && offset < window_remaining;
  end

  assign frozen = (slot_in_window && window_block != held_block) || slot_in_frame;

  logic frozen_late;

  always_ff @(posedge clk)
    frozen_late <= frozen;

  // ==================================================================== block state
  typedef struct packed {
    logic        last;
    logic        whole;
    logic        generation;
    logic [3:0]  mask;
    logic        bank;
    logic [15:0] burst;
    block_t      block;
  } burst_info_t;

  localparam logic [1:0] HALF_FREE = 2'd0, HALF_WAITING = 2'd1, HALF_FETCHING = 2'd2;

  logic        block_keep;
  logic        block_whole;
  logic [3:0]  block_mask;
  logic        block_bank;
  logic        generation;
  logic        array_reset_before;
  logic [1:0]  half_state [2];
  burst_info_t half_info [2];
  logic        fill_half;
  logic        request_half;
  logic        fetch_half;
  logic [7:0]  fetch_index;

  logic        decide;
  logic        keep_now;
  logic        overflow;
  logic        gather_write;
  logic [15:0] burst_address;

  // The terms of phase 3 are registered ahead of it. fill_busy can be one
  // cycle late in seeing a half freed, which can only drop.
  logic at_decision;
  logic decision_point;
  logic burst_end;
  logic fill_busy;

  always_ff @(posedge clk) begin
    at_decision    <= held_valid && phase == 3'd2 && !restart && !array_reset;
    decision_point <= held_first || held_index == 9'd0;
    burst_end      <= held_index[5:0] == 6'd63;
    fill_busy      <= half_state[fill_half] != HALF_FREE;
  end

  assign decide        = at_decision && decision_point;
  assign keep_now      = decide ? (!frozen_late && init_done) : block_keep;
  assign overflow      = keep_now && fill_busy;
  assign gather_write  = at_decision && keep_now && !fill_busy;
  assign burst_address = 16'({held_count[SLOT_BITS+8:6]});

  // The burst's information as it stands in every cycle, taken over with
  // the half in the cycle after its last record; fields in declaration
  // order, which Icarus needs.
  logic        burst_gathered;
  burst_info_t gathered_info;
  logic        fetch_done;

  always_ff @(posedge clk)
    gathered_info <= {held_index[8:6] == 3'd7,
                      decide ? held_index == 9'd0 : block_whole,
                      generation,
                      (decide ? 4'd0 : block_mask) | held_mask,
                      decide ? held_bank : block_bank,
                      burst_address,
                      held_block};

  // clears at record 0 wait behind a completing entry
  logic        entry_write_clear;
  logic        complete_write;
  logic        clear_pending;
  logic [12:0] clear_slot;
  logic        complete_pending;
  burst_info_t complete_info;
  logic        dropped_end;
  block_t      dropped_block;

  always_ff @(posedge clk)
    if (!rst_n) begin
      block_keep    <= 1'b0;
      block_whole   <= 1'b0;
      block_mask    <= '0;
      block_bank    <= 1'b0;
      generation    <= 1'b0;
      array_reset_before <= 1'b0;
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      fill_half     <= 1'b0;
      request_half  <= 1'b0;
      fetch_half    <= 1'b0;
      fetch_index   <= '0;
      block_dropped <= 1'b0;
      dropped_end   <= 1'b0;
      burst_gathered <= 1'b0;
      fetch_done     <= 1'b0;
    end else begin
      block_dropped <= 1'b0;
      dropped_end   <= 1'b0;

      // bursts of an earlier pass update neither the table nor complete_block
      array_reset_before <= array_reset;
      if (restart || (array_reset && !array_reset_before))
        generation <= !generation;

      // decision at record 0 or the first record of a pass
      if (decide) begin
        block_keep  <= keep_now;
        block_whole <= held_index == 9'd0;
        block_mask  <= '0;
        block_bank  <= held_bank;
        if (!keep_now)
          block_dropped <= 1'b1;
      end

      if (at_decision) begin
        if (overflow) begin
          block_keep    <= 1'b0;
          block_whole   <= 1'b0;
          block_dropped <= 1'b1;
        end
        if (keep_now && !overflow)
          block_mask <= (decide ? 4'd0 : block_mask) | held_mask;
        if (!(keep_now && !overflow) && held_index == 9'd511 && !restart && !array_reset) begin
          dropped_end   <= 1'b1;
          dropped_block <= held_block;
        end
      end

      // burst gathered: the half is handed over in the cycle after the last
      // record's decision, from registers, so the decision's fan-out does
      // not reach the half state (the worst array-clock path of R41 seed 7).
      // The next decision comes at least eight cycles later.
      burst_gathered <= gather_write && burst_end;
      if (burst_gathered) begin
        half_state[fill_half] <= HALF_WAITING;
        half_info[fill_half]  <= gathered_info;
        fill_half             <= !fill_half;
      end

      // request and fetch
      if (request_valid && request_grant) begin
        half_state[request_half] <= HALF_FETCHING;
        request_half             <= !request_half;
      end

      // A fetched half is freed in the cycle after its last fetch, from a
      // register, so the controller's fetch strobe does not reach the half
      // state through the index compare (the worst path of the unit out of
      // context). The controller's next write burst fetches its first word
      // at least two cycles after the last one (specification 10.3), which
      // the check at the end of this module holds.
      fetch_done <= write_fetch && fetch_index == 8'd255;
      if (write_fetch)
        fetch_index <= fetch_index + 1'b1;
      if (fetch_done) begin
        half_state[fetch_half] <= HALF_FREE;
        fetch_half             <= !fetch_half;
      end
    end

  // A kept block's entry is cleared through a request register: the
  // decision sits with the record path and the clear with the table write,
  // so the request crosses between them registered at both ends, and the
  // pending flag, its clear and the table write stay together (the longest
  // array-clock paths of R42 seeds 3 and 5 ran from a pending flag placed at
  // the decision to the table write and back).
  logic        clear_request;
  logic [12:0] clear_request_slot;

  always_ff @(posedge clk)
    if (!rst_n) begin
      clear_request <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      clear_request <= decide && keep_now && !clearing;
      if (clear_request) begin
        clear_pending <= 1'b1;
        clear_slot    <= clear_request_slot;
      end else if (entry_write_clear) begin
        clear_pending <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    clear_request_slot <= slot_of(held_block);

  // Icarus takes no field of an array element, so each element in use is
  // named first.
  burst_info_t request_info;
  burst_info_t fetch_info;

  assign request_info  = half_info[request_half];
  assign fetch_info    = half_info[fetch_half];
  assign request_valid = half_state[request_half] == HALF_WAITING;
  assign request_burst = request_info.burst;

  // ==================================================================== burst buffer
  // Two bursts of 256 words. Record words are written one per cycle in the
  // four cycles after the decision, and records must be at least eight
  // cycles apart.
  logic [31:0] buffer [512];
  logic [1:0]  word_phase;

  // The first burst of a run also carries the slots before its first
  // record. They start at zero, as the block RAM does after configuration,
  // so no unknown word reaches the DQ pins in simulation.
  initial
    for (int i = 0; i < 512; i++) buffer[i] = '0;

  logic        word_write;
  logic [8:0]  word_address;
  logic [31:0] word_data;
  logic [31:0] fetch_word;
  logic [3:0]  word_pending;
  logic [127:0] word_record;
  logic [6:0]  word_base;

  always_ff @(posedge clk)
    if (!rst_n) begin
      word_pending <= '0;
      word_phase   <= '0;
    end else if (gather_write) begin
      word_pending <= 4'b1111;
      word_phase   <= '0;
      word_record  <= held_data;
      word_base    <= {fill_half, held_index[5:0]};
    end else if (word_pending[0]) begin
      word_pending <= word_pending >> 1;
      word_phase   <= word_phase + 1'b1;
    end

  // The fill half toggles on the last record of a burst before its words are
  // written, so the half is taken from word_base, not from fill_half.
  assign word_write   = word_pending[0];
  assign word_address = {word_base, word_phase};
  assign word_data    = word_record[32*word_phase +: 32];

  always_ff @(posedge clk) begin
    if (word_write)
      buffer[word_address] <= word_data;
    fetch_word <= buffer[{fetch_half, fetch_index}];
  end

  // the controller takes the word two cycles after the fetch
  always_ff @(posedge clk)
    write_data <= fetch_word;

  // ==================================================================== completion
  // A kept block is complete when the last word of its last burst has been
  // fetched. Its entry is written first and complete_block moves one cycle
  // later, so the readout never reads an entry in the cycle of its write.
  logic   complete_step;
  block_t complete_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      complete_pending <= 1'b0;
    end else begin
      complete_pending <= write_fetch && fetch_index == 8'd255 && fetch_info.last
                          && fetch_info.generation == generation
                          && !restart && !array_reset;
      if (write_fetch && fetch_index == 8'd255)
        complete_info <= fetch_info;
    end

  assign complete_write    = complete_pending && complete_info.whole && !clearing;
  assign entry_write_clear = clear_pending && !complete_write && !clearing;

  always_ff @(posedge clk)
    if (!rst_n) begin
      entry_write    <= 1'b0;
      entry_address  <= '0;
      entry_data     <= '0;
      complete_step  <= 1'b0;
      complete_block <= -55'sd1;
    end else begin
      entry_write <= complete_write || entry_write_clear;
      if (complete_write) begin
        entry_address <= slot_of(complete_info.block);
        entry_data    <= {1'b1, 3'(complete_info.block >>> SLOT_BITS) & 3'((1 << TAG_BITS) - 1),
                          complete_info.mask, complete_info.bank};
      end else begin
        entry_address <= clear_slot;
        entry_data    <= '0;
      end

      complete_step <= 1'b0;
      if (complete_pending) begin
        complete_step <= 1'b1;
        complete_next <= complete_info.block;
      end
      if (dropped_end) begin
        complete_step <= 1'b1;
        complete_next <= dropped_block;
      end
      if (complete_step)
        complete_block <= complete_next;

      // the block before the first record of a pass counts as complete
      if (decide && held_first) begin
        complete_step <= 1'b0;
        complete_block <= held_block - 55'sd1;
      end

      // An array reset or a restart moves complete_block below every block
      // until the first record of the new pass. The old value would let a
      // trigger in those cycles take blocks that are still to be written.
      if (restart || array_reset) begin
        complete_step  <= 1'b0;
        complete_block <= NO_BLOCK;
      end
    end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(fetch_done && write_fetch))
        else $error("transient writer: a fetch in the cycle after the last fetch of a burst");
`endif

endmodule
