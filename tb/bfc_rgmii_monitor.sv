// ----------------------------------------------------------------------------
// bfc_rgmii_monitor.sv  RGMII transmit capture to a frame file
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_rgmii_monitor #(
  parameter string NAME = "a"
) (
  input logic       phy_reset_n,
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);

  localparam int MAXIMUM_BYTES = 16384;

  // Error flags written with each frame
  localparam int FLAG_NO_SFD     = 0;
  localparam int FLAG_TX_ER      = 1;
  localparam int FLAG_IDLE_ER    = 2;
  localparam int FLAG_OVERLENGTH = 3;

  int  file;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  bit  enabled;

  initial begin
    string name;
    enabled = 0;
    if ($value$plusargs({"eth_", NAME, "=%s"}, name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $display("bfc_rgmii_monitor %s: cannot open %s", NAME, name);
        $finish;
      end
      enabled = 1;
    end
  end

  // ---------------------------------------------------------------- DDR sampling
  logic [3:0] low_nibble;
  logic       enable_rise;
  bit         clock_seen;

  // Falling edges count only after a rising edge, so the settling of an
  // uninitialised TXC at time zero is never taken for a byte
  initial clock_seen = 0;

  always @(posedge txc) begin
    low_nibble  <= txd;
    enable_rise <= tx_ctl;
    clock_seen  <= 1;
  end

  // ---------------------------------------------------------------- framing
  logic [7:0] frame_byte [MAXIMUM_BYTES];
  int         frame_length;
  bit         in_frame;
  int         idle_cycles;
  int         frame_flags;
  int         idle_flags;
  longint     frame_start_ps;
  int         frames_written;

  initial begin
    in_frame = 0;
    idle_cycles = 0;
    idle_flags = 0;
    frames_written = 0;
  end

  task automatic write_frame;
    int preamble;
    int first;
    int flags;
    preamble = 0;
    while (preamble < frame_length && frame_byte[preamble] == 8'h55)
      preamble++;
    flags = frame_flags;
    first = preamble + 1;
    if (preamble >= frame_length || frame_byte[preamble] != 8'hD5) begin
      flags[FLAG_NO_SFD] = 1;
      first = 0;
    end
    $fwrite(file, "%0d %0d %0d %0d %0d ", frame_start_ps, idle_cycles, preamble, flags,
            frame_length - first);
    for (int k = first; k < frame_length; k++)
      $fwrite(file, "%02x", frame_byte[k]);
    $fwrite(file, "\n");
    $fflush(file);
    frames_written++;
  endtask

  // The byte is complete on the falling edge: low nibble and TX_EN from the
  // rising edge, high nibble and TX_EN xor TX_ER now. A PHY held in reset
  // ignores its transmit pins, so nothing is taken before phy_reset_n rises.
  always @(negedge txc) begin
    if (enabled && clock_seen && phy_reset_n) begin
      if (enable_rise) begin
        if (!in_frame) begin
          in_frame = 1;
          frame_length = 0;
          frame_flags = idle_flags;
          frame_start_ps = now_ps();
        end
        if (frame_length < MAXIMUM_BYTES) begin
          frame_byte[frame_length] = {txd, low_nibble};
          frame_length++;
        end else begin
          frame_flags[FLAG_OVERLENGTH] = 1;
        end
        if (tx_ctl != enable_rise)
          frame_flags[FLAG_TX_ER] = 1;
      end else begin
        if (in_frame) begin
          write_frame();
          in_frame = 0;
          idle_cycles = 0;
          idle_flags = 0;
        end
        idle_cycles++;
        if (tx_ctl)
          idle_flags[FLAG_IDLE_ER] = 1;
      end
    end
  end

endmodule
