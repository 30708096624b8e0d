// ----------------------------------------------------------------------------
// tb_converter_counts.sv  CONV_DROP and CONV_REJOIN latch and host reads
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_converter_counts;
  import bfc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic [31:0] bus_read_data;

  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] drop_count   = '0;
  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] rejoin_count = '0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- register file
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
    .converter_drop_count       (drop_count),
    .converter_rejoin_count     (rejoin_count),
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
    .link_status                ('0),
    .receive_clock_present      ('0),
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
    .mdio_start_read            (),
    .mdio_start_write           (),
    .mdio_phy_address           (),
    .mdio_register              (),
    .mdio_write_data            (),
    .mdio_busy                  ('0),
    .mdio_ignored               ('0),
    .mdio_read_data             ('0)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL tb_converter_counts: stopped at the first error");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- bus driver
  task automatic read_word(input logic [15:0] address, output logic [31:0] word);
    @(negedge clk);
    bus_request = 1'b1;
    bus_write   = 1'b0;
    bus_address = address;
    @(negedge clk);
    bus_request = 1'b0;
    while (!bus_done) @(negedge clk);
    word = bus_read_data;
  endtask

  task automatic set_count(input int converter, input bit rejoin, input logic [63:0] value);
    if (rejoin) rejoin_count[converter] = value;
    else        drop_count[converter]   = value;
  endtask

  // ---------------------------------------------------------------- host read of a 64-bit count
  // HI, LO and HI again, repeated while the two HI words differ. The count
  // moves to next_value after the first HI read of the first pass, so the
  // LO word of that pass belongs to the new value.
  task automatic host_read(input int converter, input bit rejoin, input logic [63:0] next_value,
                           input bit change, output logic [63:0] value, output int passes);
    logic [15:0] lo_address;
    logic [31:0] first_hi, lo, second_hi;
    lo_address = 16'(16'h042 + 8 * converter + (rejoin ? 2 : 0));
    passes = 0;
    do begin
      read_word(lo_address + 16'd1, first_hi);
      if (change && passes == 0) set_count(converter, rejoin, next_value);
      read_word(lo_address, lo);
      read_word(lo_address + 16'd1, second_hi);
      passes++;
    end while (first_hi != second_hi && passes < 4);
    value = {second_hi, lo};
  endtask

  // ---------------------------------------------------------------- sequence
  localparam logic [63:0] BEFORE = 64'h0000_0007_FFFF_FFF0;
  localparam logic [63:0] AFTER  = 64'h0000_0008_0000_0001;

  logic [63:0] value;
  int          passes;

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // ------------------------------------------------ HI is latched by the LO read
    // HI reads 0 until the first LO read after the power-on reset, and then
    // the HI word of the count at that LO read, however the count moves.
    for (int converter = 0; converter < CONVERTERS; converter++)
      for (int rejoin = 0; rejoin < 2; rejoin++) begin
        logic [15:0] lo_address;
        logic [31:0] word;
        string       name;
        name       = $sformatf("CONV_%s[%0d]", rejoin ? "REJOIN" : "DROP", converter);
        lo_address = 16'(16'h042 + 8 * converter + (rejoin ? 2 : 0));
        set_count(converter, 1'(rejoin), 64'h0000_0011_2222_2222);
        repeat (4) @(negedge clk);
        read_word(lo_address + 16'd1, word);
        checks++;
        if (word !== 32'h0) fail($sformatf("%s HI before any LO read gave %h, expected 0", name, word));
        read_word(lo_address, word);
        set_count(converter, 1'(rejoin), 64'h0000_0033_4444_4444);
        repeat (4) @(negedge clk);
        read_word(lo_address + 16'd1, word);
        checks++;
        if (word !== 32'h11) fail($sformatf("%s HI after a count change gave %h, latched 11", name, word));
        read_word(lo_address + 16'd1, word);
        checks++;
        if (word !== 32'h11) fail($sformatf("%s HI read again gave %h, latched 11", name, word));
        read_word(lo_address, word);
        read_word(lo_address + 16'd1, word);
        checks++;
        if (word !== 32'h33) fail($sformatf("%s HI after a new LO read gave %h, expected 33", name, word));
      end

    for (int converter = 0; converter < CONVERTERS; converter++)
      for (int rejoin = 0; rejoin < 2; rejoin++) begin
        string name;
        name = $sformatf("CONV_%s[%0d]", rejoin ? "REJOIN" : "DROP", converter);

        // a steady count reads back whole
        set_count(converter, 1'(rejoin), BEFORE);
        repeat (4) @(negedge clk);
        host_read(converter, 1'(rejoin), BEFORE, 1'b0, value, passes);
        checks++;
        if (value !== BEFORE) fail($sformatf("%s read %h, expected %h", name, value, BEFORE));

        // a carry into HI between the first HI read and the LO read
        host_read(converter, 1'(rejoin), AFTER, 1'b1, value, passes);
        checks++;
        if (value !== AFTER)
          fail($sformatf("%s read %h across a carry into HI after %0d passes, expected %h",
                         name, value, passes, AFTER));
      end

    $display("converter counts: %0d checks", checks);
    if (errors == 0) $display("PASS tb_converter_counts");
    else             $display("FAIL tb_converter_counts: %0d errors", errors);
    $finish;
  end

endmodule
