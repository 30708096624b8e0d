// ----------------------------------------------------------------------------
// tb_sdram.sv  SDRAM controller unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_sdram;

  parameter int  INIT_CYCLES   = 200;
  parameter int  REFRESH_LIMIT = 770;
  parameter real CAPTURE_PHASE = 5.25;
  parameter real RETURN_DELAY  = 12.4;
  parameter bit  STANDIN       = 1'b0;

  // Refresh spacing allowed by the SDRAM, 7.8 us at 100 MHz
  localparam int REFRESH_SPEC = 780;

  // Sustained share of data cycles that keeps eight beams within the
  // specification's 52.9% of the bus cycles: 50.0 / 52.9
  localparam real EFFICIENCY_NEEDED = 0.945;

  // ==================================================================== clocks
  // clk_sdram_capture trails clk by the capture phase.

  // clock_run stops both clocks, as a PLL that loses its reference. It is
  // changed only after a falling edge of clk, where both clocks are low.
  logic clk_free     = 1'b0;
  logic capture_free = 1'b0;
  logic clock_run    = 1'b1;
  logic clk;
  logic clk_capture;

  initial forever #5 clk_free = !clk_free;

  initial begin
    #(CAPTURE_PHASE);
    forever #5 capture_free = !capture_free;
  end

  assign clk         = clk_free && clock_run;
  assign clk_capture = capture_free && clock_run;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==================================================================== device under test
  logic        por_n         = 1'b0;
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [15:0] request_burst = '0;
  logic [31:0] write_data;
  logic        init_done;
  logic        request_ready;
  logic        write_fetch;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_last;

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

  bfc_sdram #(
    .INIT_CYCLES   (INIT_CYCLES),
    .REFRESH_LIMIT (REFRESH_LIMIT)
  ) dut (
    .clk               (clk),
    .clk_sdram_capture (clk_capture),
    .rst_n             (por_n),
    .init_done         (init_done),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_write     (request_write),
    .request_burst     (request_burst),
    .write_fetch       (write_fetch),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_last         (read_last),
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

  // ==================================================================== SDRAM
  // The checking model sees a single power-up and rejects CKE low after it,
  // so the power-on reset in mid-traffic runs against the minimal stand-in,
  // which starts again when CKE falls. The stand-in drives its words just
  // after the clock edge, and the board and access delays are lumped into
  // RETURN_DELAY, 12.4 ns in the middle of the 10.8 to 14.1 ns of the read
  // budget.
  int device_errors;

  if (STANDIN) begin : g_standin
    logic [31:0] device_out;
    logic        device_drive;
    logic [31:0] device_out_late   = '0;
    logic        device_drive_late = 1'b0;
    logic        clk_return        = 1'b0;
    logic [31:0] held_out          = '0;
    logic        held_drive        = 1'b0;
    logic        fpga_drive;
    int          standin_errors;

    tb_sdram_standin #(
      .INIT_CYCLES (INIT_CYCLES)
    ) u_device (
      .clk       (sdram_clk),
      .cke       (sdram_cke),
      .cs_n      (sdram_cs_n),
      .ras_n     (sdram_ras_n),
      .cas_n     (sdram_cas_n),
      .we_n      (sdram_we_n),
      .ba        (sdram_ba),
      .a         (sdram_a),
      .dqm       (sdram_dqm),
      .dq        (sdram_dq),
      .dq_out    (device_out),
      .dq_drive  (device_drive),
      .errors    (standin_errors),
      .refreshes (),
      .ready     ()
    );

    // one cycle through held_*, the rest on clk_return
    initial begin
      #(RETURN_DELAY - 10.0);
      forever #5 clk_return = !clk_return;
    end

    always @(posedge sdram_clk) begin
      held_out   <= device_out;
      held_drive <= device_drive;
    end

    always @(posedge clk_return) begin
      device_out_late   <= held_out;
      device_drive_late <= held_drive;
    end

    assign sdram_dq = device_drive_late ? device_out_late : 'z;

    // bus ownership at the FPGA pins
    assign fpga_drive = !dut.u_io.g_data[0].pad_release;

    always @(fpga_drive or device_drive_late)
      if (fpga_drive && device_drive_late)
        problem("DQ driven by the FPGA and the SDRAM at once");

    assign device_errors = standin_errors;
  end else begin : g_model
    bfc_sdram_model #(
      .POWER_UP_NS    (10.0 * INIT_CYCLES - 100.0),
      .INIT_REFRESHES (8)
    ) u_device (
      .sdram_clk   (sdram_clk),
      .sdram_cke   (sdram_cke),
      .sdram_cs_n  (sdram_cs_n),
      .sdram_ras_n (sdram_ras_n),
      .sdram_cas_n (sdram_cas_n),
      .sdram_we_n  (sdram_we_n),
      .sdram_ba    (sdram_ba),
      .sdram_a     (sdram_a),
      .sdram_dq    (sdram_dq),
      .sdram_dqm   (sdram_dqm)
    );

    assign device_errors = u_device.error_count;
  end

  // ==================================================================== checks
  int errors = 0;

  function automatic void problem(input string text);
    $display("ERROR tb %0t: %s", $realtime, text);
    errors++;
  endfunction

  // commands on the pins
  localparam logic [3:0] CMD_ACTIVE  = 4'b0011;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;

  logic [3:0] pin_command;
  longint     last_refresh     = -1;
  longint     refresh_gap_max  = 0;
  longint     refresh_count    = 0;
  longint     activates        = 0;
  longint     refresh_cycle_at = -1;
  longint     ready_cycle      = -1;

  assign pin_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};

  always @(posedge sdram_clk)
    if (sdram_cke && por_n) begin
      if (pin_command == CMD_REFRESH) begin
        if (init_done && last_refresh >= 0) begin
          if (cycle - last_refresh > refresh_gap_max)
            refresh_gap_max = cycle - last_refresh;
          if (cycle - last_refresh > REFRESH_SPEC)
            problem($sformatf("refresh %0d cycles after the one before", cycle - last_refresh));
        end
        last_refresh     = cycle;
        refresh_cycle_at = cycle;
        refresh_count++;
      end
      if (pin_command == CMD_ACTIVE)
        activates++;
    end

  always @(posedge clk)
    if (init_done && last_refresh >= 0 && cycle - last_refresh > REFRESH_SPEC + 1) begin
      problem("no refresh within 7.8 us");
      last_refresh = cycle;
    end

  always @(posedge clk)
    if (!init_done && request_ready)
      problem("request_ready before init_done");

  // Outputs are registered, so the check starts one cycle into the reset.
  logic por_n_before = 1'b0;

  always @(posedge clk) begin
    por_n_before <= por_n;
    if (!por_n && !por_n_before && (read_valid || write_fetch || init_done))
      problem("init_done or a data handshake during reset");
  end

  // ==================================================================== write source
  // Words depend on the burst, the index and a pass number, so an old copy,
  // a neighbouring burst or a shifted word all fail the compare.
  function automatic logic [31:0] pattern(input logic [15:0] burst, input int index,
                                          input int pass);
    logic [31:0] value;
    value = {burst, 8'(index), 8'(pass)};
    return value ^ {value[15:0], value[31:16]} ^ 32'h5A3C_96E1;
  endfunction

  logic [15:0] write_queue [$];
  int          write_pass_queue [$];
  int          write_index = 0;
  logic [31:0] source_stage;
  int          pass_of [int];
  int          pass_counter = 0;

  always @(posedge clk) begin
    if (write_fetch) begin
      if (write_queue.size() == 0) begin
        problem("write_fetch with no write burst accepted");
        source_stage <= 32'hBAD0_0000;
      end else begin
        source_stage <= pattern(write_queue[0], write_index, write_pass_queue[0]);
        if (write_index == 255) begin
          void'(write_queue.pop_front());
          void'(write_pass_queue.pop_front());
          write_index = 0;
        end else begin
          write_index++;
        end
      end
    end else begin
      source_stage <= 32'hBAD0_0000 | 32'(cycle[15:0]);
    end
    write_data <= source_stage;
  end

  // ==================================================================== read checker
  logic [15:0] read_queue [$];
  int          read_pass_queue [$];
  int          read_index = 0;
  longint      words_read = 0;
  longint      words_written = 0;

  always @(posedge clk) begin
    if (write_fetch)
      words_written++;
    if (read_valid) begin
      words_read++;
      if (read_queue.size() == 0) begin
        problem("read_valid with no read burst accepted");
      end else begin
        if (read_data !== pattern(read_queue[0], read_index, read_pass_queue[0]))
          problem($sformatf("burst %0d word %0d read %h, expected %h", read_queue[0],
                            read_index, read_data,
                            pattern(read_queue[0], read_index, read_pass_queue[0])));
        if (read_last !== (read_index == 255))
          problem($sformatf("read_last %b on word %0d", read_last, read_index));
        if (read_index == 255) begin
          void'(read_queue.pop_front());
          void'(read_pass_queue.pop_front());
          read_index = 0;
        end else begin
          read_index++;
        end
      end
    end else if (read_last) begin
      problem("read_last without read_valid");
    end
  end

  // ==================================================================== requests
  // Stimulus changes on the falling edge, so the design samples it without a
  // race. Every task below starts and ends on a falling edge.
  task automatic request(input logic write, input logic [15:0] burst);
    request_valid = 1'b1;
    request_write = write;
    request_burst = burst;
    while (!request_ready) @(negedge clk);
    @(negedge clk);
    request_valid = 1'b0;
    if (write) begin
      pass_counter++;
      pass_of[int'(burst)] = pass_counter;
      write_queue.push_back(burst);
      write_pass_queue.push_back(pass_counter);
    end else begin
      if (!pass_of.exists(int'(burst)))
        problem($sformatf("bench reads burst %0d before writing it", burst));
      read_queue.push_back(burst);
      read_pass_queue.push_back(pass_of[int'(burst)]);
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((write_queue.size() != 0 || read_queue.size() != 0) && guard < 100_000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100_000)
      problem("bursts outstanding after 100,000 cycles");
    repeat (20) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic power_up();
    longint start;
    start = cycle;
    por_n = 1'b1;
    while (!init_done) begin
      @(negedge clk);
      if (cycle - start > INIT_CYCLES + 1000) begin
        problem("init_done never rose");
        return;
      end
    end
    ready_cycle = cycle;
  endtask

  function automatic logic [15:0] burst_of(input int row, input int bank, input int half);
    return 16'((row << 3) | (bank << 1) | half);
  endfunction

  // ==================================================================== scenarios
  task automatic scenario_power_up();
    longint refreshes_before;
    repeat (5) @(negedge clk);
    if (sdram_cke !== 1'b0)
      problem("CKE high in reset");
    power_up();
    if (refresh_count != 8)
      problem($sformatf("%0d refreshes in the power-up sequence, expected 8", refresh_count));
    if (cycle < INIT_CYCLES)
      problem("power-up sequence shorter than its wait");
    // access in the first cycle of init_done
    request(1'b1, burst_of(5, 2, 1));
    request(1'b0, burst_of(5, 2, 1));
    drain();
    refreshes_before = refresh_count;
    repeat (4 * REFRESH_SPEC) @(negedge clk);
    if (refresh_count - refreshes_before < 4)
      problem("fewer than four refreshes in four refresh intervals while idle");
  endtask

  task automatic scenario_banks_rows();
    int rows [4] = '{0, 1, 4095, 8191};
    power_up();
    foreach (rows[r])
      for (int bank = 0; bank < 4; bank++)
        for (int half = 0; half < 2; half++)
          request(1'b1, burst_of(rows[r], bank, half));
    for (int r = 3; r >= 0; r--)
      for (int half = 1; half >= 0; half--)
        for (int bank = 0; bank < 4; bank++)
          request(1'b0, burst_of(rows[r], bank, half));
    // rewrite one half of a row and check that its neighbour is kept
    request(1'b1, burst_of(4095, 3, 0));
    request(1'b0, burst_of(4095, 3, 1));
    request(1'b0, burst_of(4095, 3, 0));
    drain();
  endtask

  task automatic scenario_back_to_back();
    logic [15:0] written [$];
    longint      start;
    longint      data_start;
    longint      cycles;
    real         efficiency;
    int          seed;
    power_up();
    seed = 7;
    for (int i = 0; i < 8; i++) begin
      written.push_back(16'($urandom(seed + i)));
      request(1'b1, written[i]);
    end
    drain();
    start      = cycle;
    data_start = words_read + words_written;
    for (int i = 0; i < 160; i++) begin
      logic        write;
      logic [15:0] burst;
      write = $urandom_range(0, 1) == 1;
      burst = write ? 16'($urandom) : written[$urandom_range(0, written.size() - 1)];
      if (write)
        written.push_back(burst);
      request(write, burst);
    end
    drain();
    cycles     = cycle - start - 20;
    efficiency = real'(words_read + words_written - data_start) / real'(cycles);
    $display("tb_sdram: back to back 160 bursts in %0d cycles, data efficiency %.4f, longest refresh gap %0d cycles",
             cycles, efficiency, refresh_gap_max);
    if (efficiency < EFFICIENCY_NEEDED)
      problem($sformatf("data efficiency %.4f below %.3f", efficiency, EFFICIENCY_NEEDED));
  endtask

  task automatic scenario_refresh_collision();
    power_up();
    request(1'b1, burst_of(100, 1, 0));
    request(1'b1, burst_of(101, 1, 0));
    drain();
    for (int offset = 0; offset < 9; offset++) begin
      longint refresh_at;
      longint activates_before;
      refresh_at = refresh_cycle_at;
      while (refresh_cycle_at == refresh_at)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      @(negedge clk);
      activates_before = activates;
      request(offset % 2 == 0, burst_of(100 + offset % 2, 1, 0));
      drain();
      if (activates == activates_before)
        problem("request taken during a refresh was not served");
    end
  endtask

  task automatic scenario_power_on_reset();
    power_up();
    request(1'b1, burst_of(7, 0, 0));
    request(1'b1, burst_of(7, 1, 1));
    drain();
    request(1'b1, burst_of(7, 2, 0));
    drain();
    request(1'b0, burst_of(7, 0, 0));
    // The reset comes in the middle of the read burst, and the bench drops
    // its expectations with it.
    repeat (60) @(negedge clk);
    por_n         = 1'b0;
    request_valid = 1'b1;
    request_write = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (request_ready)
        problem("request_ready during reset");
    end
    write_queue.delete();
    write_pass_queue.delete();
    write_index = 0;
    read_queue.delete();
    read_pass_queue.delete();
    read_index = 0;
    request_valid = 1'b0;
    last_refresh = -1;
    refresh_count = 0;
    power_up();
    if (refresh_count != 8)
      problem($sformatf("%0d refreshes in the second power-up sequence, expected 8", refresh_count));
    request(1'b0, burst_of(7, 1, 1));
    request(1'b1, burst_of(7, 0, 0));
    request(1'b0, burst_of(7, 0, 0));
    drain();
  endtask

  // The PLL drops lock inside a write burst and stops the clocks, and the
  // power-on reset follows without a clock edge. CKE, the command lines and
  // DQM must take their reset state at once and keep it on every edge of
  // the reset after the clocks return.
  function automatic void check_reset_pins(input string when);
    if (sdram_cke !== 1'b0 || pin_command !== 4'b1111 || sdram_dqm !== 4'hF)
      problem($sformatf("%s: CKE %b, command %b, DQM %h in the power-on reset", when,
                        sdram_cke, pin_command, sdram_dqm));
  endfunction

  task automatic scenario_reset_without_clock();
    power_up();
    request(1'b1, burst_of(9, 0, 0));
    request(1'b1, burst_of(9, 1, 0));
    repeat (100) @(negedge clk);
    if (!write_fetch)
      problem("no write burst running when the clocks stop");
    clock_run = 1'b0;
    #200;
    por_n = 1'b0;
    #1;
    check_reset_pins("clocks stopped");
    #1000;
    check_reset_pins("clocks stopped, 1 us later");
    @(negedge clk_free);
    clock_run = 1'b1;
    repeat (40) begin
      @(posedge sdram_clk);
      check_reset_pins("clocks running again");
    end
    @(negedge clk);
    write_queue.delete();
    write_pass_queue.delete();
    write_index   = 0;
    last_refresh  = -1;
    refresh_count = 0;
    power_up();
    if (refresh_count != 8)
      problem($sformatf("%0d refreshes in the second power-up sequence, expected 8", refresh_count));
    request(1'b1, burst_of(9, 0, 0));
    request(1'b0, burst_of(9, 0, 0));
    drain();
  endtask

  // ==================================================================== run
  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "tb_sdram: +scenario=NAME is required");
    repeat (10) @(negedge clk);
    case (scenario)
      "power_up":            scenario_power_up();
      "banks_rows":          scenario_banks_rows();
      "back_to_back":        scenario_back_to_back();
      "refresh_collision":   scenario_refresh_collision();
      "power_on_reset":      scenario_power_on_reset();
      "reset_without_clock": scenario_reset_without_clock();
      default:               $fatal(1, "tb_sdram: unknown scenario %s", scenario);
    endcase
    $display("tb_sdram: %s: %0d words written, %0d read, %0d refreshes, longest refresh gap %0d cycles",
             scenario, words_written, words_read, refresh_count, refresh_gap_max);
    if (errors + device_errors == 0)
      $display("tb_sdram: PASS %s", scenario);
    else
      $display("tb_sdram: FAIL %s, %0d bench and %0d device errors", scenario, errors, device_errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb_sdram: FAIL time-out");
    $finish;
  end

endmodule
