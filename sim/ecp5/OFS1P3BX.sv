// ----------------------------------------------------------------------------
// OFS1P3BX.sv  output register with preset, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  // Configuration leaves the register set, as the global set/reset does.
  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
