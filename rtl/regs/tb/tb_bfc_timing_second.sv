// ----------------------------------------------------------------------------
// tb_bfc_timing_second.sv  station timing unit at the device second
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_bfc_timing_second #(
  parameter int unsigned CYCLES_PER_SECOND = 100_000_000,
  parameter int unsigned COUNT_PER_SECOND  = 25_000_000,
  parameter int          PIN_LATENCY_SLOTS = 4
);

  localparam longint SECOND      = longint'(CYCLES_PER_SECOND);
  localparam longint INCREMENT   = longint'(COUNT_PER_SECOND);
  localparam int     REF_CYCLES  = 10;
  localparam int     PULSE       = 1000;
  localparam longint CHECK_AT    = SECOND / 2;
  localparam longint EXTRA_AT    = (SECOND * 3) / 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        array_rst_n = 1'b1;
  logic        ref_sample = 1'b0;
  logic        pps_sample = 1'b0;
  logic        pps_arm = 1'b0;
  logic        pps_acquire = 1'b0;
  logic [63:0] time_load = '0;
  logic [20:0] int_length = 21'd104_167;

  logic        slot_strobe;
  logic [63:0] slot_count;
  logic        start_strobe;
  logic        start_pending;
  logic        running;
  logic        frame_phase_valid;
  logic [20:0] integration_phase;
  logic [20:0] active_int_length;
  logic [63:0] pps_count;
  logic        pps_armed;
  logic        pps_locked;
  logic        pps_missing;
  logic [1:0]  pps_error_pulse;
  logic [31:0] pps_period;
  logic [4:0]  slot_strobe_copy;
  logic [4:0]  running_copy;
  logic [12:0] ring_slot0;
  logic [2:0]  ring_epoch0;

  bfc_timing #(
    .PIN_LATENCY_SLOTS (PIN_LATENCY_SLOTS),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .COUNT_PER_SECOND  (COUNT_PER_SECOND)
  ) dut (.*);

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- seconds
  // Second k has its expected cycle E_k = FIRST_USED + k x SECOND, where
  // FIRST_USED is the used PPS sample (reference phase 2) of the acquisition.
  // PPS rises at E_k + offset, and the edge cycle is the next used sample.
  typedef enum int { ON_TIME, MISSING, EXTRA } kind_t;

  localparam int SECONDS = 10;

  longint offset [SECONDS] = '{0, 0, -9, -4, 0, -4, -4, -10, 1, -4};
  kind_t  kind   [SECONDS] = '{ON_TIME, ON_TIME, ON_TIME, ON_TIME, MISSING, EXTRA,
                               ON_TIME, ON_TIME, ON_TIME, ON_TIME};

  // PPS errors and the missing flag expected at the check of each second,
  // the check lying half a second after E_k
  int     errors_at [SECONDS] = '{0, 0, 0, 0, 1, 2, 2, 4, 6, 6};
  bit     missing_at [SECONDS] = '{0, 0, 0, 0, 1, 0, 0, 1, 1, 0};
  longint period_at [SECONDS];

  localparam longint FIRST_USED = 1002;

  longint cycle = 0;
  int     errors = 0;
  int     pps_errors = 0;
  int     reference_errors = 0;
  bit     plant;
  int     run_seconds = SECONDS;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------- stimulus
  // The reference rises at every cycle that is 0 mod 10, so reference phase
  // 2 falls on cycles 2 mod 10. Inputs change on the falling edge; cycle n
  // is the rising edge that follows.
  // Every pulse of second k lies within half a second of E_k, so only that
  // second is looked at.
  function automatic bit pps_high(input longint n);
    longint k;
    longint rise;
    k = (n - FIRST_USED + SECOND / 2) / SECOND;
    if (n < FIRST_USED - SECOND / 2 || k >= SECONDS) return 1'b0;
    rise = FIRST_USED + k * SECOND + offset[k];
    if (plant && k == 3) rise = rise + 5;
    if (kind[k] != MISSING && n >= rise && n < rise + PULSE) return 1'b1;
    if (kind[k] == EXTRA && n >= rise + EXTRA_AT && n < rise + EXTRA_AT + PULSE) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    ref_sample <= (cycle + 1) % REF_CYCLES < 5;
    pps_sample <= pps_high(cycle + 1);
  end

  initial begin
    plant = $test$plusargs("plant_late_pulse");
    if ($value$plusargs("seconds=%d", run_seconds) && (run_seconds < 1 || run_seconds > SECONDS))
      $fatal(1, "tb_bfc_timing_second: +seconds must be 1 to %0d", SECONDS);
    for (int k = 0; k < SECONDS; k++) period_at[k] = SECOND;
    period_at[0] = 0;
    period_at[5] = EXTRA_AT;
    period_at[6] = SECOND - EXTRA_AT;
    period_at[7] = SECOND - 10;
    period_at[8] = SECOND + 20;
    period_at[9] = SECOND - 10;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // ---------------------------------------------------------------- checks
  longint second;
  longint phase;
  longint start_count;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Checked on the falling edge, clear of the DUT's clock edge. Cycle n is
  // then the cycle that the rising edge n opened.
  always @(negedge clk) begin
    if (rst_n && pps_error_pulse[0]) pps_errors++;
    if (rst_n && pps_error_pulse[1]) reference_errors++;

    second = (cycle - FIRST_USED) / SECOND;
    phase  = (cycle - FIRST_USED) % SECOND;

    // acquisition and the data path start a second later
    if (cycle == FIRST_USED && !pps_locked)
      fail("no acquisition at the first used PPS sample");
    if (cycle == FIRST_USED && pps_count != 64'(INCREMENT))
      fail($sformatf("pps_count %0d at the acquisition", pps_count));
    if (cycle > FIRST_USED && cycle < FIRST_USED + SECOND - 1 && running)
      fail("data path running before the first expected cycle");

    if (cycle >= FIRST_USED && phase == CHECK_AT && second < SECONDS) begin
      if (!pps_locked)
        fail($sformatf("second %0d: pps_locked low", second));
      if (pps_count != 64'(INCREMENT * (second + 1)))
        fail($sformatf("second %0d: pps_count %0d, expected %0d", second, pps_count,
                       INCREMENT * (second + 1)));
      if (pps_errors != errors_at[second])
        fail($sformatf("second %0d: %0d PPS errors, expected %0d", second, pps_errors,
                       errors_at[second]));
      if (pps_missing != missing_at[second])
        fail($sformatf("second %0d: pps_missing %0b, expected %0b", second, pps_missing,
                       missing_at[second]));
      if (pps_period != 32'(period_at[second]))
        fail($sformatf("second %0d: PPS period %0d, expected %0d", second, pps_period,
                       period_at[second]));
      if (second >= 1) begin
        if (!running)
          fail($sformatf("second %0d: data path not running", second));
        else if (slot_count != 64'(INCREMENT * (second + 1) - PIN_LATENCY_SLOTS + CHECK_AT / 4))
          fail($sformatf("second %0d: slot_count %0d, expected %0d", second, slot_count,
                         INCREMENT * (second + 1) - PIN_LATENCY_SLOTS + CHECK_AT / 4));
      end
      $display("second %0d: pps_count %0d slot_count %0d errors %0d missing %0b period %0d",
               second, pps_count, slot_count, pps_errors, pps_missing, pps_period);
    end

    if (second >= 1 && running && start_strobe && cycle > FIRST_USED + SECOND + 4)
      fail("start strobe while running unarmed");

    if (cycle == FIRST_USED + run_seconds * SECOND) begin
      if (reference_errors != 0)
        fail($sformatf("%0d reference phase errors", reference_errors));
      if (errors == 0) $display("PASS tb_bfc_timing_second: %0d seconds of %0d cycles", run_seconds, SECOND);
      else             $display("FAIL tb_bfc_timing_second: %0d errors", errors);
      $finish;
    end
  end

endmodule
