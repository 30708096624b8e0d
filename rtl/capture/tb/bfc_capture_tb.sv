// ----------------------------------------------------------------------------
// bfc_capture_tb.sv  converter capture testbench, lanes at bit level
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module bfc_capture_tb;

  localparam int  CONVERTERS  = 4;
  localparam int  READ_PHASE  = 3;
  localparam real CLOCK_NS    = 10.0;
  localparam int  GATE_CYCLES = 1000;

  // A valid sample must have been written to the mailbox 30 to 60 ns before
  // the clock edge that ends its read cycle, one to three array cycles of
  // arrival plus the two synchronizer stages. A sample read twice or skipped
  // is 40 ns outside this band.
  localparam real WRITE_TO_READ_MIN = 29.9;
  localparam real WRITE_TO_READ_MAX = 60.1;

  // ---------------------------------------------------------------- scenario
  string scenario;
  int    seed;
  real   run_until;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "nominal";
    if (!$value$plusargs("seed=%d", seed))         seed     = 1;
    void'($urandom(seed));
  end

  // ---------------------------------------------------------------- clocks and slot grid
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic [CONVERTERS-1:0]       capture_rst_n = '0;
  longint                      cycle = 0;
  logic                        slot_running = 1'b0;
  logic                        slot_strobe;
  logic [63:0]                 slot_count;

  always #(CLOCK_NS / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  assign slot_strobe = slot_running && (cycle % 4 == READ_PHASE);
  assign slot_count  = 64'(cycle / 4);

  function automatic real strobe_time(input longint count);
    return (real'(count) * 4.0 + real'(READ_PHASE)) * CLOCK_NS;
  endfunction

  // ---------------------------------------------------------------- converters
  logic [CONVERTERS-1:0]       adc_dco;
  logic [CONVERTERS-1:0]       adc_fco;
  logic [31:0]                 adc_data;
  logic                        spi_sclk;
  logic                        spi_sdio_out;
  logic                        spi_sdio_oe;
  logic [CONVERTERS-1:0]       spi_cs_n;
  wire                         spi_sdio = spi_sdio_oe ? spi_sdio_out : 1'b1;

  bfc_capture_adc_model #(.CONVERTER(0)) adc0 (.dco(adc_dco[0]), .fco(adc_fco[0]), .data(adc_data[7:0]),
    .spi_sclk(spi_sclk), .spi_sdio(spi_sdio), .spi_cs_n(spi_cs_n[0]));
  bfc_capture_adc_model #(.CONVERTER(1)) adc1 (.dco(adc_dco[1]), .fco(adc_fco[1]), .data(adc_data[15:8]),
    .spi_sclk(spi_sclk), .spi_sdio(spi_sdio), .spi_cs_n(spi_cs_n[1]));
  bfc_capture_adc_model #(.CONVERTER(2)) adc2 (.dco(adc_dco[2]), .fco(adc_fco[2]), .data(adc_data[23:16]),
    .spi_sclk(spi_sclk), .spi_sdio(spi_sdio), .spi_cs_n(spi_cs_n[2]));
  bfc_capture_adc_model #(.CONVERTER(3)) adc3 (.dco(adc_dco[3]), .fco(adc_fco[3]), .data(adc_data[31:24]),
    .spi_sclk(spi_sclk), .spi_sdio(spi_sdio), .spi_cs_n(spi_cs_n[3]));

  // ---------------------------------------------------------------- design
  logic                        sample_strobe;
  logic [63:0]                 sample_count;
  logic [31:0][11:0]           element_sample;
  logic [CONVERTERS-1:0]       converter_valid;
  logic [CONVERTERS-1:0]       converter_aligned;
  logic [CONVERTERS-1:0]       converter_lost;
  logic [CONVERTERS-1:0]       converter_clock_present;
  logic [CONVERTERS-1:0]       converter_in_window;
  logic [CONVERTERS-1:0][1:0]  converter_arrival_phase;
  logic [CONVERTERS-1:0][3:0]  converter_bitslip;
  logic [CONVERTERS-1:0][6:0]  converter_frame_delay;
  logic [CONVERTERS-1:0]       converter_loss;
  logic [CONVERTERS-1:0][63:0] converter_drop_count;
  logic [CONVERTERS-1:0][63:0] converter_rejoin_count;
  logic [CONVERTERS-1:0]       geared_clock;

  bfc_capture_array #(
    .SCAN_SETTLE       (4),
    .SCAN_WINDOW       (16),
    .CHECK_WORDS       (8),
    .REJOIN_SLOTS      (16),
    .CLOCK_WAIT_CYCLES (256),
    .CLOCK_GATE_CYCLES (GATE_CYCLES),
    .SPI_CLOCK_DIVIDE  (10),
    .SPI_SETTLE_CYCLES (300)
  ) dut (
    .clk                     (clk),
    .rst_n                   ({(CONVERTERS + 1){rst_n}}),
    .capture_rst_n           (capture_rst_n),
    .adc_dco                 (adc_dco),
    .adc_fco                 (adc_fco),
    .adc_data                (adc_data),
    .adc_spi_sclk            (spi_sclk),
    .adc_spi_sdio_out        (spi_sdio_out),
    .adc_spi_sdio_oe         (spi_sdio_oe),
    .adc_spi_cs_n            (spi_cs_n),
    .geared_clock            (geared_clock),
    .slot_strobe             ({(CONVERTERS + 1){slot_strobe}}),
    .slot_running            ({(CONVERTERS + 1){slot_running}}),
    .slot_count              (slot_count),
    .sample_strobe           (sample_strobe),
    .sample_count            (sample_count),
    .element_sample          (element_sample),
    .converter_valid         (converter_valid),
    .converter_aligned       (converter_aligned),
    .converter_lost          (converter_lost),
    .converter_clock_present (converter_clock_present),
    .converter_in_window     (converter_in_window),
    .converter_arrival_phase (converter_arrival_phase),
    .converter_bitslip       (converter_bitslip),
    .converter_frame_delay   (converter_frame_delay),
    .converter_loss          (converter_loss),
    .converter_drop_count    (converter_drop_count),
    .converter_rejoin_count  (converter_rejoin_count)
  );

  // ---------------------------------------------------------------- converter settings
  // The first bit of sample n is at the pins at phase + n * period. Each lane
  // gets a random skew, and the word may start on either DCO edge.
  task automatic configure(input int m, input real phase, input real ppm);
    real period;
    real skew [9];
    bit  invert;
    period = 40.0 * (1.0 + ppm * 1.0e-6);
    invert = 1'($urandom_range(0, 1));
    for (int l = 0; l < 9; l++) skew[l] = real'($urandom_range(0, 2500)) / 1000.0;
    case (m)
      0: begin adc0.period = period; adc0.start = phase + 40.0; adc0.dco_invert = invert; end
      1: begin adc1.period = period; adc1.start = phase + 40.0; adc1.dco_invert = invert; end
      2: begin adc2.period = period; adc2.start = phase + 40.0; adc2.dco_invert = invert; end
      3: begin adc3.period = period; adc3.start = phase + 40.0; adc3.dco_invert = invert; end
    endcase
    for (int l = 0; l < 9; l++)
      case (m)
        0: adc0.lane_skew[l] = skew[l];
        1: adc1.lane_skew[l] = skew[l];
        2: adc2.lane_skew[l] = skew[l];
        3: adc3.lane_skew[l] = skew[l];
      endcase
    $display("tb: converter %0d phase %.3f ns, %.1f ppm, word on %s DCO edge, skews %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f frame %.2f ns",
             m, phase, ppm, invert ? "falling" : "rising",
             skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7], skew[8]);
  endtask

  function automatic real model_period(input int m);
    case (m)
      0: return adc0.period;
      1: return adc1.period;
      2: return adc2.period;
      default: return adc3.period;
    endcase
  endfunction

  function automatic real model_start(input int m);
    case (m)
      0: return adc0.start;
      1: return adc1.start;
      2: return adc2.start;
      default: return adc3.start;
    endcase
  endfunction

  function automatic real model_off_transfer(input int m);
    case (m)
      0: return adc0.off_transfer_end;
      1: return adc1.off_transfer_end;
      2: return adc2.off_transfer_end;
      default: return adc3.off_transfer_end;
    endcase
  endfunction

  function automatic int model_count(input int m, input int which);
    case (m)
      0: return which == 0 ? adc0.early_frames : which == 1 ? adc0.unexpected_frames : adc0.pattern_transfers;
      1: return which == 0 ? adc1.early_frames : which == 1 ? adc1.unexpected_frames : adc1.pattern_transfers;
      2: return which == 0 ? adc2.early_frames : which == 1 ? adc2.unexpected_frames : adc2.pattern_transfers;
      default: return which == 0 ? adc3.early_frames : which == 1 ? adc3.unexpected_frames : adc3.pattern_transfers;
    endcase
  endfunction

  function automatic logic [11:0] model_word(input int m, input longint n, input int lane);
    return 12'((n * 37 + lane * 1231 + m * 517) & 'hFFF);
  endfunction

  // ---------------------------------------------------------------- mailbox writes
  // Every locked mailbox write is recorded by sample number. The time from
  // the first bit of a sample at the pins to its write is kept as a figure.
  real    write_low  [CONVERTERS];
  real    write_high [CONVERTERS];
  real    write_time [CONVERTERS][256];
  longint write_sample [CONVERTERS][256];

  initial
    for (int m = 0; m < CONVERTERS; m++) begin
      write_low[m]  = 1.0e9;
      write_high[m] = -1.0e9;
      for (int i = 0; i < 256; i++) write_sample[m][i] = -1;
    end

  for (genvar g = 0; g < CONVERTERS; g++) begin : g_latency
    always @(dut.g_converter[g].mailbox_toggle) begin
      logic [97:0] entry;
      longint      residue;
      longint      estimate;
      longint      n;
      real         latency;
      entry = dut.g_converter[g].mailbox_entry[dut.g_converter[g].mailbox_toggle];
      if (entry[97]) begin
        residue  = ((longint'(entry[11:0]) - g * 517) * 2989) & 'hFFF;
        estimate = longint'(($realtime - 100.0 - model_start(g)) / model_period(g));
        n        = estimate + ((((residue - estimate) % 4096) + 4096 + 2048) % 4096) - 2048;
        latency  = $realtime - (model_start(g) + real'(n) * model_period(g));
        write_time[g][n % 256]   = $realtime;
        write_sample[g][n % 256] = n;
        if (dut.g_converter[g].u_port.joined) begin
          if (latency < write_low[g])  write_low[g]  = latency;
          if (latency > write_high[g]) write_high[g] = latency;
        end
      end
    end
  end

  // ---------------------------------------------------------------- checker
  int     errors        = 0;
  longint checked [CONVERTERS];
  longint losses  [CONVERTERS];
  longint last_n  [CONVERTERS];
  longint last_c  [CONVERTERS];
  bit     was_valid [CONVERTERS];
  longint offset_k  [CONVERTERS];
  bit     have_k    [CONVERTERS];
  longint board_k;
  bit     have_board_k = 0;
  int     drifting = -1;
  real    delay_low  [CONVERTERS];
  real    delay_high [CONVERTERS];
  real    guard_low  [CONVERTERS];
  longint expect_drop [CONVERTERS];
  bit     check_rejoin [CONVERTERS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("tb: FAIL at %.1f ns: %s", $realtime, message);
  endtask

  initial
    for (int m = 0; m < CONVERTERS; m++) begin
      checked[m]      = 0;
      losses[m]       = 0;
      check_rejoin[m] = 0;
      was_valid[m]  = 0;
      have_k[m]     = 0;
      delay_low[m]  = 1.0e9;
      delay_high[m] = -1.0e9;
      guard_low[m]  = 1.0e9;
    end

  // The drop count names the first withdrawn sample, which follows the last
  // valid one out of the hold line. The rejoin count names the first valid
  // sample after the gap.
  always @(posedge clk)
    for (int m = 0; m < CONVERTERS; m++)
      if (converter_loss[m]) begin
        losses[m]++;
        expect_drop[m]  = longint'(converter_drop_count[m]);
        check_rejoin[m] = 1;
        $display("tb: converter %0d lost at %.1f ns, drop count %0d", m, $realtime, expect_drop[m]);
      end

  always @(posedge clk) begin
    if (sample_strobe) begin
      for (int m = 0; m < CONVERTERS; m++) begin
        if (!converter_valid[m]) begin
          if (was_valid[m] && check_rejoin[m] && longint'(sample_count) != expect_drop[m])
            fail($sformatf("converter %0d first invalid count %0d, drop register %0d",
                           m, sample_count, expect_drop[m]));
          for (int l = 0; l < 8; l++)
            if (element_sample[8*m + l] != 0)
              fail($sformatf("converter %0d invalid but element %0d not zero", m, 8*m + l));
          was_valid[m] = 0;
        end else begin
          longint c;
          longint estimate;
          longint n;
          longint residue;
          real    delay;
          c = longint'(sample_count);

          // Recover n from lane 0 (37 * 2989 = 1 mod 4096), nearest to the
          // nominal estimate.
          residue  = ((longint'(element_sample[8*m]) - m * 517) * 2989) & 'hFFF;
          estimate = longint'((strobe_time(c) - 140.0 - model_start(m)) / model_period(m));
          n        = estimate + ((((residue - estimate) % 4096) + 4096 + 2048) % 4096) - 2048;

          for (int l = 0; l < 8; l++)
            if (element_sample[8*m + l] != model_word(m, n, l))
              fail($sformatf("converter %0d count %0d lane %0d: %03h, sample %0d has %03h",
                             m, c, l, element_sample[8*m + l], n, model_word(m, n, l)));

          // No sample within the guard after test mode off is valid.
          if (model_start(m) + real'(n) * model_period(m) - model_off_transfer(m) < guard_low[m])
            guard_low[m] = model_start(m) + real'(n) * model_period(m) - model_off_transfer(m);
          if (model_start(m) + real'(n) * model_period(m) < model_off_transfer(m) + 64.0 * model_period(m))
            fail($sformatf("converter %0d count %0d: sample %0d at the pins %.1f ns after test mode off",
                           m, c, n, model_start(m) + real'(n) * model_period(m) - model_off_transfer(m)));

          delay = strobe_time(c) + CLOCK_NS / 2.0 - (model_start(m) + real'(n) * model_period(m));
          if (delay < delay_low[m])  delay_low[m]  = delay;
          if (delay > delay_high[m]) delay_high[m] = delay;
          if (write_sample[m][n % 256] != n)
            fail($sformatf("converter %0d count %0d: sample %0d was never written locked", m, c, n));
          else if (strobe_time(c) + CLOCK_NS / 2.0 - write_time[m][n % 256] < WRITE_TO_READ_MIN ||
                   strobe_time(c) + CLOCK_NS / 2.0 - write_time[m][n % 256] > WRITE_TO_READ_MAX)
            fail($sformatf("converter %0d count %0d: sample %0d read %.2f ns after its write",
                           m, c, n, strobe_time(c) + CLOCK_NS / 2.0 - write_time[m][n % 256]));

          if (was_valid[m] && c == last_c[m] + 1 && n != last_n[m] + 1)
            fail($sformatf("converter %0d count %0d: sample %0d follows %0d", m, c, n, last_n[m]));

          if (!have_k[m] || (m == drifting && !was_valid[m])) begin
            if (have_k[m] && offset_k[m] != c - n)
              $display("tb: converter %0d rejoined with count offset %0d (was %0d)",
                       m, c - n, offset_k[m]);
            offset_k[m] = c - n;
            have_k[m]   = 1;
          end else if (offset_k[m] != c - n) begin
            fail($sformatf("converter %0d count offset changed from %0d to %0d",
                           m, offset_k[m], c - n));
          end
          if (m != drifting) begin
            if (!have_board_k) begin
              board_k      = c - n;
              have_board_k = 1;
            end else if (board_k != c - n) begin
              fail($sformatf("converter %0d count offset %0d, board %0d", m, c - n, board_k));
            end
          end

          if (check_rejoin[m] && !was_valid[m]) begin
            if (c != longint'(converter_rejoin_count[m]))
              fail($sformatf("converter %0d rejoined at count %0d, rejoin register %0d",
                             m, c, converter_rejoin_count[m]));
            check_rejoin[m] = 0;
          end

          checked[m]++;
          last_n[m]    = n;
          last_c[m]    = c;
          was_valid[m] = 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- alignment fields
  // Bitslip and frame delay read 0 until the first lock and then hold the
  // last alignment's values, so they may change only in the cycle in which
  // aligned rises.
  for (genvar g = 0; g < CONVERTERS; g++) begin : g_fields
    logic [10:0] fields_before;
    logic        aligned_before;
    bit          locked_once = 0;

    always @(posedge clk)
      if (rst_n) begin
        if ({converter_bitslip[g], converter_frame_delay[g]} != fields_before
            && !(converter_aligned[g] && !aligned_before))
          fail($sformatf("converter %0d bitslip and frame delay changed from %03h to %03h with aligned %0d",
                         g, fields_before, {converter_bitslip[g], converter_frame_delay[g]},
                         converter_aligned[g]));
        if (!locked_once && !converter_aligned[g] && {converter_bitslip[g], converter_frame_delay[g]} != 0)
          fail($sformatf("converter %0d bitslip and frame delay read %03h before the first lock",
                         g, {converter_bitslip[g], converter_frame_delay[g]}));
        if (converter_aligned[g]) locked_once = 1;
        fields_before  <= {converter_bitslip[g], converter_frame_delay[g]};
        aligned_before <= converter_aligned[g];
      end else begin
        fields_before  <= '0;
        aligned_before <= 1'b0;
      end
  end

  // ---------------------------------------------------------------- capture resets
  // Each converter leaves reset in a random cycle, so its geared clock starts
  // in a random phase against the words.
  for (genvar g = 0; g < CONVERTERS; g++) begin : g_release
    initial begin
      int release_cycle;
      #2;
      release_cycle = $urandom_range(20, 31);
      repeat (release_cycle) @(posedge clk);
      capture_rst_n[g] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- sequence
  task automatic wait_ns(input real t);
    #(t);
  endtask

  task automatic expect_joined(input int m, input longint minimum);
    if (checked[m] < minimum)
      fail($sformatf("converter %0d delivered %0d valid samples, %0d expected", m, checked[m], minimum));
  endtask

  longint checked_before [CONVERTERS];

  // In single-word mode a lane s bits off its word boundary, s = 1 to 11,
  // reads the pattern rotated by s, which must differ from the pattern.
  initial
    for (int s = 1; s < 12; s++)
      if (((bfc_capture_pkg::TEST_PATTERN << s) | (bfc_capture_pkg::TEST_PATTERN >> (12 - s))) == bfc_capture_pkg::TEST_PATTERN)
        fail($sformatf("test pattern %03h equals its rotation by %0d bits", bfc_capture_pkg::TEST_PATTERN, s));

  initial begin
    real phase;
    int  pipeline;
    #1;
    run_until = 200_000.0;
    if ($value$plusargs("pipeline=%d", pipeline)) begin
      adc0.pipeline = pipeline;
      adc1.pipeline = pipeline;
      adc2.pipeline = pipeline;
      adc3.pipeline = pipeline;
    end
    // Phase 11.2 ns puts the first bit of a sample 16.2 ns after the start of
    // its slot, the centre of the band that the arrival window accepts.
    if (!$value$plusargs("phase=%f", phase)) phase = 11.2;

    for (int m = 0; m < CONVERTERS; m++)
      configure(m, phase + real'($urandom_range(0, 1000)) / 1000.0, 0.0);

    if (scenario == "drift") begin
      drifting = 2;
      configure(2, 17.0, -50.0);
      run_until = 600_000.0;
    end
    if (scenario == "stuck_lane") begin
      adc0.stuck_lane = 3;
      adc0.stuck_from = 150_000.0;
    end
    if (scenario == "dco_stop") begin
      adc1.dco_stop_from  = 130_000.0;
      adc1.dco_stop_until = 132_000.0;
      run_until           = 300_000.0;
    end
    if (scenario == "capture_reset")
      run_until = 300_000.0;
    if (scenario == "lane_retry") begin
      adc0.lost_pattern = 2;
      run_until         = 330_000.0;
    end
    if (scenario == "lane_dead")
      adc0.lost_pattern = 1_000_000;
    if (scenario == "clock_return") begin
      adc1.dco_stop_from  = 130_000.0;
      adc1.dco_stop_until = 160_000.0;
      adc1.rate_from      = 160_000.0;
      adc1.rate_until     = 190_000.0;
      run_until           = 360_000.0;
    end
    if (scenario == "tail_beyond_guard")
      adc2.pipeline = 160;

    adc0.gate_ns = real'(GATE_CYCLES) * CLOCK_NS;
    adc1.gate_ns = real'(GATE_CYCLES) * CLOCK_NS;
    adc2.gate_ns = real'(GATE_CYCLES) * CLOCK_NS;
    adc3.gate_ns = real'(GATE_CYCLES) * CLOCK_NS;

    adc0.enable = 1;
    adc1.enable = 1;
    adc2.enable = 1;
    adc3.enable = 1;

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);
    slot_running <= 1'b1;

    if (scenario == "capture_reset") begin
      // The reset goes to a converter that has joined: no earlier than
      // 130 us and after 100 valid samples of converter 3, so a change of
      // the alignment time does not move the reset before the join. The
      // wait ends at 250 us of simulated time, so a converter that never
      // joins fails the scenario instead of running into the time-out of
      // the run script.
      wait_ns(130_000.0 - $realtime);
      while (checked[3] < 100 && $realtime < 250_000.0) @(posedge clk);
      if (checked[3] < 100)
        fail($sformatf("converter 3 delivered %0d valid samples by 250 us, 100 expected before its reset",
                       checked[3]));
      for (int m = 0; m < CONVERTERS; m++) checked_before[m] = checked[m];
      @(posedge clk) capture_rst_n[3] <= 1'b0;
      wait_ns(1_000.0);
      @(posedge clk) capture_rst_n[3] <= 1'b1;
    end

    if (scenario == "clock_return") begin
      wait_ns(190_000.0 - $realtime);
      for (int m = 0; m < CONVERTERS; m++) checked_before[m] = checked[m];
    end

    wait_ns(run_until - $realtime);

    for (int m = 0; m < CONVERTERS; m++)
      $display("tb: converter %0d valid samples %0d, losses %0d, bitslip %0d, frame delay %0d, arrival %0d, pin-to-write %.2f..%.2f ns, pin-to-read-edge %.2f..%.2f ns",
               m, checked[m], losses[m], converter_bitslip[m], converter_frame_delay[m],
               converter_arrival_phase[m], write_low[m], write_high[m], delay_low[m], delay_high[m]);

    for (int m = 0; m < CONVERTERS; m++) begin
      $display("tb: converter %0d SPI frames early %0d, unexpected %0d, test pattern transfers %0d, first valid sample %.1f ns after test mode off",
               m, model_count(m, 0), model_count(m, 1), model_count(m, 2), guard_low[m]);
      if (model_count(m, 0) != 0) fail($sformatf("converter %0d written before a whole gate of good clock", m));
      if (model_count(m, 1) != 0) fail($sformatf("converter %0d sent unexpected SPI frames", m));
      if (model_count(m, 2) == 0) fail($sformatf("converter %0d never took the test pattern", m));
    end

    if (scenario == "nominal" || scenario == "stuck_lane" || scenario == "tail_beyond_guard") begin
      for (int m = 0; m < CONVERTERS; m++) begin
        expect_joined(m, 1000);
        if (losses[m] != 0) fail($sformatf("converter %0d lost %0d times", m, losses[m]));
      end
    end else if (scenario == "drift") begin
      for (int m = 0; m < CONVERTERS; m++) begin
        expect_joined(m, 1000);
        if (m != 2 && losses[m] != 0) fail($sformatf("converter %0d lost %0d times", m, losses[m]));
      end
      if (losses[2] == 0) fail("converter 2 at -50 ppm was never marked lost");
    end else if (scenario == "dco_stop") begin
      for (int m = 0; m < CONVERTERS; m++) begin
        expect_joined(m, 1000);
        if (m != 1 && losses[m] != 0) fail($sformatf("converter %0d lost %0d times", m, losses[m]));
      end
      if (losses[1] != 1) fail($sformatf("converter 1 lost %0d times, 1 expected", losses[1]));
      if (converter_lost[1]) fail("converter 1 did not rejoin after its bit clock returned");
    end else if (scenario == "lane_retry" || scenario == "lane_dead") begin
      for (int m = 0; m < CONVERTERS; m++) begin
        expect_joined(m, 1000);
        if (losses[m] != 0) fail($sformatf("converter %0d lost %0d times", m, losses[m]));
      end
      if (model_count(0, 2) < 2)
        fail($sformatf("converter 0 took the test pattern %0d times, a second write expected", model_count(0, 2)));
    end else if (scenario == "clock_return") begin
      for (int m = 0; m < CONVERTERS; m++) begin
        expect_joined(m, 1000);
        if (m != 1 && losses[m] != 0) fail($sformatf("converter %0d lost %0d times", m, losses[m]));
      end
      if (losses[1] != 1) fail($sformatf("converter 1 lost %0d times, 1 expected", losses[1]));
      if (checked[1] < checked_before[1] + 1000) fail("converter 1 did not rejoin after its bit clock returned");
    end else if (scenario == "capture_reset") begin
      for (int m = 0; m < CONVERTERS; m++) begin
        expect_joined(m, 1000);
        if (m != 3 && losses[m] != 0) fail($sformatf("converter %0d lost %0d times", m, losses[m]));
      end
      if (losses[3] != 1) fail($sformatf("converter 3 lost %0d times, 1 expected", losses[3]));
      if (checked[3] <= checked_before[3] + 100) fail("converter 3 did not rejoin after its reset");
    end else begin
      fail({"unknown scenario ", scenario});
    end

    if (errors == 0) $display("tb: PASS %s", scenario);
    else             $display("tb: FAIL %s, %0d errors", scenario, errors);
    $finish;
  end

endmodule
