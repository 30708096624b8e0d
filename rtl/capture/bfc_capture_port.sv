// ----------------------------------------------------------------------------
// bfc_capture_port.sv  mailbox read, arrival window and loss tracking
// ----------------------------------------------------------------------------
module bfc_capture_port
  import bfc_pkg::COUNT_WIDTH;
  import bfc_capture_pkg::*;
#(
  parameter int REJOIN_SLOTS      = 16,
  parameter int RESTART_CYCLES    = 16,
  parameter int CLOCK_WAIT_CYCLES = 1024,
  parameter int CLOCK_GATE_CYCLES = 100_000
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 converter_rst_n,
  input  logic                                 geared_clock,

  output logic                                 edge_clock_stop,
  output logic                                 divider_reset,
  output logic                                 align_rst_n,
  output logic                                 spi_enable,
  input  logic                                 pattern_off_written,

  input  logic                                 align_failed,
  input  logic                                 mailbox_toggle,
  input  logic [1:0][ENTRY_BITS-1:0]           mailbox_entry,
  input  logic                                 aligned_geared,
  input  logic [3:0]                           bitslip_geared,
  input  logic [TAP_WIDTH-1:0]                 frame_delay_geared,

  input  logic                                 slot_strobe,
  input  logic                                 slot_running,
  input  logic [COUNT_WIDTH-1:0]               read_count,
  input  logic [COUNT_WIDTH-1:0]               previous_count,

  output logic [DATA_LANES-1:0][WORD_BITS-1:0] sample_word,
  output logic                                 sample_valid,

  output logic                                 aligned,
  output logic                                 lost,
  output logic                                 clock_present,
  output logic                                 in_window,
  output logic [1:0]                           arrival_phase,
  output logic [3:0]                           bitslip,
  output logic [TAP_WIDTH-1:0]                 frame_delay,
  output logic                                 loss_pulse,
  output logic [COUNT_WIDTH-1:0]               drop_count,
  output logic [COUNT_WIDTH-1:0]               rejoin_count
);

  localparam int JOIN_WIDTH  = $clog2(REJOIN_SLOTS + 1);
  localparam int START_WIDTH = $clog2(RESTART_CYCLES + CLOCK_WAIT_CYCLES + 1);

  // ---------------------------------------------------------------- geared clock count
  // The geared clock runs at three quarters of clk. A 4-bit Gray counter
  // crosses it and its steps are summed over each gate. The sum is wide
  // enough for 15 steps a cycle, so no clock below 1.5 GHz wraps into the
  // accepted band.
  localparam int STEP_WIDTH   = 4;
  localparam int RATE_WIDTH   = $clog2(CLOCK_GATE_CYCLES * 16);
  localparam int RATE_LOW     = CLOCK_GATE_CYCLES * 3 / 4 * 99 / 100;
  localparam int RATE_HIGH    = CLOCK_GATE_CYCLES * 3 / 4 * 101 / 100;
  localparam int ABSENT_STEPS = 4;

  logic                  count_rst_n;
  logic [STEP_WIDTH-1:0] count_sampled;
  logic [STEP_WIDTH-1:0] count_previous;
  logic [STEP_WIDTH-1:0] step;
  logic [2:0]            unchanged;

  bfc_reset_sync u_count_reset (
    .clk         (geared_clock),
    .async_rst_n (rst_n),
    .rst_n       (count_rst_n)
  );

  bfc_gray_counter_sync #(.WIDTH(STEP_WIDTH)) u_count (
    .source_clk        (geared_clock),
    .source_rst_n      (count_rst_n),
    .source_increment  (1'b1),
    .destination_clk   (clk),
    .destination_rst_n (rst_n),
    .destination_count (count_sampled)
  );

  assign step = count_sampled - count_previous;

  always_ff @(posedge clk)
    if (!converter_rst_n) begin
      count_previous <= '0;
      unchanged      <= 3'(ABSENT_STEPS);
      clock_present  <= 1'b0;
    end else begin
      count_previous <= count_sampled;
      if (step != '0)                         unchanged <= '0;
      else if (unchanged != 3'(ABSENT_STEPS)) unchanged <= unchanged + 1'b1;
      clock_present <= step != '0 || unchanged < 3'(ABSENT_STEPS - 1);
    end

  // ---------------------------------------------------------------- edge clock start and gate
  // The divider is released while the edge clock is stopped, so the geared
  // clock starts in a known phase against the edge clock. The alignment is
  // held in reset until one whole gate has counted the geared clock within 1%
  // of its rate, because the converter applies no SPI transfer without its
  // sample clock. A failed gate, a failed alignment, a clock that stays
  // absent and every loss start the sequence again from the edge clock.
  typedef enum logic [2:0] {HOLD, RELEASE_DIVIDER, RELEASE_STOP, GATE, ALIGN} start_t;

  start_t                 start_state;
  logic [START_WIDTH-1:0] start_timer;
  logic [RATE_WIDTH-1:0]  gate_timer;
  logic [RATE_WIDTH-1:0]  rate;
  logic                   failed_sampled;
  logic                   loss;
  logic                   pattern_held;
  logic                   restart;

  bfc_sync_bit u_failed_sync (
    .clk   (clk),
    .rst_n (converter_rst_n),
    .d     (align_failed),
    .q     (failed_sampled)
  );

  always_ff @(posedge clk)
    if (!converter_rst_n) restart <= 1'b0;
    else                  restart <= loss || failed_sampled || pattern_held
                                     || (!clock_present && start_timer == START_WIDTH'(CLOCK_WAIT_CYCLES));

  always_ff @(posedge clk)
    if (!converter_rst_n) begin
      start_state <= HOLD;
      start_timer <= '0;
      gate_timer  <= '0;
      rate        <= '0;
    end else begin
      start_timer <= start_timer + 1'b1;
      case (start_state)
        HOLD:
          if (start_timer == START_WIDTH'(RESTART_CYCLES)) begin
            start_state <= RELEASE_DIVIDER;
            start_timer <= '0;
          end
        RELEASE_DIVIDER:
          if (start_timer == START_WIDTH'(RESTART_CYCLES)) begin
            start_state <= RELEASE_STOP;
            start_timer <= '0;
          end
        RELEASE_STOP:
          if (start_timer == START_WIDTH'(RESTART_CYCLES)) begin
            start_state <= GATE;
            gate_timer  <= '0;
            rate        <= '0;
          end
        GATE: begin
          gate_timer <= gate_timer + 1'b1;
          rate       <= rate + RATE_WIDTH'(step);
          if (gate_timer == RATE_WIDTH'(CLOCK_GATE_CYCLES - 1)) begin
            start_timer <= '0;
            if (rate >= RATE_WIDTH'(RATE_LOW) && rate <= RATE_WIDTH'(RATE_HIGH)) start_state <= ALIGN;
            else                                                                start_state <= HOLD;
          end
        end
        ALIGN:
          if (restart) begin
            start_state <= HOLD;
            start_timer <= '0;
          end else if (clock_present) begin
            start_timer <= '0;
          end
        default: start_state <= HOLD;
      endcase
    end

  // The controls are registered decodes of the state, so each lags its state
  // by one cycle and leaves its flop without a logic cone.
  always_ff @(posedge clk)
    if (!converter_rst_n) begin
      edge_clock_stop <= 1'b1;
      divider_reset   <= 1'b1;
      align_rst_n     <= 1'b0;
      spi_enable      <= 1'b0;
    end else begin
      edge_clock_stop <= start_state == HOLD || start_state == RELEASE_DIVIDER;
      divider_reset   <= start_state == HOLD;
      align_rst_n     <= start_state == ALIGN;
      spi_enable      <= start_state == ALIGN;
    end

  // ---------------------------------------------------------------- guard after test mode off
  // A sample is read at most 17 cycles after its first bit was at the pins
  // (simulated), so the guard runs 24 cycles longer than GUARD_SAMPLES.
  localparam int GUARD_CYCLES = GUARD_SAMPLES * 4 + 24;
  localparam int GUARD_WIDTH  = $clog2(GUARD_CYCLES + 1);

  logic [GUARD_WIDTH-1:0] guard_timer;
  logic                   guard_running;
  logic                   guard_done;

  always_ff @(posedge clk)
    if (!converter_rst_n || start_state != ALIGN) begin
      guard_timer   <= '0;
      guard_running <= 1'b0;
      guard_done    <= 1'b0;
    end else if (pattern_off_written) begin
      guard_timer   <= '0;
      guard_running <= 1'b1;
      guard_done    <= 1'b0;
    end else if (guard_running) begin
      guard_timer <= guard_timer + 1'b1;
      if (guard_timer == GUARD_WIDTH'(GUARD_CYCLES - 1)) begin
        guard_running <= 1'b0;
        guard_done    <= 1'b1;
      end
    end

  // ---------------------------------------------------------------- arrivals
  logic       toggle_sampled;
  logic       toggle_previous;
  logic       arrival;
  logic [2:0] since_strobe;
  logic [1:0] arrivals;
  logic [1:0] last_arrival;
  logic       observed;

  bfc_sync_bit u_toggle_sync (
    .clk   (clk),
    .rst_n (converter_rst_n),
    .d     (mailbox_toggle),
    .q     (toggle_sampled)
  );

  always_ff @(posedge clk)
    if (!converter_rst_n) toggle_previous <= 1'b0;
    else                  toggle_previous <= toggle_sampled;

  assign arrival = toggle_sampled != toggle_previous;

  always_ff @(posedge clk)
    if (!rst_n || !slot_running) begin
      since_strobe <= '1;
      arrivals     <= '0;
      last_arrival <= '0;
      observed     <= 1'b0;
    end else if (slot_strobe) begin
      since_strobe <= '0;
      arrivals     <= '0;
      observed     <= 1'b1;
    end else begin
      if (since_strobe != '1) since_strobe <= since_strobe + 1'b1;
      if (arrival) begin
        if (arrivals != '1) arrivals <= arrivals + 1'b1;
        last_arrival <= since_strobe[1:0] + 2'd1;
      end
    end

  // ---------------------------------------------------------------- read
  // The read cycle only registers the word and the facts about its slot. The
  // verdict follows one cycle later, which is early enough because it acts on
  // held samples that leave two slots from now.
  logic [ENTRY_BITS-1:0]                entry;
  logic                                 window_ok;
  logic                                 read_pending;
  logic [DATA_LANES*WORD_BITS-1:0]      read_word;
  logic                                 read_locked;
  logic                                 read_window;
  logic                                 read_clock;
  logic                                 read_started;

  assign entry     = mailbox_entry[toggle_sampled];
  assign window_ok = observed && since_strobe == 3'd3 && arrivals == 2'd1 && !arrival;

  always_ff @(posedge clk)
    if (!rst_n || !slot_running) read_pending <= 1'b0;
    else                         read_pending <= slot_strobe;

  always_ff @(posedge clk)
    if (slot_strobe) begin
      read_word    <= entry[DATA_LANES*WORD_BITS-1:0];
      read_locked  <= entry[ENTRY_BITS-1];
      read_window  <= window_ok;
      read_clock   <= clock_present;
      read_started <= guard_done;
    end

  // ---------------------------------------------------------------- slot verdict
  // A slot is good when exactly one sample arrived one to three cycles before
  // the read, none in the read cycle itself, and the word was taken while the
  // lanes were locked with a good frame word.
  logic                  good;
  logic                  joined;
  logic [JOIN_WIDTH-1:0] good_run;
  logic                  join_now;

  assign good     = read_window && read_locked && read_clock && read_started;
  assign loss     = read_pending && joined && !good;
  assign join_now = read_pending && !joined && good && good_run == JOIN_WIDTH'(REJOIN_SLOTS)
                    && !pattern_held;

  always_ff @(posedge clk)
    if (!rst_n || !slot_running) begin
      joined   <= 1'b0;
      good_run <= '0;
    end else if (read_pending) begin
      if (joined)                                     joined   <= good;
      else if (join_now)                              joined   <= 1'b1;
      if (!good)                                      good_run <= '0;
      else if (good_run != JOIN_WIDTH'(REJOIN_SLOTS)) good_run <= good_run + 1'b1;
    end

  // ---------------------------------------------------------------- pattern after test mode off
  // A converter that missed the test-mode-off write still sends 0xB54 on
  // every lane after the guard, with good arrivals and frame words. A run of
  // REJOIN_SLOTS such reads before the join holds the join back and restarts
  // the converter, so test mode is written again. The run is counted one
  // read behind good_run, from registers, and ends a read before the join.
  logic                  verdict_late;
  logic                  good_late;
  logic                  word_is_pattern;
  logic [JOIN_WIDTH-1:0] pattern_run;

  always_ff @(posedge clk) begin
    verdict_late    <= read_pending && !joined;
    good_late       <= good;
    word_is_pattern <= read_word == {DATA_LANES{TEST_PATTERN}};
  end

  always_ff @(posedge clk)
    if (!rst_n || !slot_running || !guard_done)
      pattern_run <= '0;
    else if (verdict_late) begin
      if (!good_late || !word_is_pattern)                pattern_run <= '0;
      else if (pattern_run != JOIN_WIDTH'(REJOIN_SLOTS)) pattern_run <= pattern_run + 1'b1;
    end

  assign pattern_held = pattern_run == JOIN_WIDTH'(REJOIN_SLOTS);

  // The counts are latched a cycle after the verdict, from the count line,
  // which holds still until the next read. The loss pulse leaves with them.
  // Only the first join after a loss is a rejoin: the join after each start
  // of the data path leaves rejoin_count alone.
  logic loss_held;
  logic join_held;
  logic loss_open;

  always_ff @(posedge clk)
    if (!rst_n) begin
      loss_held    <= 1'b0;
      join_held    <= 1'b0;
      loss_pulse   <= 1'b0;
      loss_open    <= 1'b0;
      drop_count   <= '0;
      rejoin_count <= '0;
    end else begin
      loss_held  <= loss;
      join_held  <= join_now;
      loss_pulse <= loss_held;
      if (loss_held) begin
        drop_count <= previous_count;
        loss_open  <= 1'b1;
      end else if (join_held && loss_open) begin
        rejoin_count <= read_count;
        loss_open    <= 1'b0;
      end
    end

  // ---------------------------------------------------------------- hold line
  // Samples wait two slots before they leave, so a loss found at a read also
  // withdraws the sample read one slot earlier. The words move at the read
  // strobe: the word read one slot earlier passes from read_word to
  // held_word as the new one is read, and leaves at the next strobe. Their
  // valid flags move a cycle later, with the verdict.
  logic [DATA_LANES-1:0][WORD_BITS-1:0] held_word;
  logic [1:0]                           held_valid;

  always_ff @(posedge clk)
    if (slot_strobe) held_word <= read_word;

  always_ff @(posedge clk)
    if (!rst_n || !slot_running) begin
      held_valid <= '0;
    end else if (read_pending) begin
      held_valid[0] <= (joined && good) || join_now;
      held_valid[1] <= held_valid[0] && !loss;
    end

  // An invalid sample leaves as zero through the synchronous clear of the
  // output register, so no multiplexer sits in front of it. The words take
  // no reset of their own: the first read after a reset clears them, and the
  // valid flag is low until then.
  always_ff @(posedge clk)
    if (!rst_n) sample_valid <= 1'b0;
    else if (slot_strobe) sample_valid <= held_valid[1];

  always_ff @(posedge clk)
    if (slot_strobe) begin
      if (held_valid[1]) sample_word <= held_word;
      else               sample_word <= '0;
    end

  // ---------------------------------------------------------------- status
  logic aligned_sampled;

  bfc_sync_bit u_aligned_sync (
    .clk   (clk),
    .rst_n (converter_rst_n),
    .d     (aligned_geared),
    .q     (aligned_sampled)
  );

  // Bitslip and delay change only with the rise of the locked flag, two
  // array edges before aligned_sampled follows it, so they are copied only
  // while aligned_sampled is high.
  always_ff @(posedge clk)
    if (!rst_n) begin
      aligned       <= 1'b0;
      lost          <= 1'b1;
      in_window     <= 1'b0;
      arrival_phase <= '0;
      bitslip       <= '0;
      frame_delay   <= '0;
    end else begin
      aligned <= aligned_sampled;
      lost    <= !joined;
      if (aligned_sampled) begin
        bitslip     <= bitslip_geared;
        frame_delay <= frame_delay_geared;
      end
      if (slot_strobe) begin
        in_window     <= window_ok;
        arrival_phase <= arrival ? 2'd0 : 2'(3'd4 - {1'b0, last_arrival});
      end
    end

endmodule
