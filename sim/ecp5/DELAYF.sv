// ----------------------------------------------------------------------------
// DELAYF.sv  input delay line with dynamic taps, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module DELAYF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string DEL_MODE  = "USER_DEFINED",
  /* verilator lint_on UNUSEDPARAM */
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // LOADN low loads DEL_VALUE. DIRECTION low adds one tap per MOVE rising edge,
  // high removes one. The count saturates at both ends of 128 taps of 25 ps,
  // and CFLAG shows that it has. The model has no localparams because
  // synthesis imports it as a black box and would pass them to the primitive.
  int tap;

  initial tap = DEL_VALUE;

  always @(posedge MOVE or negedge LOADN) begin
    if (!LOADN)                           tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)     tap <= tap + 1;
    else if (DIRECTION && tap > 0)        tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  /* verilator lint_off ZERODLY */
  always @(A) Z <= #(tap * 0.025) A;
  /* verilator lint_on ZERODLY */

endmodule
