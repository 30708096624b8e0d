// ----------------------------------------------------------------------------
// bfc_spi_master.sv  station controller SPI master, mode 0
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam logic [7:0] COMMAND_WRITE = 8'h80;
  localparam logic [7:0] COMMAND_READ  = 8'h00;

  // ---------------------------------------------------------------- timing
  real half_period;
  real select_gap;
  real last_deselect;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
    half_period = 20.0;
    select_gap = 40.0;
    last_deselect = -1.0e9;
  end

  task automatic set_timing(input real new_half_period, input real new_gap);
    half_period = new_half_period;
    select_gap = new_gap;
  endtask

  // ---------------------------------------------------------------- framing
  task automatic select;
    real now;
    now = $realtime;
    if (last_deselect + select_gap > now)
      #(last_deselect + select_gap - now);
    cs_n = 0;
    #(half_period);
  endtask

  task automatic deselect;
    #(half_period);
    cs_n = 1;
    mosi = 0;
    last_deselect = $realtime;
  endtask

  // MOSI changes after the falling edge and is sampled on the rising edge,
  // MISO is sampled on the rising edge as well
  task automatic shift_bits(input logic [7:0] out_value, input int bits,
                            output logic [7:0] in_value);
    in_value = '0;
    for (int b = 7; b > 7 - bits; b--) begin
      mosi = out_value[b];
      #(half_period);
      sck = 1;
      in_value[b] = miso;
      #(half_period);
      sck = 0;
    end
  endtask

  task automatic shift_byte(input logic [7:0] out_value, output logic [7:0] in_value);
    shift_bits(out_value, 8, in_value);
  endtask

  // ---------------------------------------------------------------- accesses
  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] unused;
    select();
    shift_byte(COMMAND_WRITE, unused);
    shift_byte(address[15:8], unused);
    shift_byte(address[7:0], unused);
    for (int k = 3; k >= 0; k--)
      shift_byte(value[8*k +: 8], unused);
    deselect();
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] unused;
    logic [7:0] received;
    select();
    shift_byte(COMMAND_READ, unused);
    shift_byte(address[15:8], unused);
    shift_byte(address[7:0], unused);
    shift_byte(8'h00, unused);
    for (int k = 3; k >= 0; k--) begin
      shift_byte(8'h00, received);
      value[8*k +: 8] = received;
    end
    deselect();
  endtask

  // A write whose performing SCK fall is left to the caller: SCK stays high
  // after bit 56 until finish_write, so the access lands at a chosen instant.
  task automatic start_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] unused;
    select();
    shift_byte(COMMAND_WRITE, unused);
    shift_byte(address[15:8], unused);
    shift_byte(address[7:0], unused);
    for (int k = 3; k >= 1; k--)
      shift_byte(value[8*k +: 8], unused);
    for (int b = 7; b >= 0; b--) begin
      mosi = value[b];
      #(half_period);
      sck = 1;
      if (b > 0) begin
        #(half_period);
        sck = 0;
      end
    end
  endtask

  task automatic finish_write;
    sck = 0;
    deselect();
  endtask

  // A cut frame whose chip select rise is left to the caller
  task automatic start_abort(input logic [15:0] address, input logic [31:0] value,
                             input int bits);
    logic [55:0] frame;
    logic [7:0]  unused;
    int          remaining;
    frame = {COMMAND_WRITE, address, value};
    remaining = bits;
    select();
    for (int k = 6; k >= 0 && remaining > 0; k--) begin
      shift_bits(frame[8*k +: 8], (remaining > 8) ? 8 : remaining, unused);
      remaining -= 8;
    end
    #(half_period);
  endtask

  task automatic finish_abort;
    cs_n = 1;
    mosi = 0;
    last_deselect = $realtime;
  endtask

  // Write frame cut short after a number of bits: the slave must discard it
  task automatic abort_write(input logic [15:0] address, input logic [31:0] value,
                             input int bits);
    logic [55:0] frame;
    logic [7:0]  unused;
    int          remaining;
    frame = {COMMAND_WRITE, address, value};
    remaining = bits;
    select();
    for (int k = 6; k >= 0 && remaining > 0; k--) begin
      shift_bits(frame[8*k +: 8], (remaining > 8) ? 8 : remaining, unused);
      remaining -= 8;
    end
    deselect();
  endtask

endmodule
