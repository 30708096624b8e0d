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
  logic        array_in_reset = 1'b0;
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
    .array_reset                (),
    .capture_reset              (),
    .tx_reset                   (),
    .rx_reset_a                 (),
    .rx_reset_b                 (),
    .pps_arm                    (),
    .time_load                  (),
    .int_length                 (),
    .pll_lock                   (1'b1),
    .running                    (1'b0),
    .pps_armed                  (1'b0),
    .pps_missing                (1'b0),
    .pps_count                  ('0),
    .sample_count               ('0),
    .pps_period                 ('0),
    .clock_rate                 ('0),
    .array_in_reset             (array_in_reset),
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

  int valid_cycles = 0;
  always @(posedge clk) if (weight_valid) valid_cycles <= valid_cycles + 1;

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

    // Weight write and swap requested back to back at every offset around
    // the end of array reset. The weight write is decided in the cycle after
    // its request and the swap one cycle later. At offset 0 the weight
    // decision falls in the first cycle after the reset, at offset 1 the
    // swap decision does, and both must be served there.
    for (int offset = -3; offset <= 3; offset++) begin
      int valid_before, swaps_before, refused_before, refused_after, swap_refused_before, swap_refused_after;
      access(1'b0, 16'h024, 32'h0, word, latency);
      refused_before = int'(word);
      access(1'b0, 16'h025, 32'h0, word, latency);
      swap_refused_before = int'(word);
      valid_before   = valid_cycles;
      swaps_before   = swaps;

      @(negedge clk);
      array_in_reset = 1'b1;
      repeat (5) @(negedge clk);
      fork
        begin
          repeat (4 + offset) @(negedge clk);
          array_in_reset = 1'b0;
        end
        begin
          repeat (3) @(negedge clk);
          bus_request    = 1'b1;
          bus_write      = 1'b1;
          bus_address    = 16'h421;
          bus_write_data = 32'h0102_0304;
          @(negedge clk);
          bus_address    = 16'h022;
          bus_write_data = 32'h0;
          @(negedge clk);
          bus_request    = 1'b0;
        end
      join
      array_in_reset = 1'b0;
      repeat (20) @(negedge clk);
      access(1'b0, 16'h024, 32'h0, word, latency);
      refused_after = int'(word);
      access(1'b0, 16'h025, 32'h0, word, latency);
      swap_refused_after = int'(word);
      checks += 2;
      if (offset <= 0) begin
        if (valid_cycles == valid_before)
          fail($sformatf("weight write at offset %0d refused", offset));
      end else begin
        if (valid_cycles != valid_before) fail($sformatf("weight write at offset %0d not refused", offset));
      end
      if (offset <= 1) begin
        if (swaps != swaps_before + 1) fail($sformatf("swap at offset %0d refused", offset));
      end else begin
        if (swaps != swaps_before) fail($sformatf("swap at offset %0d not refused", offset));
      end
      if (refused_after != refused_before + int'(offset >= 1))
        fail($sformatf("WEIGHT_REFUSED wrong at offset %0d", offset));
      if (swap_refused_after != swap_refused_before + int'(offset >= 2))
        fail($sformatf("SWAP_REFUSED wrong at offset %0d", offset));
    end

    $display("register file: read latency %0d cycles, write latency %0d cycles", worst_read, worst_write);
    if (errors == 0) $display("PASS tb_bfc_register_file");
    else             $display("FAIL tb_bfc_register_file: %0d errors", errors);
    $finish;
  end

endmodule
