// ----------------------------------------------------------------------------
// tb_sdram_power_up.sv  SDRAM pins from reset to the mode register
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_sdram_power_up;

  parameter int INIT_CYCLES = 200;

  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  logic clk = 1'b0;
  logic clk_capture = 1'b0;

  initial forever #5 clk = !clk;

  initial begin
    #5.25;
    forever #5 clk_capture = !clk_capture;
  end

  // ---------------------------------------------------------------- device under test
  logic        por_n = 1'b0;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        init_done;

  bfc_sdram #(
    .INIT_CYCLES (INIT_CYCLES)
  ) dut (
    .clk               (clk),
    .clk_sdram_capture (clk_capture),
    .rst_n             (por_n),
    .init_done         (init_done),
    .request_valid     (1'b0),
    .request_ready     (),
    .request_write     (1'b0),
    .request_burst     ('0),
    .write_fetch       (),
    .write_data        ('0),
    .read_valid        (),
    .read_data         (),
    .read_last         (),
    .sdram_clk         (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_a           (sdram_a),
    .sdram_ba          (sdram_ba),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ---------------------------------------------------------------- edge log
  // Each SDRAM clock edge is logged with the CKE level it takes and the
  // command it registers, which needs CKE high at the edge before.
  localparam int EDGES = 600;

  logic [3:0] command_at [EDGES];
  logic       cke_at     [EDGES];
  logic       a10_at     [EDGES];
  logic [12:0] mode_at   [EDGES];
  int         edge_count = 0;

  always @(posedge sdram_clk)
    if (por_n && edge_count < EDGES) begin
      command_at[edge_count] = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
      cke_at[edge_count]     = sdram_cke;
      a10_at[edge_count]     = sdram_a[10];
      mode_at[edge_count]    = sdram_a;
      edge_count++;
    end

  always @(posedge sdram_clk)
    if (!por_n && (sdram_cke !== 1'b0 || sdram_cs_n !== 1'b1 || sdram_dqm !== 4'hF))
      fail($sformatf("CKE %b, CS_n %b, DQM %h in the power-on reset", sdram_cke, sdram_cs_n, sdram_dqm));

  // ---------------------------------------------------------------- sequence
  int first_high;
  int precharge;
  int next;

  initial begin
    repeat (20) @(negedge clk);
    por_n = 1'b1;
    wait (edge_count == EDGES);

    first_high = -1;
    for (int k = 0; k < EDGES && first_high < 0; k++)
      if (cke_at[k] === 1'b1) first_high = k;
    if (first_high < 0) fail("CKE never rises");

    // CKE rises with the first NOP and stays high with NOP for the wait,
    // which the specification gives as INIT_CYCLES + 1 edges
    precharge = -1;
    for (int k = first_high; k < EDGES && precharge < 0; k++) begin
      if (cke_at[k] !== 1'b1) fail($sformatf("CKE low at edge %0d after rising", k));
      if (command_at[k] === CMD_PRECHARGE) precharge = k;
      else if (command_at[k] !== CMD_NOP)
        fail($sformatf("command %b at edge %0d before PRECHARGE ALL, expected NOP", command_at[k], k));
    end
    if (precharge < 0) fail("no PRECHARGE ALL");
    else if (precharge - first_high != INIT_CYCLES + 1)
      fail($sformatf("%0d edges with CKE high and NOP before PRECHARGE ALL, expected %0d",
                     precharge - first_high, INIT_CYCLES + 1));
    else if (a10_at[precharge] !== 1'b1)
      fail("PRECHARGE without A10, not all banks");

    // PRECHARGE ALL, eight AUTO REFRESH and LOAD MODE REGISTER at their spacing
    next = precharge + 3;
    for (int r = 0; r < 8 && precharge >= 0; r++) begin
      if (command_at[next] !== CMD_REFRESH)
        fail($sformatf("command %b at edge %0d, expected AUTO REFRESH %0d", command_at[next], next, r));
      for (int k = next - (r == 0 ? 2 : 7); k < next; k++)
        if (command_at[k] !== CMD_NOP) fail($sformatf("command %b at edge %0d, expected NOP", command_at[k], k));
      next += 8;
    end
    if (precharge >= 0 && (command_at[next] !== CMD_MODE || mode_at[next] !== 13'h037))
      fail($sformatf("command %b address %h at edge %0d, expected LOAD MODE REGISTER 0x037",
                     command_at[next], mode_at[next], next));

    $display("power-up: CKE high at edge %0d, PRECHARGE ALL at %0d, mode register at %0d",
             first_high, precharge, next);
    if (errors == 0) $display("tb_sdram: PASS power_up_pins");
    else             $display("tb_sdram: FAIL power_up_pins, %0d errors", errors);
    $finish;
  end

endmodule
