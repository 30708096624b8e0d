// ----------------------------------------------------------------------------
// ecp5_models_tb.sv  self-check of the primitive simulation models
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module ecp5_models_tb;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("models: FAIL %s", message);
    end
  endtask

  // ---------------------------------------------------------------- PLL
  logic reference = 1'b0;
  logic clkop;
  logic clkos;
  logic clkos2;
  logic clkos3;
  logic lock;

  always #50 reference = ~reference;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (10),
    .CLKOP_DIV     (5),
    .CLKOS_DIV     (4),
    .CLKOS2_DIV    (4),
    .CLKOS3_DIV    (5),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (4),
    .CLKOS_CPHASE  (3),
    .CLKOS2_CPHASE (4),
    .CLKOS3_CPHASE (4)
  ) pll (
    .CLKI(reference), .CLKFB(clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(clkos3), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  realtime op_rise [2];
  realtime os_rise;
  realtime os2_rise;
  realtime os3_rise [2];
  realtime reference_rise;

  always @(posedge reference) reference_rise = $realtime;
  always @(posedge clkop)     begin op_rise[0] = op_rise[1]; op_rise[1] = $realtime; end
  always @(posedge clkos)     os_rise = $realtime;
  always @(posedge clkos2)    os2_rise = $realtime;
  always @(posedge clkos3)    begin os3_rise[0] = os3_rise[1]; os3_rise[1] = $realtime; end

  // ---------------------------------------------------------------- gearing, delay, DDR
  logic       eclk = 1'b0;
  logic       stop = 1'b1;
  logic       divider_reset = 1'b1;
  logic       edge_clock;
  logic       sclk;
  logic       serial = 1'b0;
  logic       delayed;
  logic [3:0] nibble;
  logic       loadn = 1'b1;
  logic       move = 1'b0;
  logic       limit;

  always #3.333 eclk = ~eclk;

  ECLKSYNCB sync (.ECLKI(eclk), .STOP(stop), .ECLKO(edge_clock));
  CLKDIVF divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));
  DELAYF delay (.A(serial), .LOADN(loadn), .MOVE(move), .DIRECTION(1'b0), .Z(delayed), .CFLAG(limit));
  IDDRX2F deserializer (.D(delayed), .SCLK(sclk), .ECLK(edge_clock), .RST(divider_reset),
                        .ALIGNWD(1'b0), .Q0(nibble[0]), .Q1(nibble[1]), .Q2(nibble[2]), .Q3(nibble[3]));

  logic ddr_out;
  logic rise_bit;
  logic fall_bit;

  ODDRX1F ddr_tx (.SCLK(sclk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(ddr_out));
  IDDRX1F ddr_rx (.D(ddr_out), .SCLK(sclk), .RST(1'b0), .Q0(rise_bit), .Q1(fall_bit));

  // Bits change 1.7 ns after each edge clock edge, a stream of 1, 0, 0, 0.
  int bit_index = 0;
  always @(edge_clock) begin
    #1.7;
    serial = (bit_index % 4) == 0;
    bit_index++;
  end

  initial begin
    realtime source_edge;

    // PLL lock and frequencies
    #3000;
    check(lock === 1'b1, "PLL not locked source_edge 30 reference periods");
    check(op_rise[1] - op_rise[0] > 9.99 && op_rise[1] - op_rise[0] < 10.01, "CLKOP period is not 10 ns");
    check(os3_rise[1] - os3_rise[0] > 9.99 && os3_rise[1] - os3_rise[0] < 10.01, "CLKOS3 period is not 10 ns");
    @(posedge clkos2);
    #0.01;
    check(os2_rise - os_rise > 1.99 && os2_rise - os_rise < 2.01, "CLKOS2 is not 2 ns behind CLKOS");
    @(posedge reference);
    #0.01;
    check($realtime - op_rise[1] < 0.02, "CLKOP edge is not aligned with the reference edge");

    // gearing: one bit in four set gives a one-hot nibble
    stop = 1'b0;
    #20 divider_reset = 1'b0;
    repeat (8) @(posedge sclk);
    #0.1;
    check($countones(nibble) == 1, $sformatf("nibble %b of a 1000 stream is not one-hot", nibble));
    check(rise_bit === 1'b1 && fall_bit === 1'b0, "DDR loop did not return D0 on the rising edge");

    // delay: 40 taps of 25 ps move the sampled stream by one bit position
    repeat (40) begin
      move = 1'b1;
      #5 move = 1'b0;
      #5;
    end
    @(posedge serial) source_edge = $realtime;
    @(posedge delayed);
    check($realtime - source_edge > 0.99 && $realtime - source_edge < 1.01, "40 taps do not delay by 1 ns");
    loadn = 1'b0;
    #5 loadn = 1'b1;
    @(posedge serial) source_edge = $realtime;
    @(posedge delayed);
    check($realtime - source_edge < 0.001, "LOADN does not return to tap 0");

    if (errors == 0) $display("models: PASS");
    else             $display("models: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
