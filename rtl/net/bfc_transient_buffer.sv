// ----------------------------------------------------------------------------
// bfc_transient_buffer.sv  one whole transient frame for a port
// ----------------------------------------------------------------------------
module bfc_transient_buffer
  import bfc_pkg::*;
#(
  parameter logic [7:0] FIRST_BEAM = 8'd0,
  parameter int         BEAM_COUNT = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   frame_start,
  input  logic [COUNT_WIDTH-1:0] frame_count,
  input  logic [CONVERTERS-1:0]  frame_mask,
  input  logic                   frame_bank,
  input  logic                   word_valid,
  input  logic [31:0]            word_data,
  input  logic                   word_last,
  input  logic [15:0]            station_id,

  output logic                   buffer_free,
  output logic                   buffer_filling,
  output logic                   buffer_busy,

  output logic                   frame_request,
  input  logic                   frame_release,
  input  logic [12:0]            payload_offset,
  output logic [15:0]            payload_data
);

  localparam int FRAME_WORDS  = BEAM_COUNT * PACKET_SAMPLES / 2;
  localparam int ADDRESS_BITS = $clog2(FRAME_WORDS);

  // ------------------------------------------------------------------ fill state
  // The buffer is empty, filling or full. A start is taken only while empty,
  // and the framer's release empties it. buffer_filling is the ready of the
  // word handshake. buffer_busy is the inverse of buffer_free outside the
  // reset, where it reads 0 so that the status bit built from it does too.
  logic                    filling;
  logic                    full;
  logic                    take_start;
  logic                    take_word;
  logic [ADDRESS_BITS-1:0] address;
  logic                    filling_next;
  logic                    full_next;

  // The readout sees ready one register late and counts a word as passed
  // when it is offered while that copy is high. The word arrives here one
  // register late too, so it is taken against the ready of two cycles
  // before, the value the readout saw with it.
  logic ready_sent;
  logic ready_seen;

  assign take_start = frame_start && !filling && !full;
  assign take_word  = word_valid && ready_seen;

  always_comb begin
    filling_next = filling;
    full_next    = full;
    if (take_start)
      filling_next = 1'b1;
    if (take_word && word_last) begin
      filling_next = 1'b0;
      full_next    = 1'b1;
    end
    if (frame_release)
      full_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling        <= 1'b0;
      full           <= 1'b0;
      address        <= '0;
      buffer_free    <= 1'b0;
      buffer_filling <= 1'b0;
      buffer_busy    <= 1'b0;
      ready_sent     <= 1'b0;
      ready_seen     <= 1'b0;
    end else begin
      filling        <= filling_next;
      full           <= full_next;
      buffer_free    <= !filling_next && !full_next;
      buffer_filling <= filling_next;
      buffer_busy    <= filling_next || full_next;
      ready_sent     <= buffer_filling;
      ready_seen     <= ready_sent;
      if (take_start)
        address <= '0;
      else if (take_word)
        address <= address + 1'b1;
    end
  end

  assign frame_request = full;

  // ------------------------------------------------------------------ header fields
  logic [COUNT_WIDTH-1:0] header_count;
  logic [CONVERTERS-1:0]  header_mask;
  logic                   header_bank;

  always_ff @(posedge clk) begin
    if (take_start) begin
      header_count <= frame_count;
      header_mask  <= frame_mask;
      header_bank  <= frame_bank;
    end
  end

  // ------------------------------------------------------------------ frame store
  // One 512 x 36 block RAM per bank, each read into a fabric register before
  // the bank select, so the slow block RAM output drives no logic. A frame
  // of five beams takes three banks, and a store left to synthesis put the
  // bank select straight behind the block RAM outputs.
  localparam int BANK_DEPTH   = 512;
  localparam int BANKS        = (FRAME_WORDS + BANK_DEPTH - 1) / BANK_DEPTH;
  localparam int OFFSET_BITS  = $clog2(BANK_DEPTH);
  localparam int BANK_BITS    = ADDRESS_BITS > OFFSET_BITS ? ADDRESS_BITS - OFFSET_BITS : 1;

  logic [ADDRESS_BITS-1:0]   read_word;
  logic [BANK_BITS-1:0]      write_bank;
  logic [BANK_BITS-1:0]      read_bank;
  logic [BANK_BITS-1:0]      bank_read;
  logic [BANK_BITS-1:0]      bank_select;
  logic [BANKS-1:0][31:0]    bank_q;
  logic [BANKS-1:0][31:0]    bank_held;
  logic [31:0]               store_held;

  assign read_word  = ADDRESS_BITS'(payload_offset[12:2] - 11'd4);
  assign write_bank = BANK_BITS'(address >> OFFSET_BITS);
  assign read_bank  = BANK_BITS'(read_word >> OFFSET_BITS);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [31:0] bank_store [0:BANK_DEPTH-1];

    always_ff @(posedge clk) begin
      if (take_word && write_bank == BANK_BITS'(b))
        bank_store[address[OFFSET_BITS-1:0]] <= word_data;
    end

    always_ff @(posedge clk) begin
      bank_q[b]    <= bank_store[read_word[OFFSET_BITS-1:0]];
      bank_held[b] <= bank_q[b];
    end
  end

  always_ff @(posedge clk) begin
    bank_read   <= read_bank;
    bank_select <= bank_read;
  end

  assign store_held = int'(bank_select) < BANKS ? bank_held[bank_select] : 32'd0;

  // ------------------------------------------------------------------ payload pairs
  // Bits 15:0 of a word hold the earlier halfword of its pair and leave
  // first, so the offset maps to the word without regard to the samples.
  logic [127:0] header;
  logic [12:0]  offset_read;
  logic [12:0]  offset_held;

  assign header = {header_count, 8'h03, FORMAT_VERSION, FIRST_BEAM, 8'(BEAM_COUNT),
                   4'd0, header_mask, 7'd0, header_bank, station_id};

  always_ff @(posedge clk) begin
    offset_read <= payload_offset;
    offset_held <= offset_read;
    if (offset_held < 13'd16)
      payload_data <= header[127 - 16*offset_held[3:1] -: 16];
    else if (offset_held[1])
      payload_data <= store_held[31:16];
    else
      payload_data <= store_held[15:0];
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset, because the registered reset
  // starts random before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && frame_start && !take_start)
      $error("bfc_transient_buffer: frame start while the buffer is not empty");
    if (reset_seen && rst_n && take_word && !filling)
      $error("bfc_transient_buffer: word outside a frame");
    if (reset_seen && rst_n && take_word && word_last != (address == ADDRESS_BITS'(FRAME_WORDS - 1)))
      $error("bfc_transient_buffer: last mark not on word %0d", FRAME_WORDS - 1);
    if (reset_seen && rst_n && frame_release && !full)
      $error("bfc_transient_buffer: release of a buffer that is not full");
  end
`endif

endmodule
