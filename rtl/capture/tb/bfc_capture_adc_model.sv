// ----------------------------------------------------------------------------
// bfc_capture_adc_model.sv  octal converter lanes and 3-wire SPI for test
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module bfc_capture_adc_model #(
  parameter int CONVERTER = 0
) (
  output logic       dco,
  output logic       fco,
  output logic [7:0] data,

  input  logic       spi_sclk,
  input  logic       spi_sdio,
  input  logic       spi_cs_n
);

  // ---------------------------------------------------------------- settings
  // Set by the testbench before enable. Sample n has its first bit at the pins
  // at start + n * period. Lane 8 is the frame lane.
  real     period          = 40.0;
  real     start           = 0.0;
  real     lane_skew [9];
  real     jitter          = 0.15;
  real     dco_stop_from   = -1.0;
  real     dco_stop_until  = -1.0;
  real     stuck_from      = -1.0;
  int      stuck_lane      = 0;
  bit      dco_invert      = 1'b0;
  bit      enable          = 1'b0;

  // ---------------------------------------------------------------- sample words
  function automatic logic [11:0] sample_word(input longint n, input int lane);
    return 12'((n * 37 + lane * 1231 + CONVERTER * 517) & 'hFFF);
  endfunction

  function automatic real pin_time(input longint n);
    return start + real'(n) * period;
  endfunction

  // ---------------------------------------------------------------- SPI registers
  logic [7:0]  test_mode_shadow = 8'h00;
  logic [7:0]  user_low_shadow  = 8'h00;
  logic [7:0]  user_high_shadow = 8'h00;
  logic [7:0]  test_mode        = 8'h00;
  logic [11:0] user_pattern     = 12'h000;
  logic [23:0] spi_shift        = '0;
  int          spi_bits         = 0;
  int          spi_writes       = 0;

  always @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      spi_bits = 0;
    end else begin
      spi_shift = {spi_shift[22:0], spi_sdio};
      spi_bits++;
      if (spi_bits == 24 && !spi_shift[23]) begin
        spi_writes++;
        case (spi_shift[20:8])
          13'h00D: test_mode_shadow = spi_shift[7:0];
          13'h019: user_low_shadow  = spi_shift[7:0];
          13'h01A: user_high_shadow = spi_shift[7:0];
          13'h0FF:
            if (spi_shift[0]) begin
              test_mode    = test_mode_shadow;
              user_pattern = {user_high_shadow[3:0], user_low_shadow};
            end
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------- bit stream
  // Each lane runs its own process, changing at the bit start plus its skew
  // and a random jitter. DCO edges sit in the middle of every bit.
  function automatic real random_jitter();
    return jitter * (real'($urandom_range(0, 2000)) - 1000.0) / 1000.0;
  endfunction

  function automatic logic lane_bit(input int lane, input longint k, input real bit_time);
    longint      n;
    int          i;
    logic [11:0] word;
    n    = k / 12;
    i    = int'(k % 12);
    word = sample_word(n, lane);
    if (lane == 8)                                                         return i < 6;
    if (stuck_from >= 0.0 && bit_time >= stuck_from && lane == stuck_lane) return 1'b0;
    if (test_mode == 8'h08)                                                return user_pattern[11 - i];
    return word[11 - i];
  endfunction

  initial begin
    dco  = 1'b0;
    fco  = 1'b0;
    data = '0;
    for (int l = 0; l < 9; l++) lane_skew[l] = 0.0;
  end

  for (genvar l = 0; l < 9; l++) begin : g_lane
    initial begin
      real  bit_time;
      real  change;
      logic value;
      wait (enable);
      for (longint k = 0; ; k++) begin
        bit_time = start + real'(k) * period / 12.0;
        change   = bit_time + 0.5 + lane_skew[l] + random_jitter();
        if (change > $realtime) #(change - $realtime);
        value = lane_bit(l, k, bit_time);
        if (l == 8) fco     = value;
        else        data[l] = value;
      end
    end
  end

  initial begin
    real bit_time;
    real edge_time;
    wait (enable);
    for (longint k = 0; ; k++) begin
      bit_time  = start + real'(k) * period / 12.0;
      edge_time = bit_time + 0.5 + period / 24.0;
      if (edge_time > $realtime) #(edge_time - $realtime);
      if (bit_time >= dco_stop_from && bit_time < dco_stop_until) dco = 1'b0;
      else                                                        dco = (k % 2 == 0) ^ dco_invert;
    end
  end

endmodule
