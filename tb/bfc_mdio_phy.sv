// ----------------------------------------------------------------------------
// bfc_mdio_phy.sv  clause 22 management side of a gigabit PHY
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_mdio_phy #(
  parameter string       NAME        = "a",
  parameter logic [4:0]  PHY_ADDRESS = 5'd1,
  parameter logic [15:0] PHY_ID_1    = 16'h0BFC,
  parameter logic [15:0] PHY_ID_2    = 16'hC011
) (
  input  logic       phy_reset_n,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       link_up,
  input  logic [1:0] link_speed,
  input  logic       link_full_duplex,
  input  int         log_file
);

  // ---------------------------------------------------------------- timing, ns
  // Every figure is taken at the FPGA pins. The board delay of MDC and of
  // MDIO is anywhere from 0 to BOARD_DELAY_MAX, so station data must be
  // stable BOARD_DELAY_MAX beyond the PHY's setup and hold, and read data
  // is valid at the pins only from both delays and the PHY's output delay
  // after a rising edge until that edge's successor.
  localparam real MDC_PERIOD_MIN   = 400.0;
  localparam real MDC_HIGH_MIN     = 160.0;
  localparam real MDC_LOW_MIN      = 160.0;
  localparam real BOARD_DELAY_MAX  = 20.0;
  localparam real SETUP_MIN        = 10.0;
  localparam real HOLD_MIN         = 10.0;
  localparam real OUTPUT_DELAY_MAX = 300.0;
  localparam real SLACK            = 0.001;

  localparam real STABLE_BEFORE = SETUP_MIN + BOARD_DELAY_MAX;
  localparam real STABLE_AFTER  = HOLD_MIN + BOARD_DELAY_MAX;
  localparam real READ_VALID    = OUTPUT_DELAY_MAX + 2.0 * BOARD_DELAY_MAX;

  // The PHY lets go of MDIO for the first part of each read bit and drives
  // the complement of the bit for the rest of its invalid time. The release
  // shows a station that drives low, the complement one that drives high,
  // and either one a station that samples too early. The first turnaround
  // bit of a read is probed the same way from STATION_LETGO after the edge
  // that takes the last register address bit (the hold and board delay, and
  // the station's one cycle of margin), and the probe ends PROBE_END before
  // the rising edge that takes the turnaround bit.
  localparam real RELEASE_TIME = 150.0;
  localparam real STATION_LETGO = STABLE_AFTER + 10.0;
  localparam real PROBE_END    = 50.0;

  localparam int PREAMBLE_MIN = 32;

  // ---------------------------------------------------------------- registers
  localparam logic [15:0] BMCR_RESET   = 16'h1140;
  localparam logic [15:0] BMSR_BASE    = 16'h7909;
  localparam logic [15:0] ANAR_RESET   = 16'h01E1;
  localparam logic [15:0] ANNPTR_RESET = 16'h2001;
  localparam logic [15:0] GBCR_RESET   = 16'h0300;
  localparam logic [15:0] ESR_VALUE    = 16'h3000;

  logic [15:0] register_file [32];
  logic        link_latched;

  logic [4:0] phy_address;
  int         error_count;
  int         read_count;
  int         write_count;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  task automatic fail(input string text);
    error_count++;
    if (log_file != 0) begin
      $fwrite(log_file, "%0d error mdio %s: %s\n", now_ps(), NAME, text);
      $fflush(log_file);
    end
    $error("mdio %s: %s at %0t", NAME, text, $realtime);
  endtask

  task automatic reset_registers();
    for (int r = 0; r < 32; r++)
      register_file[r] = '0;
    register_file[0] = BMCR_RESET;
    register_file[4] = ANAR_RESET;
    register_file[7] = ANNPTR_RESET;
    register_file[9] = GBCR_RESET;
    link_latched = 0;
  endtask

  // Partner abilities follow the testbench's link state, so a host that
  // resolves the highest common mode finds the speed and duplex of the
  // in-band status
  function automatic logic [15:0] read_register(input logic [4:0] address);
    logic gigabit;
    gigabit = link_up && link_speed == 2'd2;
    case (address)
      5'd1:    return BMSR_BASE | {10'd0, link_up, 2'd0, link_latched, 2'd0};
      5'd2:    return PHY_ID_1;
      5'd3:    return PHY_ID_2;
      5'd5:    begin
                 if (!link_up)
                   return 16'h0000;
                 if (gigabit)
                   return 16'hC001;
                 return 16'h4001 | (16'h0020 << {link_speed[0], link_full_duplex});
               end
      5'd6:    return {15'h0002, link_up};
      5'd8:    return 16'h0000;
      5'd10:   return gigabit ? (link_full_duplex ? 16'h3800 : 16'h3400) : 16'h0000;
      5'd11,
      5'd12:   return 16'h0000;
      5'd15:   return ESR_VALUE;
      default: return register_file[address];
    endcase
  endfunction

  // Basic status, identifiers, partner pages, 1000BASE-T status and the
  // extended status are read only. Reset and restart in the basic control
  // clear themselves.
  task automatic write_register(input logic [4:0] address, input logic [15:0] value);
    case (address)
      5'd1, 5'd2, 5'd3, 5'd5, 5'd6, 5'd8, 5'd10, 5'd11, 5'd12, 5'd15: ;
      5'd0: begin
        if (value[15])
          reset_registers();
        else
          register_file[0] = value & 16'h7DFF;
      end
      default: register_file[address] = value;
    endcase
  endtask

  // ---------------------------------------------------------------- frame state
  // Bits after the preamble: start 0 and 1, operation 2 and 3, PHY address
  // 4 to 8, register address 9 to 13, turnaround 14 and 15, data 16 to 31
  int          preamble_ones;
  int          position;
  logic        frame_active;
  logic [1:0]  operation;
  logic [4:0]  frame_phy;
  logic [4:0]  frame_register;
  logic [15:0] frame_data;
  logic        answering;

  // ---------------------------------------------------------------- reset and link
  logic in_reset;

  // A run can move the strapped address to show that a host reading the
  // wrong one gets nothing
  initial begin
    int address;
    address = PHY_ADDRESS;
    void'($value$plusargs({"mdio_", NAME, "_address=%d"}, address));
    phy_address = 5'(address);
    in_reset = 1;
    error_count = 0;
    read_count = 0;
    write_count = 0;
    reset_registers();
  end

  always @(negedge phy_reset_n)
    in_reset = 1;

  always @(posedge phy_reset_n) begin
    in_reset = 0;
    reset_registers();
  end

  initial begin
    preamble_ones = 0;
    position = 0;
    frame_active = 0;
    answering = 0;
  end

  always @(posedge in_reset) begin
    preamble_ones = 0;
    position = 0;
    frame_active = 0;
    answering = 0;
  end

  // Link status latches low until it is read
  always @(negedge link_up)
    link_latched = 0;

  // ---------------------------------------------------------------- MDIO driver
  logic drive_enable;
  logic drive_value;
  logic read_phase;

  assign mdio = drive_enable ? drive_value : 1'bz;

  initial begin
    drive_enable = 0;
    drive_value = 0;
    read_phase = 0;
  end

  // Outside its own drive the line must show the pull-up during a read
  logic turnaround_phase;

  initial turnaround_phase = 0;

  task automatic check_line();
    logic  expected;
    string phase;
    expected = drive_enable ? drive_value : 1'b1;
    phase = "during read data";
    if (turnaround_phase)
      phase = "in the first turnaround bit of a read";
    if ((read_phase || turnaround_phase) && !in_reset && mdio !== expected)
      fail($sformatf("MDIO driven by the station %s (line %b, PHY %s)", phase,
                     mdio, drive_enable ? (drive_value ? "drives 1" : "drives 0") : "released"));
  endtask

  always @(mdio)
    check_line();

  int   drive_sequence;
  event drive_start;
  logic next_enable;
  logic next_value;

  initial drive_sequence = 0;

  always begin
    int   sequence_number;
    logic bit_enable;
    logic bit_value;
    @(drive_start);
    sequence_number = drive_sequence;
    bit_enable = next_enable;
    bit_value = next_value;
    drive_enable = 0;
    #(SLACK);
    check_line();
    if (bit_enable && sequence_number == drive_sequence) begin
      #(RELEASE_TIME - SLACK);
      if (sequence_number == drive_sequence && !in_reset) begin
        drive_value = !bit_value;
        drive_enable = 1;
        #(SLACK);
        check_line();
        #(READ_VALID - RELEASE_TIME - SLACK);
        if (sequence_number == drive_sequence && !in_reset) begin
          drive_value = bit_value;
          #(SLACK);
          check_line();
        end
      end
    end
  end

  task automatic release_line();
    drive_sequence++;
    drive_enable = 0;
    read_phase = 0;
    turnaround_phase = 0;
  endtask

  // First turnaround bit: released, then driven low up to PROBE_END before
  // the next rising edge, then released again
  event turnaround_start;

  always begin
    int sequence_number;
    @(turnaround_start);
    sequence_number = drive_sequence;
    #(STATION_LETGO + SLACK);
    if (sequence_number == drive_sequence && !in_reset) begin
      turnaround_phase = 1;
      check_line();
      #(RELEASE_TIME - STATION_LETGO - SLACK);
      if (sequence_number == drive_sequence && !in_reset) begin
        drive_value = 0;
        drive_enable = 1;
        #(SLACK);
        check_line();
        #(MDC_PERIOD_MIN - RELEASE_TIME - PROBE_END - SLACK);
        if (sequence_number == drive_sequence && !in_reset) begin
          drive_enable = 0;
          #(SLACK);
          check_line();
        end
      end
    end
  end

  always @(posedge in_reset)
    release_line();

  // ---------------------------------------------------------------- clock checks
  real last_rise;
  real last_fall;
  real last_change;

  initial begin
    last_rise = -1.0e9;
    last_fall = -1.0e9;
    last_change = -1.0e9;
  end

  always @(posedge mdc) begin
    if (!in_reset) begin
      if ($realtime - last_rise < MDC_PERIOD_MIN - SLACK)
        fail($sformatf("MDC period %.1f ns, below %.1f ns", $realtime - last_rise, MDC_PERIOD_MIN));
      if ($realtime - last_fall < MDC_LOW_MIN - SLACK)
        fail($sformatf("MDC low for %.1f ns, below %.1f ns", $realtime - last_fall, MDC_LOW_MIN));
    end
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (!in_reset && $realtime - last_rise < MDC_HIGH_MIN - SLACK)
      fail($sformatf("MDC high for %.1f ns, below %.1f ns", $realtime - last_rise, MDC_HIGH_MIN));
    last_fall = $realtime;
  end

  // Station data must hold after the edge. The PHY's own changes are
  // exempt, and so is the release by the station at the end of a frame.
  always @(mdio) begin
    if (!drive_enable && !read_phase && !in_reset && frame_active
        && $realtime - last_rise < STABLE_AFTER - SLACK)
      fail($sformatf("MDIO changed %.1f ns after the rising MDC edge, hold needs %.1f ns",
                     $realtime - last_rise, STABLE_AFTER));
    last_change = $realtime;
  end

  // ---------------------------------------------------------------- frames
  task automatic drive_next(input logic enable, input logic value);
    next_enable = enable;
    next_value = value;
    -> drive_start;
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    if (!in_reset) begin
      if (!read_phase && $realtime - last_change < STABLE_BEFORE - SLACK && frame_active)
        fail($sformatf("MDIO changed %.1f ns before the rising MDC edge, setup needs %.1f ns",
                       $realtime - last_change, STABLE_BEFORE));

      if (!frame_active) begin
        if (sample === 1'b1) begin
          preamble_ones++;
        end else if (preamble_ones < PREAMBLE_MIN) begin
          fail($sformatf("malformed frame, preamble of %0d ones", preamble_ones));
          preamble_ones = 0;
        end else begin
          frame_active = 1;
          position = 1;
          preamble_ones = 0;
        end
      end else begin
        case (position)
          1: if (sample !== 1'b1) begin
               fail("malformed frame, start bits 00");
               frame_active = 0;
             end
          2, 3: operation = {operation[0], sample};
          4, 5, 6, 7, 8: frame_phy = {frame_phy[3:0], sample};
          9, 10, 11, 12, 13: frame_register = {frame_register[3:0], sample};
          default: ;
        endcase

        if (position == 3 && operation != 2'b10 && operation != 2'b01) begin
          fail($sformatf("malformed frame, operation %b", operation));
          frame_active = 0;
        end

        if (position == 13) begin
          answering = operation == 2'b10 && frame_phy == phy_address;
          if (answering)
            frame_data = read_register(frame_register);
          if (answering && frame_register == 5'd1)
            link_latched = link_up;
          if (operation == 2'b10)
            -> turnaround_start;
        end

        if (operation == 2'b10) begin
          if (position == 14) begin
            if (sample !== 1'b1)
              fail("bad turnaround, MDIO low in the first turnaround bit of a read");
            turnaround_phase = 0;
            read_phase = 1;
            drive_next(answering, 1'b0);
          end else if (position >= 15 && position <= 30) begin
            drive_next(answering, frame_data[30 - position]);
          end else if (position == 31) begin
            release_line();
            read_count++;
            $fwrite(log_file, "%0d mdio %s read %02x %02x %04x\n", now_ps(), NAME, frame_phy,
                    frame_register, answering ? frame_data : 16'hFFFF);
            frame_active = 0;
          end
        end else if (operation == 2'b01) begin
          if (position == 14 && sample !== 1'b1)
            fail($sformatf("bad turnaround, first bit %b in a write", sample));
          if (position == 15 && sample !== 1'b0)
            fail($sformatf("bad turnaround, second bit %b in a write", sample));
          if (position >= 16)
            frame_data = {frame_data[14:0], sample};
          if (position == 31) begin
            if (frame_phy == phy_address)
              write_register(frame_register, frame_data);
            write_count++;
            $fwrite(log_file, "%0d mdio %s write %02x %02x %04x\n", now_ps(), NAME, frame_phy,
                    frame_register, frame_data);
            frame_active = 0;
          end
        end

        position++;
      end
    end
  end

  final
    $display("%m: %0d errors, %0d reads, %0d writes", error_count, read_count, write_count);

endmodule
