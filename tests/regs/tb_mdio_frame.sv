// ----------------------------------------------------------------------------
// tb_mdio_frame.sv  management frame length and power-on reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_mdio_frame;

  localparam int DIVIDE       = 40;
  localparam int FRAME_CYCLES = 64 * DIVIDE;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_read = 1'b0;
  logic        start_write = 1'b0;
  logic        busy;
  logic        ignored;
  logic [15:0] read_data;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_line;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- master
  // No PHY answers, so the pull-up holds MDIO high whenever it is released.
  bfc_mdio_master #(.CLOCK_DIVIDE(DIVIDE)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_read       (start_read),
    .start_write      (start_write),
    .phy_address      (5'd3),
    .register_address (5'd9),
    .write_data       (16'h1234),
    .busy             (busy),
    .ignored          (ignored),
    .read_data        (read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_line)
  );

  assign mdio_line = mdio_oe ? mdio_out : 1'b1;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_mdio_frame: stopped at the first error");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- frame monitor
  int busy_cycles = 0;
  int mdc_rises   = 0;
  int last_rise   = -1;
  int cycle       = 0;
  int wrong_period = 0;
  logic mdc_previous = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    mdc_previous <= mdc;
    if (busy) busy_cycles <= busy_cycles + 1;
    if (mdc && !mdc_previous) begin
      mdc_rises <= mdc_rises + 1;
      if (last_rise >= 0 && cycle - last_rise != DIVIDE) wrong_period <= cycle - last_rise;
      last_rise <= cycle;
    end
  end

  task automatic start(input bit read);
    @(negedge clk);
    start_read  = read;
    start_write = !read;
    @(negedge clk);
    start_read  = 1'b0;
    start_write = 1'b0;
  endtask

  task automatic idle_pins(input string when);
    checks++;
    if (busy !== 1'b0 || mdc !== 1'b0 || mdio_oe !== 1'b0 || read_data !== 16'h0000)
      fail($sformatf("%s: busy %b, MDC %b, MDIO enable %b, read data %h", when, busy, mdc, mdio_oe,
                     read_data));
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    idle_pins("after power-on reset");

    // a read frame with no PHY: busy for exactly 64 MDC periods
    busy_cycles = 0;
    mdc_rises   = 0;
    last_rise   = -1;
    start(1'b1);
    wait (!busy);
    repeat (DIVIDE) @(negedge clk);
    checks += 3;
    if (busy_cycles != FRAME_CYCLES)
      fail($sformatf("busy for %0d cycles, a frame is %0d", busy_cycles, FRAME_CYCLES));
    if (mdc_rises != 64 || wrong_period != 0)
      fail($sformatf("%0d rising MDC edges, period %0d cycles", mdc_rises, wrong_period));
    if (read_data !== 16'hFFFF) fail($sformatf("read with no PHY gave %h", read_data));

    // power-on reset inside a write frame
    start(1'b0);
    repeat (1000) @(negedge clk);
    checks++;
    if (!busy) fail("write frame not started");
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    idle_pins("power-on reset inside a frame");
    repeat (2 * FRAME_CYCLES) @(negedge clk);
    idle_pins("after the cut frame");

    $display("mdio frame: %0d checks", checks);
    if (errors == 0) $display("PASS tb_mdio_frame");
    else             $display("FAIL tb_mdio_frame: %0d errors", errors);
    $finish;
  end

endmodule
