// ----------------------------------------------------------------------------
// bfc_rgmii_source.sv  PHY receive side with in-band link status
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_rgmii_source #(
  parameter string NAME = "a"
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);

  localparam int MAXIMUM_BYTES = 2048;
  localparam int MINIMUM_GAP   = 12;
  localparam logic [2:0] SPEED_1000 = 3'd2;

  // ---------------------------------------------------------------- settings
  longint start_ps;
  longint period_fs;
  real    start_time;
  real    period;

  initial begin
    longint ppm_e3;
    start_ps = 3_000;
    ppm_e3 = 0;
    void'($value$plusargs({"rx_", NAME, "_start_ps=%d"}, start_ps));
    void'($value$plusargs({"rx_", NAME, "_ppm_e3=%d"}, ppm_e3));
    period_fs = (64'sd8_000_000 * 64'sd1_000_000_000) / (64'sd1_000_000_000 + ppm_e3);
    start_time = real'(start_ps) / 1.0e3;
    period = real'(period_fs) / 1.0e6;
  end

  // ---------------------------------------------------------------- status and frames
  logic       link_up;
  logic [1:0] speed;
  logic       full_duplex;
  logic       clock_running;
  int         frames_pending;
  int         frame_size;
  int         frames_sent;

  initial begin
    link_up = 0;
    speed = SPEED_1000[1:0];
    full_duplex = 1;
    clock_running = 1;
    frames_pending = 0;
    frame_size = 64;
    frames_sent = 0;
  end

  task automatic set_link(input logic up, input logic [1:0] new_speed, input logic duplex);
    link_up = up;
    speed = new_speed;
    full_duplex = duplex;
  endtask

  task automatic set_clock(input logic running);
    clock_running = running;
  endtask

  // Frames are queued and sent back to back with the minimum gap
  task automatic queue_frames(input int count, input int size);
    frame_size = (size < 64) ? 64 : (size > MAXIMUM_BYTES - 8) ? MAXIMUM_BYTES - 8 : size;
    frames_pending += count;
  endtask

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int b = 0; b < 8; b++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  logic [7:0] frame_byte [MAXIMUM_BYTES];
  int         frame_length;

  // Broadcast frame of a local experimental ethertype with a counting
  // payload and its FCS, after seven preamble bytes and the SFD
  task automatic build_frame(input int size, input int sequence_number);
    logic [31:0] crc;
    int          body;
    body = size - 4;
    for (int k = 0; k < 7; k++)
      frame_byte[k] = 8'h55;
    frame_byte[7] = 8'hD5;
    for (int k = 0; k < body; k++) begin
      if (k < 6)
        frame_byte[8 + k] = 8'hFF;
      else if (k < 11)
        frame_byte[8 + k] = (k == 6) ? 8'h02 : 8'h00;
      else if (k == 11)
        frame_byte[8 + k] = (NAME == "a") ? 8'h0A : 8'h0B;
      else if (k == 12)
        frame_byte[8 + k] = 8'h88;
      else if (k == 13)
        frame_byte[8 + k] = 8'hB5;
      else
        frame_byte[8 + k] = 8'(k + sequence_number);
    end
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < body; k++)
      crc = crc32_byte(crc, frame_byte[8 + k]);
    crc = ~crc;
    for (int k = 0; k < 4; k++)
      frame_byte[8 + body + k] = crc[8*k +: 8];
    frame_length = 8 + size;
  endtask

  // ---------------------------------------------------------------- line driver
  // Data changes a quarter period ahead of each RXC edge, the centred
  // timing of a PHY with its clock delay on
  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  initial begin
    logic [7:0] current;
    logic       data_valid;
    int         position;
    int         gap;
    rxc = 0;
    rx_ctl = 0;
    rxd = '0;
    position = 0;
    gap = MINIMUM_GAP;
    data_valid = 0;
    current = '0;
    #0;
    for (longint h = 0; ; h++) begin
      wait_until(start_time + real'(h) * period / 2);
      if (h % 2 == 0) begin
        if (data_valid && position < frame_length) begin
          current = frame_byte[position];
          position++;
        end else begin
          if (data_valid) begin
            data_valid = 0;
            frames_sent++;
            gap = 0;
          end
          if (gap >= MINIMUM_GAP && frames_pending > 0) begin
            frames_pending--;
            build_frame(frame_size, frames_sent);
            data_valid = 1;
            position = 1;
            current = frame_byte[0];
          end else begin
            gap++;
            current = {full_duplex, speed, link_up, full_duplex, speed, link_up};
          end
        end
        rxd = current[3:0];
        rx_ctl = data_valid;
      end else begin
        rxd = current[7:4];
        rx_ctl = data_valid;
      end
      // A stopped clock ends its high phase on time and then stays low
      wait_until(start_time + real'(h) * period / 2 + period / 4);
      rxc = clock_running && (h % 2 == 0);
    end
  end

endmodule
