// ----------------------------------------------------------------------------
// bfc_multiplier.sv  registered signed product on MULT18X18D
// ----------------------------------------------------------------------------
module bfc_multiplier #(
  parameter int A_WIDTH      = 17,
  parameter int B_WIDTH      = 17,
  parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic signed [B_WIDTH-1:0]      b,
  output logic signed [RESULT_WIDTH-1:0] product
);

  logic [17:0] operand_a;
  logic [17:0] operand_b;
  logic [35:0] result;

  assign operand_a = 18'(a);
  assign operand_b = 18'(b);
  assign product   = result[RESULT_WIDTH-1:0];

  // Input and output registers sit inside the block: operands presented in
  // cycle n give the product in cycle n + 2.
`ifndef SYNTHESIS
  initial
    assert (A_WIDTH <= 18 && B_WIDTH <= 18 && RESULT_WIDTH <= 36)
      else $fatal(1, "bfc_multiplier: operands wider than the MULT18X18D");
`endif

  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_PIPELINE_CLK ("NONE"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .GSR              ("DISABLED"),
    .RESETMODE        ("SYNC")
  ) mult (
    .A0(operand_a[0]),
    .A1(operand_a[1]),
    .A2(operand_a[2]),
    .A3(operand_a[3]),
    .A4(operand_a[4]),
    .A5(operand_a[5]),
    .A6(operand_a[6]),
    .A7(operand_a[7]),
    .A8(operand_a[8]),
    .A9(operand_a[9]),
    .A10(operand_a[10]),
    .A11(operand_a[11]),
    .A12(operand_a[12]),
    .A13(operand_a[13]),
    .A14(operand_a[14]),
    .A15(operand_a[15]),
    .A16(operand_a[16]),
    .A17(operand_a[17]),
    .B0(operand_b[0]),
    .B1(operand_b[1]),
    .B2(operand_b[2]),
    .B3(operand_b[3]),
    .B4(operand_b[4]),
    .B5(operand_b[5]),
    .B6(operand_b[6]),
    .B7(operand_b[7]),
    .B8(operand_b[8]),
    .B9(operand_b[9]),
    .B10(operand_b[10]),
    .B11(operand_b[11]),
    .B12(operand_b[12]),
    .B13(operand_b[13]),
    .B14(operand_b[14]),
    .B15(operand_b[15]),
    .B16(operand_b[16]),
    .B17(operand_b[17]),
    .SIGNEDA(1'b1),
    .SIGNEDB(1'b1),
    .SOURCEA(1'b0),
    .SOURCEB(1'b0),
    .CLK0(clk),
    .CE0(1'b1),
    .RST0(1'b0),
    .P0(result[0]),
    .P1(result[1]),
    .P2(result[2]),
    .P3(result[3]),
    .P4(result[4]),
    .P5(result[5]),
    .P6(result[6]),
    .P7(result[7]),
    .P8(result[8]),
    .P9(result[9]),
    .P10(result[10]),
    .P11(result[11]),
    .P12(result[12]),
    .P13(result[13]),
    .P14(result[14]),
    .P15(result[15]),
    .P16(result[16]),
    .P17(result[17]),
    .P18(result[18]),
    .P19(result[19]),
    .P20(result[20]),
    .P21(result[21]),
    .P22(result[22]),
    .P23(result[23]),
    .P24(result[24]),
    .P25(result[25]),
    .P26(result[26]),
    .P27(result[27]),
    .P28(result[28]),
    .P29(result[29]),
    .P30(result[30]),
    .P31(result[31]),
    .P32(result[32]),
    .P33(result[33]),
    .P34(result[34]),
    .P35(result[35])
  );

endmodule
