// ----------------------------------------------------------------------------
// bfc_transient.sv  transient ring, trigger, clearing pass and counters
// ----------------------------------------------------------------------------
module bfc_transient #(
  parameter int RING_BLOCKS = 7281,
  parameter int TAG_BITS    = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               array_reset,

  // timing
  input  logic               running,
  input  logic               start_strobe,
  input  logic               start_pending,
  input  logic [63:0]        start_count,
  input  logic [12:0]        ring_slot0,
  input  logic [2:0]         ring_epoch0,
  input  logic [63:0]        pin_count,

  // control
  input  logic               trigger_level,
  input  logic               trigger_write,
  input  logic               abort_write,
  input  logic [12:0]        blocks_before,
  input  logic [12:0]        blocks_after,

  // records
  input  logic               record_valid,
  input  logic [143:0]       record_data,
  input  logic [61:0]        record_count,
  input  logic [3:0]         record_mask,
  input  logic               record_bank,

  // SDRAM controller
  input  logic               init_done,
  output logic               request_valid,
  input  logic               request_ready,
  output logic               request_write,
  output logic [15:0]        request_burst,
  input  logic               write_fetch,
  output logic [31:0]        write_data,
  input  logic               read_valid,
  input  logic [31:0]        read_data,

  // network ports, A = 0 and B = 1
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
  output logic [1:0]         packet_dropped,

  // status and counters
  output logic               window_open,
  output logic               clearing,
  output logic               drop_flag,
  input  logic [4:0]         counter_clear,
  output logic [31:0]        blocks_dropped,
  output logic [31:0]        blocks_omitted,
  output logic [31:0]        triggers_ignored,
  output logic [1:0][31:0]   packets_dropped
);

  typedef logic signed [54:0] block_t;

  localparam int WINDOW_LIMIT = 3640;

  // ==================================================================== restart and clearing pass
  // An armed restart is a start strobe while running. m0, with its ring
  // slot and epoch from the timing unit, is latched at every start.
  logic        array_reset_before;
  logic        reset_release;
  logic        restart;
  logic [12:0] clear_address;
  block_t      restart_block;

  assign reset_release = array_reset_before && !array_reset;
  assign restart       = start_strobe && running && !array_reset;

  always_ff @(posedge clk)
    if (!rst_n) begin
      array_reset_before <= 1'b1;
      clearing           <= 1'b0;
      clear_address      <= '0;
      restart_block      <= '0;
    end else begin
      array_reset_before <= array_reset;

      if (clearing) begin
        clear_address <= clear_address + 1'b1;
        if (clear_address == 13'd8191)
          clearing <= 1'b0;
      end
      if (reset_release || restart) begin
        clearing      <= 1'b1;
        clear_address <= '0;
      end
      if (array_reset)
        clearing <= 1'b0;

      if (start_strobe)
        restart_block <= block_t'(start_count[63:11]);
    end

  // ==================================================================== trigger
  logic   pin_before;
  logic   trigger;
  logic   trigger_taken;
  logic   abort_taken;
  logic   stop;
  block_t trigger_block;
  logic [12:0] before_limited;
  logic [12:0] after_limited;

  // The pin arrives through the synchronizer at the pin cell, so only its
  // rising edge is taken here.
  always_ff @(posedge clk)
    if (!rst_n)
      pin_before <= 1'b1;
    else
      pin_before <= trigger_level;

  // The start strobe of a start or restart ends every window, so a trigger
  // in the cycles between the timing unit's start and its strobe is ignored.
  assign stop          = array_reset || restart;
  assign trigger       = (trigger_level && !pin_before) || trigger_write;
  assign trigger_taken = trigger && running && !start_pending && !window_open && !clearing
                         && !stop && !reset_release && !abort_write;
  assign abort_taken   = abort_write && window_open && !stop;
  assign trigger_block = block_t'(pin_count[63:11]);

  // A window larger than half the ring is cut at its end. The sizes are
  // registered in two steps, so a new size applies to triggers from the
  // third cycle after it changes.
  always_ff @(posedge clk) begin
    before_limited <= blocks_before > 13'(WINDOW_LIMIT) ? 13'(WINDOW_LIMIT) : blocks_before;
    after_limited  <= blocks_after > 13'(WINDOW_LIMIT) - before_limited
                    ? 13'(WINDOW_LIMIT) - before_limited : blocks_after;
  end

  // The window's first block takes its ring slot from the writer's tracker,
  // which is within a block of m_T, in three registered steps: the block
  // difference, the slot sum and its wrap. The window counts as open over
  // these steps, and an abort taken in them is handed on with the window.
  logic               open;
  logic               open_request;
  logic               open_sum;
  logic               open_abort;
  block_t             open_first;
  logic [12:0]        open_blocks;
  logic [14:0]        open_difference;
  logic [14:0]        open_position;
  logic [12:0]        open_slot;
  logic [2:0]         open_epoch;
  logic [12:0]        reference_slot;
  logic [2:0]         reference_epoch;
  block_t             track_block;
  logic [12:0]        track_slot;
  logic [2:0]         track_epoch;
  logic               opening;

  assign opening = open_request || open_sum;

  always_ff @(posedge clk)
    if (!rst_n) begin
      open_request <= 1'b0;
      open_sum     <= 1'b0;
      open         <= 1'b0;
      open_abort   <= 1'b0;
    end else begin
      open_request <= trigger_taken;
      open_sum     <= open_request && !stop;
      open         <= open_sum && !stop;
      if (trigger_taken || open)
        open_abort <= 1'b0;
      else if (abort_taken && opening)
        open_abort <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (trigger_taken) begin
      open_first  <= trigger_block - block_t'(before_limited);
      open_blocks <= before_limited + after_limited;
    end
    if (open_request) begin
      open_difference <= 15'(open_first - track_block);
      reference_slot  <= track_slot;
      reference_epoch <= track_epoch;
    end
    if (open_sum)
      open_position <= 15'(reference_slot) + open_difference;
  end

  logic open_below;
  logic open_above;

  assign open_below = open_position[14];
  assign open_above = !open_below && open_position >= 15'(RING_BLOCKS);
  assign open_slot  = open_below ? 13'(open_position + 15'(RING_BLOCKS))
                    : open_above ? 13'(open_position - 15'(RING_BLOCKS)) : open_position[12:0];
  assign open_epoch = open_below ? reference_epoch - 1'b1
                    : open_above ? reference_epoch + 1'b1 : reference_epoch;

  // ==================================================================== writer and readout
  logic               readout_open;
  block_t             window_next;
  logic [12:0]        window_slot;
  logic [12:0]        window_remaining;
  logic               frame_active;
  logic [12:0]        frame_slot;
  block_t             complete_block;
  logic               writer_request;
  logic               writer_grant;
  logic [15:0]        writer_burst;
  logic               readout_request;
  logic               readout_grant;
  logic [15:0]        readout_burst;
  logic               writer_entry_write;
  logic [12:0]        writer_entry_address;
  logic [8:0]         writer_entry_data;
  logic               entry_read;
  logic               entry_clear;
  logic [12:0]        entry_address;
  logic [8:0]         entry_data;
  logic               block_dropped;
  logic               block_omitted;

  bfc_transient_writer #(
    .RING_BLOCKS (RING_BLOCKS),
    .TAG_BITS    (TAG_BITS)
  ) u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .array_reset      (array_reset),
    .restart          (restart),
    .clearing         (clearing),
    .start_load       (start_strobe),
    .start_record     (start_count[63:2]),
    .start_block      (block_t'(start_count[63:11])),
    .start_slot       (ring_slot0),
    .start_epoch      (ring_epoch0),
    .record_valid     (record_valid && running),
    .record_data      (record_data),
    .record_count     (record_count),
    .record_mask      (record_mask),
    .record_bank      (record_bank),
    .window_open      (readout_open),
    .window_next      (window_next),
    .window_slot      (window_slot),
    .window_remaining (window_remaining),
    .frame_active     (frame_active),
    .frame_slot       (frame_slot),
    .init_done        (init_done),
    .request_valid    (writer_request),
    .request_grant    (writer_grant),
    .request_burst    (writer_burst),
    .write_fetch      (write_fetch),
    .write_data       (write_data),
    .entry_write      (writer_entry_write),
    .entry_address    (writer_entry_address),
    .entry_data       (writer_entry_data),
    .track_block      (track_block),
    .track_slot       (track_slot),
    .track_epoch      (track_epoch),
    .complete_block   (complete_block),
    .block_dropped    (block_dropped)
  );

  bfc_transient_readout #(
    .RING_BLOCKS (RING_BLOCKS),
    .TAG_BITS    (TAG_BITS)
  ) u_readout (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop             (stop),
    .abort            (abort_taken || (open && open_abort)),
    .open             (open),
    .open_first       (open_first),
    .open_slot        (open_slot),
    .open_epoch       (open_epoch),
    .open_blocks      (open_blocks),
    .restart_block    (restart_block),
    .complete_block   (complete_block),
    .window_open      (readout_open),
    .window_next      (window_next),
    .window_slot      (window_slot),
    .window_remaining (window_remaining),
    .frame_active     (frame_active),
    .frame_slot       (frame_slot),
    .entry_read       (entry_read),
    .entry_clear      (entry_clear),
    .entry_address    (entry_address),
    .entry_data       (entry_data),
    .request_valid    (readout_request),
    .request_grant    (readout_grant),
    .request_burst    (readout_burst),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .port_able        (port_able),
    .port_free        (port_free),
    .frame_start      (frame_start),
    .frame_count      (frame_count),
    .frame_mask       (frame_mask),
    .frame_bank       (frame_bank),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_last     (payload_last),
    .payload_ready    (payload_ready),
    .block_sent       (),
    .block_omitted    (block_omitted),
    .packet_dropped   (packet_dropped)
  );

  // The window counts as open from the trigger's cycle, so a second trigger
  // right behind it is ignored.
  assign window_open = readout_open || opening || open;

  // ==================================================================== SDRAM requests
  // The writer is served first.
  assign request_valid = writer_request || readout_request;
  assign request_write = writer_request;
  assign request_burst = writer_request ? writer_burst : readout_burst;
  assign writer_grant  = request_ready && writer_request;
  assign readout_grant = request_ready && !writer_request;

  // ==================================================================== metadata table
  // The clearing pass alone writes port A while it runs.
  bfc_transient_table u_table (
    .clk       (clk),
    .a_write   (clearing || writer_entry_write),
    .a_address (clearing ? clear_address : writer_entry_address),
    .a_data    (clearing ? 9'd0 : writer_entry_data),
    .b_read    (entry_read),
    .b_write   (entry_clear),
    .b_address (entry_address),
    .b_data    (entry_data)
  );

  // ==================================================================== counters
  always_ff @(posedge clk)
    if (!rst_n)
      drop_flag <= 1'b0;
    else if (open_request)
      drop_flag <= 1'b0;
    else if (block_dropped)
      drop_flag <= 1'b1;

  bfc_event_counter u_dropped (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (counter_clear[0]),
    .event_pulse (block_dropped),
    .count       (blocks_dropped)
  );

  bfc_event_counter u_omitted (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (counter_clear[1]),
    .event_pulse (block_omitted),
    .count       (blocks_omitted)
  );

  // The ignored pulse is registered first, because it comes from the
  // trigger and run state through logic, and the counter's enable is its
  // adder's carry.
  logic trigger_ignored;

  always_ff @(posedge clk)
    if (!rst_n) trigger_ignored <= 1'b0;
    else        trigger_ignored <= trigger && !trigger_taken;

  bfc_event_counter u_ignored (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (counter_clear[2]),
    .event_pulse (trigger_ignored),
    .count       (triggers_ignored)
  );

  for (genvar p = 0; p < 2; p++) begin : port
    bfc_event_counter u_packets (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (counter_clear[3 + p]),
      .event_pulse (packet_dropped[p]),
      .count       (packets_dropped[p])
    );
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // The slot sum wraps once, so the window's first block must lie within a
  // ring length of the tracked block.
  block_t open_distance;

  assign open_distance = open_first - track_block;

  always_ff @(posedge clk)
    if (rst_n && open_request)
      assert (open_distance >= -block_t'(RING_BLOCKS) && open_distance < block_t'(RING_BLOCKS))
        else $error("transient: window start %0d blocks from the tracked block", open_distance);
`endif

endmodule
