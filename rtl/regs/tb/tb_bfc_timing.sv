// ----------------------------------------------------------------------------
// tb_bfc_timing.sv  station timing unit against a cycle model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_bfc_timing
  import bfc_pkg::*;
#(
  parameter int          READ_PHASE        = 3,
  parameter int          PIN_LATENCY_SLOTS = 3,
  parameter int unsigned CYCLES_PER_SECOND = 2000,
  parameter int unsigned COUNT_PER_SECOND  = 500,
  parameter int          RESTARTS          = 24
);

  localparam longint SECOND      = longint'(CYCLES_PER_SECOND);
  localparam longint LATCH       = 1000;
  localparam int     REF_CYCLES  = 10;
  localparam int     FRAME_SLOTS = FRAME_CYCLES / SLOT_CYCLES;

  // The 5.046 Verilator build faults on an enum constant reached through the
  // hierarchy, so the idle encoding of the restart divider is repeated here.
  localparam logic [2:0] DIVIDER_IDLE = 3'd0;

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
    .READ_PHASE        (READ_PHASE),
    .PIN_LATENCY_SLOTS (PIN_LATENCY_SLOTS),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .COUNT_PER_SECOND  (COUNT_PER_SECOND)
  ) dut (.*);

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- bookkeeping
  int     errors = 0;
  longint cycle = 0;
  int     strobes = 0;
  int     starts = 0;
  int     armed_starts = 0;
  int     expected_running = 0;
  int     pps_errors_seen = 0;
  int     reference_errors_seen = 0;
  int     worst_divider = 0;
  int     start_frame_slots [FRAME_SLOTS];
  int     arm_phases [4];

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_bfc_timing: stopped at the first error");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- reference model
  // Written from the rules of the specification in absolute cycles: the
  // expected cycles are E_k = E_0 + k x CYCLES_PER_SECOND, the latch points
  // L_k = E_k - 1,000, and the phases of a start are found by division.
  bit          m_ref_acquired = 0;
  longint      m_ref_origin = 0;
  bit          m_ref_previous = 1;
  int          m_ref_rises = 0;
  bit          m_ref_rise_at_zero = 0;
  bit          m_pps_previous = 1;
  bit          m_locked = 0;
  longint      m_first_edge = 0;
  bit          m_pending = 0;
  bit          m_latched = 0;
  logic [63:0] m_restart_count = '0;
  logic [20:0] m_restart_length = 21'd104_167;
  logic [63:0] m_pps_count = '0;
  bit          m_missing = 0;
  longint      m_last_edge = -1;
  logic [31:0] m_period = '0;
  bit          m_waiting = 1;
  bit          m_running = 0;
  longint      m_start = 0;
  logic [63:0] m_label = '0;
  logic [63:0] m_c0 = '0;
  logic [20:0] m_length = 21'd104_167;
  bit          m_error_pps = 0;
  bit          m_error_reference = 0;
  bit          m_start_now = 0;
  bit          m_expected_now = 0;
  logic [63:0] previous_slot_count = '0;
  logic [12:0] previous_ring_slot = '0;
  logic [2:0]  previous_ring_epoch = '0;

  function automatic bit in_second(input longint n, input longint offset);
    return m_locked && n > m_first_edge && (n - m_first_edge) % SECOND == offset;
  endfunction

  // Integration phase of the slot `slots` after a start at c0, counted
  // without wrapping, so a label below 0 or above 2^64 stays on the grid of
  // the absolute count.
  function automatic logic [20:0] phase_of(input logic [63:0] c0, input longint slots,
                                           input logic [20:0] length);
    logic signed [127:0] position, frame, phase;
    position = $signed({64'b0, c0}) + 128'(slots) - 128'(PIN_LATENCY_SLOTS);
    frame    = position >= 0 ? position / FRAME_SLOTS : -((-position + FRAME_SLOTS - 1) / FRAME_SLOTS);
    phase    = frame % $signed({107'b0, length});
    if (phase < 0) phase = phase + $signed({107'b0, length});
    return 21'(phase);
  endfunction

  function automatic int slot_of(input logic [63:0] c0);
    logic signed [127:0] position, slot;
    position = $signed({64'b0, c0}) - 128'(PIN_LATENCY_SLOTS);
    slot     = position % FRAME_SLOTS;
    return int'(slot < 0 ? slot + FRAME_SLOTS : slot);
  endfunction

  always @(posedge clk) begin
    longint n;
    int     phase;
    bit     ref_rise, used, edge_now, acquisition, latch_now, before_now;
    bit     was_acquired, was_latched;
    n = cycle;

    if (!rst_n) begin
      m_ref_acquired    = 0;
      m_ref_previous    = 1;
      m_pps_previous    = 1;
      m_locked          = 0;
      m_pending         = 0;
      m_latched         = 0;
      m_restart_count   = '0;
      m_restart_length  = int_length;
      m_pps_count       = '0;
      m_missing         = 0;
      m_last_edge       = -1;
      m_period          = '0;
      m_waiting         = 1;
      m_running         = 0;
      m_length          = int_length;
      m_error_pps       = 0;
      m_error_reference = 0;
      m_start_now       = 0;
      m_expected_now    = 0;
      previous_slot_count = '0;
      previous_ring_slot  = '0;
      previous_ring_epoch = '0;
    end else begin
      // ------------------------------------------------ reference periods
      was_acquired = m_ref_acquired;
      phase        = m_ref_acquired ? int'((n - m_ref_origin) % REF_CYCLES) : -1;
      ref_rise     = ref_sample && !m_ref_previous;
      m_ref_previous = ref_sample;
      m_error_reference = 0;
      if (pps_acquire) begin
        m_ref_acquired = 0;
      end else if (!m_ref_acquired) begin
        if (ref_rise) begin
          m_ref_acquired     = 1;
          m_ref_origin       = n;
          m_ref_rises        = 1;
          m_ref_rise_at_zero = 1;
        end
      end else begin
        if (phase == 0) begin
          m_ref_rises        = 0;
          m_ref_rise_at_zero = 0;
        end
        if (ref_rise) begin
          m_ref_rises++;
          if (phase == 0) m_ref_rise_at_zero = 1;
        end
        if (phase == REF_CYCLES - 1)
          m_error_reference = !(m_ref_rises == 1 && m_ref_rise_at_zero);
      end

      // ------------------------------------------------ PPS used samples
      used     = was_acquired && phase == 2;
      edge_now = used && pps_sample && !m_pps_previous;
      if (!was_acquired) m_pps_previous = 1;
      else if (used)     m_pps_previous = pps_sample;

      // ------------------------------------------------ flywheel
      m_expected_now = in_second(n, 0);
      latch_now          = in_second(n, SECOND - LATCH);
      before_now         = in_second(n, SECOND - 1);
      acquisition    = edge_now && !m_locked && !pps_acquire;
      m_error_pps    = m_locked && (edge_now != m_expected_now);

      if (acquisition || (m_expected_now && edge_now)) m_missing = 0;
      else if (m_expected_now)                         m_missing = 1;

      if (edge_now) begin
        if (m_last_edge >= 0) m_period = 32'(n - m_last_edge);
        m_last_edge = n;
      end

      // ------------------------------------------------ arming, latch point, expected cycle
      was_latched = m_latched;
      if (acquisition) m_pps_count = m_pps_count + 64'(COUNT_PER_SECOND);
      else if (before_now) m_pps_count = m_restart_count;

      if (pps_acquire) begin
        m_pending = m_pending || m_latched || pps_arm;
        m_latched = 0;
        m_locked  = 0;
      end else if (latch_now) begin
        m_restart_count  = m_pending ? time_load : m_pps_count + 64'(COUNT_PER_SECOND);
        m_restart_length = int_length;
        m_latched        = m_pending;
        m_pending        = pps_arm;
      end else begin
        if (pps_arm) m_pending = 1;
        if (before_now)  m_latched = 0;
      end
      if (acquisition) begin
        m_locked     = 1;
        m_first_edge = n;
      end

      // ------------------------------------------------ data path
      m_start_now = before_now && array_rst_n && (m_waiting || was_latched);
      if (!array_rst_n) begin
        m_running = 0;
        m_waiting = 1;
      end else if (m_start_now) begin
        m_running = 1;
        m_waiting = 0;
        m_start   = n + 1;
        m_c0      = m_restart_count;
        m_label   = m_restart_count - 64'(PIN_LATENCY_SLOTS);
        m_length  = m_restart_length;
        starts++;
        if (was_latched) armed_starts++;
        start_frame_slots[slot_of(m_c0)]++;
      end

      // ------------------------------------------------ divider bound
      if (before_now && dut.divider_state != DIVIDER_IDLE) fail("restart divider still busy before the expected cycle");
    end

    previous_slot_count = slot_count;
    previous_ring_slot  = ring_slot0;
    previous_ring_epoch = ring_epoch0;
    cycle = cycle + 1;
  end

  // ---------------------------------------------------------------- comparison
  always @(negedge clk) if (rst_n) begin
    longint n, offset;
    logic [63:0] label;
    bit    strobe;
    n = cycle;

    if (pps_count !== m_pps_count) fail($sformatf("pps_count %0d, model %0d", pps_count, m_pps_count));
    if (pps_armed !== (m_pending || m_latched)) fail($sformatf("pps_armed %0d, model %0d", pps_armed, m_pending || m_latched));
    if (pps_locked !== m_locked) fail($sformatf("pps_locked %0d, model %0d", pps_locked, m_locked));
    if (pps_missing !== m_missing) fail($sformatf("pps_missing %0d, model %0d", pps_missing, m_missing));
    if (pps_period !== m_period) fail($sformatf("pps_period %0d, model %0d", pps_period, m_period));
    if (pps_error_pulse !== {m_error_reference, m_error_pps})
      fail($sformatf("pps_error_pulse %b, model %b", pps_error_pulse, {m_error_reference, m_error_pps}));
    if (running !== m_running) fail($sformatf("running %0d, model %0d", running, m_running));
    if (frame_phase_valid !== m_running) fail("frame_phase_valid differs from running");
    if (dut.ref_acquired !== m_ref_acquired) fail("reference phase acquisition differs from model");
    if (m_ref_acquired && 64'(dut.ref_phase) != 64'((n - m_ref_origin) % REF_CYCLES))
      fail($sformatf("ref_phase %0d, model %0d", dut.ref_phase, (n - m_ref_origin) % REF_CYCLES));

    pps_errors_seen       += int'(pps_error_pulse[0]);
    reference_errors_seen += int'(pps_error_pulse[1]);

    if (m_running) begin
      offset = n - m_start;
      label  = m_label + 64'(offset / 4);
      strobe = offset % 4 == longint'(READ_PHASE);
      if (slot_count !== label) fail($sformatf("slot_count %0d, model %0d", slot_count, label));
      if (slot_strobe !== strobe) fail($sformatf("slot_strobe %0d, model %0d", slot_strobe, strobe));
      if (start_strobe !== (strobe && offset < 4)) fail("start_strobe not with the first strobe after a start");
      if (start_pending !== (offset < longint'(READ_PHASE)))
        fail($sformatf("start_pending %0d at %0d cycles after a start", start_pending, offset));
      if (active_int_length !== m_length) fail($sformatf("int_length %0d, model %0d", active_int_length, m_length));
      if (ring_slot0 !== 13'((m_c0 >> 11) % 64'(RING_BLOCKS)) || ring_epoch0 !== 3'((m_c0 >> 11) / 64'(RING_BLOCKS)))
        fail($sformatf("ring start %0d epoch %0d, model %0d epoch %0d for c0 %0d", ring_slot0, ring_epoch0,
                       (m_c0 >> 11) % 64'(RING_BLOCKS), 3'((m_c0 >> 11) / 64'(RING_BLOCKS)), m_c0));
      if (strobe) begin
        strobes++;
        if (int'(dut.frame_slot) != (slot_of(m_c0) + int'(offset / 4)) % FRAME_SLOTS)
          fail($sformatf("frame slot %0d, model %0d", dut.frame_slot, (slot_of(m_c0) + int'(offset / 4)) % FRAME_SLOTS));
        if (integration_phase !== phase_of(m_c0, offset / 4, m_length))
          fail($sformatf("integration_phase %0d, model %0d at label %0d", integration_phase,
                         phase_of(m_c0, offset / 4, m_length), label));
      end

      // a running board has c = pps_count in every expected cycle
      if (in_second(n, 0)) begin
        expected_running++;
        if (offset % 4 != 0 || slot_count + 64'(PIN_LATENCY_SLOTS) != pps_count)
          fail($sformatf("expected cycle at slot phase %0d with c %0d and pps_count %0d", offset % 4,
                         slot_count + 64'(PIN_LATENCY_SLOTS), pps_count));
      end
    end else begin
      if (slot_strobe || start_strobe) fail("strobe while the data path is stopped");
      if (start_pending) fail("start_pending while the data path is stopped");
      if (slot_count !== previous_slot_count) fail("slot_count moved while the data path is stopped");
      if (ring_slot0 !== previous_ring_slot || ring_epoch0 !== previous_ring_epoch)
        fail("ring start moved while the data path is stopped");
    end
  end

  // divider time from latch point to idle
  longint divider_started = -1;

  always @(posedge clk) begin
    if (rst_n && dut.latch_point) divider_started = cycle;
    else if (divider_started >= 0 && dut.divider_state == DIVIDER_IDLE) begin
      if (int'(cycle - divider_started) > worst_divider) worst_divider = int'(cycle - divider_started);
      divider_started = -1;
    end
  end

  // ---------------------------------------------------------------- reference source
  // A 10-cycle reference, high for five cycles. ref_shift moves its phase
  // for good, and ref_glitch delays one rise by one cycle.
  int ref_shift = 0;
  bit ref_glitch = 0;

  always @(posedge clk) begin
    logic level;
    #1;
    level = (cycle + longint'(ref_shift)) % REF_CYCLES < 5;
    if (ref_glitch && level && !ref_sample) begin
      level      = 1'b0;
      ref_glitch = 0;
    end
    ref_sample = level;
  end

  // ---------------------------------------------------------------- stimulus helpers
  task automatic wait_cycles(input longint n);
    repeat (n) @(posedge clk);
    #2;
  endtask

  // The model counts cycles at the clock edge, so the count is read 1 ns
  // after it.
  task automatic wait_until(input longint n);
    #1;
    while (cycle < n) begin
      @(posedge clk);
      #1;
    end
    #1;
  endtask

  // PPS rising in cycle `at` and high for `width` cycles
  task automatic pps_pulse(input longint at, input int width);
    wait_until(at);
    pps_sample = 1'b1;
    wait_cycles(width);
    pps_sample = 1'b0;
  endtask

  // first cycle at or after n with the given reference phase
  function automatic longint at_phase(input longint n, input int phase);
    longint p;
    p = n;
    while ((p - m_ref_origin) % REF_CYCLES != phase) p++;
    return p;
  endfunction

  function automatic longint expected_cycle(input int k);
    return m_first_edge + longint'(k) * SECOND;
  endfunction

  function automatic int second_now();
    return int'((cycle - m_first_edge) / SECOND);
  endfunction

  // On-time PPS for expected cycle k, rising `early` cycles before it
  task automatic pps_on_time(input int k, input int early);
    pps_pulse(expected_cycle(k) - early, 200);
  endtask

  task automatic arm_at(input longint at, input logic [63:0] value);
    wait_until(at);
    time_load = value;
    pps_arm   = 1'b1;
    wait_cycles(1);
    pps_arm   = 1'b0;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    int          k;
    int          length;
    logic [63:0] value;
    int          before_errors;
    int          before_starts;

    for (int i = 0; i < FRAME_SLOTS; i++) start_frame_slots[i] = 0;
    for (int i = 0; i < 4; i++) arm_phases[i] = 0;

    // ------------------------------------------------ power-on with PPS already high
    pps_sample = 1'b1;
    wait_cycles(3);
    power_on();
    wait_cycles(40);
    pps_sample = 1'b0;
    if (!m_ref_acquired) fail("reference phase not acquired");
    if (pps_locked) fail("a PPS high since power-on was taken as an edge");

    // ------------------------------------------------ acquisition edge, PPS rising at phase 7
    pps_pulse(at_phase(cycle + 30, 7), 300);
    wait_cycles(5);
    if (!pps_locked || pps_count != 64'(COUNT_PER_SECOND) || running)
      fail("acquisition edge did not lock, add one second and leave the data path stopped");
    if ((m_first_edge - m_ref_origin) % REF_CYCLES != 2) fail("acquisition edge not at reference phase 2");

    // ------------------------------------------------ first start, PPS on time
    for (k = 1; k <= 3; k++) pps_on_time(k, 1 + k);
    if (starts != 1) fail($sformatf("%0d starts after power-on, expected 1", starts));
    if (pps_period != 32'(SECOND)) fail("PPS_PERIOD not one second");

    // ------------------------------------------------ missing PPS
    before_errors = pps_errors_seen;
    wait_until(expected_cycle(4) - 20);
    wait_cycles(40);
    if (!pps_missing) fail("pps_missing not set by a missing edge");
    if (pps_errors_seen != before_errors + 1) fail("missing edge not counted once");
    pps_on_time(5, 3);
    wait_cycles(3);
    if (pps_missing) fail("pps_missing not cleared by an on-time edge");

    // ------------------------------------------------ extra PPS: glitches between edges
    before_errors = pps_errors_seen;
    pps_pulse(at_phase(expected_cycle(5) + SECOND / 6, 2), 1);
    pps_pulse(at_phase(expected_cycle(5) + SECOND / 3, 5), 1);
    pps_pulse(at_phase(expected_cycle(5) + SECOND * 3 / 4, 1), 2);
    pps_on_time(6, 2);
    if (pps_errors_seen != before_errors + 2) fail($sformatf("glitches on used samples counted %0d times", pps_errors_seen - before_errors));
    // an edge one reference period early: off time, then missing
    before_errors = pps_errors_seen;
    pps_pulse(expected_cycle(7) - REF_CYCLES, 300);
    wait_cycles(10);
    if (pps_errors_seen != before_errors + 2 || !pps_missing)
      fail($sformatf("early edge counted %0d times, pps_missing %0d", pps_errors_seen - before_errors, pps_missing));
    pps_on_time(8, 4);

    // ------------------------------------------------ reference phase errors
    before_errors = reference_errors_seen;
    wait_until(expected_cycle(8) + SECOND / 4);
    ref_glitch = 1;
    wait_cycles(60);
    if (reference_errors_seen != before_errors + 1) fail("late reference rise not counted once");
    pps_on_time(9, 2);
    if (reference_errors_seen != before_errors + 1) fail("reference errors without a fault");

    // ------------------------------------------------ array reset, restart after a missing PPS
    wait_until(expected_cycle(9) + 700);
    array_rst_n = 1'b0;
    pps_on_time(10, 2);
    wait_until(expected_cycle(10) + 300);
    array_rst_n = 1'b1;
    before_starts = starts;
    wait_until(expected_cycle(11) + 50);
    if (starts != before_starts + 1 || !running) fail("no restart at an expected cycle without a PPS edge");
    pps_on_time(12, 2);

    // ------------------------------------------------ array reset released one cycle before E
    array_rst_n = 1'b0;
    wait_until(expected_cycle(13) - 2);
    array_rst_n = 1'b1;
    pps_on_time(13, 1);
    // and released in E itself: no start until the next second
    array_rst_n = 1'b0;
    wait_until(expected_cycle(14) - 2);
    pps_sample = 1'b1;
    wait_until(expected_cycle(14));
    array_rst_n = 1'b1;
    wait_cycles(5);
    if (running) fail("start in the expected cycle of the reset release");
    wait_cycles(200);
    pps_sample = 1'b0;
    pps_on_time(15, 2);

    // ------------------------------------------------ arming at each slot phase and around the latch point
    for (int p = 0; p < 4; p++) begin
      k = second_now() + 1;
      arm_at(expected_cycle(k) - LATCH - 40 - p, 64'h0000_0123_4567_0000 + 64'(p * 7919));
      arm_phases[int'((cycle - 1 - m_start) % 4)]++;
      pps_on_time(k, 2);
    end
    for (int offset = -2; offset <= 2; offset++) begin
      k = second_now() + 1;
      arm_at(expected_cycle(k) - LATCH + offset, 64'd5_000_000 + 64'(offset + 2));
      pps_on_time(k, 2);
      pps_on_time(k + 1, 2);
    end

    // ------------------------------------------------ armed while in array reset
    k = second_now() + 1;
    arm_at(expected_cycle(k) - LATCH - 200, 64'd77_000_000);
    array_rst_n = 1'b0;
    pps_on_time(k, 2);
    if (pps_count != 64'd77_000_000 || pps_armed || running) fail("armed cycle in array reset");
    array_rst_n = 1'b1;
    pps_on_time(k + 1, 2);
    if (!running || pps_count != 64'd77_000_000 + 64'(COUNT_PER_SECOND))
      fail("start after an armed cycle in array reset");

    // ------------------------------------------------ INT_LENGTH written after the latch point
    k = second_now() + 1;
    arm_at(expected_cycle(k) - LATCH - 200, 64'd123_456_789);
    int_length = 21'd7;
    wait_until(expected_cycle(k) - LATCH / 2);
    int_length = 21'd9;
    pps_on_time(k, 2);
    if (active_int_length != 21'd7) fail("INT_LENGTH written after the latch point applied");
    arm_at(expected_cycle(k + 1) - LATCH - 200, 64'd223_456_789);
    pps_on_time(k + 1, 2);
    if (active_int_length != 21'd9) fail("INT_LENGTH not applied at the next restart");

    // ------------------------------------------------ restart phases: counts, lengths, frame slots
    for (int i = 0; i < RESTARTS; i++) begin
      value = {$urandom, $urandom};
      case (i % 8)
        0:       value = 64'(i / 8 * FRAME_SLOTS + i % FRAME_SLOTS) + 64'(PIN_LATENCY_SLOTS);
        1:       value = 64'hFFFF_FFFF_FFFF_FFE0 + 64'($urandom_range(0, 31));
        2:       value = 64'($urandom_range(0, 40));
        default: ;
      endcase
      if (i < FRAME_SLOTS)
        value = 64'h0000_0001_0000_0000 + 64'(i) + 64'(PIN_LATENCY_SLOTS) - 64'h0000_0001_0000_0000 % 64'(FRAME_SLOTS);
      case (i % 5)
        0:       length = 1;
        1:       length = INT_LENGTH_MAX;
        2:       length = $urandom_range(1, 30);
        default: length = $urandom_range(1, INT_LENGTH_MAX);
      endcase
      int_length = 21'(length);
      k = second_now() + 1;
      arm_at(expected_cycle(k) - LATCH - 1 - $urandom_range(0, 300), value);
      if (i % 9 == 4) wait_until(expected_cycle(k) + 10);
      else pps_on_time(k, 1 + $urandom_range(0, 8));
    end

    // ------------------------------------------------ re-acquisition with PPS and reference moved
    before_errors = pps_errors_seen;
    k = second_now() + 1;
    pps_pulse(expected_cycle(k) + 30, 300);
    if (pps_errors_seen != before_errors + 2) fail("moved PPS not seen as off time and missing");
    wait_until(expected_cycle(k) + SECOND / 4);
    ref_shift = 3;
    wait_cycles(100);
    if (reference_errors_seen < 5) fail("moved reference not counted in every period");
    array_rst_n = 1'b0;
    wait_cycles(5);
    pps_acquire = 1'b1;
    wait_cycles(1);
    pps_acquire = 1'b0;
    wait_cycles(3);
    if (pps_locked) fail("pps_acquire did not drop the lock");
    before_errors = reference_errors_seen;
    pps_pulse(at_phase(expected_cycle(k + 1) + 33, 4), 300);
    if (!pps_locked || running) fail("re-acquisition edge did not lock");
    array_rst_n = 1'b1;
    wait_until(expected_cycle(1) + 5);
    if (!running) fail("no start one second after re-acquisition");
    if (reference_errors_seen != before_errors) fail("reference errors after re-acquisition");
    pps_on_time(2, 2);

    // ------------------------------------------------ power-on reset clears the timing unit
    power_on();
    wait_cycles(2);
    if (pps_count != 0 || running || pps_locked || pps_armed) fail("power-on reset did not clear the timing unit");
    pps_pulse(at_phase(cycle + 25, 0), 300);
    pps_on_time(1, 2);
    if (!running || pps_count != 64'(2 * COUNT_PER_SECOND)) fail("start after power-on not at two seconds");
    wait_cycles(100);

    $display("timing: %0d starts (%0d armed), %0d strobes, %0d expected cycles while running, %0d PPS errors, %0d reference errors",
             starts, armed_starts, strobes, expected_running, pps_errors_seen, reference_errors_seen);
    $display("timing: arm pulses at slot phases %0d/%0d/%0d/%0d, worst divider %0d cycles (latch point %0d cycles ahead)",
             arm_phases[0], arm_phases[1], arm_phases[2], arm_phases[3], worst_divider, LATCH);
    $write("timing: starts per frame slot");
    for (int i = 0; i < FRAME_SLOTS; i++) $write(" %0d", start_frame_slots[i]);
    $display("");
    for (int i = 0; i < FRAME_SLOTS; i++) if (start_frame_slots[i] == 0) fail($sformatf("no start in frame slot %0d", i));
    for (int i = 0; i < 4; i++) if (arm_phases[i] == 0) fail($sformatf("no arm at slot phase %0d", i));
    if (errors == 0 && starts > RESTARTS) $display("PASS tb_bfc_timing");
    else $display("FAIL tb_bfc_timing: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_bfc_timing: time-out");
    $finish;
  end

endmodule
