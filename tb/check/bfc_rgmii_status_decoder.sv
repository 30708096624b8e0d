// ----------------------------------------------------------------------------
// bfc_rgmii_status_decoder.sv  RGMII receive decoder for harness checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_rgmii_status_decoder #(
  parameter string NAME = "a"
) (
  input logic       rxc,
  input logic       rx_ctl,
  input logic [3:0] rxd,
  input int         log_file
);

  localparam int MAXIMUM_BYTES = 4096;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  logic [3:0]  low_nibble;
  logic        valid_rise;
  logic [3:0]  status;
  logic [7:0]  frame_byte [MAXIMUM_BYTES];
  int          length;
  bit          in_frame;
  bit          fault;

  initial begin
    status = 4'hF;
    in_frame = 0;
    length = 0;
    fault = $test$plusargs({"decoder_fault_", NAME});
  end

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int b = 0; b < 8; b++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  // Frame check: seven preamble bytes, SFD, and a residue of the CRC over
  // the frame and its FCS
  task automatic close_frame;
    logic [31:0] crc;
    bit          good;
    good = (length >= 12);
    for (int k = 0; k < 7 && good; k++)
      good = (frame_byte[k] == 8'h55);
    good = good && frame_byte[7] == 8'hD5;
    crc = 32'hFFFFFFFF;
    for (int k = 8; k < length; k++)
      crc = crc32_byte(crc, frame_byte[k]);
    good = good && crc == 32'hDEBB20E3;
    $fwrite(log_file, "rx %s %0d frame %0d %0d\n", NAME, now_ps(), length - 8, good);
  endtask

  bit clock_seen;

  initial clock_seen = 0;

  always @(posedge rxc) begin
    low_nibble <= rxd;
    valid_rise <= rx_ctl;
    clock_seen <= 1;
  end

  always @(negedge rxc) begin
    if (!clock_seen)
      ;
    else if (valid_rise) begin
      if (!in_frame) begin
        in_frame = 1;
        length = 0;
      end
      if (length < MAXIMUM_BYTES) begin
        frame_byte[length] = {rxd, low_nibble};
        length++;
      end
    end else begin
      if (in_frame) begin
        close_frame();
        in_frame = 0;
      end
      if (!rx_ctl && rxd == low_nibble && rxd != status) begin
        status = rxd;
        $fwrite(log_file, "rx %s %0d status %x\n", NAME, now_ps(),
                fault ? status ^ 4'h1 : status);
      end
    end
  end

endmodule
