// ----------------------------------------------------------------------------
// DP16KD.sv  behavioural model of the ECP5 16 kbit block RAM
// ----------------------------------------------------------------------------
// Only the 512 x 36 pseudo-dual-port mode is modelled: port A writes
// {DIB, DIA} with ADA[3:0] as byte enables and port B reads {DOB, DOA}.
// A read of the word written in the same cycle returns unknown data.
`timescale 1ns / 1ps
module DP16KD #(
  parameter DATA_WIDTH_A = 36,
  parameter DATA_WIDTH_B = 36,
  parameter REGMODE_A    = "NOREG",
  parameter REGMODE_B    = "NOREG",
  parameter RESETMODE    = "SYNC",
  parameter WRITEMODE_A  = "NORMAL",
  parameter WRITEMODE_B  = "NORMAL",
  parameter GSR          = "DISABLED"
) (
  input  logic DIA17,
  input  logic DIA16,
  input  logic DIA15,
  input  logic DIA14,
  input  logic DIA13,
  input  logic DIA12,
  input  logic DIA11,
  input  logic DIA10,
  input  logic DIA9,
  input  logic DIA8,
  input  logic DIA7,
  input  logic DIA6,
  input  logic DIA5,
  input  logic DIA4,
  input  logic DIA3,
  input  logic DIA2,
  input  logic DIA1,
  input  logic DIA0,
  input  logic ADA13,
  input  logic ADA12,
  input  logic ADA11,
  input  logic ADA10,
  input  logic ADA9,
  input  logic ADA8,
  input  logic ADA7,
  input  logic ADA6,
  input  logic ADA5,
  input  logic ADA4,
  input  logic ADA3,
  input  logic ADA2,
  input  logic ADA1,
  input  logic ADA0,
  input  logic CEA,
  input  logic OCEA,
  input  logic CLKA,
  input  logic WEA,
  input  logic RSTA,
  input  logic DIB17,
  input  logic DIB16,
  input  logic DIB15,
  input  logic DIB14,
  input  logic DIB13,
  input  logic DIB12,
  input  logic DIB11,
  input  logic DIB10,
  input  logic DIB9,
  input  logic DIB8,
  input  logic DIB7,
  input  logic DIB6,
  input  logic DIB5,
  input  logic DIB4,
  input  logic DIB3,
  input  logic DIB2,
  input  logic DIB1,
  input  logic DIB0,
  input  logic ADB13,
  input  logic ADB12,
  input  logic ADB11,
  input  logic ADB10,
  input  logic ADB9,
  input  logic ADB8,
  input  logic ADB7,
  input  logic ADB6,
  input  logic ADB5,
  input  logic ADB4,
  input  logic ADB3,
  input  logic ADB2,
  input  logic ADB1,
  input  logic ADB0,
  input  logic CEB,
  input  logic OCEB,
  input  logic CLKB,
  input  logic WEB,
  input  logic RSTB,
  output logic DOA17,
  output logic DOA16,
  output logic DOA15,
  output logic DOA14,
  output logic DOA13,
  output logic DOA12,
  output logic DOA11,
  output logic DOA10,
  output logic DOA9,
  output logic DOA8,
  output logic DOA7,
  output logic DOA6,
  output logic DOA5,
  output logic DOA4,
  output logic DOA3,
  output logic DOA2,
  output logic DOA1,
  output logic DOA0,
  output logic DOB17,
  output logic DOB16,
  output logic DOB15,
  output logic DOB14,
  output logic DOB13,
  output logic DOB12,
  output logic DOB11,
  output logic DOB10,
  output logic DOB9,
  output logic DOB8,
  output logic DOB7,
  output logic DOB6,
  output logic DOB5,
  output logic DOB4,
  output logic DOB3,
  output logic DOB2,
  output logic DOB1,
  output logic DOB0
);

  logic [35:0] memory [512];
  logic [35:0] write_data, latch, data_q, data_out;
  logic [13:0] write_address, read_address;

  assign write_data    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign read_address  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  initial begin
    for (int k = 0; k < 512; k++)
      memory[k] = '0;
    latch  = '0;
    data_q = '0;
    if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36)
      $fatal(1, "DP16KD model: only the 512 x 36 pseudo-dual-port mode is modelled");
  end

  // write port
  always_ff @(posedge CLKA)
    if (CEA && WEA)
      for (int k = 0; k < 4; k++)
        if (write_address[k])
          memory[write_address[13:5]][9*k +: 9] <= write_data[9*k +: 9];

  // read port
  always_ff @(posedge CLKB) begin
    if (RSTB)
      latch <= '0;
    else if (CEB)
      latch <= (CEA && WEA && |write_address[3:0] && write_address[13:5] == read_address[13:5])
               ? 'x : memory[read_address[13:5]];
    if (RSTB)
      data_q <= '0;
    else if (OCEB)
      data_q <= latch;
  end

  assign data_out = (REGMODE_B == "OUTREG") ? data_q : latch;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0, DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out;

endmodule
