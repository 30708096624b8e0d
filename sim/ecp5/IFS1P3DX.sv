// ----------------------------------------------------------------------------
// IFS1P3DX.sv  input register with clear, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  // Configuration leaves the register clear, as the global set/reset does.
  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
