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
    .link_status                ('0)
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

    $display("register file: read latency %0d cycles, write latency %0d cycles", worst_read, worst_write);
    if (errors == 0) $display("PASS tb_bfc_register_file");
    else             $display("FAIL tb_bfc_register_file: %0d errors", errors);
    $finish;
  end

endmodule
