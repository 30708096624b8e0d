// ----------------------------------------------------------------------------
// tb_bfc_timing_boards.sv  two boards on one reference and PPS
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_bfc_timing_boards
  import bfc_pkg::*;
#(
  parameter int unsigned CYCLES_PER_SECOND = 4000,
  parameter int unsigned COUNT_PER_SECOND  = 1000,
  parameter bit          REJOIN            = 1'b0,
  parameter int          LENGTH            = 104_167
);

  localparam int     BOARDS         = 2;
  localparam real    CLK_PERIOD     = 10.0;
  localparam real    REF_PERIOD     = 100.0;
  localparam int     REF_PER_SECOND = CYCLES_PER_SECOND / 10;
  localparam real    SLOT_TIME      = 40.0;
  localparam real    SECOND_TIME    = REF_PERIOD * REF_PER_SECOND;
  localparam real    SAME_GRID      = 5.0;
  localparam int     LATENCY        = 3;
  localparam int     FRAME_SLOTS    = FRAME_CYCLES / SLOT_CYCLES;

  // ---------------------------------------------------------------- scenarios
  // Each board has its own clk phase against the reference pin, within the
  // 2 ns of the budget, and its own PPS delay after the reference edge. The
  // reference route to ref_sample is the same on both boards, and its
  // transition keeps at least 2 ns from every clk edge of either board.
  localparam int SCENARIOS = 6;

  real scenario_phase [SCENARIOS][BOARDS] = '{'{ 1.0, -1.0}, '{-1.0,  1.0}, '{ 2.0, -2.0},
                                              '{-2.0,  2.0}, '{ 0.0,  1.5}, '{-0.5, -2.0}};
  real scenario_pps   [SCENARIOS][BOARDS] = '{'{ 3.0, 12.0}, '{ 3.0, 12.0}, '{12.0,  3.0},
                                              '{ 3.0, 12.0}, '{12.0,  3.0}, '{ 3.0, 12.0}};
  real scenario_route [SCENARIOS]         = '{5.0, 5.0, 4.0, 6.0, 14.5, 15.0};

  real clk_phase [BOARDS];
  real pps_delay [BOARDS];
  real ref_route;

  // ---------------------------------------------------------------- reference and PPS at the pins
  logic   ref_clk = 1'b0;
  longint ref_edges = 0;
  int     pps_reference_edge = 40;
  logic   pps_source = 1'b0;

  initial begin
    #(REF_PERIOD / 2);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2);
    end
  end

  // PPS leaves the timing source at a reference edge and reaches each
  // board after its own delay.
  always @(posedge ref_clk) begin
    ref_edges++;
    if (ref_edges % REF_PER_SECOND == pps_reference_edge) pps_source <= 1'b1;
    if (ref_edges % REF_PER_SECOND == (pps_reference_edge + REF_PER_SECOND / 2) % REF_PER_SECOND)
      pps_source <= 1'b0;
  end

  // ---------------------------------------------------------------- boards
  logic        clk [BOARDS];
  logic        rst_n [BOARDS];
  logic        array_rst_n [BOARDS];
  logic        ref_pin_at_flop [BOARDS];
  logic        pps_pin [BOARDS];
  logic        ref_sample [BOARDS];
  logic        pps_sample [BOARDS];
  logic        pps_arm [BOARDS];
  logic [63:0] time_load [BOARDS];

  logic        slot_strobe [BOARDS];
  logic [63:0] slot_count [BOARDS];
  logic        running [BOARDS];
  logic [63:0] pps_count [BOARDS];
  logic        pps_locked [BOARDS];
  logic [1:0]  pps_error_pulse [BOARDS];
  logic        start_strobe [BOARDS];
  logic [20:0] integration_phase [BOARDS];
  logic [12:0] ring_slot0 [BOARDS];
  logic [2:0]  ring_epoch0 [BOARDS];

  logic [63:0] last_label [BOARDS];
  realtime     last_strobe [BOARDS];
  int          error_pulses [BOARDS];

  for (genvar b = 0; b < BOARDS; b++) begin : board
    initial begin
      realtime now, next;
      clk[b] = 1'b0;
      forever begin
        now  = $realtime;
        next = $floor((now - clk_phase[b]) / CLK_PERIOD + 1.0) * CLK_PERIOD + clk_phase[b];
        #(next - now);
        clk[b] = 1'b1;
        #(CLK_PERIOD / 2);
        clk[b] = 1'b0;
      end
    end

    initial begin
      ref_pin_at_flop[b] = 1'b0;
      pps_pin[b]         = 1'b0;
    end

    always @(ref_clk) ref_pin_at_flop[b] <= #(ref_route) ref_clk;
    always @(pps_source) pps_pin[b] <= #(pps_delay[b]) pps_source;

    // fabric flop on the reference and the PPS input register
    always @(posedge clk[b]) begin
      ref_sample[b] <= ref_pin_at_flop[b];
      pps_sample[b] <= pps_pin[b];
    end

    bfc_timing #(
      .READ_PHASE        (3),
      .PIN_LATENCY_SLOTS (LATENCY),
      .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
      .COUNT_PER_SECOND  (COUNT_PER_SECOND)
    ) timing (
      .clk               (clk[b]),
      .rst_n             (rst_n[b]),
      .array_rst_n       (array_rst_n[b]),
      .ref_sample        (ref_sample[b]),
      .pps_sample        (pps_sample[b]),
      .pps_arm           (pps_arm[b]),
      .pps_acquire       (1'b0),
      .time_load         (time_load[b]),
      .int_length        (21'(LENGTH)),
      .slot_strobe       (slot_strobe[b]),
      .slot_count        (slot_count[b]),
      .start_strobe      (start_strobe[b]),
      .running           (running[b]),
      .slot_strobe_copy  (),
      .running_copy      (),
      .frame_phase_valid (),
      .integration_phase (integration_phase[b]),
      .active_int_length (),
      .ring_slot0        (ring_slot0[b]),
      .ring_epoch0       (ring_epoch0[b]),
      .pps_count         (pps_count[b]),
      .pps_armed         (),
      .pps_locked        (pps_locked[b]),
      .pps_missing       (),
      .pps_error_pulse   (pps_error_pulse[b]),
      .pps_period        ()
    );

    always @(posedge clk[b]) begin
      if (slot_strobe[b]) begin
        last_label[b]  = slot_count[b];
        last_strobe[b] = $realtime;
      end
      if (rst_n[b] && pps_error_pulse[b] != 2'b00) error_pulses[b]++;
    end
  end

  // ---------------------------------------------------------------- arithmetic
  // Every slot of a running board is checked against the grid of its start
  // count c0, counted without wrapping: slot (c - LATENCY) mod FRAME_SLOTS,
  // integration phase ((c - LATENCY) div FRAME_SLOTS) mod LENGTH, and the
  // ring slot and epoch of block c0 div 2048.
  logic [63:0] start_c0 [BOARDS];
  logic [63:0] start_label [BOARDS];
  bit          started [BOARDS];
  logic [20:0] phase_before [BOARDS];
  int          slot_checks = 0;

  function automatic logic signed [127:0] floor_divide(input logic signed [127:0] value, input longint divisor);
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  for (genvar b = 0; b < BOARDS; b++) begin : arithmetic
    always @(negedge clk[b]) begin
      logic signed [127:0] position, frame;
      logic [63:0]         block;
      int                  slot;
      int                  phase;

      if (!rst_n[b] || !array_rst_n[b]) started[b] = 1'b0;
      if (rst_n[b] && start_strobe[b]) begin
        started[b]     = 1'b1;
        start_label[b] = slot_count[b];
        start_c0[b]    = slot_count[b] + 64'(LATENCY);
        phase_before[b] = '1;
        if (REJOIN)
          $display("board %0d start c0 %0d slot %0d frame %0d label_slot %0d label_frame %0d ring %0d epoch %0d",
                   b, start_c0[b], board[b].timing.frame_remainder, board[b].timing.frame_quotient,
                   board[b].timing.frame_slot, integration_phase[b], ring_slot0[b], ring_epoch0[b]);
      end

      if (started[b] && slot_strobe[b]) begin
        position = $signed({64'b0, start_c0[b]}) - LATENCY + $signed({64'b0, slot_count[b] - start_label[b]});
        frame    = floor_divide(position, FRAME_SLOTS);
        slot     = int'(position - frame * FRAME_SLOTS);
        phase    = int'(frame % LENGTH);
        if (phase < 0) phase += LENGTH;
        block    = start_c0[b] >> 11;
        slot_checks++;
        if (int'(board[b].timing.frame_slot) != slot || int'(integration_phase[b]) != phase)
          fail($sformatf("board %0d at label %0d: slot %0d phase %0d, arithmetic %0d and %0d", b, slot_count[b],
                         board[b].timing.frame_slot, integration_phase[b], slot, phase));
        if (int'(ring_slot0[b]) != int'(block % RING_BLOCKS) || int'(ring_epoch0[b]) != int'((block / RING_BLOCKS) % 8))
          fail($sformatf("board %0d: ring start %0d epoch %0d, arithmetic %0d and %0d", b, ring_slot0[b],
                         ring_epoch0[b], block % RING_BLOCKS, (block / RING_BLOCKS) % 8));
        if (REJOIN && phase == 0 && phase_before[b] != 0)
          $display("board %0d integration starts at label %0d", b, slot_count[b]);
        phase_before[b] = 21'(phase);
      end
    end
  end

  // ---------------------------------------------------------------- checks
  int errors = 0;
  int comparisons = 0;
  real worst_same = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_bfc_timing_boards: stopped at the first error");
      $finish;
    end
  endtask

  // PPS edge k of the run leaves the source at this time
  function automatic realtime pps_time(input int k);
    return REF_PERIOD / 2 + (REF_PER_SECOND * k + pps_reference_edge - 1) * REF_PERIOD;
  endfunction

  task automatic wait_for(input realtime at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // Grid offset of board b against board 0, in ns: how much later board b
  // labels the same count. Boards on one grid differ by their clk phases.
  function automatic real grid_offset(input int b, input longint count_difference);
    real labels;
    labels = real'(longint'(last_label[b] - last_label[0]) - count_difference);
    return (last_strobe[b] - last_strobe[0]) - labels * SLOT_TIME;
  endfunction

  task automatic compare(input string what, input int s, input longint count_difference,
                         input real spacing = SECOND_TIME / 7);
    real offset;
    for (int i = 0; i < 5; i++) begin
      #(spacing + 13.0 * i);
      if (!running[0] || !running[1]) begin
        fail($sformatf("scenario %0d %s: a board is not running", s, what));
        return;
      end
      offset = grid_offset(1, count_difference);
      comparisons++;
      if (offset < 0 ? -offset > SAME_GRID : offset > SAME_GRID)
        fail($sformatf("scenario %0d %s: board 1 grid %.2f ns from board 0 (labels %0d, %0d)", s, what,
                       offset, last_label[0], last_label[1]));
      if ((offset < 0 ? -offset : offset) > worst_same) worst_same = offset < 0 ? -offset : offset;
    end
  endtask

  task automatic arm(input int b, input logic [63:0] value);
    @(posedge clk[b]);
    #1;
    time_load[b] = value;
    pps_arm[b]   = 1'b1;
    @(posedge clk[b]);
    #1;
    pps_arm[b]   = 1'b0;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [63:0] value;
    int          first;
    int          route_ps;

    for (int b = 0; b < BOARDS; b++) begin
      rst_n[b]        = 1'b0;
      array_rst_n[b]  = 1'b1;
      started[b]      = 1'b0;
      pps_arm[b]      = 1'b0;
      time_load[b]    = '0;
      error_pulses[b] = 0;
      last_label[b]   = '0;
      last_strobe[b]  = 0;
      clk_phase[b]    = 0.0;
      pps_delay[b]    = 3.0;
    end
    ref_route = 5.0;

    // A route that puts the reference transition at a clk edge is a bad
    // input: the boards may then take different first edges.
    if ($value$plusargs("route_ps=%d", route_ps)) $display("reference route forced to %0d ps", route_ps);

    // ------------------------------------------------ board B rejoins at the device second
    // Both boards acquire the first PPS edge and are armed with TIME_LOAD 0.
    // Board A starts at count 0, board B sits in array reset and rejoins one
    // second later at c0 = COUNT_PER_SECOND, 25,000,000 at the device rate.
    if (REJOIN) begin
      for (int b = 0; b < BOARDS; b++) begin
        clk_phase[b] = scenario_phase[0][b];
        pps_delay[b] = scenario_pps[0][b];
      end
      ref_route      = scenario_route[0];
      array_rst_n[1] = 1'b0;
      #200;
      rst_n[0] = 1'b1;
      rst_n[1] = 1'b1;
      wait_for(pps_time(0) + 1000.0);
      if (!pps_locked[0] || !pps_locked[1] || pps_count[0] != pps_count[1])
        fail("rejoin: boards did not acquire the same edge");

      wait_for(pps_time(0) + 2000.0);
      fork
        arm(0, 64'd0);
        arm(1, 64'd0);
      join
      wait_for(pps_time(1) + 1000.0);
      if (!running[0] || running[1] || pps_count[0] != 0 || pps_count[1] != 0)
        fail("rejoin: board A not started at count 0 with board B waiting");
      if (started[0] && start_c0[0] != 64'd0) fail($sformatf("rejoin: board A started at %0d", start_c0[0]));

      wait_for(pps_time(1) + SECOND_TIME / 2);
      array_rst_n[1] = 1'b1;
      wait_for(pps_time(2) + 1000.0);
      if (!running[1] || pps_count[0] != 64'(COUNT_PER_SECOND) || pps_count[1] != 64'(COUNT_PER_SECOND))
        fail("rejoin: board B did not restart with the second's count");
      if (start_c0[1] != 64'(COUNT_PER_SECOND)) fail($sformatf("rejoin: board B started at %0d", start_c0[1]));
      compare("rejoin", 0, 0, 2000.0);
      #20000;

      for (int b = 0; b < BOARDS; b++)
        if (error_pulses[b] != 0) fail($sformatf("rejoin: board %0d counted %0d PPS errors", b, error_pulses[b]));
      $display("boards: rejoin, %0d comparisons, %0d slots checked, worst grid offset %.2f ns", comparisons,
               slot_checks, worst_same);
      if (errors == 0 && comparisons == 5 && slot_checks > 0) $display("PASS tb_bfc_timing_boards");
      else $display("FAIL tb_bfc_timing_boards: %0d errors", errors);
      $finish;
    end

    for (int s = 0; s < SCENARIOS; s++) begin
      for (int b = 0; b < BOARDS; b++) begin
        rst_n[b]     = 1'b0;
        clk_phase[b] = scenario_phase[s][b];
        pps_delay[b] = scenario_pps[s][b];
      end
      ref_route = scenario_route[s];
      if ($value$plusargs("route_ps=%d", route_ps)) ref_route = real'(route_ps) / 1000.0;

      // ------------------------------------------------ both powered within one second
      first = int'($realtime / SECOND_TIME) + 1;
      wait_for(pps_time(first) - SECOND_TIME / 2);
      rst_n[0] = 1'b1;
      #(SECOND_TIME / 8);
      rst_n[1] = 1'b1;
      wait_for(pps_time(first) + 1000.0);
      if (!pps_locked[0] || !pps_locked[1] || pps_count[0] != pps_count[1])
        fail($sformatf("scenario %0d: boards did not acquire the same edge", s));
      wait_for(pps_time(first + 1) + 500.0);
      compare("start after power-on", s, 0);

      // ------------------------------------------------ board 1 powered again two seconds later
      rst_n[1] = 1'b0;
      #100;
      rst_n[1] = 1'b1;
      wait_for(pps_time(first + 3) + 500.0);
      compare("board 1 powered later", s, -2 * longint'(COUNT_PER_SECOND));

      // ------------------------------------------------ both armed with one TIME_LOAD
      value = {24'b0, $urandom, 8'($urandom)};
      wait_for(pps_time(first + 3) + SECOND_TIME / 4);
      fork
        arm(0, value);
        arm(1, value);
      join
      wait_for(pps_time(first + 4) + 500.0);
      if (pps_count[0] != value || pps_count[1] != value)
        fail($sformatf("scenario %0d: armed count not loaded on both boards", s));
      compare("armed restart", s, 0);

      wait_for(pps_time(first + 5) + 500.0);
      for (int b = 0; b < BOARDS; b++)
        if (error_pulses[b] != 0) fail($sformatf("scenario %0d: board %0d counted %0d PPS errors", s, b, error_pulses[b]));
      $display("scenario %0d: clk phases %.1f/%.1f ns, PPS %.1f/%.1f ns, reference route %.1f ns, worst grid offset so far %.2f ns",
               s, clk_phase[0], clk_phase[1], pps_delay[0], pps_delay[1], ref_route, worst_same);
      for (int b = 0; b < BOARDS; b++) begin
        rst_n[b]        = 1'b0;
        error_pulses[b] = 0;
      end
    end

    $display("boards: %0d comparisons, worst grid offset %.2f ns (limit %.1f ns)", comparisons, worst_same, SAME_GRID);
    if (errors == 0 && comparisons == 15 * SCENARIOS) $display("PASS tb_bfc_timing_boards");
    else $display("FAIL tb_bfc_timing_boards: %0d errors", errors);
    $finish;
  end

  initial begin
    #(REJOIN ? 2500ms : 100ms);
    $display("FAIL tb_bfc_timing_boards: time-out");
    $finish;
  end

endmodule
