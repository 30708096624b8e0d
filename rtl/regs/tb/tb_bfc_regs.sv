// ----------------------------------------------------------------------------
// tb_bfc_regs.sv  register block over SPI with resets and monitors
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_bfc_regs;
  import bfc_pkg::*;

  localparam int STARTUP_CYCLES     = 64;
  localparam int GATE_CYCLES        = 2000;
  localparam int WEIGHT_WAIT_CYCLES = 64;
  localparam int SECOND_CYCLES      = 4_000;
  localparam int SECOND_COUNT       = SECOND_CYCLES / 4;
  localparam int ABSENT_CYCLES      = 4;
  localparam int PRESENT_BOUND      = ABSENT_CYCLES + 6;
  localparam int DETECT_BOUND       = ABSENT_CYCLES + 5;

  // ---------------------------------------------------------------- clocks
  logic       clk = 1'b0;
  logic       pll_lock = 1'b0;
  logic [3:0] geared_clock = '0;
  logic       rxc_a = 1'b0;
  logic       rxc_b = 1'b0;
  logic       clk_tx = 1'b0;
  logic [3:0] geared_enable = 4'hf;

  always #5 clk = ~clk;

  for (genvar n = 0; n < 4; n++) begin : geared
    initial begin
      #(1.7 * n + 0.3);
      forever begin
        #6.6667;
        if (geared_enable[n]) geared_clock[n] = ~geared_clock[n];
      end
    end
  end

  always #4.0004 rxc_a  = ~rxc_a;
  always #3.9996 rxc_b  = ~rxc_b;
  always #4.0    clk_tx = ~clk_tx;

  // ---------------------------------------------------------------- DUT
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        ref_sample = 1'b0;
  logic        pps_sample = 1'b0;

  logic        por_n, array_rst_n, tx_rst_n, tx_array_rst_n;
  logic [4:0]  capture_por_n;
  logic        engine_por_n, net_por_n, transient_por_n, sdram_por_n;
  logic        ddc_array_rst_n, engine_array_rst_n, net_array_rst_n, transient_array_rst_n;
  logic [4:0]  capture_slot_strobe, capture_running;
  logic [1:0]  mdc, mdio_out, mdio_oe, mdio_in;
  logic        rx_a_rst_n, rx_a_array_rst_n, rx_b_rst_n, rx_b_array_rst_n;
  logic [3:0]  capture_rst_n, capture_array_rst_n;

  logic        slot_strobe;
  logic [63:0] slot_count;
  logic        start_strobe;
  logic        start_pending;
  logic        running, frame_phase_valid;
  logic [20:0] integration_phase, int_length;
  logic [12:0] ring_slot0;
  logic [2:0]  ring_epoch0;
  logic [3:0]  converter_clock_present;
  logic [1:0]  receive_clock_present;

  logic        weight_valid;
  logic        weight_ready = 1'b0;
  logic        weight_refused = 1'b0;
  logic [3:0]  weight_beam;
  logic [4:0]  weight_element;
  logic [15:0] weight_re, weight_im;
  logic        swap_request;
  logic [63:0] swap_sample;
  logic        swap_refused = 1'b0;
  logic        active_bank = 1'b0;
  logic        swap_pending = 1'b0;

  logic [15:0]      station_id;
  logic [8:0][4:0]  requant_shift;
  logic [8:0]       saturation_pulse = '0;
  logic             dump_enable;
  logic             dump_sent = 1'b0;
  logic             dump_dropped = 1'b0;

  logic [3:0]        converter_aligned = '0;
  logic [3:0]        converter_lost = '0;
  logic [3:0]        converter_in_window = '0;
  logic [3:0][1:0]   converter_arrival_phase = '0;
  logic [3:0][3:0]   converter_bitslip = '0;
  logic [3:0][6:0]   converter_lane_delay = '0;
  logic [3:0]        converter_loss = '0;
  logic [3:0][63:0]  converter_drop_count = '0;
  logic [3:0][63:0]  converter_rejoin_count = '0;

  logic [1:0]        net_enable;
  logic [1:0][47:0]  source_mac, destination_mac;
  logic [1:0][31:0]  source_ip, destination_ip;
  logic [1:0][15:0]  beam_source_port, beam_destination_port;
  logic [15:0]       dump_source_port, dump_destination_port;
  logic [1:0][15:0]  transient_source_port, transient_destination_port;
  logic [1:0][31:0]  frames_sent = '0;
  logic [1:0][1:0]   frame_dropped = '0;
  logic [1:0][31:0]  rx_frames = '0;
  logic [1:0][3:0]   link_status = '0;

  // transient ring registers, checked by their own testbench
  logic              transient_trigger;
  logic              transient_abort;
  logic [12:0]       transient_before;
  logic [12:0]       transient_after;
  logic [4:0]        transient_clear;
  logic              transient_open      = 1'b0;
  logic              transient_clearing  = 1'b0;
  logic              transient_drop_flag = 1'b0;
  logic              transient_buffered  = 1'b0;
  logic [31:0]       transient_dropped   = '0;
  logic [31:0]       transient_omitted   = '0;
  logic [31:0]       transient_ignored   = '0;
  logic [1:0][31:0]  transient_packets_dropped = '0;

  bfc_regs #(
    .STARTUP_CYCLES     (STARTUP_CYCLES),
    .GATE_CYCLES        (GATE_CYCLES),
    .CYCLES_PER_SECOND  (SECOND_CYCLES),
    .COUNT_PER_SECOND   (SECOND_COUNT),
    .WEIGHT_WAIT_CYCLES (WEIGHT_WAIT_CYCLES)
  ) dut (.*);

  assign mdio_in = ~mdio_oe | mdio_out;

  // Every copy of a reset or strobe equals its source at all times.
  always @(negedge clk)
    if ({capture_por_n, engine_por_n, net_por_n, transient_por_n, sdram_por_n} !== {9{por_n}}
        || {ddc_array_rst_n, engine_array_rst_n, net_array_rst_n, transient_array_rst_n}
           !== {4{array_rst_n}}
        || (por_n === 1'b1 && (capture_slot_strobe !== {5{slot_strobe}} || capture_running !== {5{running}})))
      fail("a reset or strobe copy differs from its source");

  logic fast_present;

  bfc_clock_detect #(.ABSENT_CYCLES(ABSENT_CYCLES)) fast_detect (
    .monitored_clock (geared_clock[2]),
    .monitored_rst_n (capture_rst_n[2]),
    .clk             (clk),
    .rst_n           (por_n),
    .present         (fast_present)
  );

  // ---------------------------------------------------------------- bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_bfc_regs: stopped at the first error");
      $finish;
    end
  endtask

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s: got %h, want %h", what, got, want));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // ---------------------------------------------------------------- SPI master
  // Half periods are 20 ns plus up to 0.5 ns of jitter, so SCK stays at or
  // below 25 MHz and drifts against the array clock.
  bit  performed = 1'b0;
  real cs_setup = 20.0;
  real cs_idle  = 40.0;
  bit  jitter   = 1'b1;
  real sck_half = 20.0;
  int  sck_half_ps;

  initial if ($value$plusargs("sck_half_ps=%d", sck_half_ps)) sck_half = real'(sck_half_ps) / 1000.0;

  function automatic real half_period();
    return sck_half + (jitter ? real'($urandom_range(0, 500)) / 1000.0 : 0.0);
  endfunction

  task automatic spi_transfer(input logic [63:0] frame, input int bits, output logic [31:0] word);
    logic [63:0] captured;
    captured = '0;
    spi_cs_n = 1'b0;
    #(cs_setup);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[63 - i];
      #(half_period());
      spi_sck  = 1'b1;
      captured = {captured[62:0], spi_miso};
      #(half_period());
      spi_sck  = 1'b0;
      if (i == 55 && frame[63:56] == 8'h80) performed = 1'b1;
    end
    #(20.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_idle + (jitter ? real'($urandom_range(0, 200)) : 0.0));
    word = captured[31:0];
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer({8'h80, address, data, 8'h00}, 56, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_transfer({8'h00, address, 8'h00, 32'h0}, 64, data);
  endtask

  task automatic check_read(input string what, input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    spi_read(address, data);
    expect_equal($sformatf("%s (0x%03h)", what, address), 64'(data), 64'(want));
  endtask

  // ---------------------------------------------------------------- MDIO start delay
  // Array clock edges are counted from the falling SCK edge that performs a
  // write, and each port's first MDIO drive and first rising MDC edge take
  // the count of the edge that makes them.
  bit counting  = 1'b0;
  int edges_after_write;
  int first_busy [2];
  int first_drive [2];
  int first_mdc [2];

  always @(posedge performed) begin
    counting          = 1'b1;
    edges_after_write = 0;
    performed         = 1'b0;
    first_busy        = '{-1, -1};
    first_drive       = '{-1, -1};
    first_mdc         = '{-1, -1};
  end

  always @(posedge clk) if (counting) edges_after_write++;

  for (genvar p = 0; p < 2; p++) begin : mdio_watch
    always @(posedge dut.mdio_busy[p]) if (counting && first_busy[p] < 0) first_busy[p] = edges_after_write;
    always @(posedge mdio_oe[p]) if (counting && first_drive[p] < 0) first_drive[p] = edges_after_write;
    always @(posedge mdc[p])     if (counting && first_mdc[p] < 0)   first_mdc[p]   = edges_after_write;
  end

  // ---------------------------------------------------------------- engine array responder
  typedef enum int {ACCEPT, REFUSE, SILENT} respond_t;
  respond_t    respond = ACCEPT;
  int          accepted = 0;
  logic [3:0]  last_beam;
  logic [4:0]  last_element;
  logic [15:0] last_re, last_im;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      weight_ready   = 1'b0;
      weight_refused = 1'b0;
      if (weight_valid && respond != SILENT) begin
        repeat ($urandom_range(0, 20)) begin
          @(posedge clk);
          #1;
        end
        if (weight_valid) begin
          if (respond == ACCEPT) weight_ready = 1'b1;
          else                   weight_refused = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (weight_valid && weight_ready) begin
      accepted     <= accepted + 1;
      last_beam    <= weight_beam;
      last_element <= weight_element;
      last_re      <= weight_re;
      last_im      <= weight_im;
    end
  end

  // ---------------------------------------------------------------- presence watch
  // A running converter clock must never read as absent.
  int false_absent = 0;

  // Presence is judged 300 ns after the clock, the power-on reset and, for
  // the fast detector, its domain reset have all been up.
  realtime enabled_since [4];
  realtime por_since;
  realtime detect_since;

  always @(posedge clk) begin
    if (!por_n) por_since = $realtime;
    if (!capture_rst_n[2]) detect_since = $realtime;
    for (int n = 0; n < 4; n++) begin
      if (!geared_enable[n]) enabled_since[n] = $realtime;
      if ($realtime - enabled_since[n] > 300 && $realtime - por_since > 300 && !converter_clock_present[n])
        false_absent++;
    end
    if ($realtime - enabled_since[2] > 300 && $realtime - por_since > 300 &&
        $realtime - detect_since > 300 && !fast_present)
      false_absent++;
  end

  // ---------------------------------------------------------------- reset release checks
  // Every domain reset must rise on an edge of its own clock.
  int releases = 0;

  for (genvar n = 0; n < 4; n++) begin : capture_release
    always @(posedge capture_rst_n[n]) begin
      releases++;
      if (geared_clock[n] !== 1'b1) fail($sformatf("capture_rst_n[%0d] released off its clock edge", n));
    end
  end

  always @(posedge tx_rst_n)   begin releases++; if (clk_tx !== 1'b1) fail("tx_rst_n released off its clock edge"); end
  always @(posedge rx_a_rst_n) begin releases++; if (rxc_a  !== 1'b1) fail("rx_a_rst_n released off its clock edge"); end
  always @(posedge rx_b_rst_n) begin releases++; if (rxc_b  !== 1'b1) fail("rx_b_rst_n released off its clock edge"); end
  always @(posedge array_rst_n) begin releases++; if (clk !== 1'b1) fail("array_rst_n released off its clock edge"); end
  always @(posedge por_n)      begin releases++; if (clk !== 1'b1) fail("por_n released off its clock edge"); end

  // ---------------------------------------------------------------- swap watch
  int          swaps = 0;
  logic [63:0] last_swap_sample;

  always @(posedge clk)
    if (swap_request) begin
      swaps <= swaps + 1;
      last_swap_sample <= swap_sample;
    end

  // ---------------------------------------------------------------- sequence
  logic [31:0] data;
  logic [31:0] value;
  logic [63:0] wide;

  logic [15:0] unmapped [18] = '{16'h00C, 16'h00F, 16'h017, 16'h027, 16'h03B, 16'h046, 16'h05F,
                                 16'h08E, 16'h0A8, 16'h0C9, 16'h0CF, 16'h0D9, 16'h0DF, 16'h0E0,
                                 16'h0FF, 16'h100, 16'h400, 16'h51F};
  logic [7:0]  bad_command [4] = '{8'h01, 8'h81, 8'hff, 8'h7f};

  initial begin
    for (int n = 0; n < 4; n++) enabled_since[n] = 0;

    // ------------------------------------------------ power-on
    #200;
    pll_lock = 1'b1;
    wait (por_n === 1'b1);
    wait_cycles(5);
    $display("power-on reset released at %0t", $time);
    check_known("after power-on reset");

    // ------------------------------------------------ reset values
    check_read("ID", 16'h000, 32'h4246_4331);
    check_read("VERSION", 16'h001, 32'h0002_0000);
    check_read("CONTROL", 16'h002, 32'h0);
    check_read("TIME_LOAD_LO", 16'h004, 32'h0);
    check_read("TIME_LOAD_HI", 16'h005, 32'h0);
    check_read("INT_LENGTH", 16'h020, 32'd104_167);
    check_read("SWAP_AT_LO", 16'h021, 32'h0);
    check_read("SWAP_AT_HI", 16'h022, 32'h0);
    check_read("STATION_ID", 16'h026, 32'h0);
    for (int k = 0; k < 9; k++) check_read("REQUANT_SHIFT", 16'h0C0 + 16'(k), 32'd16);
    for (int a = 16'h028; a < 16'h038; a++) check_read("released block 0x028-0x037", 16'(a), 32'h0);
    check_read("DUMP_CONTROL", 16'h038, 32'h1);
    for (int p = 0; p < 2; p++)
      for (int f = 0; f < 10; f++)
        check_read("NET", 16'h080 + 16'(32 * p + f), 32'h0);

    // ------------------------------------------------ read/write registers
    value = $urandom;
    spi_write(16'h004, value);        check_read("TIME_LOAD_LO", 16'h004, value);
    spi_write(16'h005, ~value);       check_read("TIME_LOAD_HI", 16'h005, ~value);
    spi_write(16'h026, 32'hdead_beef); check_read("STATION_ID", 16'h026, 32'h0000_beef);
    expect_equal("station_id port", 64'(station_id), 64'h beef);
    for (int k = 0; k < 9; k++) spi_write(16'h0C0 + 16'(k), 32'hffff_ffe0 | 32'(k * 3 + 1));
    for (int a = 16'h028; a < 16'h038; a++) spi_write(16'(a), 32'hffff_ffff);
    for (int a = 16'h0C9; a < 16'h0D0; a++) spi_write(16'(a), 32'hffff_ffff);
    for (int k = 0; k < 9; k++) begin
      check_read("REQUANT_SHIFT", 16'h0C0 + 16'(k), 32'(k * 3 + 1));
      expect_equal("requant_shift port", 64'(requant_shift[k]), 64'(k * 3 + 1));
    end
    for (int a = 16'h028; a < 16'h038; a++) check_read("released block after writes", 16'(a), 32'h0);
    for (int a = 16'h0C9; a < 16'h0D0; a++) check_read("REQUANT_SHIFT block beyond beam 8", 16'(a), 32'h0);
    spi_write(16'h038, 32'hffff_fffe); check_read("DUMP_CONTROL", 16'h038, 32'h0);
    expect_equal("dump_enable port", 64'(dump_enable), 64'h0);
    spi_write(16'h038, 32'h1);

    spi_write(16'h020, 32'd0);         check_read("INT_LENGTH zero ignored", 16'h020, 32'd104_167);
    spi_write(16'h020, 32'd1_041_668); check_read("INT_LENGTH over ignored", 16'h020, 32'd104_167);
    spi_write(16'h020, 32'd1_250_000); check_read("INT_LENGTH release 1.0 limit ignored", 16'h020, 32'd104_167);
    spi_write(16'h020, 32'h0020_0001); check_read("INT_LENGTH above the field ignored", 16'h020, 32'd104_167);
    spi_write(16'h020, 32'd1);         check_read("INT_LENGTH 1", 16'h020, 32'd1);
    spi_write(16'h020, 32'd1_041_667); check_read("INT_LENGTH max", 16'h020, 32'd1_041_667);
    expect_equal("INT_LENGTH at the timing unit", 64'(dut.timing.int_length), 64'd1_041_667);
    spi_write(16'h020, 32'd5);         check_read("INT_LENGTH 5", 16'h020, 32'd5);

    for (int p = 0; p < 2; p++) begin
      logic [31:0] words [10];
      for (int f = 0; f < 10; f++) words[f] = $urandom;
      for (int f = 0; f < 10; f++) spi_write(16'h080 + 16'(32 * p + f), words[f]);
      check_read("NET_CONTROL", 16'h080 + 16'(32 * p), {31'b0, words[0][0]});
      check_read("SRC_MAC_HI", 16'h081 + 16'(32 * p), {16'b0, words[1][15:0]});
      check_read("SRC_MAC_LO", 16'h082 + 16'(32 * p), words[2]);
      check_read("DST_MAC_HI", 16'h083 + 16'(32 * p), {16'b0, words[3][15:0]});
      check_read("DST_MAC_LO", 16'h084 + 16'(32 * p), words[4]);
      check_read("SRC_IP", 16'h085 + 16'(32 * p), words[5]);
      check_read("DST_IP", 16'h086 + 16'(32 * p), words[6]);
      check_read("BEAM_PORTS", 16'h087 + 16'(32 * p), words[7]);
      check_read("DUMP_PORTS", 16'h088 + 16'(32 * p), p == 0 ? words[8] : 32'h0);
      check_read("TRANSIENT_PORTS", 16'h089 + 16'(32 * p), words[9]);
      expect_equal("net_enable port", 64'(net_enable[p]), 64'(words[0][0]));
      expect_equal("source_mac port", 64'(source_mac[p]), {16'b0, words[1][15:0], words[2]});
      expect_equal("destination_mac port", 64'(destination_mac[p]), {16'b0, words[3][15:0], words[4]});
      expect_equal("source_ip port", 64'(source_ip[p]), 64'(words[5]));
      expect_equal("destination_ip port", 64'(destination_ip[p]), 64'(words[6]));
      expect_equal("beam ports", 64'({beam_source_port[p], beam_destination_port[p]}), 64'(words[7]));
      expect_equal("transient ports", 64'({transient_source_port[p], transient_destination_port[p]}), 64'(words[9]));
      if (p == 0) expect_equal("dump ports", 64'({dump_source_port, dump_destination_port}), 64'(words[8]));
    end

    // ------------------------------------------------ read-only status
    converter_aligned       = 4'b1011;
    converter_lost          = 4'b0100;
    converter_in_window     = 4'b1001;
    link_status             = {4'b1011, 4'b1101};
    active_bank             = 1'b1;
    swap_pending            = 1'b1;
    for (int n = 0; n < 4; n++) begin
      converter_arrival_phase[n] = 2'(n);
      converter_bitslip[n]       = 4'(11 - n);
      converter_lane_delay[n]    = 7'(100 + n);
      converter_drop_count[n]    = {$urandom, $urandom};
      converter_rejoin_count[n]  = {$urandom, $urandom};
    end
    frames_sent = {32'd777, 32'd123456};
    rx_frames   = {32'd42, 32'd99};
    wait_cycles(5);
    check_read("STATUS", 16'h003, {19'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 4'b1011, 1'b0, 1'b0, 1'b0, 1'b1});
    check_read("BANK", 16'h023, 32'h3);
    for (int n = 0; n < 4; n++) begin
      check_read("CONV_STATUS", 16'h040 + 16'(8 * n),
                 {9'b0, 7'(100 + n), 4'b0, 4'(11 - n), 2'b0, 2'(n), converter_in_window[n],
                  1'b1, converter_lost[n], converter_aligned[n]});
      wide = converter_drop_count[n];
      check_read("CONV_DROP_LO", 16'h042 + 16'(8 * n), wide[31:0]);
      converter_drop_count[n] = {$urandom, $urandom};
      check_read("CONV_DROP_HI latched", 16'h043 + 16'(8 * n), wide[63:32]);
      wide = converter_rejoin_count[n];
      check_read("CONV_REJOIN_LO", 16'h044 + 16'(8 * n), wide[31:0]);
      converter_rejoin_count[n] = {$urandom, $urandom};
      check_read("CONV_REJOIN_HI latched", 16'h045 + 16'(8 * n), wide[63:32]);
    end
    check_read("FRAMES_SENT A", 16'h08A, 32'd123456);
    check_read("FRAMES_SENT B", 16'h0AA, 32'd777);
    check_read("RX_FRAMES A", 16'h08C, 32'd99);
    check_read("RX_FRAMES B", 16'h0AC, 32'd42);
    check_read("LINK_STATUS A", 16'h08D, 32'hd);
    check_read("LINK_STATUS B", 16'h0AD, 32'hb);

    // ------------------------------------------------ writes to read-only words are ignored
    spi_write(16'h000, 32'h0);
    spi_write(16'h003, 32'hffff_ffff);
    spi_write(16'h023, 32'h0);
    check_read("ID after write", 16'h000, 32'h4246_4331);
    check_read("BANK after write", 16'h023, 32'h3);

    // ------------------------------------------------ unmapped and write-only words read 0
    foreach (unmapped[i]) check_read("unmapped", unmapped[i], 32'h0);

    // ------------------------------------------------ management frame start
    mdio_start_delay();

    // ------------------------------------------------ event counters
    count_events();

    // ------------------------------------------------ weight handshake
    weight_traffic();

    // ------------------------------------------------ swap requests
    swap_traffic();

    // ------------------------------------------------ frames cut short and bad commands
    framing();

    // ------------------------------------------------ clock monitor
    clock_checks();

    // ------------------------------------------------ station timing through the registers
    timing_checks();

    // ------------------------------------------------ resets alone in mid-traffic
    reset_checks();

    // ------------------------------------------------ power-on reset and the first access after it
    power_on_sweep();

    check_known("at the end");
    if (false_absent != 0) fail($sformatf("%0d cycles with a running clock read as absent", false_absent));

    $display("regs: %0d checks, %0d weights accepted", checks, accepted);
    if (errors == 0) $display("PASS tb_bfc_regs");
    else             $display("FAIL tb_bfc_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL tb_bfc_regs: time-out");
    $finish;
  end

  // ---------------------------------------------------------------- unknown outputs
  task automatic check_known(input string when);
    checks++;
    // A reduction XOR is unknown if any bit is. Icarus 13 reports
    // $isunknown of a concatenation as true even when every part is known.
    if ((^{spi_miso, por_n, array_rst_n, capture_rst_n, capture_array_rst_n, tx_rst_n,
                    tx_array_rst_n, rx_a_rst_n, rx_a_array_rst_n, rx_b_rst_n, rx_b_array_rst_n,
                    slot_strobe, slot_count, running, frame_phase_valid, integration_phase, int_length,
                    ring_slot0, ring_epoch0,
                    converter_clock_present, weight_valid, weight_beam, weight_element, weight_re,
                    weight_im, swap_request, swap_sample, station_id, requant_shift, dump_enable,
                    net_enable, source_mac, destination_mac, source_ip, destination_ip,
                    beam_source_port, beam_destination_port, dump_source_port,
                    dump_destination_port, transient_source_port, transient_destination_port}) === 1'bx)
      fail($sformatf("unknown output %s", when));
  endtask

  // ---------------------------------------------------------------- event counters
  task automatic pulse_events(input int times, input logic [8:0] beams);
    repeat (times) begin
      @(negedge clk);
      saturation_pulse = beams;
      @(negedge clk);
      saturation_pulse = '0;
    end
  endtask

  task automatic count_events();
    int expected [9];
    for (int k = 0; k < 9; k++) expected[k] = 0;
    for (int i = 0; i < 40; i++) begin
      logic [8:0] beams;
      beams = 9'($urandom);
      pulse_events(1, beams);
      for (int k = 0; k < 9; k++) expected[k] += beams[k];
    end
    for (int k = 0; k < 9; k++) pulse_events(k + 1, 9'(1 << k));
    for (int k = 0; k < 9; k++) expected[k] += k + 1;
    for (int k = 0; k < 9; k++) check_read("SATURATIONS", 16'h0D0 + 16'(k), 32'(expected[k]));

    // the release 1.0 addresses of the counters clear nothing
    for (int a = 16'h028; a < 16'h038; a++) spi_write(16'(a), 32'h0);
    for (int a = 16'h0D9; a < 16'h0E0; a++) spi_write(16'(a), 32'h0);
    for (int k = 0; k < 9; k++) check_read("SATURATIONS after writes to 0x028-0x037", 16'h0D0 + 16'(k), 32'(expected[k]));
    for (int k = 0; k < 9; k++) check_read("REQUANT_SHIFT after writes to 0x028-0x037", 16'h0C0 + 16'(k), 32'(k * 3 + 1));

    // each counter clears alone
    for (int k = 0; k < 9; k++) begin
      spi_write(16'h0D0 + 16'(k), 32'h0);
      expected[k] = 0;
      for (int j = 0; j < 9; j++)
        check_read($sformatf("SATURATIONS[%0d] after clearing %0d", j, k), 16'h0D0 + 16'(j), 32'(expected[j]));
    end
    pulse_events(3, 9'h1ff);
    for (int k = 0; k < 9; k++) check_read("SATURATIONS counting again", 16'h0D0 + 16'(k), 32'd3);
    spi_write(16'h0D3, 32'h0);
    check_read("SATURATIONS[3] cleared", 16'h0D3, 32'h0);
    check_read("SATURATIONS[4] kept", 16'h0D4, 32'd3);

    // an event in the clearing cycle is counted after the clear
    fork
      spi_write(16'h0D5, 32'h0);
      begin
        @(posedge dut.register_file.clear_saturations[5]);
        #1;
        saturation_pulse[5] = 1'b1;
        @(posedge clk);
        #1;
        saturation_pulse[5] = 1'b0;
      end
    join
    check_read("SATURATIONS[5] event in clear cycle", 16'h0D5, 32'h1);

    repeat (7) begin
      @(negedge clk); dump_sent = 1'b1; dump_dropped = 1'b1;
      @(negedge clk); dump_sent = 1'b0; dump_dropped = 1'b0;
    end
    check_read("DUMPS_SENT", 16'h039, 32'd7);
    check_read("DUMPS_DROPPED", 16'h03A, 32'd7);
    spi_write(16'h039, 32'h0);
    spi_write(16'h03A, 32'h0);
    check_read("DUMPS_SENT not cleared by write", 16'h039, 32'd7);
    check_read("DUMPS_DROPPED cleared", 16'h03A, 32'd0);

    for (int n = 0; n < 4; n++)
      repeat (n + 2) begin
        @(negedge clk); converter_loss[n] = 1'b1;
        @(negedge clk); converter_loss[n] = 1'b0;
      end
    for (int n = 0; n < 4; n++) check_read("CONV_LOSSES", 16'h041 + 16'(8 * n), 32'(n + 2));
    spi_write(16'h049, 32'h0);
    check_read("CONV_LOSSES[1] cleared", 16'h049, 32'h0);
    check_read("CONV_LOSSES[2] kept", 16'h051, 32'd4);

    // both sources of one port in the same cycle count twice
    repeat (5) begin
      @(negedge clk); frame_dropped = {2'b01, 2'b11};
      @(negedge clk); frame_dropped = '0;
    end
    check_read("FRAMES_DROPPED A", 16'h08B, 32'd10);
    check_read("FRAMES_DROPPED B", 16'h0AB, 32'd5);
    spi_write(16'h08B, 32'h1234);
    check_read("FRAMES_DROPPED A cleared", 16'h08B, 32'd0);
    check_read("FRAMES_DROPPED B kept", 16'h0AB, 32'd5);
  endtask

  // ---------------------------------------------------------------- MDIO start
  // The SCK edges are placed 1 ns after array clock edges, so the count of
  // edges does not depend on how a simulator orders equal times. The figures
  // are those of the interface document, section 4.4.
  localparam int MDIO_BUSY_EDGES  = 6;
  localparam int MDIO_DRIVE_EDGES = 7;
  localparam int MDIO_MDC_EDGES   = 27;

  task automatic mdio_start_delay();
    jitter = 1'b0;
    for (int p = 0; p < 2; p++) begin
      @(posedge clk);
      #(1.0 - cs_setup + 40.0);
      spi_write(16'h090 + 16'(32 * p), 32'h1);
      check_read("MDIO_CONTROL busy after the start", 16'h090 + 16'(32 * p), 32'h1);
      expect_equal($sformatf("port %0d busy set, array clock edges after the write", p),
                   64'(first_busy[p]), 64'(MDIO_BUSY_EDGES));
      expect_equal($sformatf("port %0d first MDIO drive, array clock edges after the write", p),
                   64'(first_drive[p]), 64'(MDIO_DRIVE_EDGES));
      expect_equal($sformatf("port %0d first rising MDC edge, array clock edges after the write", p),
                   64'(first_mdc[p]), 64'(MDIO_MDC_EDGES));
      $display("MDIO port %0d: busy at edge %0d, first drive at edge %0d, first rising MDC edge at edge %0d after the write",
               p, first_busy[p], first_drive[p], first_mdc[p]);
      wait_cycles(64 * 40 + 40);
      check_read("MDIO_CONTROL idle after the frame", 16'h090 + 16'(32 * p), 32'h0);
      counting = 1'b0;
    end
    jitter = 1'b1;
  endtask

  // ---------------------------------------------------------------- weights
  task automatic weight_traffic();
    int earlier;
    for (int i = 0; i < 24; i++) begin
      logic [3:0]  beam;
      logic [4:0]  element;
      logic [31:0] word;
      beam    = 4'(i < 9 ? i : $urandom_range(0, 8));
      element = 5'($urandom);
      word    = $urandom;
      earlier  = accepted;
      spi_write(16'h400 + 16'(32 * beam) + 16'(element), word);
      wait_cycles(30);
      expect_equal("weight accepted", 64'(accepted), 64'(earlier + 1));
      expect_equal("weight beam", 64'(last_beam), 64'(beam));
      expect_equal("weight element", 64'(last_element), 64'(element));
      expect_equal("weight re", 64'(last_re), 64'(word[31:16]));
      expect_equal("weight im", 64'(last_im), 64'(word[15:0]));
    end

    respond = REFUSE;
    for (int i = 0; i < 3; i++) spi_write(16'h400 + 16'(i), 32'h1111_2222);
    check_read("WEIGHT_REFUSED after refusals", 16'h024, 32'd3);

    // A silent engine holds the bus for the whole wait. A read at the
    // shortest frame spacing still gets its answer in time. Chip select
    // stays high for exactly 30 ns here, because a random gap would decide
    // the 45 MHz case.
    respond  = SILENT;
    jitter   = 1'b0;
    cs_idle  = 30.0;
    spi_write(16'h4E0, 32'h3333_4444);
    spi_read(16'h024, data);
    expect_equal("WEIGHT_REFUSED right after a timed-out write", 64'(data), 64'd4);
    spi_write(16'h4E1, 32'h3333_4444);
    spi_read(16'h026, data);
    expect_equal("STATION_ID right after a timed-out write", 64'(data), 64'h beef);
    check_read("WEIGHT_REFUSED after time-outs", 16'h024, 32'd5);
    jitter   = 1'b1;
    cs_idle  = 40.0;
    respond  = ACCEPT;

    earlier = accepted;
    spi_write(16'h51F, 32'h7777_8888);
    wait_cycles(40);
    expect_equal("beam 8 element 31 weight taken", 64'(accepted), 64'(earlier + 1));
    expect_equal("beam 8 element 31 address", 64'({last_beam, last_element}), 64'({4'd8, 5'd31}));
    spi_write(16'h520, 32'h5555_6666);
    wait_cycles(40);
    expect_equal("weight beyond beam 8 ignored", 64'(accepted), 64'(earlier + 1));
    check_read("WEIGHT_REFUSED unchanged beyond beam 8", 16'h024, 32'd5);
    spi_write(16'h024, 32'h0);
    check_read("WEIGHT_REFUSED cleared", 16'h024, 32'd0);
  endtask

  // ---------------------------------------------------------------- swaps
  task automatic swap_traffic();
    int earlier;
    earlier = swaps;
    spi_write(16'h021, 32'h0001_0200);
    wait_cycles(20);
    expect_equal("no swap on LO write", 64'(swaps), 64'(earlier));
    spi_write(16'h022, 32'h0000_0007);
    wait_cycles(20);
    expect_equal("swap on HI write", 64'(swaps), 64'(earlier + 1));
    expect_equal("swap_sample", last_swap_sample, 64'h0000_0007_0001_0200);
    check_read("SWAP_AT_LO", 16'h021, 32'h0001_0200);
    check_read("SWAP_AT_HI", 16'h022, 32'h0000_0007);
    @(negedge clk); swap_refused = 1'b1;
    @(negedge clk); swap_refused = 1'b0;
    check_read("SWAP_REFUSED", 16'h025, 32'd1);
    spi_write(16'h025, 32'h0);
    check_read("SWAP_REFUSED cleared", 16'h025, 32'd0);
  endtask

  // ---------------------------------------------------------------- framing
  task automatic framing();
    logic [31:0] unused;
    int          cut [7] = '{1, 8, 23, 24, 25, 40, 55};
    int          earlier;

    spi_write(16'h026, 32'h0000_1357);
    foreach (cut[i]) spi_transfer({8'h80, 16'h026, 32'h0000_2468, 8'h00}, cut[i], unused);
    check_read("STATION_ID after cut-short writes", 16'h026, 32'h1357);

    spi_transfer({8'h80, 16'h026, 32'h0000_9abc, 8'h00}, 64, unused);
    check_read("STATION_ID after a long write", 16'h026, 32'h9abc);

    foreach (bad_command[i]) spi_transfer({bad_command[i], 16'h026, 32'h0000_4444, 8'h00}, 56, unused);
    check_read("STATION_ID after bad commands", 16'h026, 32'h9abc);
    spi_transfer({8'h40, 16'h000, 8'h00, 32'h0}, 64, data);
    expect_equal("bad read command returns 0", 64'(data), 64'h0);

    earlier = 0;
    spi_transfer({8'h00, 16'h000, 8'h00, 32'h0}, 20, unused);
    spi_transfer({8'h00, 16'h000, 8'h00, 32'h0}, 40, unused);
    check_read("ID after cut-short reads", 16'h000, 32'h4246_4331);

    // shortest chip select setup and gap
    cs_setup = 2.0;
    cs_idle  = 20.0;
    jitter   = 1'b0;
    for (int i = 0; i < 8; i++) begin
      spi_write(16'h026, 32'(i * 1111));
      spi_read(16'h026, data);
      expect_equal("STATION_ID back to back", 64'(data), 64'(16'(i * 1111)));
    end
    cs_setup = 20.0;
    cs_idle  = 40.0;
    jitter   = 1'b1;
    spi_write(16'h026, 32'h0000_beef);
  endtask

  // ---------------------------------------------------------------- clock monitor
  task automatic clock_checks();
    longint stop_time;
    int     monitor_cycles, detect_cycles;
    int     expected [7] = '{1500, 1500, 1500, 1500, 2500, 2500, 2500};

    wait_cycles(3 * GATE_CYCLES);
    for (int i = 0; i < 7; i++) begin
      spi_read(16'h010 + 16'(i), data);
      checks++;
      if (int'(data) < expected[i] - 1 || int'(data) > expected[i] + 1)
        fail($sformatf("CLOCK_RATE[%0d] = %0d, expected %0d +/- 1", i, data, expected[i]));
    end

    @(posedge geared_clock[2]);
    #0.5;
    geared_enable[2] = 1'b0;
    stop_time = $time;
    monitor_cycles = 0;
    detect_cycles = 0;
    while (converter_clock_present[2] || fast_present) begin
      @(posedge clk);
      if (converter_clock_present[2]) monitor_cycles++;
      if (fast_present) detect_cycles++;
    end
    $display("clock loss seen after %0d cycles (monitor, bound %0d) and %0d cycles (fast detector, bound %0d)",
             monitor_cycles, PRESENT_BOUND, detect_cycles, DETECT_BOUND);
    checks += 2;
    if (monitor_cycles > PRESENT_BOUND) fail("clock monitor too slow to see a lost clock");
    if (detect_cycles > DETECT_BOUND) fail("fast detector too slow to see a lost clock");

    spi_read(16'h050, data);
    expect_equal("CONV_STATUS[2] clock present", 64'(data[2]), 64'h0);
    wait_cycles(2 * GATE_CYCLES);
    check_read("CLOCK_RATE[2] stopped", 16'h012, 32'h0);
    geared_enable[2] = 1'b1;
    wait_cycles(20);
    expect_equal("clock present again", 64'(converter_clock_present[2]), 64'h1);
  endtask

  // ---------------------------------------------------------------- station timing
  // The reference runs from the start. PPS starts with the timing checks,
  // one pulse per short second, and pps_skip drops the next pulse.
  longint cycle = 0;
  bit     pps_enable = 1'b0;
  bit     pps_skip = 1'b0;
  longint pps_rises = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ref_sample <= (cycle + 3) % 10 < 5;
    if (cycle % SECOND_CYCLES == 7) begin
      if (pps_enable && !pps_skip) begin
        pps_sample <= 1'b1;
        pps_rises++;
      end
      pps_skip = 1'b0;
    end
    if (cycle % SECOND_CYCLES == 7 + SECOND_CYCLES / 2) pps_sample <= 1'b0;
  end

  logic [63:0] start_label = '0;
  int          starts = 0;

  always @(posedge clk)
    if (start_strobe) begin
      start_label <= slot_count;
      starts      <= starts + 1;
    end

  task automatic wait_pps(input int pulses);
    longint target;
    target = pps_rises + pulses;
    wait (pps_rises == target);
    wait_cycles(200);
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(16'h003, status);
  endtask

  task automatic timing_checks();
    logic [31:0] lo, hi, count, status;
    logic [63:0] value, previous, earlier, after;
    int          pairs, wraps;

    // ------------------------------------------------ acquisition, then a start one second later
    read_status(status);
    expect_equal("STATUS pps_locked before PPS", 64'(status[14]), 64'h0);
    pps_enable = 1'b1;
    wait_pps(1);
    read_status(status);
    expect_equal("STATUS pps_locked after acquisition", 64'(status[14]), 64'h1);
    expect_equal("STATUS running after acquisition", 64'(status[1]), 64'h0);
    check_read("PPS_COUNT_LO after acquisition", 16'h006, 32'(SECOND_COUNT));
    wait_pps(1);
    read_status(status);
    expect_equal("STATUS running", 64'(status[1]), 64'h1);
    expect_equal("STATUS PPS error bits", 64'(status[13:12]), 64'h0);
    check_read("PPS_COUNT_LO", 16'h006, 32'(2 * SECOND_COUNT));
    check_read("PPS_COUNT_HI", 16'h007, 32'd0);
    check_read("PPS_PERIOD", 16'h00A, 32'(SECOND_CYCLES));
    check_read("PPS_ERRORS", 16'h00B, 32'd0);

    // ------------------------------------------------ armed restart, written early in a second
    wait_pps(1);
    spi_write(16'h004, 32'hFFFF_F000);
    spi_write(16'h005, 32'h0000_0000);
    spi_write(16'h002, 32'h0001_0000);
    read_status(status);
    expect_equal("STATUS pps_armed", 64'(status[2]), 64'h1);
    check_read("CONTROL pps_arm reads 0", 16'h002, 32'h0);
    wait_pps(1);
    read_status(status);
    expect_equal("STATUS pps_armed after the expected cycle", 64'(status[2]), 64'h0);
    check_read("PPS_COUNT_LO armed", 16'h006, 32'hFFFF_F000);
    check_read("PPS_COUNT_HI armed", 16'h007, 32'h0);

    // LO/HI pairs across the carry into the high word. SAMPLE_COUNT is the
    // label of the latest read, at most one slot behind slot_count.
    previous = '0;
    pairs = 0;
    wraps = 0;
    while (slot_count < 64'h0000_0001_0000_0400) begin
      earlier = slot_count;
      spi_read(16'h008, lo);
      after = slot_count;
      spi_read(16'h009, hi);
      value = {hi, lo};
      pairs++;
      checks++;
      if (value + 64'd1 < earlier || value > after || value < previous)
        fail($sformatf("SAMPLE_COUNT pair %h outside %h..%h", value, earlier, after));
      if (hi != 0 && previous[63:32] == 0) wraps++;
      previous = value;
    end
    $display("SAMPLE_COUNT: %0d LO/HI pairs read across the carry into the high word", pairs);
    if (wraps != 1) fail("SAMPLE_COUNT pairs did not cross the carry");

    // ------------------------------------------------ missing PPS
    spi_read(16'h006, count);
    pps_skip = 1'b1;
    wait (pps_skip == 1'b0);
    wait_cycles(200);
    read_status(status);
    expect_equal("STATUS pps_missing after a missing edge", 64'(status[12]), 64'h1);
    expect_equal("STATUS pps_error after a missing edge", 64'(status[13]), 64'h1);
    expect_equal("STATUS running after a missing edge", 64'(status[1]), 64'h1);
    check_read("PPS_COUNT advanced without an edge", 16'h006, count + 32'(SECOND_COUNT));
    check_read("PPS_ERRORS after a missing edge", 16'h00B, 32'd1);
    wait_pps(1);
    read_status(status);
    expect_equal("STATUS pps_missing after an on-time edge", 64'(status[12]), 64'h0);
    spi_write(16'h00B, 32'h0);
    check_read("PPS_ERRORS cleared", 16'h00B, 32'd0);
    read_status(status);
    expect_equal("STATUS pps_error cleared", 64'(status[13]), 64'h0);

    // ------------------------------------------------ pps_acquire without array reset has no effect
    spi_write(16'h002, 32'h0002_0000);
    read_status(status);
    expect_equal("STATUS pps_locked after pps_acquire alone", 64'(status[14]), 64'h1);
    expect_equal("STATUS running after pps_acquire alone", 64'(status[1]), 64'h1);
  endtask

  // ---------------------------------------------------------------- resets
  task automatic single_reset(input int bit_index, input string name);
    logic [31:0] control;
    control = 32'(1) << bit_index;
    spi_write(16'h002, control);
    wait_cycles(3);
    checks++;
    if (bit_index >= 4 && bit_index <= 7) begin
      if (capture_rst_n[bit_index - 4] !== 1'b0 || capture_array_rst_n[bit_index - 4] !== 1'b0)
        fail($sformatf("%s not asserted", name));
      if ((capture_rst_n | (4'b1 << (bit_index - 4))) !== 4'hf) fail($sformatf("%s disturbed another capture", name));
    end
    if (bit_index == 8 && (tx_rst_n !== 1'b0 || tx_array_rst_n !== 1'b0)) fail("tx reset not asserted");
    if (bit_index == 9 && (rx_a_rst_n !== 1'b0 || rx_a_array_rst_n !== 1'b0)) fail("rx_a reset not asserted");
    if (bit_index == 10 && (rx_b_rst_n !== 1'b0 || rx_b_array_rst_n !== 1'b0)) fail("rx_b reset not asserted");
    if (bit_index != 8 && tx_rst_n !== 1'b1) fail($sformatf("%s disturbed tx", name));
    if (bit_index != 9 && rx_a_rst_n !== 1'b1) fail($sformatf("%s disturbed rx_a", name));
    if (bit_index != 10 && rx_b_rst_n !== 1'b1) fail($sformatf("%s disturbed rx_b", name));
    if (array_rst_n !== 1'b1 || por_n !== 1'b1) fail($sformatf("%s disturbed the array", name));

    // traffic carries on while the domain is in reset
    spi_write(16'h026, 32'(bit_index));
    check_read($sformatf("STATION_ID during %s", name), 16'h026, 32'(bit_index));
    check_read($sformatf("CONTROL during %s", name), 16'h002, control);
    spi_write(16'h002, 32'h0);
    wait_cycles(6);
    checks++;
    if (capture_rst_n !== 4'hf || tx_rst_n !== 1'b1 || rx_a_rst_n !== 1'b1 || rx_b_rst_n !== 1'b1 ||
        capture_array_rst_n !== 4'hf || tx_array_rst_n !== 1'b1 || rx_a_array_rst_n !== 1'b1 ||
        rx_b_array_rst_n !== 1'b1)
      fail($sformatf("%s not released", name));
  endtask

  task automatic reset_checks();
    int before_releases;
    int before_swaps, before_accepted;

    before_releases = releases;
    for (int n = 0; n < 4; n++) single_reset(4 + n, $sformatf("capture reset %0d", n));
    single_reset(8, "tx reset");
    single_reset(9, "rx_a reset");
    single_reset(10, "rx_b reset");
    expect_equal("domain releases seen", 64'(releases - before_releases), 64'd7);

    // assertion needs no clock in the domain, release waits for it
    geared_enable[1] = 1'b0;
    wait_cycles(5);
    spi_write(16'h002, 32'h0000_0020);
    wait_cycles(3);
    expect_equal("capture reset 1 asserted without its clock", 64'(capture_rst_n[1]), 64'h0);
    spi_write(16'h002, 32'h0);
    wait_cycles(20);
    expect_equal("capture reset 1 held without its clock", 64'(capture_rst_n[1]), 64'h0);
    geared_enable[1] = 1'b1;
    wait_cycles(10);
    expect_equal("capture reset 1 released with its clock", 64'(capture_rst_n[1]), 64'h1);

    // array reset: registers stay, weights and swaps are taken, and the
    // data path restarts at the next expected cycle, with or without an edge
    spi_write(16'h026, 32'h0000_0abc);
    spi_write(16'h002, 32'h0000_0001);
    wait_cycles(3);
    expect_equal("array reset asserted", 64'(array_rst_n), 64'h0);
    expect_equal("running dropped", 64'(running), 64'h0);
    before_accepted = accepted;
    before_swaps = swaps;
    spi_write(16'h410, 32'h1234_5678);
    spi_write(16'h022, 32'h0);
    wait_cycles(20);
    expect_equal("weight taken in array reset", 64'(accepted), 64'(before_accepted + 1));
    expect_equal("swap taken in array reset", 64'(swaps), 64'(before_swaps + 1));
    check_read("WEIGHT_REFUSED in array reset", 16'h024, 32'd0);
    check_read("SWAP_REFUSED in array reset", 16'h025, 32'd0);
    check_read("STATION_ID kept in array reset", 16'h026, 32'h0abc);
    check_read("INT_LENGTH kept in array reset", 16'h020, 32'd5);
    spi_read(16'h006, data);
    wait_pps(1);
    check_read("PPS_COUNT advances in array reset", 16'h006, data + 32'(SECOND_COUNT));
    expect_equal("no start in array reset", 64'(running), 64'h0);
    spi_write(16'h002, 32'h0);
    pps_skip = 1'b1;
    wait (pps_skip == 1'b0);
    wait_cycles(200);
    expect_equal("restart at the expected cycle without an edge", 64'(running), 64'h1);
    spi_read(16'h006, data);
    expect_equal("first label after the restart", 64'(start_label[31:0] + 32'd4), 64'(data));
    spi_write(16'h00B, 32'h0);

    // re-acquisition: pps_acquire with the array reset drops the lock, the
    // next edge locks again and the start follows a second later
    spi_write(16'h002, 32'h0002_0001);
    spi_read(16'h003, data);
    expect_equal("STATUS pps_locked after pps_acquire", 64'(data[14]), 64'h0);
    wait_pps(1);
    spi_read(16'h003, data);
    expect_equal("STATUS pps_locked after re-acquisition", 64'(data[14]), 64'h1);
    spi_write(16'h002, 32'h0);
    wait_pps(1);
    expect_equal("start a second after re-acquisition", 64'(running), 64'h1);
    check_read("PPS_ERRORS through re-acquisition", 16'h00B, 32'd0);
    pps_enable = 1'b0;

    // Power-on reset while a write frame is on the wire. Its request toggle
    // comes 56 SCK periods after chip select falls, inside the reset, so the
    // write is dropped.
    fork
      spi_write(16'h026, 32'h0000_7777);
      begin
        #(cs_setup + 110.0 * sck_half - 260.0);
        pll_lock = 1'b0;
        #0.1;
        expect_equal("power-on reset asserted at once", 64'(por_n), 64'h0);
        #100;
        pll_lock = 1'b1;
      end
    join
    wait (por_n === 1'b1);
    wait_cycles(3);
    check_read("STATION_ID after power-on reset", 16'h026, 32'h0);
    check_read("INT_LENGTH after power-on reset", 16'h020, 32'd104_167);
    check_read("PPS_COUNT_LO after power-on reset", 16'h006, 32'h0);
    check_read("WEIGHT_REFUSED after power-on reset", 16'h024, 32'h0);
  endtask

  // ---------------------------------------------------------------- first access after power-on reset
  // A read is launched so that its request toggle lands at a swept offset
  // around the release. A request seen in reset is dropped and reads 0, one
  // seen from the first cycle after release is served.
  task automatic power_on_sweep();
    real    release_delay;
    real    lock_time;
    real    frame_time;
    int     first_cycle_hits = 0;
    int     served = 0;
    int     dropped = 0;
    logic   seen_in_reset;
    logic   seen_first_cycle;

    jitter   = 1'b0;
    cs_setup = 20.0;

    // calibrate the release against the lock edge
    @(posedge clk);
    #1;
    pll_lock = 1'b0;
    #50;
    @(posedge clk);
    #1;
    lock_time = $realtime;
    pll_lock = 1'b1;
    wait (por_n === 1'b1);
    release_delay = $realtime - lock_time;

    for (int step = -24; step <= 24; step++) begin
      @(posedge clk);
      #1;
      pll_lock = 1'b0;
      lock_time  = $realtime + 2000.0;
      frame_time = lock_time + release_delay - cs_setup - 48.0 * sck_half + 1.25 * step;
      seen_in_reset = 1'b0;
      seen_first_cycle = 1'b0;
      fork
        begin
          #(lock_time - $realtime);
          pll_lock = 1'b1;
        end
        begin
          #(frame_time - $realtime);
          spi_read(16'h000, data);
        end
        begin
          #(lock_time - $realtime);
          while (por_n !== 1'b1) begin
            @(posedge clk);
            if (por_n !== 1'b1 && dut.register_bus.request_level != dut.register_bus.request_seen)
              seen_in_reset = 1'b1;
          end
          if (dut.register_bus.request_level != dut.register_bus.request_seen) seen_first_cycle = 1'b1;
        end
      join
      checks++;
      if (seen_first_cycle) first_cycle_hits++;
      if (data == 32'h4246_4331) served++;
      else if (data == 32'h0) dropped++;
      else fail($sformatf("read around power-on release returned %h", data));
      if (seen_first_cycle && data != 32'h4246_4331) fail("read in the first cycle after power-on reset not served");
      if (!seen_first_cycle && !seen_in_reset && data != 32'h4246_4331) fail("read after power-on reset not served");
      if (seen_in_reset && data != 32'h0) fail("read requested inside power-on reset was served");
    end
    $display("power-on sweep: %0d served, %0d dropped in reset, %0d in the first cycle after release",
             served, dropped, first_cycle_hits);
    if (first_cycle_hits == 0) fail("sweep never hit the first cycle after power-on reset");
    if (dropped == 0) fail("sweep never hit a request inside power-on reset");
    jitter = 1'b1;
  endtask

endmodule
