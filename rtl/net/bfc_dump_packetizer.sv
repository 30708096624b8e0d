// ----------------------------------------------------------------------------
// bfc_dump_packetizer.sv  covariance dump in three staged packets
// ----------------------------------------------------------------------------
module bfc_dump_packetizer
  import bfc_pkg::*;
(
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
  output logic [7:0]                            payload_data,

  output logic                                  dump_sent
);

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
  logic                   restart;

  assign accept = dump_valid && dump_ready;

  // A first word after words of the same dump were taken means that the
  // engine array replaced the dump. The rest of it is abandoned and the new
  // one is started from WAIT_FIRST, while a packet already staged is sent.
  assign restart = dump_valid && dump_first && taken;

  always_comb begin
    case (state)
      WAIT_FIRST: dump_ready = !staged && dump_valid && !dump_first;
      DRAIN:      dump_ready = !restart;
      STAGE_RE:   dump_ready = !restart;
      default:    dump_ready = 1'b0;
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
  assign info_load = dump_valid && dump_first && dumps_enabled &&
                     ((state == WAIT_FIRST && !staged) || (state == PAUSE && !taken));

  // A converter is flagged when its own pair (n, n) missed a snapshot. Pairs
  // (0,0), (1,1), (2,2) and (3,3) sit at indices 0, 4, 7 and 9.
  always_ff @(posedge clk) begin
    if (info_load) begin
      info_count      <= dump_info_count;
      info_frames     <= dump_info_frames;
      info_length     <= dump_info_length;
      info_pair_valid <= dump_info_pair_valid;
      info_partial    <= dump_info_partial;
      info_mask       <= {dump_info_pair_valid[9] != dump_info_frames,
                          dump_info_pair_valid[7] != dump_info_frames,
                          dump_info_pair_valid[4] != dump_info_frames,
                          dump_info_pair_valid[0] != dump_info_frames};
    end
  end

  // ------------------------------------------------------------------ stream control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= WAIT_FIRST;
      packet   <= '0;
      baseline <= '0;
      drained  <= '0;
      taken    <= 1'b0;
    end else if (restart && state != WAIT_FIRST) begin
      state    <= WAIT_FIRST;
      taken    <= 1'b0;
    end else begin
      if (state == WAIT_FIRST) taken <= 1'b0;
      else if (accept)         taken <= 1'b1;

      case (state)
        WAIT_FIRST: begin
          if (!staged && dump_valid && dump_first) begin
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
      im_held <= dump_im;
  end

  // ------------------------------------------------------------------ staged packet
  logic stage_done;

  assign stage_done = state == STAGE_IM && baseline == 8'(PACKET_BASELINES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged    <= 1'b0;
      all_sent  <= 1'b0;
      dump_sent <= 1'b0;
    end else begin
      dump_sent <= 1'b0;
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
      stage_store[write_word] <= dump_re;
    else if (state == STAGE_IM)
      stage_store[write_word] <= im_held;
  end

  assign read_word = WORD_BITS'(payload_offset[12:3] - 10'd8);

  always_ff @(posedge clk) begin
    store_q    <= stage_store[read_word];
    store_held <= store_q;
  end

  // ------------------------------------------------------------------ payload bytes
  logic [64*8-1:0] header;
  logic [12:0]     offset_read;
  logic [12:0]     offset_held;

  assign header = {info_count, 8'h02, 8'h01, 6'd0, staged_packet, 8'(PACKET_BASELINES),
                   4'd0, info_mask, 6'd0, info_partial, 1'b0, station_id,
                   info_length, info_frames,
                   info_pair_valid[0], info_pair_valid[1], info_pair_valid[2], info_pair_valid[3],
                   info_pair_valid[4], info_pair_valid[5], info_pair_valid[6], info_pair_valid[7],
                   info_pair_valid[8], info_pair_valid[9]};

  always_ff @(posedge clk) begin
    offset_read <= payload_offset;
    offset_held <= offset_read;
    if (offset_held < 13'd64)
      payload_data <= header[511 - 8*offset_held[5:0] -: 8];
    else
      payload_data <= store_held[DUMP_WIDTH - 1 - 8*offset_held[2:0] -: 8];
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && (state == STAGE_RE || state == DRAIN) && accept
        && dump_index != (state == DRAIN ? drained : 10'(packet * PACKET_BASELINES + baseline)))
      $error("bfc_dump_packetizer: dump index %0d out of order", dump_index);
  end
`endif

endmodule
