// ----------------------------------------------------------------------------
// tb_bfc_register_file.sv  bus accesses at reset boundaries, cycle exact
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_bfc_register_file;
  import bfc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic [31:0] bus_read_data;
  logic        array_reset;
  logic        pps_acquire;
  logic        pps_locked = 1'b0;
  logic        pps_missing = 1'b0;
  logic [1:0]  pps_error_pulse = '0;
  logic [63:0] sample_count = '0;
  logic        weight_valid;
  logic        weight_ready = 1'b0;
  logic        swap_request;
  logic [63:0] swap_sample;
  logic [1:0][3:0]  link_status = '0;
  logic [1:0]       receive_clock_present = '0;
  logic [1:0]       mdio_start_read;
  logic [1:0]       mdio_start_write;
  logic [1:0][4:0]  mdio_phy_address;
  logic [1:0][4:0]  mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0]       mdio_busy;
  logic [1:0]       mdio_ignored;
  logic [1:0][15:0] mdio_read_data;
  logic [1:0]       mdc;
  logic [1:0]       mdio_out;
  logic [1:0]       mdio_oe;
  logic [1:0]       phy_out;
  logic [1:0]       phy_oe;
  logic [1:0]       mdio_line;
  int               phy_errors [2];
  int               phy_reads [2];
  int               phy_writes [2];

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
    .array_reset                (array_reset),
    .capture_reset              (),
    .tx_reset                   (),
    .rx_reset_a                 (),
    .rx_reset_b                 (),
    .pps_arm                    (),
    .pps_acquire                (pps_acquire),
    .time_load                  (),
    .int_length                 (),
    .pll_lock                   (1'b1),
    .running                    (1'b0),
    .pps_armed                  (1'b0),
    .pps_locked                 (pps_locked),
    .pps_missing                (pps_missing),
    .pps_error_pulse            (pps_error_pulse),
    .pps_count                  ('0),
    .sample_count               (sample_count),
    .pps_period                 ('0),
    .clock_rate                 ('0),
    .weight_valid               (weight_valid),
    .weight_ready               (weight_ready),
    .weight_refused             (1'b0),
    .weight_beam                (),
    .weight_element             (),
    .weight_re                  (),
    .weight_im                  (),
    .swap_request               (swap_request),
    .swap_sample                (swap_sample),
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
    .transient_source_port      (),
    .transient_destination_port (),
    .frames_sent                ('0),
    .frame_dropped              ('0),
    .rx_frames                  ('0),
    .link_status                (link_status),
    .receive_clock_present      (receive_clock_present),
    .transient_trigger          (),
    .transient_abort            (),
    .transient_before           (),
    .transient_after            (),
    .transient_clear            (),
    .transient_open             (1'b0),
    .transient_clearing         (1'b0),
    .transient_drop_flag        (1'b0),
    .transient_buffered         (1'b0),
    .transient_dropped          ('0),
    .transient_omitted          ('0),
    .transient_ignored          ('0),
    .transient_packets_dropped  ('0),
    .mdio_start_read            (mdio_start_read),
    .mdio_start_write           (mdio_start_write),
    .mdio_phy_address           (mdio_phy_address),
    .mdio_register              (mdio_register),
    .mdio_write_data            (mdio_write_data),
    .mdio_busy                  (mdio_busy),
    .mdio_ignored               (mdio_ignored),
    .mdio_read_data             (mdio_read_data)
  );

  // ---------------------------------------------------------------- PHY management
  // PHY A answers at address 0, so the reset value of MDIO_ADDRESS reaches
  // it, and takes the full 300 ns to drive. PHY B answers at address 3.
  for (genvar p = 0; p < 2; p++) begin : management
    bfc_mdio_master master (
      .clk              (clk),
      .rst_n            (rst_n),
      .start_read       (mdio_start_read[p]),
      .start_write      (mdio_start_write[p]),
      .phy_address      (mdio_phy_address[p]),
      .register_address (mdio_register[p]),
      .write_data       (mdio_write_data[p]),
      .busy             (mdio_busy[p]),
      .ignored          (mdio_ignored[p]),
      .read_data        (mdio_read_data[p]),
      .mdc              (mdc[p]),
      .mdio_out         (mdio_out[p]),
      .mdio_oe          (mdio_oe[p]),
      .mdio_in          (mdio_line[p])
    );

    assign mdio_line[p] = mdio_oe[p] ? mdio_out[p] : phy_oe[p] ? phy_out[p] : 1'b1;

    always @(posedge clk)
      if (rst_n && !mdio_busy[p] && (mdio_oe[p] || mdc[p]))
        fail($sformatf("port %0d drives MDIO or MDC between frames", p));
  end

  tb_mdio_phy #(.PHY_ADDRESS(5'd0), .DRIVE_DELAY(300.0)) phy_a (
    .mdc (mdc[0]), .master_out (mdio_out[0]), .master_oe (mdio_oe[0]),
    .slave_out (phy_out[0]), .slave_oe (phy_oe[0]),
    .errors (phy_errors[0]), .reads (phy_reads[0]), .writes (phy_writes[0])
  );

  tb_mdio_phy #(.PHY_ADDRESS(5'd3), .DRIVE_DELAY(10.0)) phy_b (
    .mdc (mdc[1]), .master_out (mdio_out[1]), .master_oe (mdio_oe[1]),
    .slave_out (phy_out[1]), .slave_oe (phy_oe[1]),
    .errors (phy_errors[1]), .reads (phy_reads[1]), .writes (phy_writes[1])
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_bfc_register_file: stopped at the first error");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- bus driver
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_word, output int latency);
    @(negedge clk);
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    @(negedge clk);
    bus_request    = 1'b0;
    latency = 1;
    while (!bus_done) begin
      @(negedge clk);
      latency++;
    end
    read_word = bus_read_data;
  endtask

  int latency_unused;

  task automatic mdio_wait(input int port, output logic [31:0] control);
    int polls;
    polls = 0;
    do begin
      access(1'b0, 16'(16'h090 + 32 * port), 32'h0, control, latency_unused);
      polls++;
      repeat (50) @(negedge clk);
    end while (control[0] && polls < 200);
    if (control[0]) fail($sformatf("MDIO port %0d still busy", port));
  endtask

  always @(posedge clk) weight_ready <= weight_valid && !weight_ready;

  int swaps = 0;
  always @(posedge clk) if (swap_request) swaps <= swaps + 1;

  int accepted = 0;
  always @(posedge clk) if (weight_valid && weight_ready) accepted <= accepted + 1;

  int acquires = 0;
  always @(posedge clk) if (pps_acquire) acquires <= acquires + 1;

  // ---------------------------------------------------------------- sequence
  logic [31:0] word;
  int          latency;
  int          worst_read = 0;
  int          worst_write = 0;

  initial begin
    // a read issued so that it reaches the register file in the first cycle
    // after power-on reset
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n          = 1'b1;
    bus_request    = 1'b1;
    bus_address    = 16'h000;
    @(negedge clk);
    bus_request    = 1'b0;
    latency = 1;
    while (!bus_done) begin
      @(negedge clk);
      latency++;
    end
    checks++;
    if (bus_read_data !== 32'h4246_4331) fail("read in the first cycle after power-on reset");
    worst_read = latency;

    for (int i = 0; i < 20; i++) begin
      access(1'b0, 16'(i), 32'h0, word, latency);
      if (latency > worst_read) worst_read = latency;
      access(1'b1, 16'h026, 32'(i), word, latency);
      if (latency > worst_write) worst_write = latency;
    end

    // CONTROL write that asserts or releases the array reset, followed in
    // the next cycles by a weight write and a swap request. Both are taken,
    // because the weight path and the pending swap are outside that reset.
    for (int edge_index = 0; edge_index < 2; edge_index++)
      for (int gap = 0; gap < 3; gap++) begin
        int accepted_before, swaps_before;
        accepted_before = accepted;
        swaps_before    = swaps;
        access(1'b1, 16'h002, 32'(edge_index), word, latency);
        @(negedge clk);
        bus_request    = 1'b1;
        bus_write      = 1'b1;
        bus_address    = 16'h002;
        bus_write_data = 32'(1 - edge_index);
        repeat (gap) begin
          @(negedge clk);
          bus_request  = 1'b0;
        end
        @(negedge clk);
        bus_request    = 1'b1;
        bus_address    = 16'h421;
        bus_write_data = 32'h0102_0304;
        @(negedge clk);
        bus_address    = 16'h022;
        bus_write_data = 32'h0;
        @(negedge clk);
        bus_request    = 1'b0;
        repeat (20) @(negedge clk);
        checks += 3;
        if (array_reset !== 1'(1 - edge_index)) fail("array_reset not set by CONTROL");
        if (accepted != accepted_before + 1)
          fail($sformatf("weight write %0d cycles after array reset %s not taken", gap + 1,
                         edge_index == 0 ? "assertion" : "release"));
        if (swaps != swaps_before + 1)
          fail($sformatf("swap %0d cycles after array reset %s not taken", gap + 2,
                         edge_index == 0 ? "assertion" : "release"));
      end
    access(1'b1, 16'h002, 32'h0, word, latency);
    access(1'b0, 16'h024, 32'h0, word, latency);
    checks++;
    if (word != 0) fail("WEIGHT_REFUSED counted a write around array reset");
    access(1'b0, 16'h025, 32'h0, word, latency);
    checks++;
    if (word != 0) fail("SWAP_REFUSED counted a request around array reset");

    // pps_acquire only with array_reset in the same write
    access(1'b1, 16'h002, 32'h0002_0000, word, latency);
    access(1'b1, 16'h002, 32'h0002_0001, word, latency);
    access(1'b0, 16'h002, 32'h0, word, latency);
    checks += 2;
    if (acquires != 1) fail($sformatf("%0d pps_acquire pulses, expected 1", acquires));
    if (word != 32'h1 || !array_reset) fail("CONTROL after pps_acquire");
    access(1'b1, 16'h002, 32'h0, word, latency);

    // SAMPLE_COUNT LO read latches HI
    sample_count = 64'h0000_0007_FFFF_FFF0;
    access(1'b0, 16'h008, 32'h0, word, latency);
    sample_count = 64'h0000_0008_0000_0001;
    access(1'b0, 16'h009, 32'h0, word, latency);
    checks++;
    if (word != 32'h7) fail($sformatf("SAMPLE_COUNT_HI %h after a LO read, expected latched 7", word));

    // STATUS PPS bits and PPS_ERRORS
    pps_locked  = 1'b1;
    pps_missing = 1'b1;
    repeat (3) begin
      @(negedge clk); pps_error_pulse = 2'b11;
      @(negedge clk); pps_error_pulse = 2'b00;
      @(negedge clk); pps_error_pulse = 2'b01;
      @(negedge clk); pps_error_pulse = 2'b00;
    end
    access(1'b0, 16'h00B, 32'h0, word, latency);
    checks++;
    if (word != 32'd9) fail($sformatf("PPS_ERRORS %0d, expected 9", word));
    access(1'b0, 16'h003, 32'h0, word, latency);
    checks++;
    if (word[14:12] != 3'b111) fail($sformatf("STATUS PPS bits %b, expected 111", word[14:12]));
    fork
      access(1'b1, 16'h00B, 32'h0, word, latency);
      begin
        @(posedge dut.clear_pps_errors);
        #1;
        pps_error_pulse = 2'b10;
        @(posedge clk);
        #1;
        pps_error_pulse = 2'b00;
      end
    join
    access(1'b0, 16'h00B, 32'h0, word, latency);
    checks++;
    if (word != 32'd1) fail($sformatf("PPS_ERRORS %0d after a clear with an event, expected 1", word));
    access(1'b1, 16'h00B, 32'h0, word, latency);
    pps_locked  = 1'b0;
    pps_missing = 1'b0;
    access(1'b0, 16'h003, 32'h0, word, latency);
    checks++;
    if (word[14:12] != 3'b000) fail($sformatf("STATUS PPS bits %b after clear, expected 000", word[14:12]));

    // STATUS link bits, every term alone
    for (int port = 0; port < 2; port++) begin
      logic [3:0] status_value [7];
      logic       clock_value [7];
      logic       expected [7];
      status_value = '{4'b1101, 4'b1100, 4'b1011, 4'b1111, 4'b1001, 4'b0101, 4'b1101};
      clock_value  = '{1'b1,    1'b1,    1'b1,    1'b1,    1'b1,    1'b1,    1'b0};
      expected     = '{1'b1,    1'b0,    1'b0,    1'b0,    1'b0,    1'b0,    1'b0};
      for (int k = 0; k < 7; k++) begin
        link_status[port]           = status_value[k];
        receive_clock_present[port] = clock_value[k];
        access(1'b0, 16'h003, 32'h0, word, latency);
        checks++;
        if (word[8 + port] !== expected[k] || word[9 - port] !== 1'b0)
          fail($sformatf("STATUS link bits %b with LINK_STATUS[%0d] %b and receive clock %0d",
                         word[9:8], port, status_value[k], clock_value[k]));
        access(1'b0, 16'(16'h08D + 32 * port), 32'h0, word, latency);
        checks++;
        if (word !== 32'(status_value[k])) fail($sformatf("LINK_STATUS[%0d] %h", port, word));
      end
      link_status[port]           = '0;
      receive_clock_present[port] = 1'b0;
    end

    // PHY management: a start read of PHY A in the first cycle after a
    // power-on reset, with the reset values of MDIO_ADDRESS
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n          = 1'b1;
    bus_request    = 1'b1;
    bus_write      = 1'b1;
    bus_address    = 16'h090;
    bus_write_data = 32'h1;
    @(negedge clk);
    bus_request    = 1'b0;
    while (!bus_done) @(negedge clk);
    mdio_wait(0, word);
    access(1'b0, 16'h091, 32'h0, word, latency);
    checks++;
    if (word !== 32'h1000 || phy_reads[0] != 1)
      fail($sformatf("MDIO read after power-on reset %h, %0d PHY reads", word, phy_reads[0]));

    // write and read back on port B
    access(1'b1, 16'h0AE, 32'h0000_0503, word, latency);
    access(1'b1, 16'h0AF, 32'h0000_BEEF, word, latency);
    access(1'b1, 16'h0B0, 32'h2, word, latency);
    mdio_wait(1, word);
    access(1'b1, 16'h0B0, 32'h1, word, latency);
    mdio_wait(1, word);
    access(1'b0, 16'h0B1, 32'h0, word, latency);
    checks++;
    if (word !== 32'hBEEF || phy_writes[1] != 1 || phy_reads[1] != 1)
      fail($sformatf("MDIO port B read back %h, %0d writes, %0d reads", word, phy_writes[1], phy_reads[1]));
    access(1'b0, 16'h0AE, 32'h0, word, latency);
    checks++;
    if (word !== 32'h0000_0503) fail($sformatf("MDIO_ADDRESS reads %h", word));

    // a start while busy is ignored, and the running frame keeps its fields
    access(1'b1, 16'h08E, 32'h0000_0700, word, latency);
    access(1'b1, 16'h090, 32'h1, word, latency);
    access(1'b1, 16'h08E, 32'h0000_0900, word, latency);
    access(1'b1, 16'h090, 32'h2, word, latency);
    access(1'b0, 16'h090, 32'h0, word, latency);
    checks++;
    if (word !== 32'h3) fail($sformatf("MDIO_CONTROL %h during a frame with an ignored start", word));
    mdio_wait(0, word);
    checks++;
    if (word !== 32'h2) fail($sformatf("MDIO_CONTROL %h after the frame, ignored flag lost", word));
    access(1'b0, 16'h091, 32'h0, word, latency);
    checks++;
    if (word !== 32'h1707 || phy_writes[0] != 0)
      fail($sformatf("MDIO read %h with an ignored write, %0d PHY writes", word, phy_writes[0]));
    access(1'b1, 16'h090, 32'h1, word, latency);
    mdio_wait(0, word);
    checks++;
    if (word !== 32'h0) fail($sformatf("MDIO_CONTROL %h after an accepted start", word));
    access(1'b0, 16'h091, 32'h0, word, latency);
    checks++;
    if (word !== 32'h1909) fail($sformatf("MDIO read of register 9 %h", word));

    // both start bits start nothing, and an absent PHY reads all ones
    access(1'b1, 16'h0B0, 32'h3, word, latency);
    access(1'b0, 16'h0B0, 32'h0, word, latency);
    checks++;
    if (word !== 32'h0) fail($sformatf("MDIO_CONTROL %h after a command with both starts", word));
    access(1'b1, 16'h0AE, 32'h0000_0104, word, latency);
    access(1'b1, 16'h0B0, 32'h1, word, latency);
    mdio_wait(1, word);
    access(1'b0, 16'h0B1, 32'h0, word, latency);
    checks++;
    if (word !== 32'hFFFF || phy_reads[1] != 1) fail($sformatf("MDIO read of an absent PHY %h", word));
    checks++;
    if (phy_errors[0] != 0 || phy_errors[1] != 0)
      fail($sformatf("PHY models saw %0d and %0d protocol errors", phy_errors[0], phy_errors[1]));

    $display("register file: read latency %0d cycles, write latency %0d cycles", worst_read, worst_write);
    $display("register file: MDIO frames taken by PHY A %0d reads %0d writes, PHY B %0d reads %0d writes",
             phy_reads[0], phy_writes[0], phy_reads[1], phy_writes[1]);
    if (errors == 0) $display("PASS tb_bfc_register_file");
    else             $display("FAIL tb_bfc_register_file: %0d errors", errors);
    $finish;
  end

endmodule


// ---------------------------------------------------------------- PHY management model
// Clause 22 slave with 32 registers. Read data and the turnaround zero are
// driven DRIVE_DELAY after the rising MDC edge, and every rising edge is
// checked against the 2.5 MHz limit and the 10 ns setup and hold.
module tb_mdio_phy #(
  parameter logic [4:0] PHY_ADDRESS = 5'd0,
  parameter realtime    DRIVE_DELAY = 300.0
) (
  input  logic mdc,
  input  logic master_out,
  input  logic master_oe,
  output logic slave_out,
  output logic slave_oe,
  output int   errors,
  output int   reads,
  output int   writes
);
  logic [15:0] registers [32];
  logic        line;
  realtime     last_rise = -1.0e9;
  realtime     last_fall = -1.0e9;
  realtime     last_change = -1.0e9;

  initial begin
    slave_out = 1'b0;
    slave_oe  = 1'b0;
    errors    = 0;
    reads     = 0;
    writes    = 0;
    for (int r = 0; r < 32; r++) registers[r] = 16'(r * 16'h0101 + 16'h1000);
  end

  assign line = master_oe ? master_out : slave_oe ? slave_out : 1'b1;

  always @(master_out or master_oe) last_change = $realtime;

  always @(posedge mdc or negedge mdc)
    if (master_oe && slave_oe) begin
      errors++;
      $display("ERROR %0t: MDIO driven by master and PHY %0d", $time, PHY_ADDRESS);
    end

  always @(negedge mdc) begin
    if ($realtime - last_rise < 160.0) begin
      errors++;
      $display("ERROR %0t: MDC high for %0.1f ns", $time, $realtime - last_rise);
    end
    last_fall = $realtime;
  end

  int          ones = 0;
  int          count = 0;
  logic [13:0] header;
  logic [17:0] tail;
  bit          in_header = 0;
  bit          in_read = 0;
  bit          in_write = 0;
  logic [15:0] read_word;

  task automatic drive_after(input logic value, input logic enable);
    fork
      begin
        #(DRIVE_DELAY);
        slave_out = value;
        slave_oe  = enable;
      end
    join_none
  endtask

  always @(posedge mdc) begin
    if ($realtime - last_rise < 400.0) begin
      errors++;
      $display("ERROR %0t: MDC period %0.1f ns", $time, $realtime - last_rise);
    end
    if ($realtime - last_fall < 160.0) begin
      errors++;
      $display("ERROR %0t: MDC low for %0.1f ns", $time, $realtime - last_fall);
    end
    if (master_oe && $realtime - last_change < 10.0) begin
      errors++;
      $display("ERROR %0t: MDIO setup %0.1f ns", $time, $realtime - last_change);
    end
    last_rise = $realtime;

    if (in_read) begin
      count++;
      if (count == 1)       drive_after(1'b0, 1'b1);
      else if (count <= 17) drive_after(read_word[17 - count], 1'b1);
      else begin
        drive_after(1'b0, 1'b0);
        in_read = 0;
        ones    = 0;
      end
    end else if (in_write) begin
      tail = {tail[16:0], line};
      count++;
      if (count == 18) begin
        in_write = 0;
        ones     = 0;
        if (tail[17:16] != 2'b10) begin
          errors++;
          $display("ERROR %0t: write turnaround %b", $time, tail[17:16]);
        end
        registers[header[4:0]] = tail[15:0];
        writes++;
      end
    end else if (in_header) begin
      header = {header[12:0], line};
      count++;
      if (count == 14) begin
        in_header = 0;
        count     = 0;
        ones      = 0;
        if (header[13:12] != 2'b01) begin
          errors++;
          $display("ERROR %0t: MDIO start %b", $time, header[13:12]);
        end else if (header[9:5] == PHY_ADDRESS && header[11:10] == 2'b10) begin
          in_read   = 1;
          read_word = registers[header[4:0]];
          reads++;
        end else if (header[9:5] == PHY_ADDRESS && header[11:10] == 2'b01) begin
          in_write = 1;
        end
      end
    end else if (line) begin
      ones++;
    end else if (ones >= 32) begin
      in_header = 1;
      header    = 14'b0;
      count     = 1;
    end else begin
      ones = 0;
    end
  end

endmodule
