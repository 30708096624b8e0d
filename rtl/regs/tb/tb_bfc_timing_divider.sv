// ----------------------------------------------------------------------------
// tb_bfc_timing_divider.sv  restart divider over a list of restarts
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_bfc_timing_divider #(
  parameter int          READ_PHASE        = 2,
  parameter int          PIN_LATENCY_SLOTS = 4,
  parameter int unsigned CYCLES_PER_SECOND = 2000,
  parameter int unsigned COUNT_PER_SECOND  = 500,
  parameter int          MAX_CASES         = 1024
);

  localparam logic [2:0] DIVIDER_IDLE = 3'd0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ref_sample = 1'b0;
  logic        pps_sample = 1'b0;
  logic        pps_arm = 1'b0;
  logic [63:0] time_load = '0;
  logic [20:0] int_length = 21'd1;

  logic        slot_strobe;
  logic [63:0] slot_count;
  logic        start_strobe;
  logic        running;
  logic [20:0] integration_phase;
  logic [20:0] active_int_length;
  logic [12:0] ring_slot0;
  logic [2:0]  ring_epoch0;

  bfc_timing #(
    .READ_PHASE        (READ_PHASE),
    .PIN_LATENCY_SLOTS (PIN_LATENCY_SLOTS),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .COUNT_PER_SECOND  (COUNT_PER_SECOND)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .array_rst_n       (1'b1),
    .ref_sample        (ref_sample),
    .pps_sample        (pps_sample),
    .pps_arm           (pps_arm),
    .pps_acquire       (1'b0),
    .time_load         (time_load),
    .int_length        (int_length),
    .slot_strobe       (slot_strobe),
    .slot_count        (slot_count),
    .start_strobe      (start_strobe),
    .running           (running),
    .slot_strobe_copy  (),
    .running_copy      (),
    .frame_phase_valid (),
    .integration_phase (integration_phase),
    .active_int_length (active_int_length),
    .ring_slot0        (ring_slot0),
    .ring_epoch0       (ring_epoch0),
    .pps_count         (),
    .pps_armed         (),
    .pps_locked        (),
    .pps_missing       (),
    .pps_error_pulse   (),
    .pps_period        ()
  );

  always #5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_bfc_timing_divider: stopped at the first error");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- reference
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #1;
    ref_sample = cycle % 10 < 5;
  end

  // ---------------------------------------------------------------- cases
  // One line per restart: INT_LENGTH in six hex digits, then c0 in sixteen.
  logic [87:0] cases [MAX_CASES];
  int          case_count;

  // ---------------------------------------------------------------- watch
  // The divider must be idle in the cycle before every expected cycle, and
  // the ring start may only move at the edge that starts the data path.
  int starts_seen = 0;
  bit start_previous = 1'b0;
  logic [12:0] ring_slot_previous = '0;
  logic [2:0]  ring_epoch_previous = '0;

  always @(posedge clk) begin
    if (rst_n && dut.before_expected && dut.divider_state != DIVIDER_IDLE)
      fail("restart divider still busy before the expected cycle");
    if (rst_n && !start_previous && (ring_slot0 !== ring_slot_previous || ring_epoch0 !== ring_epoch_previous))
      fail("ring start moved outside a start");
    start_previous      = rst_n && dut.start;
    ring_slot_previous  = ring_slot0;
    ring_epoch_previous = ring_epoch0;
  end

  // Every start shows its phases at its start strobe. The divider's own
  // results for c0 are still in its registers then.
  always @(negedge clk)
    if (rst_n && start_strobe) begin
      if (starts_seen >= 1 && starts_seen <= case_count)
        $display("restart %0d c0 %0d length %0d slot %0d frame %0d label %0d label_slot %0d label_frame %0d ring %0d epoch %0d",
                 starts_seen - 1, dut.restart_count, active_int_length, dut.frame_remainder, dut.frame_quotient,
                 slot_count, dut.frame_slot, integration_phase, ring_slot0, ring_epoch0);
      starts_seen++;
    end

  // ---------------------------------------------------------------- sequence
  initial begin
    #100ms;
    $display("FAIL tb_bfc_timing_divider: time-out");
    $finish;
  end

  // The first start is the unarmed one a second after acquisition. Each
  // case is armed just after a latch point, so it is taken at the next one.
  string path;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL tb_bfc_timing_divider: no +cases file");
      $finish;
    end
    if (!$value$plusargs("count=%d", case_count) || case_count > MAX_CASES) begin
      $display("FAIL tb_bfc_timing_divider: no +count or too many cases");
      $finish;
    end
    $readmemh(path, cases, 0, case_count - 1);

    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    #2;
    pps_sample = 1'b1;
    repeat (300) @(posedge clk);
    #2;
    pps_sample = 1'b0;

    for (int i = 0; i < case_count; i++) begin
      // latch_point is high in the latch cycle, and the unit takes its
      // inputs at the edge that ends it
      @(posedge dut.latch_point);
      @(posedge clk);
      #2;
      int_length = cases[i][84:64];
      time_load  = cases[i][63:0];
      pps_arm    = 1'b1;
      @(posedge clk);
      #2;
      pps_arm    = 1'b0;
    end

    while (starts_seen <= case_count) @(posedge clk);
    repeat (20) @(posedge clk);

    $display("divider: %0d restarts", starts_seen - 1);
    if (errors == 0 && starts_seen == case_count + 1) $display("PASS tb_bfc_timing_divider");
    else $display("FAIL tb_bfc_timing_divider: %0d errors", errors);
    $finish;
  end

endmodule
