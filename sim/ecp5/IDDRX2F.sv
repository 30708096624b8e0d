// ----------------------------------------------------------------------------
// IDDRX2F.sv  DDR input with 4:1 gearing, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  // Bits enter on both edge clock edges. Q0 is the oldest of the four bits
  // presented at a geared clock edge and Q3 the newest.
  logic [3:0] shift;

  initial shift = '0;

  always @(posedge ECLK or negedge ECLK) shift <= {shift[2:0], D};

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q0, Q1, Q2, Q3} <= '0;
    else     {Q0, Q1, Q2, Q3} <= shift;
  end

  always @(posedge SCLK) begin
    if (ALIGNWD === 1'b1) $error("IDDRX2F model: ALIGNWD word slip is not modelled");
  end

endmodule
