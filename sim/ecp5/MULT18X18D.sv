// ----------------------------------------------------------------------------
// MULT18X18D.sv  behavioural model of the ECP5 18x18 multiplier
// ----------------------------------------------------------------------------
// Only CLK0/CE0/RST0 and the input and output registers are modelled.
`timescale 1ns / 1ps
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter GSR              = "ENABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  logic A17,
  input  logic A16,
  input  logic A15,
  input  logic A14,
  input  logic A13,
  input  logic A12,
  input  logic A11,
  input  logic A10,
  input  logic A9,
  input  logic A8,
  input  logic A7,
  input  logic A6,
  input  logic A5,
  input  logic A4,
  input  logic A3,
  input  logic A2,
  input  logic A1,
  input  logic A0,
  input  logic B17,
  input  logic B16,
  input  logic B15,
  input  logic B14,
  input  logic B13,
  input  logic B12,
  input  logic B11,
  input  logic B10,
  input  logic B9,
  input  logic B8,
  input  logic B7,
  input  logic B6,
  input  logic B5,
  input  logic B4,
  input  logic B3,
  input  logic B2,
  input  logic B1,
  input  logic B0,
  input  logic SIGNEDA,
  input  logic SIGNEDB,
  input  logic SOURCEA,
  input  logic SOURCEB,
  input  logic CLK0,
  input  logic CE0,
  input  logic RST0,
  output logic P35,
  output logic P34,
  output logic P33,
  output logic P32,
  output logic P31,
  output logic P30,
  output logic P29,
  output logic P28,
  output logic P27,
  output logic P26,
  output logic P25,
  output logic P24,
  output logic P23,
  output logic P22,
  output logic P21,
  output logic P20,
  output logic P19,
  output logic P18,
  output logic P17,
  output logic P16,
  output logic P15,
  output logic P14,
  output logic P13,
  output logic P12,
  output logic P11,
  output logic P10,
  output logic P9,
  output logic P8,
  output logic P7,
  output logic P6,
  output logic P5,
  output logic P4,
  output logic P3,
  output logic P2,
  output logic P1,
  output logic P0
);

  logic [17:0] a, b, a_q, b_q, a_use, b_use;
  logic        signed_a, signed_b, signed_a_q, signed_b_q, signed_a_use, signed_b_use;
  logic [35:0] product, product_q, result;

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign signed_a = SIGNEDA;
  assign signed_b = SIGNEDB;

  // input registers
  always_ff @(posedge CLK0)
    if (RST0) begin
      a_q        <= '0;
      b_q        <= '0;
      signed_a_q <= 1'b0;
      signed_b_q <= 1'b0;
    end else if (CE0) begin
      a_q        <= a;
      b_q        <= b;
      signed_a_q <= signed_a;
      signed_b_q <= signed_b;
    end

  assign a_use        = (REG_INPUTA_CLK == "NONE") ? a : a_q;
  assign signed_a_use = (REG_INPUTA_CLK == "NONE") ? signed_a : signed_a_q;
  assign b_use        = (REG_INPUTB_CLK == "NONE") ? b : b_q;
  assign signed_b_use = (REG_INPUTB_CLK == "NONE") ? signed_b : signed_b_q;

  // product
  always_comb begin
    logic signed [36:0] wide_a, wide_b;
    wide_a  = signed_a_use ? {{19{a_use[17]}}, a_use} : {19'b0, a_use};
    wide_b  = signed_b_use ? {{19{b_use[17]}}, b_use} : {19'b0, b_use};
    product = 36'(wide_a * wide_b);
  end

  // output register
  always_ff @(posedge CLK0)
    if (RST0)
      product_q <= '0;
    else if (CE0)
      product_q <= product;

  assign result = (REG_OUTPUT_CLK == "NONE") ? product : product_q;
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;

  initial
    if (REG_PIPELINE_CLK != "NONE")
      $fatal(1, "MULT18X18D model: pipeline register not modelled");

endmodule
