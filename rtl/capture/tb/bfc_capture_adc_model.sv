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
  // at start + n * period. Lane 8 is the frame lane. Between rate_from and
  // rate_until the bit clock runs free at rate_scale times its bit period.
  real     period          = 40.0;
  real     start           = 0.0;
  real     lane_skew [9];
  real     jitter          = 0.15;
  real     dco_stop_from   = -1.0;
  real     dco_stop_until  = -1.0;
  real     rate_from       = -1.0;
  real     rate_until      = -1.0;
  real     rate_scale      = 1.25;
  real     stuck_from      = -1.0;
  int      stuck_lane      = 0;
  int      pipeline        = 63;
  int      lost_pattern    = 0;
  real     gate_ns         = 0.0;
  bit      dco_invert      = 1'b0;
  bit      enable          = 1'b0;

  function automatic bit clock_good(input real t);
    return !(t >= dco_stop_from && t < dco_stop_until) && !(t >= rate_from && t < rate_until);
  endfunction

  function automatic real clock_good_since(input real t);
    real since;
    since = start;
    if (dco_stop_until >= 0.0 && dco_stop_until <= t && dco_stop_until > since) since = dco_stop_until;
    if (rate_until >= 0.0 && rate_until <= t && rate_until > since)             since = rate_until;
    return since;
  endfunction

  // ---------------------------------------------------------------- sample words
  function automatic logic [11:0] sample_word(input longint n, input int lane);
    return 12'((n * 37 + lane * 1231 + CONVERTER * 517) & 'hFFF);
  endfunction

  function automatic real pin_time(input longint n);
    return start + real'(n) * period;
  endfunction

  // ---------------------------------------------------------------- SPI registers
  // A transfer takes effect on the lanes pipeline samples after it and only
  // while the sample clock is good. Words that start before the switch keep
  // the previous mode. The first lost_pattern writes to the user pattern
  // registers are lost, which leaves a constant pattern of zeros.
  logic [7:0]  test_mode_shadow  = 8'h00;
  logic [7:0]  user_low_shadow   = 8'h00;
  logic [7:0]  user_high_shadow  = 8'h00;
  logic [7:0]  test_mode         = 8'h00;
  logic [11:0] user_pattern      = 12'h000;
  logic [7:0]  previous_mode     = 8'h00;
  logic [11:0] previous_pattern  = 12'h000;
  real         switch_time       = 0.0;
  logic [23:0] spi_shift         = '0;
  int          spi_bits          = 0;
  int          spi_writes        = 0;
  int          pattern_transfers = 0;
  int          early_frames      = 0;
  int          unexpected_frames = 0;
  bit          transfer_framed   = 1'b0;
  real         off_transfer_end  = -1.0e9;

  // A frame is early when the bit clock was not good at the right rate for
  // nine tenths of a gate before it. The rate is off by 20% or more in every
  // scenario, so a gate that passes can only overlap a bad stretch by less
  // than a tenth.
  function automatic bit frame_expected(input logic [23:0] word);
    case (word)
      {3'b000, 13'h019, 8'h54},
      {3'b000, 13'h01A, 8'h0B},
      {3'b000, 13'h00D, 8'h08},
      {3'b000, 13'h00D, 8'h00},
      {3'b000, 13'h0FF, 8'h01}: return 1'b1;
      default:                  return 1'b0;
    endcase
  endfunction

  always @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      if (transfer_framed && test_mode == 8'h00) off_transfer_end = $realtime;
      transfer_framed = 1'b0;
      spi_bits        = 0;
    end else begin
      spi_shift = {spi_shift[22:0], spi_sdio};
      spi_bits++;
      if (spi_bits == 24) begin
        if (!clock_good($realtime) || $realtime < clock_good_since($realtime) + 0.9 * gate_ns) begin
          early_frames++;
          $display("adc%0d: frame %06h at %.1f ns, bit clock good only since %.1f ns",
                   CONVERTER, spi_shift, $realtime, clock_good($realtime) ? clock_good_since($realtime) : $realtime);
        end
        if (!frame_expected(spi_shift)) begin
          unexpected_frames++;
          $display("adc%0d: unexpected frame %06h at %.1f ns", CONVERTER, spi_shift, $realtime);
        end
        spi_writes++;
        if (!spi_shift[23] && clock_good($realtime)) begin
          case (spi_shift[20:8])
            13'h00D: test_mode_shadow = spi_shift[7:0];
            13'h019: if (lost_pattern > 0) lost_pattern--; else user_low_shadow  = spi_shift[7:0];
            13'h01A: if (lost_pattern > 0) lost_pattern--; else user_high_shadow = spi_shift[7:0];
            13'h0FF:
              if (spi_shift[0]) begin
                previous_mode    = mode_at($realtime);
                previous_pattern = pattern_at($realtime);
                switch_time      = $realtime + real'(pipeline) * period;
                test_mode        = test_mode_shadow;
                user_pattern     = {user_high_shadow[3:0], user_low_shadow};
                transfer_framed  = 1'b1;
                if (test_mode == 8'h08) pattern_transfers++;
              end
            default: ;
          endcase
        end
      end
    end
  end

  function automatic logic [7:0] mode_at(input real word_time);
    return word_time >= switch_time ? test_mode : previous_mode;
  endfunction

  function automatic logic [11:0] pattern_at(input real word_time);
    return word_time >= switch_time ? user_pattern : previous_pattern;
  endfunction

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
    if (mode_at(pin_time(n)) == 8'h08)                                     return pattern_at(pin_time(n))[11 - i];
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
      if (bit_time >= rate_from && bit_time < rate_until) begin
        while ($realtime < rate_until) begin
          dco = ~dco;
          #(rate_scale * period / 12.0);
        end
        k = longint'(($realtime - start) * 12.0 / period);
      end else if (bit_time >= dco_stop_from && bit_time < dco_stop_until) begin
        dco = 1'b0;
      end else begin
        dco = (k % 2 == 0) ^ dco_invert;
      end
    end
  end

endmodule
