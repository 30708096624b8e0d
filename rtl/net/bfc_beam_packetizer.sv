// ----------------------------------------------------------------------------
// bfc_beam_packetizer.sv  double-buffered beam payloads of 512 samples
// ----------------------------------------------------------------------------
module bfc_beam_packetizer
  import bfc_pkg::*;
#(
  parameter logic [7:0] FIRST_BEAM = 8'd0,
  parameter int         BEAM_COUNT = PORT_A_BEAMS
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           quant_strobe,
  input  logic                           quant_first,
  input  logic [COUNT_WIDTH-1:0]         quant_count,
  input  logic [BEAM_COUNT-1:0][2*QUANT_WIDTH-1:0] quant_data,
  input  logic [CONVERTERS-1:0]          quant_mask,
  input  logic                           quant_bank,
  input  logic [15:0]                    station_id,

  output logic                           frame_request,
  input  logic                           frame_release,
  input  logic [12:0]                    payload_offset,
  output logic [15:0]                    payload_data,

  output logic [1:0]                     frames_lost
);

  localparam int SAMPLE_BITS = $clog2(PACKET_SAMPLES);
  localparam int WORD_BITS   = BEAM_COUNT * 2 * QUANT_WIDTH;
  localparam int BEAM_BITS   = $clog2(BEAM_COUNT);

  // ------------------------------------------------------------------ fill decisions
  // A block starts only at sample 0 of the 512 grid and must run without a
  // gap to sample 511, so a partial first block is never sent. The first
  // sample of a run after a restart ends the block in progress, even when
  // its number happens to follow the last one.
  // The decisions are registered with the sample, and the fill state they
  // read changes a cycle later. That is safe because samples arrive at least
  // 16 cycles apart (the requantizer asserts it).
  logic [SAMPLE_BITS-1:0] sample;
  logic [SAMPLE_BITS-1:0] next_sample;
  logic                   filling;
  logic                   fill_buffer;
  logic [CONVERTERS-1:0]  fill_mask;
  logic                   starts;
  logic                   continues;

  assign sample    = quant_count[SAMPLE_BITS+1:2];
  assign starts    = quant_strobe && sample == '0;
  assign continues = quant_strobe && filling && !quant_first && sample == next_sample &&
                     sample != '0;

  logic                   block_start;
  logic                   block_continue;
  logic                   block_end;
  logic                   block_broken;
  logic [1:0]             label_load;
  logic [1:0]             mask_load;
  logic [SAMPLE_BITS-1:0] sample_held;
  logic [COUNT_WIDTH-1:0] count_held;
  logic [CONVERTERS-1:0]  mask_held;
  logic                   bank_held;
  logic [WORD_BITS-1:0]   data_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_start    <= 1'b0;
      block_continue <= 1'b0;
      block_end      <= 1'b0;
      block_broken   <= 1'b0;
      label_load     <= '0;
      mask_load      <= '0;
    end else begin
      block_start    <= starts;
      block_continue <= continues;
      block_end      <= continues && sample == SAMPLE_BITS'(PACKET_SAMPLES - 1);
      block_broken   <= quant_strobe && !starts && !continues;
      for (int n = 0; n < 2; n++) begin
        label_load[n] <= starts && fill_buffer == n[0];
        mask_load[n]  <= continues && sample == SAMPLE_BITS'(PACKET_SAMPLES - 1) &&
                         fill_buffer == n[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_held <= sample;
    count_held  <= quant_count;
    mask_held   <= quant_mask;
    bank_held   <= quant_bank;
    for (int j = 0; j < BEAM_COUNT; j++)
      data_held[WORD_BITS - 1 - 16*j -: 16] <= quant_data[j];
  end

  // ------------------------------------------------------------------ fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling     <= 1'b0;
      fill_buffer <= 1'b0;
    end else if (block_start) begin
      filling     <= 1'b1;
    end else if (block_end) begin
      filling     <= 1'b0;
      fill_buffer <= !fill_buffer;
    end else if (block_broken) begin
      filling     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start || block_continue)
      next_sample <= sample_held + 1'b1;
    if (block_start)
      fill_mask <= mask_held;
    else if (block_continue)
      fill_mask <= fill_mask | mask_held;
  end

  // ------------------------------------------------------------------ block labels
  logic [1:0][COUNT_WIDTH-1:0]  block_count;
  logic [1:0][CONVERTERS-1:0]   block_mask;
  logic [1:0]                   block_bank;

  for (genvar n = 0; n < 2; n++) begin : g_label
    always_ff @(posedge clk) begin
      if (label_load[n]) begin
        block_count[n] <= count_held;
        block_bank[n]  <= bank_held;
      end
      if (mask_load[n])
        block_mask[n] <= fill_mask | mask_held;
    end
  end

  // ------------------------------------------------------------------ hand-off
  // A block still pending at an array reset is lost. The one the framer is
  // releasing in that cycle has already been counted as sent or dropped.
  logic [1:0] pending;
  logic       read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= '0;
      read_buffer <= 1'b0;
      frames_lost <= 2'(pending[0] && !(frame_release && !read_buffer)) +
                     2'(pending[1] && !(frame_release && read_buffer));
    end else begin
      frames_lost <= '0;
      for (int n = 0; n < 2; n++) begin
        if (block_end && fill_buffer == n[0])
          pending[n] <= 1'b1;
        else if (frame_release && read_buffer == n[0])
          pending[n] <= 1'b0;
      end
      if (frame_release)
        read_buffer <= !read_buffer;
    end
  end

  assign frame_request = pending[read_buffer];

  // ------------------------------------------------------------------ payload store
  logic [WORD_BITS-1:0]   payload_store [0:2*PACKET_SAMPLES-1];
  logic [WORD_BITS-1:0]   store_q;
  logic [WORD_BITS-1:0]   store_held;
  logic [SAMPLE_BITS-1:0] read_word;
  logic [BEAM_BITS-1:0]   read_pair;

  always_ff @(posedge clk) begin
    if (block_start || block_continue)
      payload_store[{fill_buffer, sample_held}] <= data_held;
  end

  // read position
  // A sample takes 2 x BEAM_COUNT payload bytes, which is not a power of two
  // for five beams, so the sample and the pair within it are counted beside
  // the framer's offset rather than sliced from it. The framer steps the
  // offset by two in every cycle of a frame, and the count restarts when
  // the next offset is the first payload byte after the header.
  always_ff @(posedge clk) begin
    if (payload_offset == 13'd14) begin
      read_word <= '0;
      read_pair <= '0;
    end else if (read_pair == BEAM_BITS'(BEAM_COUNT - 1)) begin
      read_word <= read_word + 1'b1;
      read_pair <= '0;
    end else begin
      read_pair <= read_pair + 1'b1;
    end
  end

  // The block RAM output is registered once more before the pair select.
  always_ff @(posedge clk) begin
    store_q    <= payload_store[{read_buffer, read_word}];
    store_held <= store_q;
  end

  // ------------------------------------------------------------------ payload pairs
  // The header pair and the header test are formed a cycle ahead, so the
  // output stage is only the pair select of store_held and the header
  // override, all from registers beside it.
  logic [127:0]         header;
  logic [12:0]          offset_read;
  logic [15:0]          header_pair;
  logic                 in_header;
  logic [BEAM_BITS-1:0] pair_read;
  logic [BEAM_BITS-1:0] pair_held;

  assign header = {block_count[read_buffer], 8'h01, FORMAT_VERSION, FIRST_BEAM, 8'(BEAM_COUNT),
                   4'd0, block_mask[read_buffer], 7'd0, block_bank[read_buffer],
                   station_id};

  always_ff @(posedge clk) begin
    offset_read  <= payload_offset;
    pair_read    <= read_pair;
    pair_held    <= pair_read;
    in_header    <= offset_read < 13'd16;
    header_pair  <= header[127 - 16*offset_read[3:1] -: 16];
    payload_data <= in_header ? header_pair : store_held[WORD_BITS - 1 - 16*pair_held -: 16];
  end

`ifndef SYNTHESIS
  // A block must never start in a buffer still held by the framer. The framer
  // bounds that wait to well under one block time. The checks wait for the
  // first reset, because the registered reset starts random before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && block_start && pending[fill_buffer])
      $error("bfc_beam_packetizer: block started in a buffer still pending");
    if (reset_seen && rst_n && block_continue && bank_held != block_bank[fill_buffer])
      $error("bfc_beam_packetizer: weight bank changed inside a block");
  end
`endif

endmodule
