// ----------------------------------------------------------------------------
// IDDRX1F.sv  DDR input register, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  // Q0 is the bit taken on a rising edge and Q1 the bit taken on the falling
  // edge after it. Both appear on the next rising edge.
  logic rise_bit;
  logic fall_bit;

  always @(posedge SCLK or posedge RST) begin
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end
  end

endmodule
