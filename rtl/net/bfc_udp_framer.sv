// ----------------------------------------------------------------------------
// bfc_udp_framer.sv  Ethernet, IPv4 and UDP framing into a transmit FIFO
// ----------------------------------------------------------------------------
module bfc_udp_framer #(
  parameter int FIFO_WORDS      = 6144,
  parameter int FREE_WIDTH      = 14,
  parameter int BEAM_COUNT      = 4,
  parameter int TRANSIENT_COUNT = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  port_enable,
  input  logic                  link_ready,
  input  logic [47:0]           src_mac,
  input  logic [47:0]           dst_mac,
  input  logic [31:0]           src_ip,
  input  logic [31:0]           dst_ip,
  input  logic [31:0]           beam_ports,
  input  logic [31:0]           dump_ports,
  input  logic [31:0]           transient_ports,

  input  logic                  beam_request,
  output logic                  beam_release,
  input  logic                  dump_request,
  output logic                  dump_release,
  input  logic                  transient_request,
  output logic                  transient_release,
  output logic                  frame_sent,
  output logic                  dump_pace,

  output logic [12:0]           beam_offset,
  output logic [12:0]           dump_offset,
  output logic [12:0]           transient_offset,
  input  logic [15:0]           beam_payload,
  input  logic [15:0]           dump_payload,
  input  logic [15:0]           transient_payload,

  output logic                  fifo_write,
  output logic                  fifo_first,
  output logic                  fifo_last,
  output logic [15:0]           fifo_data,
  input  logic                  fifo_alive,
  input  logic [FREE_WIDTH-1:0] fifo_free,

  output logic                  frame_dropped
);

  // ------------------------------------------------------------------ frame sizes
  // Two bytes go to the FIFO in every cycle of a frame, so sizes are in words.
  // Beam and transient payloads hold two bytes per beam for each of the 512
  // samples behind the 16-byte header, and the two kinds can differ in beams.
  localparam int HEADER_BYTES            = 42;
  localparam int BEAM_PAYLOAD_BYTES      = 16 + 2 * 512 * BEAM_COUNT;
  localparam int TRANSIENT_PAYLOAD_BYTES = 16 + 2 * 512 * TRANSIENT_COUNT;
  localparam int DUMP_PAYLOAD_BYTES      = 2880;
  localparam int HEADER_PAIRS            = HEADER_BYTES / 2;
  localparam int BEAM_FRAME_WORDS        = (HEADER_BYTES + BEAM_PAYLOAD_BYTES) / 2;
  localparam int TRANSIENT_FRAME_WORDS   = (HEADER_BYTES + TRANSIENT_PAYLOAD_BYTES) / 2;
  localparam int DUMP_FRAME_WORDS        = (HEADER_BYTES + DUMP_PAYLOAD_BYTES) / 2;

  // Dump and transient frames leave room for a beam frame behind them, so
  // they never make a beam frame drop. A FIFO too small for both never holds
  // a beam frame.
  localparam int BEAM_RESERVE      = FIFO_WORDS >= DUMP_FRAME_WORDS + BEAM_FRAME_WORDS ?
                                     BEAM_FRAME_WORDS : 0;
  localparam int TRANSIENT_RESERVE = FIFO_WORDS >= TRANSIENT_FRAME_WORDS + BEAM_FRAME_WORDS ?
                                     BEAM_FRAME_WORDS : 0;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    SEND,
    FLUSH,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  step;
  logic        dump_frame;
  logic        transient_frame;
  logic [11:0] index;
  logic [11:0] last_index;
  logic        port_ok;
  logic        beam_fits;
  logic        dump_fits;
  logic        transient_fits;
  logic        write_held;
  logic        final_offered;

  assign port_ok   = port_enable && link_ready && fifo_alive;
  assign beam_fits = fifo_free >= FREE_WIDTH'(BEAM_FRAME_WORDS);
  assign dump_fits = fifo_free >= FREE_WIDTH'(DUMP_FRAME_WORDS + BEAM_RESERVE);
  assign transient_fits = fifo_free >= FREE_WIDTH'(TRANSIENT_FRAME_WORDS + TRANSIENT_RESERVE);
  assign dump_pace = !port_ok || dump_fits;

  // The FIFO takes a word offered while fifo_alive is high. The write is
  // gated with the framer's own reset, so a frame cut by an array reset
  // never commits and its block is counted lost by its packetizer.
  assign fifo_write    = write_held && rst_n;
  assign final_offered = fifo_write && fifo_last;

  // ------------------------------------------------------------------ frame sequence
  // Beam frames win every frame boundary, then dump frames, then transient
  // frames. A beam frame that cannot go whole is dropped at once. A dump
  // frame waits for room, because its stream is paced by that room, and a
  // transient frame waits in its buffer. Both are dropped only when the port
  // itself is unavailable. A frame counts as sent in the cycle its last word
  // commits in the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      step              <= '0;
      dump_frame        <= 1'b0;
      transient_frame   <= 1'b0;
      beam_release      <= 1'b0;
      dump_release      <= 1'b0;
      transient_release <= 1'b0;
      frame_sent        <= 1'b0;
      frame_dropped     <= 1'b0;
    end else begin
      beam_release      <= 1'b0;
      dump_release      <= 1'b0;
      transient_release <= 1'b0;
      frame_sent        <= 1'b0;
      frame_dropped     <= 1'b0;

      case (state)
        IDLE: begin
          if (beam_request) begin
            dump_frame      <= 1'b0;
            transient_frame <= 1'b0;
            if (port_ok && beam_fits) begin
              state <= SETUP;
              step  <= '0;
            end else begin
              state         <= DONE;
              beam_release  <= 1'b1;
              frame_dropped <= 1'b1;
            end
          end else if (dump_request) begin
            dump_frame      <= 1'b1;
            transient_frame <= 1'b0;
            if (!port_ok) begin
              state         <= DONE;
              dump_release  <= 1'b1;
              frame_dropped <= 1'b1;
            end else if (dump_fits) begin
              state <= SETUP;
              step  <= '0;
            end
          end else if (transient_request) begin
            dump_frame      <= 1'b0;
            transient_frame <= 1'b1;
            if (!port_ok) begin
              state             <= DONE;
              transient_release <= 1'b1;
              frame_dropped     <= 1'b1;
            end else if (transient_fits) begin
              state <= SETUP;
              step  <= '0;
            end
          end
        end

        SETUP: begin
          step <= step + 1'b1;
          if (step == 2'd3)
            state <= SEND;
        end

        SEND, FLUSH: begin
          if (!fifo_alive || final_offered) begin
            state         <= DONE;
            beam_release      <= !dump_frame && !transient_frame;
            dump_release      <= dump_frame;
            transient_release <= transient_frame;
            frame_sent        <= fifo_alive;
            frame_dropped     <= !fifo_alive;
          end else if (state == SEND && index == last_index) begin
            state <= FLUSH;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------ header fields
  // Fields are held for the whole frame, so a register write in mid-frame
  // never splits a header from its checksum.
  logic [47:0] frame_src_mac;
  logic [47:0] frame_dst_mac;
  logic [31:0] frame_src_ip;
  logic [31:0] frame_dst_ip;
  logic [31:0] frame_ports;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] identification;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      identification <= '0;
    else if ((state == SEND || state == FLUSH) && final_offered && fifo_alive)
      identification <= identification + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      case (step)
        2'd0: begin
          frame_src_mac <= src_mac;
          frame_dst_mac <= dst_mac;
          frame_src_ip  <= src_ip;
          frame_dst_ip  <= dst_ip;
          frame_ports   <= dump_frame ? dump_ports : transient_frame ? transient_ports : beam_ports;
          if (dump_frame) begin
            ip_length  <= 16'(20 + 8 + DUMP_PAYLOAD_BYTES);
            udp_length <= 16'(8 + DUMP_PAYLOAD_BYTES);
            last_index <= 12'(DUMP_FRAME_WORDS - 1);
          end else if (transient_frame) begin
            ip_length  <= 16'(20 + 8 + TRANSIENT_PAYLOAD_BYTES);
            udp_length <= 16'(8 + TRANSIENT_PAYLOAD_BYTES);
            last_index <= 12'(TRANSIENT_FRAME_WORDS - 1);
          end else begin
            ip_length  <= 16'(20 + 8 + BEAM_PAYLOAD_BYTES);
            udp_length <= 16'(8 + BEAM_PAYLOAD_BYTES);
            last_index <= 12'(BEAM_FRAME_WORDS - 1);
          end
        end
        2'd1: checksum_sum <= 20'h4500 + 20'(ip_length) + 20'(identification) + 20'h4000 + 20'h4011
                              + 20'(frame_src_ip[31:16]) + 20'(frame_src_ip[15:0])
                              + 20'(frame_dst_ip[31:16]) + 20'(frame_dst_ip[15:0]);
        2'd2: checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
        default: checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
      endcase
    end
  end

  // The header is padded to six 64-bit words for a two-step pair select.
  localparam int HEADER_WORDS = 6;

  logic [HEADER_WORDS-1:0][63:0] header;

  assign header = {frame_dst_mac, frame_src_mac, 16'h0800,
                   16'h4500, ip_length, identification, 16'h4000, 8'd64, 8'd17, checksum,
                   frame_src_ip, frame_dst_ip,
                   frame_ports, udp_length, 16'h0000,
                   48'd0};

  // ------------------------------------------------------------------ word index
  // Each payload source has its own copy of the offset, so the two sources'
  // address and select logic is never merged into one across the die.
  always_ff @(posedge clk)
    index <= state != SEND ? '0 : index + 1'b1;

  (* keep *)
  always_ff @(posedge clk)
    beam_offset <= state != SEND ? 13'(-HEADER_BYTES) : beam_offset + 13'd2;

  (* keep *)
  always_ff @(posedge clk)
    dump_offset <= state != SEND ? 13'(-HEADER_BYTES) : dump_offset + 13'd2;

  (* keep *)
  always_ff @(posedge clk)
    transient_offset <= state != SEND ? 13'(-HEADER_BYTES) : transient_offset + 13'd2;

  // ------------------------------------------------------------------ write pipeline
  // The stages match the payload sources' read latency. Header pairs take
  // the same time, a word select and then a pair select.
  localparam int SOURCE_LATENCY = 3;
  localparam int LAST_STAGE     = SOURCE_LATENCY - 1;

  logic [LAST_STAGE:0]        pipe_valid;
  logic [LAST_STAGE:0]        pipe_first;
  logic [LAST_STAGE:0]        pipe_end;
  logic [LAST_STAGE:0]        pipe_header;
  logic [LAST_STAGE-1:0][15:0] pipe_pair;
  logic [2:0]                 header_word;
  logic [63:0]                word_held;
  logic [1:0]                 pair_held;

  assign header_word = index < 12'(HEADER_PAIRS) ? 3'(HEADER_WORDS - 1) - index[4:2] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LAST_STAGE-1:0], state == SEND && fifo_alive};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first  <= {pipe_first[LAST_STAGE-1:0], index == '0};
    pipe_end    <= {pipe_end[LAST_STAGE-1:0], index == last_index};
    pipe_header <= {pipe_header[LAST_STAGE-1:0], index < 12'(HEADER_PAIRS)};
    word_held   <= header[header_word];
    pair_held   <= index[1:0];
    pipe_pair   <= {pipe_pair[LAST_STAGE-2:0], word_held[63 - 16*pair_held -: 16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= pipe_valid[LAST_STAGE] && fifo_alive;
    end
  end

  always_ff @(posedge clk) begin
    fifo_first <= pipe_first[LAST_STAGE];
    fifo_last  <= pipe_end[LAST_STAGE];
    if (pipe_header[LAST_STAGE])
      fifo_data <= pipe_pair[LAST_STAGE-1];
    else if (dump_frame)
      fifo_data <= dump_payload;
    else if (transient_frame)
      fifo_data <= transient_payload;
    else
      fifo_data <= beam_payload;
  end

endmodule
