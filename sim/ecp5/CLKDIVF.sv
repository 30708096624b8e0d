// ----------------------------------------------------------------------------
// CLKDIVF.sv  edge clock divider, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic  divided;
  logic  slip_q;
  string ratio;

  initial begin
    divided = 1'b0;
    slip_q  = 1'b0;
    ratio   = DIV;
    if (ratio != "2.0") $fatal(1, "CLKDIVF model: only DIV \"2.0\" is modelled");
  end

  // A rising ALIGNWD holds the divider for one input cycle.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided <= 1'b0;
      slip_q  <= 1'b0;
    end else begin
      slip_q <= ALIGNWD;
      if (!(ALIGNWD && !slip_q)) divided <= ~divided;
    end
  end

  assign CDIVX = divided;

endmodule
