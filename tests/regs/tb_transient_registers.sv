// ----------------------------------------------------------------------------
// tb_transient_registers.sv  transient ring registers 0x060 to 0x067
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_transient_registers;
  import bfc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic [31:0] bus_read_data;

  logic             transient_trigger;
  logic             transient_abort;
  logic [12:0]      transient_before;
  logic [12:0]      transient_after;
  logic [4:0]       transient_clear;
  logic             transient_open      = 1'b0;
  logic             transient_clearing  = 1'b0;
  logic             transient_drop_flag = 1'b0;
  logic             transient_buffered  = 1'b0;
  logic [4:0]       event_pulse         = '0;
  logic [4:0][31:0] counter;
  logic [1:0][15:0] transient_source_port;
  logic [1:0][15:0] transient_destination_port;

  always #5 clk = ~clk;

  bfc_register_file dut (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .bus_request                (bus_request),
    .bus_write                  (bus_write),
    .bus_address                (bus_address),
    .bus_write_data             (bus_write_data),
    .bus_done                   (bus_done),
    .bus_read_data              (bus_read_data),
    .array_reset                (),
    .capture_reset              (),
    .tx_reset                   (),
    .rx_reset_a                 (),
    .rx_reset_b                 (),
    .pps_arm                    (),
    .pps_acquire                (),
    .time_load                  (),
    .int_length                 (),
    .pll_lock                   (1'b1),
    .running                    (1'b0),
    .pps_armed                  (1'b0),
    .pps_locked                 (1'b0),
    .pps_missing                (1'b0),
    .pps_error_pulse            ('0),
    .pps_count                  ('0),
    .sample_count               ('0),
    .pps_period                 ('0),
    .clock_rate                 ('0),
    .weight_valid               (),
    .weight_ready               (1'b0),
    .weight_refused             (1'b0),
    .weight_beam                (),
    .weight_element             (),
    .weight_re                  (),
    .weight_im                  (),
    .swap_request               (),
    .swap_sample                (),
    .swap_refused               (1'b0),
    .active_bank                (1'b0),
    .swap_pending               (1'b0),
    .station_id                 (),
    .requant_shift              (),
    .saturation_pulse           ('0),
    .dump_enable                (),
    .dump_sent                  (1'b0),
    .dump_dropped               (1'b0),
    .converter_aligned          ('0),
    .converter_lost             ('0),
    .converter_clock_present    ('0),
    .converter_in_window        ('0),
    .converter_arrival_phase    ('0),
    .converter_bitslip          ('0),
    .converter_lane_delay       ('0),
    .converter_loss             ('0),
    .converter_drop_count       ('0),
    .converter_rejoin_count     ('0),
    .net_enable                 (),
    .source_mac                 (),
    .destination_mac            (),
    .source_ip                  (),
    .destination_ip             (),
    .beam_source_port           (),
    .beam_destination_port      (),
    .dump_source_port           (),
    .dump_destination_port      (),
    .transient_source_port      (transient_source_port),
    .transient_destination_port (transient_destination_port),
    .frames_sent                ('0),
    .frame_dropped              ('0),
    .rx_frames                  ('0),
    .link_status                ('0),
    .receive_clock_present      ('0),
    .transient_trigger          (transient_trigger),
    .transient_abort            (transient_abort),
    .transient_before           (transient_before),
    .transient_after            (transient_after),
    .transient_clear            (transient_clear),
    .transient_open             (transient_open),
    .transient_clearing         (transient_clearing),
    .transient_drop_flag        (transient_drop_flag),
    .transient_buffered         (transient_buffered),
    .transient_dropped          (counter[0]),
    .transient_omitted          (counter[1]),
    .transient_ignored          (counter[2]),
    .transient_packets_dropped  (counter[4:3]),
    .mdio_start_read            (),
    .mdio_start_write           (),
    .mdio_phy_address           (),
    .mdio_register              (),
    .mdio_write_data            (),
    .mdio_busy                  ('0),
    .mdio_ignored               ('0),
    .mdio_read_data             ('0)
  );

  // ---------------------------------------------------------------- counters of the transient unit
  // The unit counts with the same counter, and its clear comes through one
  // arrival register, as in the core.
  logic [4:0] clear_arrival;

  always_ff @(posedge clk)
    clear_arrival <= transient_clear;

  for (genvar i = 0; i < 5; i++) begin : counters
    bfc_event_counter counter_unit (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear_arrival[i]),
      .event_pulse (event_pulse[i]),
      .count       (counter[i])
    );
  end

  // ---------------------------------------------------------------- bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_transient_registers: stopped at the first error");
      $finish;
    end
  endtask

  int triggers = 0;
  int aborts = 0;
  int both = 0;
  logic [4:0] clears_seen = '0;
  int clear_pulses = 0;

  always @(posedge clk) begin
    if (transient_trigger) triggers <= triggers + 1;
    if (transient_abort) aborts <= aborts + 1;
    if (transient_trigger && transient_abort) both <= both + 1;
    if (transient_clear != '0) begin
      clears_seen  <= clears_seen | transient_clear;
      clear_pulses <= clear_pulses + $countones(transient_clear);
    end
  end

  // ---------------------------------------------------------------- bus driver
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_word);
    @(negedge clk);
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    @(negedge clk);
    bus_request    = 1'b0;
    while (!bus_done) @(negedge clk);
    read_word = bus_read_data;
  endtask

  logic [31:0] word;

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    access(1'b1, address, data, word);
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_read(input string name, input logic [15:0] address,
                             input logic [31:0] expected);
    access(1'b0, address, 32'h0, word);
    checks++;
    if (word !== expected)
      fail($sformatf("%s (%03x) reads %08x, expected %08x", name, address, word, expected));
  endtask

  task automatic expect_window(input logic [31:0] written, input int blocks_before,
                               input int blocks_after);
    write_word(16'h061, written);
    expect_read($sformatf("TRANSIENT_WINDOW after %08x", written), 16'h061,
                32'(blocks_after) << 16 | 32'(blocks_before));
    checks++;
    if (transient_before != 13'(blocks_before) || transient_after != 13'(blocks_after))
      fail($sformatf("window %08x gives P %0d and Q %0d to the unit, expected %0d and %0d",
                     written, transient_before, transient_after, blocks_before, blocks_after));
  endtask

  task automatic events(input int index, input int count);
    repeat (count) begin
      @(negedge clk);
      event_pulse[index] = 1'b1;
      @(negedge clk);
      event_pulse[index] = 1'b0;
    end
    repeat (4) @(negedge clk);
  endtask

  logic [15:0] COUNTER_ADDRESS [5] = '{16'h063, 16'h064, 16'h065, 16'h066, 16'h067};
  string       COUNTER_NAME [5]    = '{"TRANSIENT_DROPPED", "TRANSIENT_OMITTED",
                                       "TRIGGERS_IGNORED", "TRANSIENT_PACKETS_DROPPED[0]",
                                       "TRANSIENT_PACKETS_DROPPED[1]"};

  // ---------------------------------------------------------------- sequence
  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // reset values
    expect_read("TRANSIENT_CONTROL", 16'h060, 32'h0);
    expect_read("TRANSIENT_WINDOW", 16'h061, 32'h0);
    expect_read("TRANSIENT_STATUS", 16'h062, 32'h0);
    for (int i = 0; i < 5; i++) expect_read(COUNTER_NAME[i], COUNTER_ADDRESS[i], 32'h0);
    for (int p = 0; p < 2; p++)
      expect_read($sformatf("TRANSIENT_PORTS[%0d]", p), 16'(16'h089 + 32 * p), 32'h0);
    checks++;
    if (transient_before != 0 || transient_after != 0) fail("window sizes not 0 after reset");

    // TRANSIENT_WINDOW: P in [12:0], Q in [28:16], P cut to 3,640, Q to 3,640 - P
    expect_window(32'h0002_0003, 3, 2);
    expect_window(32'h0C80_0040, 64, 3200);
    expect_window(32'h1FFF_1FFF, 3640, 0);
    expect_window(32'h0E38_0E38, 3640, 0);
    expect_window(32'h0E39_0E37, 3639, 1);
    expect_window(32'h0E38_0000, 0, 3640);
    expect_window(32'h0E39_0000, 0, 3640);
    expect_window(32'h1000_000A, 10, 3630);
    expect_window(32'h0E37_0001, 1, 3639);
    expect_window(32'h0FFF_0001, 1, 3639);
    expect_window(32'hE000_E005, 5, 0);
    expect_window(32'h0001_0E39, 3640, 0);
    expect_window(32'h0001_0E37, 3639, 1);

    // TRANSIENT_CONTROL: each bit acts once, in one cycle, and reads 0
    write_word(16'h060, 32'h0000_0001);
    write_word(16'h060, 32'h0000_0002);
    write_word(16'h060, 32'h0000_0003);
    write_word(16'h060, 32'h0000_0000);
    write_word(16'h060, 32'hFFFF_FFFC);
    expect_read("TRANSIENT_CONTROL after writes", 16'h060, 32'h0);
    checks++;
    if (triggers != 2 || aborts != 2 || both != 1)
      fail($sformatf("control writes gave %0d trigger and %0d abort pulses, %0d together, expected 2, 2 and 1",
                     triggers, aborts, both));

    // TRANSIENT_STATUS: [0] window open, [1] clearing pass, [2] drop flag,
    // [3] a frame in a port's transient buffer
    for (int bits = 0; bits < 16; bits++) begin
      {transient_buffered, transient_drop_flag, transient_clearing, transient_open} = 4'(bits);
      expect_read($sformatf("TRANSIENT_STATUS with %04b", bits), 16'h062, 32'(bits));
    end
    {transient_buffered, transient_drop_flag, transient_clearing, transient_open} = 4'b0000;

    // counters: each counts its own events, a write clears only itself
    for (int i = 0; i < 5; i++) events(i, 3 + i);
    for (int i = 0; i < 5; i++) expect_read(COUNTER_NAME[i], COUNTER_ADDRESS[i], 32'(3 + i));
    for (int i = 0; i < 5; i++) begin
      write_word(COUNTER_ADDRESS[i], 32'h0);
      expect_read($sformatf("%s after its clear", COUNTER_NAME[i]), COUNTER_ADDRESS[i], 32'h0);
      for (int j = i + 1; j < 5; j++)
        expect_read($sformatf("%s after the clear of %s", COUNTER_NAME[j], COUNTER_NAME[i]),
                    COUNTER_ADDRESS[j], 32'(3 + j));
    end
    checks++;
    if (clears_seen != 5'b11111 || clear_pulses != 5)
      fail($sformatf("counter writes gave clear pulses %05b, %0d in all", clears_seen, clear_pulses));

    // A clearing write in the cycle of an event leaves the event counted.
    for (int i = 0; i < 5; i++) begin
      events(i, 2);
      @(negedge clk);
      bus_request    = 1'b1;
      bus_write      = 1'b1;
      bus_address    = COUNTER_ADDRESS[i];
      bus_write_data = 32'h0;
      @(negedge clk);
      bus_request    = 1'b0;
      while (!clear_arrival[i]) @(negedge clk);
      event_pulse[i] = 1'b1;
      @(negedge clk);
      event_pulse[i] = 1'b0;
      repeat (4) @(negedge clk);
      expect_read($sformatf("%s cleared with an event", COUNTER_NAME[i]), COUNTER_ADDRESS[i], 32'h1);
    end

    // TRANSIENT_PORTS[p]: source in [31:16], destination in [15:0]
    write_word(16'h089, 32'h4003_4103);
    write_word(16'h0A9, 32'h4004_4104);
    expect_read("TRANSIENT_PORTS[0]", 16'h089, 32'h4003_4103);
    expect_read("TRANSIENT_PORTS[1]", 16'h0A9, 32'h4004_4104);
    checks++;
    if (transient_source_port != {16'h4004, 16'h4003}
        || transient_destination_port != {16'h4104, 16'h4103})
      fail("TRANSIENT_PORTS not passed to the network unit");

    // the word after the map reads 0
    expect_read("0x068", 16'h068, 32'h0);

    if (errors == 0) $display("PASS tb_transient_registers (%0d checks)", checks);
    else             $display("FAIL tb_transient_registers: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL tb_transient_registers: timeout");
    $finish;
  end

endmodule
