// ----------------------------------------------------------------------------
// DP16KD.sv  ECP5 block RAM model for netlist runs
// ----------------------------------------------------------------------------
// The array is 1,024 rows of two 9-bit bytes, loaded from INITVAL. Ports of
// 9 bits or less take their byte from address bit 3, and the 1, 2 and 4-bit
// widths use the low eight bits of that byte, as Yosys lays out INITVAL. The
// 36-bit pseudo-dual-port mode writes rows 2k (DIA) and 2k + 1 (DIB) through
// port A, with address bits 3 to 0 as byte enables, and reads them through
// port B on {DOB, DOA}. Chip selects and GSR are not modelled.
`timescale 1ns / 1ps
module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter         REGMODE_A           = "NOREG",
  parameter         REGMODE_B           = "NOREG",
  parameter         RESETMODE           = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         WRITEMODE_A         = "NORMAL",
  parameter         WRITEMODE_B         = "NORMAL",
  parameter         CSDECODE_A          = "0b000",
  parameter         CSDECODE_B          = "0b000",
  parameter         CLKAMUX             = "CLKA",
  parameter         CLKBMUX             = "CLKB",
  parameter         GSR                 = "ENABLED",
  parameter         INIT_DATA           = "STATIC",
  parameter logic [319:0] INITVAL_00 = 320'h0,
  parameter logic [319:0] INITVAL_01 = 320'h0,
  parameter logic [319:0] INITVAL_02 = 320'h0,
  parameter logic [319:0] INITVAL_03 = 320'h0,
  parameter logic [319:0] INITVAL_04 = 320'h0,
  parameter logic [319:0] INITVAL_05 = 320'h0,
  parameter logic [319:0] INITVAL_06 = 320'h0,
  parameter logic [319:0] INITVAL_07 = 320'h0,
  parameter logic [319:0] INITVAL_08 = 320'h0,
  parameter logic [319:0] INITVAL_09 = 320'h0,
  parameter logic [319:0] INITVAL_0A = 320'h0,
  parameter logic [319:0] INITVAL_0B = 320'h0,
  parameter logic [319:0] INITVAL_0C = 320'h0,
  parameter logic [319:0] INITVAL_0D = 320'h0,
  parameter logic [319:0] INITVAL_0E = 320'h0,
  parameter logic [319:0] INITVAL_0F = 320'h0,
  parameter logic [319:0] INITVAL_10 = 320'h0,
  parameter logic [319:0] INITVAL_11 = 320'h0,
  parameter logic [319:0] INITVAL_12 = 320'h0,
  parameter logic [319:0] INITVAL_13 = 320'h0,
  parameter logic [319:0] INITVAL_14 = 320'h0,
  parameter logic [319:0] INITVAL_15 = 320'h0,
  parameter logic [319:0] INITVAL_16 = 320'h0,
  parameter logic [319:0] INITVAL_17 = 320'h0,
  parameter logic [319:0] INITVAL_18 = 320'h0,
  parameter logic [319:0] INITVAL_19 = 320'h0,
  parameter logic [319:0] INITVAL_1A = 320'h0,
  parameter logic [319:0] INITVAL_1B = 320'h0,
  parameter logic [319:0] INITVAL_1C = 320'h0,
  parameter logic [319:0] INITVAL_1D = 320'h0,
  parameter logic [319:0] INITVAL_1E = 320'h0,
  parameter logic [319:0] INITVAL_1F = 320'h0,
  parameter logic [319:0] INITVAL_20 = 320'h0,
  parameter logic [319:0] INITVAL_21 = 320'h0,
  parameter logic [319:0] INITVAL_22 = 320'h0,
  parameter logic [319:0] INITVAL_23 = 320'h0,
  parameter logic [319:0] INITVAL_24 = 320'h0,
  parameter logic [319:0] INITVAL_25 = 320'h0,
  parameter logic [319:0] INITVAL_26 = 320'h0,
  parameter logic [319:0] INITVAL_27 = 320'h0,
  parameter logic [319:0] INITVAL_28 = 320'h0,
  parameter logic [319:0] INITVAL_29 = 320'h0,
  parameter logic [319:0] INITVAL_2A = 320'h0,
  parameter logic [319:0] INITVAL_2B = 320'h0,
  parameter logic [319:0] INITVAL_2C = 320'h0,
  parameter logic [319:0] INITVAL_2D = 320'h0,
  parameter logic [319:0] INITVAL_2E = 320'h0,
  parameter logic [319:0] INITVAL_2F = 320'h0,
  parameter logic [319:0] INITVAL_30 = 320'h0,
  parameter logic [319:0] INITVAL_31 = 320'h0,
  parameter logic [319:0] INITVAL_32 = 320'h0,
  parameter logic [319:0] INITVAL_33 = 320'h0,
  parameter logic [319:0] INITVAL_34 = 320'h0,
  parameter logic [319:0] INITVAL_35 = 320'h0,
  parameter logic [319:0] INITVAL_36 = 320'h0,
  parameter logic [319:0] INITVAL_37 = 320'h0,
  parameter logic [319:0] INITVAL_38 = 320'h0,
  parameter logic [319:0] INITVAL_39 = 320'h0,
  parameter logic [319:0] INITVAL_3A = 320'h0,
  parameter logic [319:0] INITVAL_3B = 320'h0,
  parameter logic [319:0] INITVAL_3C = 320'h0,
  parameter logic [319:0] INITVAL_3D = 320'h0,
  parameter logic [319:0] INITVAL_3E = 320'h0,
  parameter logic [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam logic [20479:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };
  localparam bit PSEUDO = DATA_WIDTH_A == 36;

  logic [17:0] rows [1024];
  logic [17:0] data_a, data_b, latch_a, latch_b, held_a, held_b, out_a, out_b;
  logic [35:0] latch_wide, held_wide, out_wide;
  logic [13:0] address_a, address_b;
  logic        clear_a, clear_b;

  initial begin
    for (int row = 0; row < 1024; row++)
      rows[row] = INITIAL[20 * row +: 18];
    {latch_a, latch_b, held_a, held_b, latch_wide, held_wide} = '0;
    if (PSEUDO && DATA_WIDTH_B != 36)
      $fatal(1, "DP16KD model: only 36-bit reads are modelled in the pseudo-dual-port mode");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: inverted clocks are not modelled");
  end

  assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                      ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                      ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clear_a   = RESETMODE == "ASYNC" && RSTA;
  assign clear_b   = RESETMODE == "ASYNC" && RSTB;

  // ---------------------------------------------------------------- row access
  function automatic int offset(int width, logic [13:0] address);
    case (width)
      1:       return 9 * int'(address[3]) + 4 * int'(address[2]) + 2 * int'(address[1]) + int'(address[0]);
      2:       return 9 * int'(address[3]) + 4 * int'(address[2]) + 2 * int'(address[1]);
      4:       return 9 * int'(address[3]) + 4 * int'(address[2]);
      9:       return 9 * int'(address[3]);
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] mask(int width);
    return width >= 18 ? 18'h3ffff : (18'h1 << width) - 18'h1;
  endfunction

  function automatic logic [17:0] fetch(int width, logic [13:0] address);
    return (rows[address[13:4]] >> offset(width, address)) & mask(width);
  endfunction

  // An 18-bit port takes address bits 1 and 0 as byte enables
  function automatic logic [17:0] merge(int width, logic [13:0] address, logic [17:0] data);
    logic [17:0] enables;
    if (width >= 18)
      enables = {{9{address[1]}}, {9{address[0]}}};
    else
      enables = mask(width) << offset(width, address);
    return (rows[address[13:4]] & ~enables) | ((data << offset(width, address)) & enables);
  endfunction

  // ---------------------------------------------------------------- port A
  always_ff @(posedge CLKA or posedge clear_a)
    if (clear_a)
      latch_a <= '0;
    else if (PSEUDO) begin
      if (CEA && WEA) begin
        if (ADA0) rows[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
        if (ADA1) rows[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
        if (ADA2) rows[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
        if (ADA3) rows[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
      end
    end else if (RESETMODE == "SYNC" && RSTA)
      latch_a <= '0;
    else if (CEA) begin
      if (WEA) begin
        rows[address_a[13:4]] <= merge(DATA_WIDTH_A, address_a, data_a);
        if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= data_a & mask(DATA_WIDTH_A);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= fetch(DATA_WIDTH_A, address_a);
      end else
        latch_a <= fetch(DATA_WIDTH_A, address_a);
    end

  always_ff @(posedge CLKA or posedge clear_a)
    if (clear_a || (RESETMODE == "SYNC" && RSTA))
      held_a <= '0;
    else if (OCEA)
      held_a <= latch_a;

  // ---------------------------------------------------------------- port B
  always_ff @(posedge CLKB or posedge clear_b)
    if (clear_b || (RESETMODE == "SYNC" && RSTB)) begin
      latch_b    <= '0;
      latch_wide <= '0;
    end else if (PSEUDO) begin
      if (CEB)
        latch_wide <= {rows[{address_b[13:5], 1'b1}], rows[{address_b[13:5], 1'b0}]};
    end else if (CEB) begin
      if (WEB) begin
        rows[address_b[13:4]] <= merge(DATA_WIDTH_B, address_b, data_b);
        if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= data_b & mask(DATA_WIDTH_B);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= fetch(DATA_WIDTH_B, address_b);
      end else
        latch_b <= fetch(DATA_WIDTH_B, address_b);
    end

  always_ff @(posedge CLKB or posedge clear_b)
    if (clear_b || (RESETMODE == "SYNC" && RSTB)) begin
      held_b    <= '0;
      held_wide <= '0;
    end else if (OCEB) begin
      held_b    <= latch_b;
      held_wide <= latch_wide;
    end

  // ---------------------------------------------------------------- outputs
  assign out_wide = REGMODE_B == "OUTREG" ? held_wide : latch_wide;
  assign out_a    = PSEUDO ? out_wide[17:0] : REGMODE_A == "OUTREG" ? held_a : latch_a;
  assign out_b    = PSEUDO ? out_wide[35:18] : REGMODE_B == "OUTREG" ? held_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
