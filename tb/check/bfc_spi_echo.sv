// ----------------------------------------------------------------------------
// bfc_spi_echo.sv  SPI register slave for harness checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_spi_echo (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso,
  input  int   log_file
);

  localparam int WORDS = 2048;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  logic [31:0] memory [WORDS];
  logic [63:0] received;
  logic [31:0] reply;
  int          bit_count;
  int          reads;
  int          fault_read;
  bit          selected;
  longint      frame_start_ps;

  // An unwritten word reads as a function of its address
  initial begin
    for (int k = 0; k < WORDS; k++)
      memory[k] = {5'h15, k[10:0], ~5'h15, ~k[10:0]};
    miso = 0;
    bit_count = 0;
    reads = 0;
    fault_read = -1;
    selected = 0;
    void'($value$plusargs("echo_fault_read=%d", fault_read));
  end

  // Frame start and end on chip select, an incomplete frame is discarded
  always @(negedge cs_n) begin
    selected = 1;
    bit_count = 0;
    received = '0;
    frame_start_ps = now_ps();
  end

  always @(posedge cs_n) begin
    if (!selected)
      ;
    else if (bit_count == 56 && received[55:48] == 8'h80) begin
      memory[received[42:32]] = received[31:0];
      $fwrite(log_file, "spi %0d write %04x %08x\n", frame_start_ps, received[47:32], received[31:0]);
    end else if (bit_count == 64 && received[63:56] == 8'h00) begin
      $fwrite(log_file, "spi %0d read %04x %08x\n", frame_start_ps, received[55:40], reply);
    end else begin
      $fwrite(log_file, "spi %0d partial %0d\n", frame_start_ps, bit_count);
    end
    selected = 0;
    miso = 0;
  end

  always @(posedge sck) begin
    if (!cs_n) begin
      received = {received[62:0], mosi};
      bit_count++;
      if (bit_count == 32 && received[31:24] == 8'h00) begin
        reply = memory[received[18:8]];
        if (reads == fault_read)
          reply[0] = ~reply[0];
        reads++;
      end
    end
  end

  always @(negedge sck) begin
    if (!cs_n && bit_count >= 32 && bit_count < 64)
      miso = reply[63 - bit_count];
  end

endmodule
