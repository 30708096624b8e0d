// ----------------------------------------------------------------------------
// tb_bfc_timing.sv  station timing unit against a cycle model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_bfc_timing;

  localparam int          READ_PHASE        = 2;
  localparam int          PIN_LATENCY_SLOTS = 4;
  localparam int          START_SLOTS       = 32;
  localparam int unsigned MISSING_CYCLES    = 5000;
  localparam longint      SECOND_SLOTS      = 25_000_000;
  localparam int          SEQUENCE_BOUND    = 2 + 64 + 26;

  // The 5.046 Verilator build faults on an enum constant reached through the hierarchy,
  // so the idle encoding of the restart sequence is repeated here.
  localparam logic [2:0]  SEQUENCE_IDLE     = 3'd0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        array_rst_n = 1'b0;
  logic        pps_sample = 1'b0;
  logic        pps_arm = 1'b0;
  logic [63:0] time_load = '0;
  logic [20:0] int_length = 21'd125_000;

  logic        slot_strobe;
  logic [63:0] slot_count;
  logic        running;
  logic        frame_phase_valid;
  logic [20:0] integration_phase;
  logic [20:0] active_int_length;
  logic [63:0] pps_count;
  logic        pps_armed;
  logic        pps_missing;
  logic [31:0] pps_period;

  bfc_timing #(
    .READ_PHASE        (READ_PHASE),
    .PIN_LATENCY_SLOTS (PIN_LATENCY_SLOTS),
    .START_SLOTS       (START_SLOTS),
    .MISSING_CYCLES    (MISSING_CYCLES)
  ) dut (.*);

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- bookkeeping
  int     errors = 0;
  longint cycle = 0;
  int     strobes = 0;
  int     restarts = 0;
  int     phases_seen [4] = '{0, 0, 0, 0};
  int     worst_sequence = 0;
  int     second_matches = 0;
  int     second_mismatches = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endtask

  // ---------------------------------------------------------------- reference model
  logic        model_pps_previous = 1'b1;
  logic        model_restart_pending = 1'b1;
  logic        model_armed = 1'b0;
  logic [63:0] model_armed_count = '0;
  logic [63:0] model_pps_count = '0;
  logic        model_grid_valid = 1'b0;
  longint      model_edge_cycle = 0;
  logic [63:0] model_restart_count = '0;
  logic [20:0] model_length = 21'd125_000;
  logic        model_started = 1'b0;
  longint      model_last_edge = -1;
  longint      model_period = 0;
  logic        expect_start = 1'b0;
  logic [63:0] expected_next_count = '0;
  longint      sequence_start = 0;
  logic        sequence_open = 1'b0;

  function automatic logic [63:0] expected_label(input longint at_cycle);
    return model_restart_count + 64'((at_cycle - model_edge_cycle) / 4) - 64'(PIN_LATENCY_SLOTS);
  endfunction

  function automatic logic [20:0] expected_phase(input logic [63:0] count, input logic [20:0] length);
    return 21'((count / 64'd20) % 64'(length));
  endfunction

  always @(posedge clk) begin
    logic edge_now;
    cycle <= cycle + 1;

    edge_now = rst_n && pps_sample && !model_pps_previous;
    model_pps_previous <= pps_sample;

    // ------------------------------------------------ compare outputs of this cycle
    if (rst_n) begin
      if (pps_count !== model_pps_count) fail($sformatf("pps_count %0d, model %0d", pps_count, model_pps_count));
      if (pps_armed !== model_armed) fail("pps_armed differs from model");
      if (frame_phase_valid !== running) fail("frame_phase_valid differs from running");
    end

    if (rst_n && array_rst_n && slot_strobe) begin
      strobes++;
      if (!model_grid_valid) fail("strobe without a restart");
      else begin
        if (((cycle - model_edge_cycle) % 4) != READ_PHASE) fail("strobe off the read phase");
        if (slot_count !== expected_label(cycle))
          fail($sformatf("slot_count %0d, model %0d", slot_count, expected_label(cycle)));
        if (integration_phase !== expected_phase(slot_count, model_length))
          fail($sformatf("integration_phase %0d, model %0d", integration_phase,
                         expected_phase(slot_count, model_length)));
        if (active_int_length !== model_length) fail("active_int_length differs from model");
        if (expect_start) begin
          if (slot_count !== expected_next_count)
            fail($sformatf("first strobe count %0d, expected %0d", slot_count, expected_next_count));
          expect_start = 1'b0;
        end else if (model_started && slot_count !== expected_next_count) begin
          fail($sformatf("strobe count jumped to %0d from %0d", slot_count, expected_next_count));
        end
        model_started = 1'b1;
        expected_next_count = slot_count + 64'd1;
      end
    end

    // running rises at the boundary of the first frame's first slot
    if (rst_n && array_rst_n && model_grid_valid && !model_started && running &&
        expected_label(cycle) !== expected_next_count)
      fail("running before the first frame");

    // ------------------------------------------------ divider bound
    if (sequence_open && dut.sequence_state == SEQUENCE_IDLE) begin
      sequence_open = 1'b0;
      if (int'(cycle - sequence_start) > worst_sequence) worst_sequence = int'(cycle - sequence_start);
      if (cycle - sequence_start > SEQUENCE_BOUND + 1)
        fail($sformatf("restart sequence took %0d cycles", cycle - sequence_start));
    end
    if (rst_n && array_rst_n && dut.phase_load && dut.sequence_state != SEQUENCE_IDLE)
      fail("frame phase used before the divider finished");

    // ------------------------------------------------ model update at this edge
    if (!rst_n) begin
      model_restart_pending = 1'b1;
      model_armed           = 1'b0;
      model_pps_count       = '0;
      model_grid_valid      = 1'b0;
      model_started         = 1'b0;
      model_last_edge       = -1;
    end else begin
      if (!array_rst_n) begin
        model_restart_pending = 1'b1;
        model_grid_valid      = 1'b0;
        model_started         = 1'b0;
        expect_start          = 1'b0;
      end
      if (edge_now) begin
        logic [63:0] new_count;
        new_count = model_armed ? model_armed_count : model_pps_count + 64'(SECOND_SLOTS);
        if (array_rst_n && (model_restart_pending || model_armed)) begin
          logic [63:0] first_read;
          restarts++;
          phases_seen[model_grid_valid ? int'((cycle - model_edge_cycle) % 4) : 0]++;
          model_grid_valid    = 1'b1;
          model_edge_cycle    = cycle;
          model_restart_count = new_count;
          model_length        = int_length;
          model_started       = 1'b0;
          expect_start        = 1'b1;
          first_read          = new_count - 64'(PIN_LATENCY_SLOTS) + 64'(START_SLOTS);
          expected_next_count = first_read + ((64'd20 - first_read % 64'd20) % 64'd20);
          sequence_start      = cycle;
          sequence_open       = 1'b1;
        end
        // at an unarmed edge one whole second on, the slot at the pins must
        // start at the edge and carry the new pps_count
        if (array_rst_n && model_grid_valid && !model_armed && !model_restart_pending &&
            model_edge_cycle != cycle) begin
          if ((cycle - model_edge_cycle) % 4 == 0 &&
              model_restart_count + 64'((cycle - model_edge_cycle) / 4) == new_count)
            second_matches++;
          else
            second_mismatches++;
        end
        if (array_rst_n) model_restart_pending = 1'b0;
        model_pps_count = new_count;
        if (model_last_edge >= 0) model_period = cycle - model_last_edge;
        model_last_edge = cycle;
      end
      if (pps_arm) begin
        model_armed       = 1'b1;
        model_armed_count = time_load;
      end else if (edge_now) begin
        model_armed = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- stimulus tasks
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic pulse_pps(input int high_cycles);
    pps_sample = 1'b1;
    wait_cycles(high_cycles);
    pps_sample = 1'b0;
  endtask

  task automatic arm(input logic [63:0] value);
    time_load = value;
    pps_arm   = 1'b1;
    wait_cycles(1);
    pps_arm   = 1'b0;
  endtask

  // PPS edge placed so that the restart lands on the wanted slot phase of
  // the current grid
  task automatic pps_at_phase(input int wanted);
    while (((cycle - model_edge_cycle) % 4) != wanted) wait_cycles(1);
    pulse_pps(3);
  endtask

  task automatic run_until_started(input int limit);
    int n = 0;
    while (!(running && model_started) && n < limit) begin
      wait_cycles(1);
      n++;
    end
    if (n >= limit) fail("data path did not start");
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [63:0] value;
    int          length;
    int          missing_seen;

    wait_cycles(5);
    rst_n = 1'b1;
    array_rst_n = 1'b1;

    // Optional run with PPS edges exactly one second of array cycles apart
    if ($test$plusargs("full_second")) begin
      wait_cycles(100);
      pulse_pps(10);
      for (int i = 0; i < 2; i++) begin
        wait_cycles(100_000_000 - 10);
        pulse_pps(10);
      end
      wait_cycles(1000);
      $display("full second: %0d strobes, %0d edges on the count, %0d off it", strobes, second_matches,
               second_mismatches);
      if (errors == 0 && second_matches == 2 && second_mismatches == 0) $display("PASS tb_bfc_timing");
      else $display("FAIL tb_bfc_timing: %0d errors", errors);
      $finish;
    end

    // nothing runs before the first PPS
    wait_cycles(600);
    if (running || strobes != 0) fail("data path started without a PPS");

    // first PPS after power-on restarts with 25,000,000
    pulse_pps(10);
    run_until_started(400);
    wait_cycles(300);
    if (slot_count < 64'(SECOND_SLOTS)) fail("first restart count wrong");

    // unarmed PPS edges advance pps_count and leave the grid alone
    for (int i = 0; i < 3; i++) begin
      wait_cycles(1000 + 37 * i);
      pulse_pps(2);
    end
    wait_cycles(200);
    if (pps_period != 32'(model_period)) fail($sformatf("pps_period %0d, model %0d", pps_period, model_period));
    if (!running) fail("running dropped at an unarmed PPS");

    // armed PPS at each of the four slot phases
    for (int p = 0; p < 4; p++) begin
      arm(64'h0000_0123_4567_0000 + 64'(p * 1000));
      wait_cycles(50 + p);
      pps_at_phase(p);
      run_until_started(400);
      wait_cycles(150);
    end

    // array reset mid-run, PPS during reset, restart at the next PPS
    for (int offset = 0; offset < 6; offset++) begin
      wait_cycles(33 + offset);
      array_rst_n = 1'b0;
      wait_cycles(4);
      pulse_pps(2);
      wait_cycles(3);
      array_rst_n = 1'b1;
      wait_cycles(offset);
      pulse_pps(2);
      run_until_started(400);
      wait_cycles(100);
    end

    // PPS in the first cycle after the array reset ends
    array_rst_n = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    array_rst_n = 1'b1;
    pps_sample = 1'b1;
    wait_cycles(3);
    pps_sample = 1'b0;
    run_until_started(400);

    // integration length changes only at a restart
    int_length = 21'd7;
    wait_cycles(500);
    arm(64'd1_000_000);
    wait_cycles(10);
    pulse_pps(2);
    run_until_started(400);
    wait_cycles(500);

    // arm and PPS edge in the same cycle: the edge is not armed
    @(negedge clk);
    time_load = 64'd555;
    pps_arm = 1'b1;
    pps_sample = 1'b1;
    wait_cycles(1);
    pps_arm = 1'b0;
    wait_cycles(2);
    pps_sample = 1'b0;
    wait_cycles(20);
    pulse_pps(2);
    run_until_started(400);

    // random counts, lengths and phases, including counts near wrap
    for (int i = 0; i < 150; i++) begin
      value = {$urandom, $urandom};
      if (i % 10 == 3) value = 64'hFFFF_FFFF_FFFF_FFF0 + 64'($urandom_range(0, 15));
      if (i % 10 == 4) value = 64'($urandom_range(0, 40));
      case (i % 6)
        0:       length = 1;
        1:       length = 1_250_000;
        2:       length = $urandom_range(1, 30);
        default: length = $urandom_range(1, 1_250_000);
      endcase
      int_length = 21'(length);
      arm(value);
      wait_cycles($urandom_range(1, 60));
      pps_at_phase($urandom_range(0, 3));
      run_until_started(400);
      wait_cycles($urandom_range(20, 700));
    end

    // missing PPS flag
    missing_seen = 0;
    for (int i = 0; i < int'(MISSING_CYCLES) + 100; i++) begin
      wait_cycles(1);
      if (pps_missing) missing_seen++;
    end
    if (missing_seen == 0) fail("pps_missing not raised");
    pulse_pps(2);
    wait_cycles(2);
    if (pps_missing) fail("pps_missing not cleared by PPS");

    // power-on reset clears pps_count, and a PPS in the first cycle after it
    // restarts the data path
    rst_n = 1'b0;
    wait_cycles(3);
    if (pps_count != 0 || running) fail("power-on reset did not clear the timing unit");
    @(negedge clk);
    rst_n = 1'b1;
    pps_sample = 1'b1;
    wait_cycles(3);
    pps_sample = 1'b0;
    run_until_started(400);
    if (slot_count < 64'(SECOND_SLOTS)) fail("restart after power-on reset not at 25,000,000");
    wait_cycles(100);

    $display("timing: %0d restarts, %0d strobes, restart phases %0d/%0d/%0d/%0d, worst restart sequence %0d cycles (bound %0d, used at %0d)",
             restarts, strobes, phases_seen[0], phases_seen[1], phases_seen[2], phases_seen[3],
             worst_sequence, SEQUENCE_BOUND + 1, 4 * START_SLOTS - 1);
    if (errors == 0 && strobes > 1000 && restarts > 150) $display("PASS tb_bfc_timing");
    else $display("FAIL tb_bfc_timing: %0d errors", errors);
    $finish;
  end

  initial begin
    #3s;
    $display("FAIL tb_bfc_timing: time-out");
    $finish;
  end

endmodule
