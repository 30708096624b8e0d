// ----------------------------------------------------------------------------
// bfc_transient_writer.sv  record gathering and SDRAM burst writes
// ----------------------------------------------------------------------------
module bfc_transient_writer #(
  parameter int RING_BLOCKS = 7281,
  parameter int TAG_BITS    = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               array_reset,
  input  logic               restart,
  input  logic               clearing,

  input  logic               start_load,
  input  logic [61:0]        start_record,
  input  logic signed [54:0] start_block,
  input  logic [12:0]        start_slot,
  input  logic [2:0]         start_epoch,

  input  logic               record_valid,
  input  logic [143:0]       record_data,
  input  logic [61:0]        record_count,
  input  logic [3:0]         record_mask,
  input  logic               record_bank,

  input  logic               window_open,
  input  logic signed [54:0] window_next,
  input  logic [12:0]        window_slot,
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

  output logic signed [54:0] track_block,
  output logic [12:0]        track_slot,
  output logic [2:0]         track_epoch,

  output logic signed [54:0] complete_block,
  output logic               block_dropped
);

  typedef logic signed [54:0] block_t;

  localparam block_t      NO_BLOCK  = {1'b1, 54'd0};
  localparam logic [12:0] LAST_SLOT = 13'(RING_BLOCKS - 1);

  // ==================================================================== ring position
  // The slot and epoch of a block are kept by counters, because the ring is
  // not a power of two long. The tracker is loaded at every start and then
  // follows the records one block at a time.
  //
  // The last records of the pass before an armed restart reach the writer
  // after the start strobe. The tracker of that pass is kept as a second
  // reference, so those records are written at their own slot instead of
  // being dropped and counted as a block of the new pass.
  logic         track_ready;
  block_t       track_block_next;
  logic [12:0]  track_slot_next;
  logic [2:0]   track_epoch_next;
  logic         input_same;
  logic         input_next;

  block_t       former_block;
  block_t       former_block_next;
  logic [12:0]  former_slot;
  logic [12:0]  former_slot_next;
  logic [2:0]   former_epoch;
  logic [2:0]   former_epoch_next;
  logic         input_former_same;
  logic         input_former_next;

  assign input_same        = block_t'(record_count[61:9]) == track_block;
  assign input_next        = block_t'(record_count[61:9]) == track_block_next;
  assign input_former_same = block_t'(record_count[61:9]) == former_block;
  assign input_former_next = block_t'(record_count[61:9]) == former_block_next;

  // ==================================================================== record intake
  logic         held_valid;
  logic [143:0] held_data;
  logic [61:0]  held_count;
  logic [3:0]   held_mask;
  logic         held_bank;
  logic [2:0]   phase;
  logic         fresh;
  logic [61:0]  expected_count;
  logic         held_same;
  logic         held_next;
  logic         held_former_same;
  logic         held_former_next;
  logic [61:0]  restart_record;
  logic         held_below;
  logic         previous_below;

  block_t       held_block;
  logic [8:0]   held_index;
  logic         held_first;

  assign held_block = block_t'(held_count[61:9]);
  assign held_index = held_count[8:0];

  // The count compares are registered in phase 0 and 1. Without a count
  // jump the new pass follows the old one's last records, so the first
  // record at or above b0 = c0 div 4 is a decision point as well, and
  // block m0 stays invalid unless the restart fell on its record 0.
  always_ff @(posedge clk)
    if (start_load)
      restart_record <= start_record;

  always_ff @(posedge clk) begin
    if (held_valid && phase == 3'd0)
      held_below <= held_count < restart_record;
    if (held_valid && phase == 3'd1)
      held_first <= fresh || held_count != expected_count || (previous_below && !held_below);
    if (held_valid && phase == 3'd3)
      previous_below <= held_below;
  end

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
        held_same  <= input_same && track_ready;
        held_next  <= input_next && track_ready;
        held_former_same <= input_former_same;
        held_former_next <= input_former_next;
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

  // A record of the tracked block or the one after it, or of the former
  // pass's block or the one after that, takes its slot in phase 0. Any
  // other record (a count jump without a start) is dropped, and the
  // tracker keeps its place until the next start.
  logic [12:0] held_slot;
  logic [2:0]  held_epoch;
  logic        held_tracked;
  logic        held_former;

  always_ff @(posedge clk)
    if (!rst_n) begin
      track_ready  <= 1'b0;
      track_block  <= '0;
      track_slot   <= '0;
      track_epoch  <= '0;
      former_block <= '0;
      former_slot  <= '0;
      former_epoch <= '0;
    end else begin
      track_ready <= !start_load;
      if (start_load) begin
        track_block <= start_block;
        track_slot  <= start_slot;
        track_epoch <= start_epoch;
      end else if (held_valid && phase == 3'd0 && held_next) begin
        track_block <= track_block_next;
        track_slot  <= track_slot_next;
        track_epoch <= track_epoch_next;
      end

      if (start_load) begin
        former_block <= track_block;
        former_slot  <= track_slot;
        former_epoch <= track_epoch;
      end else if (held_valid && phase == 3'd0 && held_former_next && !held_same && !held_next) begin
        former_block <= former_block_next;
        former_slot  <= former_slot_next;
        former_epoch <= former_epoch_next;
      end
    end

  // The successors are registered. At a start the former pass takes the
  // tracker's, so its records are followed from the strobe's next cycle on.
  always_ff @(posedge clk) begin
    track_block_next <= track_block + 55'sd1;
    track_slot_next  <= track_slot == LAST_SLOT ? 13'd0 : track_slot + 1'b1;
    track_epoch_next <= track_slot == LAST_SLOT ? track_epoch + 1'b1 : track_epoch;
    if (start_load) begin
      former_block_next <= track_block_next;
      former_slot_next  <= track_slot_next;
      former_epoch_next <= track_epoch_next;
    end else begin
      former_block_next <= former_block + 55'sd1;
      former_slot_next  <= former_slot == LAST_SLOT ? 13'd0 : former_slot + 1'b1;
      former_epoch_next <= former_slot == LAST_SLOT ? former_epoch + 1'b1 : former_epoch;
    end
  end

  always_ff @(posedge clk)
    if (held_valid && phase == 3'd0) begin
      held_slot    <= held_same ? track_slot : held_next ? track_slot_next
                    : held_former_same ? former_slot : former_slot_next;
      held_epoch   <= held_same ? track_epoch : held_next ? track_epoch_next
                    : held_former_same ? former_epoch : former_epoch_next;
      held_tracked <= held_same || held_next || held_former_same || held_former_next;
      held_former  <= !held_same && !held_next && (held_former_same || held_former_next);
    end

  // Halfword 9r + k of the block holds beam k of record r, so record r
  // starts at halfword 9r, in burst 9r div 512 of the block.
  logic [12:0] record_halfword;
  logic [8:0]  burst_offset;
  logic [3:0]  block_burst;
  logic        straddle;
  logic        burst_end;
  logic [15:0] slot_burst;
  logic [15:0] burst_address;

  always_ff @(posedge clk) begin
    record_halfword <= {held_index, 3'd0} + 13'(held_index);
    slot_burst      <= {held_slot, 3'd0} + 16'(held_slot);
    burst_address   <= slot_burst + 16'(block_burst);
  end

  assign burst_offset = record_halfword[8:0];
  assign block_burst  = record_halfword[12:9];

  // the record ends its burst, or carries on into the next one
  always_ff @(posedge clk) begin
    burst_end <= burst_offset >= 9'd503;
    straddle  <= burst_offset >= 9'd504;
  end

  // ==================================================================== freeze decision
  // The window block sharing the record's slot is next + offset. It freezes
  // the slot only when it lies below the record's own block, because a
  // window block that is being written now is written as usual. The window
  // state is copied in one cycle, so that the offset and the block it
  // gives belong together.
  logic [12:0] offset;
  logic [13:0] slot_difference;
  logic [13:0] slot_wrapped;
  block_t      offset_base;
  logic [12:0] offset_limit;
  logic        offset_open;
  block_t      window_block;
  logic        slot_in_window;
  logic        slot_in_frame;
  logic        frozen;

  assign slot_difference = {1'b0, held_slot} - {1'b0, window_slot};
  assign slot_wrapped    = slot_difference + 14'(RING_BLOCKS);

  always_ff @(posedge clk) begin
    offset         <= slot_difference[13] ? slot_wrapped[12:0] : slot_difference[12:0];
    offset_base    <= window_next;
    offset_limit   <= window_remaining;
    offset_open    <= window_open;
    slot_in_frame  <= frame_active && frame_slot == held_slot;
    window_block   <= offset_base + block_t'(offset);
    slot_in_window <= offset_open && offset < offset_limit;
  end

  assign frozen = (slot_in_window && window_block != held_block) || slot_in_frame || !held_tracked;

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
    logic [12:0] slot;
    logic [2:0]  epoch;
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

  // The terms of the decision are registered a cycle ahead of it. fill_busy
  // can be one cycle late in seeing a half freed, which can only drop. A
  // record that runs into the next burst needs that half free as well.
  logic at_decision;
  logic decision_point;
  logic gather_end;
  logic fill_busy;

  always_ff @(posedge clk) begin
    at_decision    <= held_valid && phase == 3'd3 && !restart && !array_reset;
    decision_point <= held_first || held_index == 9'd0;
    gather_end     <= burst_end;
    fill_busy      <= half_state[fill_half] != HALF_FREE
                   || (straddle && half_state[!fill_half] != HALF_FREE);
  end

  assign decide       = at_decision && decision_point;
  assign keep_now     = decide ? (!frozen_late && init_done) : block_keep;
  assign overflow     = keep_now && fill_busy;
  assign gather_write = at_decision && keep_now && !fill_busy;

  // The burst's information as it stands in every cycle, taken over with
  // the half in the cycle after its last record; fields in declaration
  // order, which Icarus needs. A burst of the former pass carries the
  // generation before the restart, because it can complete after the new
  // pass's first record and must not move complete_block back to its block.
  logic        burst_gathered;
  burst_info_t gathered_info;
  logic        fetch_done;

  always_ff @(posedge clk)
    gathered_info <= {block_burst == 4'd8,
                      decide ? held_index == 9'd0 : block_whole,
                      generation ^ held_former,
                      (decide ? 4'd0 : block_mask) | held_mask,
                      decide ? held_bank : block_bank,
                      burst_address,
                      held_slot,
                      held_epoch,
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
        if (!(keep_now && !overflow) && held_index == 9'd511 && !held_former
            && !restart && !array_reset) begin
          dropped_end   <= 1'b1;
          dropped_block <= held_block;
        end
      end

      // burst gathered: the half is handed over in the cycle after the last
      // record's decision, from registers, so the decision's fan-out does
      // not reach the half state (the worst array-clock path of R41 seed 7).
      // The next decision comes at least eight cycles later.
      burst_gathered <= gather_write && gather_end;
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
    clear_request_slot <= held_slot;

  // Icarus takes no field of an array element, so each element in use is
  // named first.
  burst_info_t request_info;
  burst_info_t fetch_info;

  assign request_info  = half_info[request_half];
  assign fetch_info    = half_info[fetch_half];
  assign request_valid = half_state[request_half] == HALF_WAITING;
  assign request_burst = request_info.burst;

  // ==================================================================== burst buffer
  // Two bursts of 256 words, each word two halfword lanes. A record's nine
  // halfwords are written in the five cycles after its decision, two a
  // cycle, from halfword 512 h + 9r mod 512 of buffer half h on, running
  // into the other half when the record ends its burst.
  logic [15:0] buffer_low  [512];
  logic [15:0] buffer_high [512];

  // The first burst of a run also carries the slots before its first
  // record. They start at zero, as the block RAM does after configuration,
  // so no unknown word reaches the DQ pins in simulation.
  initial
    for (int i = 0; i < 512; i++) begin
      buffer_low[i]  = '0;
      buffer_high[i] = '0;
    end

  logic [4:0]   word_pending;
  logic [4:0]   low_enable;
  logic [4:0]   high_enable;
  logic [159:0] word_record;
  logic [8:0]   word_address;
  logic [31:0]  fetch_word;

  // A record starting on an odd halfword is loaded one halfword up, so
  // every write takes the two lowest halfwords and shifts by a word. The
  // record is loaded in every idle cycle, so the decision reaches only the
  // five pending flags and not the 160 record bits.
  always_ff @(posedge clk)
    if (!rst_n)
      word_pending <= '0;
    else if (gather_write)
      word_pending <= 5'b11111;
    else
      word_pending <= word_pending >> 1;

  always_ff @(posedge clk)
    if (word_pending == '0) begin
      low_enable   <= burst_offset[0] ? 5'b11110 : 5'b11111;
      high_enable  <= burst_offset[0] ? 5'b11111 : 5'b01111;
      word_record  <= burst_offset[0] ? {held_data, 16'd0} : {16'd0, held_data};
      word_address <= {fill_half, burst_offset[8:1]};
    end else begin
      low_enable   <= low_enable >> 1;
      high_enable  <= high_enable >> 1;
      word_record  <= word_record >> 32;
      word_address <= word_address + 1'b1;
    end

  always_ff @(posedge clk) begin
    if (word_pending[0] && low_enable[0])
      buffer_low[word_address] <= word_record[15:0];
    if (word_pending[0] && high_enable[0])
      buffer_high[word_address] <= word_record[31:16];
    fetch_word <= {buffer_high[{fetch_half, fetch_index}], buffer_low[{fetch_half, fetch_index}]};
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
        entry_address <= complete_info.slot;
        entry_data    <= {1'b1, 3'(complete_info.epoch) & 3'((1 << TAG_BITS) - 1),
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
      if (decide && held_first && !held_former) begin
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

  // the halfword writes of one record end before the next record's
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(gather_write && word_pending != '0))
        else $error("transient writer: records closer than the halfword writes allow");
`endif

endmodule
