// ----------------------------------------------------------------------------
// tb_mdio_phy.sv  station frames with adjustable timing on the PHY model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_mdio_phy;

  // ---------------------------------------------------------------- frame settings
  // Times in ns. change is where station data changes against the rising
  // edge that takes it, release where the station lets go of MDIO after the
  // last register address edge of a read, sample where read data is taken
  // after the edge that precedes its own. reads_only leaves out the write,
  // and first and second are the register addresses of the two reads.
  int period;
  int high;
  int change;
  int preamble;
  int start_bits;
  int operation;
  int turnaround;
  int release_at;
  int drive_read;
  int sample_at;
  int reads_only;
  int first;
  int second;

  initial begin
    period = 400;
    high = 200;
    change = -200;
    preamble = 32;
    start_bits = 1;
    operation = -1;
    turnaround = 2;
    release_at = 40;
    drive_read = -1;
    sample_at = 380;
    reads_only = 0;
    first = 16;
    second = 2;
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("high=%d", high));
    void'($value$plusargs("change=%d", change));
    void'($value$plusargs("preamble=%d", preamble));
    void'($value$plusargs("start=%d", start_bits));
    void'($value$plusargs("operation=%d", operation));
    void'($value$plusargs("turnaround=%d", turnaround));
    void'($value$plusargs("release=%d", release_at));
    void'($value$plusargs("drive_read=%d", drive_read));
    void'($value$plusargs("sample=%d", sample_at));
    void'($value$plusargs("reads_only=%d", reads_only));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("second=%d", second));
  end

  // ---------------------------------------------------------------- pins
  logic mdc;
  logic phy_reset_n;
  logic drive_enable;
  logic drive_value;
  wire  mdio;

  pullup (mdio);
  assign mdio = drive_enable ? drive_value : 1'bz;

  bfc_mdio_phy #(.NAME("a"), .PHY_ADDRESS(5'd1)) phy (
    .phy_reset_n      (phy_reset_n),
    .mdc              (mdc),
    .mdio             (mdio),
    .link_up          (1'b1),
    .link_speed       (2'd2),
    .link_full_duplex (1'b1),
    .log_file         (32'h8000_0001)
  );

  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  // ---------------------------------------------------------------- station
  logic [63:0] frame_bits;
  int          frame_length;

  task automatic run_frame(input bit read, input logic [4:0] register, input logic [15:0] data,
                           output logic [15:0] result);
    real start;
    int  header;
    frame_length = preamble + 32;
    header = preamble + 14;
    frame_bits = '1;
    for (int k = 0; k < 32; k++) begin
      logic value;
      case (k)
        0:       value = start_bits[1];
        1:       value = start_bits[0];
        2, 3:    value = (operation >= 0) ? operation[3 - k] : (read ? (k == 2) : (k == 3));
        default: begin
          if (k < 9)
            value = 1'(5'd1 >> (8 - k));
          else if (k < 14)
            value = register[13 - k];
          else if (k < 16)
            value = turnaround[15 - k];
          else
            value = data[31 - k];
        end
      endcase
      frame_bits[63 - (preamble + k)] = value;
    end
    start = $realtime + 1000.0;
    result = '0;

    fork
      // MDC, rising edge k at start + k periods
      for (int k = 0; k < frame_length; k++) begin
        wait_until(start + real'(k * period));
        mdc = 1;
        wait_until(start + real'(k * period + high));
        mdc = 0;
      end

      // Station data and its release in a read
      begin
        for (int k = 0; k < frame_length; k++) begin
          if (read && k >= header)
            break;
          wait_until(start + real'(k * period + change));
          drive_enable = 1;
          drive_value = frame_bits[63 - k];
        end
        if (read) begin
          wait_until(start + real'((header - 1) * period + release_at));
          drive_enable = 0;
          if (drive_read >= 0) begin
            wait_until(start + real'((header + 1) * period + 100));
            drive_enable = 1;
            drive_value = drive_read[0];
            wait_until(start + real'((frame_length - 1) * period));
          end
        end
        wait_until(start + real'((frame_length - 1) * period + high));
        drive_enable = 0;
      end

      // Read data
      if (read)
        for (int j = 0; j < 16; j++) begin
          wait_until(start + real'((header + 1 + j) * period + sample_at));
          result = {result[14:0], mdio};
        end
    join
  endtask

  initial begin
    logic [15:0] value;
    mdc = 0;
    drive_enable = 0;
    drive_value = 0;
    phy_reset_n = 0;
    #1000;
    phy_reset_n = 1;
    if (!reads_only)
      run_frame(0, 5'h10, 16'hA55A, value);
    run_frame(1, 5'(first), 16'h0000, value);
    $display("tb: read %02x %04x", 5'(first), value);
    run_frame(1, 5'(second), 16'h0000, value);
    $display("tb: read %02x %04x", 5'(second), value);
    #1000;
    $finish;
  end

endmodule
