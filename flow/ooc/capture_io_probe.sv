// ----------------------------------------------------------------------------
// capture_io_probe.sv  converter I/O cells alone on the real pins
// ----------------------------------------------------------------------------
module capture_io_probe (
  input  logic [3:0]  adc_dco,
  input  logic [3:0]  adc_fco,
  input  logic [31:0] adc_data,
  output logic [3:0]  adc_spi_cs_n
);

  for (genvar n = 0; n < 4; n++) begin : g_converter
    logic       edge_clock;
    logic       geared_clock;
    logic [8:0] pad;
    logic [8:0] delayed;
    logic [8:0][3:0] nibble;
    logic [8:0][3:0] nibble_q;
    logic [6:0] step;

    ECLKSYNCB u_eclksync (.ECLKI(adc_dco[n]), .STOP(1'b0), .ECLKO(edge_clock));
    CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0),
                                     .CDIVX(geared_clock));

    assign pad = {adc_fco[n], adc_data[8*n +: 8]};

    always_ff @(posedge geared_clock) step <= step + 7'd1;

    for (genvar l = 0; l < 9; l++) begin : g_lane
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
        .A(pad[l]), .LOADN(1'b1), .MOVE(step[l % 7] & step[0]), .DIRECTION(step[6]),
        .Z(delayed[l]), .CFLAG());
      IDDRX2F u_iddr (.D(delayed[l]), .SCLK(geared_clock), .ECLK(edge_clock), .RST(1'b0),
                      .ALIGNWD(1'b0), .Q0(nibble[l][0]), .Q1(nibble[l][1]),
                      .Q2(nibble[l][2]), .Q3(nibble[l][3]));
      always_ff @(posedge geared_clock) nibble_q[l] <= nibble[l];
    end

    always_ff @(posedge geared_clock) adc_spi_cs_n[n] <= ^nibble_q;
  end

endmodule
