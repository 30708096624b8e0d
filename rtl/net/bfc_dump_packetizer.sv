// ----------------------------------------------------------------------------
// bfc_dump_packetizer.sv  covariance dump in three staged packets
// ----------------------------------------------------------------------------
module bfc_dump_packetizer
  import bfc_pkg::*;
#(
  parameter int READY_LATENCY = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  dump_valid,
  output logic                                  dump_ready,
  input  logic [9:0]                            dump_index,
  input  logic [DUMP_WIDTH-1:0]                 dump_re,
  input  logic [DUMP_WIDTH-1:0]                 dump_im,
  input  logic                                  dump_first,
  input  logic [COUNT_WIDTH-1:0]                dump_info_count,
  input  logic [31:0]                           dump_info_frames,
  input  logic [31:0]                           dump_info_length,
  input  logic [CONVERTER_PAIRS-1:0][31:0]      dump_info_pair_valid,
  input  logic                                  dump_info_partial,

  input  logic                                  dumps_enabled,
  input  logic [15:0]                           station_id,
  input  logic                                  dump_pace,

  output logic                                  frame_request,
  input  logic                                  frame_release,
  input  logic                                  frame_sent,
  input  logic [12:0]                           payload_offset,
  output logic [15:0]                           payload_data,

  output logic                                  dump_sent,
  output logic                                  frame_lost
);

  // ------------------------------------------------------------------ intake
  // The stream arrives in registers and waits in a 16-word LUT RAM queue.
  // dump_ready leaves a register. A word counts as taken when it was valid
  // at the boundary while dump_ready, READY_LATENCY cycles earlier, was
  // high: 0 for the engine array, which takes a word in a cycle with both
  // high, and more for a sender that acts on its own registered copy of
  // dump_ready. dump_ready stays high only while the queue has room for
  // every word that can still be under way. It leaves out the word being
  // taken in the same cycle, so the read of the queue head stays off its path.
  localparam int QUEUE      = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam int IN_FLIGHT  = READY_LATENCY + 4;
  localparam int ITEM_BITS  = 1 + 10 + 2 * DUMP_WIDTH;

  logic                                arrived_valid;
  logic [ITEM_BITS-1:0]                arrived_item;
  logic [COUNT_WIDTH-1:0]              arrived_count;
  logic [31:0]                         arrived_frames;
  logic [31:0]                         arrived_length;
  logic [CONVERTER_PAIRS-1:0][31:0]    arrived_pair_valid;
  logic                                arrived_partial;
  logic [READY_LATENCY:0]              ready_line;
  logic                                arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
      ready_line    <= '0;
    end else begin
      arrived_valid <= dump_valid;
      ready_line    <= (READY_LATENCY+1)'({ready_line, dump_ready});
    end
  end

  always_ff @(posedge clk) begin
    arrived_item       <= {dump_first, dump_index, dump_re, dump_im};
    arrived_count      <= dump_info_count;
    arrived_frames     <= dump_info_frames;
    arrived_length     <= dump_info_length;
    arrived_pair_valid <= dump_info_pair_valid;
    arrived_partial    <= dump_info_partial;
  end

  assign arrived = arrived_valid && ready_line[READY_LATENCY];

  // The labels travel with the first word only. A newer first word behind an
  // older one in the queue replaces them early, which can only touch a packet
  // that the newer dump abandons before it is staged.
  logic [COUNT_WIDTH-1:0]              first_count;
  logic [31:0]                         first_frames;
  logic [31:0]                         first_length;
  logic [CONVERTER_PAIRS-1:0][31:0]    first_pair_valid;
  logic                                first_partial;

  always_ff @(posedge clk) begin
    if (arrived && arrived_item[ITEM_BITS-1]) begin
      first_count      <= arrived_count;
      first_frames     <= arrived_frames;
      first_length     <= arrived_length;
      first_pair_valid <= arrived_pair_valid;
      first_partial    <= arrived_partial;
    end
  end

  logic [ITEM_BITS-1:0]  queue [0:QUEUE-1];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS:0]   queue_next;
  logic                  head_valid;
  logic                  head_first;
  logic [9:0]            head_index;
  logic [DUMP_WIDTH-1:0] head_re;
  logic [DUMP_WIDTH-1:0] head_im;
  logic                  take;

  always_ff @(posedge clk) begin
    if (arrived)
      queue[queue_write] <= arrived_item;
  end

  assign queue_next = queue_count + (QUEUE_BITS+1)'(arrived) - (QUEUE_BITS+1)'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      dump_ready  <= 1'b0;
    end else begin
      if (arrived)
        queue_write <= queue_write + 1'b1;
      if (take)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_next;
      dump_ready  <= queue_count + (QUEUE_BITS+1)'(arrived) <= (QUEUE_BITS+1)'(QUEUE - IN_FLIGHT);
    end
  end

  assign head_valid = queue_count != '0;
  assign {head_first, head_index, head_re, head_im} = queue[queue_read];

  localparam int PACKET_BASELINES = BASELINES / 3;
  localparam int WORD_BITS        = $clog2(2 * PACKET_BASELINES);

  typedef enum logic [2:0] {
    WAIT_FIRST,
    DRAIN,
    PAUSE,
    STAGE_RE,
    STAGE_IM
  } state_t;

  state_t                 state;
  logic [1:0]             packet;
  logic [7:0]             baseline;
  logic [9:0]             drained;
  logic                   staged;
  logic [1:0]             staged_packet;
  logic                   all_sent;
  logic [DUMP_WIDTH-1:0]  im_held;
  logic                   accept;

  logic                   taken;
  logic                   taken_copy;
  logic                   restart;

  assign accept = take;

  // A first word after words of the same dump were taken means that the
  // engine array replaced the dump. The rest of it is abandoned and the new
  // one is started from WAIT_FIRST, while a packet already staged is sent.
  assign restart = head_valid && head_first && taken_copy;

  // A copy of taken feeds the restart test alone, so the placer can keep it
  // beside the queue head, away from the loads of taken. Both are kept, or
  // synthesis merges them.
  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n)                                taken <= 1'b0;
    else if (restart && state != WAIT_FIRST)   taken <= 1'b0;
    else if (state == WAIT_FIRST)              taken <= 1'b0;
    else if (accept)                           taken <= 1'b1;

  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n)                                taken_copy <= 1'b0;
    else if (restart && state != WAIT_FIRST)   taken_copy <= 1'b0;
    else if (state == WAIT_FIRST)              taken_copy <= 1'b0;
    else if (accept)                           taken_copy <= 1'b1;

  always_comb begin
    case (state)
      WAIT_FIRST: take = !staged && head_valid && !head_first;
      DRAIN:      take = head_valid && !restart;
      STAGE_RE:   take = head_valid && !restart;
      default:    take = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------ dump labels
  logic [COUNT_WIDTH-1:0]             info_count;
  logic [31:0]                        info_frames;
  logic [31:0]                        info_length;
  logic [CONVERTER_PAIRS-1:0][31:0]   info_pair_valid;
  logic                               info_partial;
  logic [CONVERTERS-1:0]              info_mask;
  logic                               info_load;

  // The labels are taken again while no word has been taken, since the
  // dump may be replaced while its first packet waits for room.
  assign info_load = head_valid && head_first && dumps_enabled &&
                     ((state == WAIT_FIRST && !staged) || (state == PAUSE && !taken));

  // A converter is flagged when its own pair (n, n) missed a snapshot. Pairs
  // (0,0), (1,1), (2,2) and (3,3) sit at indices 0, 4, 7 and 9.
  always_ff @(posedge clk) begin
    if (info_load) begin
      info_count      <= first_count;
      info_frames     <= first_frames;
      info_length     <= first_length;
      info_pair_valid <= first_pair_valid;
      info_partial    <= first_partial;
      info_mask       <= {first_pair_valid[9] != first_frames,
                          first_pair_valid[7] != first_frames,
                          first_pair_valid[4] != first_frames,
                          first_pair_valid[0] != first_frames};
    end
  end

  // ------------------------------------------------------------------ stream control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= WAIT_FIRST;
      packet   <= '0;
      baseline <= '0;
      drained  <= '0;
    end else if (restart && state != WAIT_FIRST) begin
      state    <= WAIT_FIRST;
    end else begin
      case (state)
        WAIT_FIRST: begin
          if (!staged && head_valid && head_first) begin
            if (dumps_enabled)
              state <= PAUSE;
            else
              state <= DRAIN;
            packet  <= '0;
            drained <= '0;
          end
        end

        DRAIN: begin
          if (accept) begin
            drained <= drained + 1'b1;
            if (drained == 10'(BASELINES - 1))
              state <= WAIT_FIRST;
          end
        end

        PAUSE: begin
          if (!staged && dump_pace) begin
            state    <= STAGE_RE;
            baseline <= '0;
          end
        end

        STAGE_RE: begin
          if (accept)
            state <= STAGE_IM;
        end

        STAGE_IM: begin
          baseline <= baseline + 1'b1;
          if (baseline == 8'(PACKET_BASELINES - 1)) begin
            packet <= packet + 1'b1;
            if (packet == 2'd2)
              state <= WAIT_FIRST;
            else
              state <= PAUSE;
          end else begin
            state  <= STAGE_RE;
          end
        end

        default: state <= WAIT_FIRST;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STAGE_RE && accept)
      im_held <= head_im;
  end

  // ------------------------------------------------------------------ staged packet
  logic stage_done;

  assign stage_done = state == STAGE_IM && baseline == 8'(PACKET_BASELINES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged     <= 1'b0;
      all_sent   <= 1'b0;
      dump_sent  <= 1'b0;
      frame_lost <= staged && !frame_release;
    end else begin
      dump_sent  <= 1'b0;
      frame_lost <= 1'b0;
      if (info_load)
        all_sent <= 1'b1;
      if (stage_done) begin
        staged        <= 1'b1;
        staged_packet <= packet;
      end else if (frame_release) begin
        staged <= 1'b0;
        if (!frame_sent)
          all_sent <= 1'b0;
        if (staged_packet == 2'd2)
          dump_sent <= all_sent && frame_sent;
      end
    end
  end

  assign frame_request = staged;

  // ------------------------------------------------------------------ staging store
  // Each baseline takes two words (re, then im) of 64 bits, so one packet is
  // 352 words and the store maps to two 512 x 36 block RAMs.
  logic [DUMP_WIDTH-1:0]  stage_store [0:(1 << WORD_BITS)-1];
  logic [DUMP_WIDTH-1:0]  store_q;
  logic [DUMP_WIDTH-1:0]  store_held;
  logic [WORD_BITS-1:0]   write_word;
  logic [WORD_BITS-1:0]   read_word;

  assign write_word = {baseline, state == STAGE_IM};

  always_ff @(posedge clk) begin
    if (state == STAGE_RE && accept)
      stage_store[write_word] <= head_re;
    else if (state == STAGE_IM)
      stage_store[write_word] <= im_held;
  end

  assign read_word = WORD_BITS'(payload_offset[12:3] - 10'd8);

  always_ff @(posedge clk) begin
    store_q    <= stage_store[read_word];
    store_held <= store_q;
  end

  // ------------------------------------------------------------------ payload pairs
  // The header is picked in two steps, a 64-bit word and then a pair.
  logic [7:0][63:0] header;
  logic [63:0]      header_held;
  logic [12:0]      offset_read;
  logic [12:0]      offset_held;

  assign header = {info_count, 8'h02, FORMAT_VERSION, 6'd0, staged_packet, 8'(PACKET_BASELINES),
                   4'd0, info_mask, 6'd0, info_partial, 1'b0, station_id,
                   info_length, info_frames,
                   info_pair_valid[0], info_pair_valid[1], info_pair_valid[2], info_pair_valid[3],
                   info_pair_valid[4], info_pair_valid[5], info_pair_valid[6], info_pair_valid[7],
                   info_pair_valid[8], info_pair_valid[9]};

  always_ff @(posedge clk) begin
    offset_read <= payload_offset;
    offset_held <= offset_read;
    header_held <= header[3'd7 - offset_read[5:3]];
    if (offset_held < 13'd64)
      payload_data <= header_held[63 - 16*offset_held[2:1] -: 16];
    else
      payload_data <= store_held[DUMP_WIDTH - 1 - 16*offset_held[2:1] -: 16];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n)
      assert (taken_copy == taken) else $error("dump packetizer: taken copy differs");

  // The checks wait for the first reset, because the registered reset
  // starts random before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && (state == STAGE_RE || state == DRAIN) && accept
        && head_index != (state == DRAIN ? drained : 10'(packet * PACKET_BASELINES + baseline)))
      $error("bfc_dump_packetizer: dump index %0d out of order", head_index);
    if (reset_seen && rst_n && arrived && queue_count == (QUEUE_BITS+1)'(QUEUE))
      $error("bfc_dump_packetizer: word arrived at a full queue");
  end
`endif

endmodule
