// ----------------------------------------------------------------------------
// bfc_adc_bfm.sv  octal converter LVDS lanes at bit level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_adc_bfm #(
  parameter int CONVERTER = 0
) (
  output logic       dco,
  output logic       fco,
  output logic [7:0] data,
  input  logic       spi_sclk,
  input  logic       spi_sdio,
  input  logic       spi_cs_n,
  input  int         log_file
);

  localparam int BITS  = 12;
  localparam int LANES = 8;
  localparam int RING  = 4;

  localparam logic [BITS-1:0] FRAME_PATTERN  = 12'b1111_1100_0000;
  localparam logic [BITS-1:0] BROKEN_PATTERN = 12'b1010_1010_1010;

  // Frame flags in the stimulus file. The lane faults act on the lanes of
  // the mask in bits 15:8, on sampled data and on the test pattern alike.
  localparam int FLAG_CLOCK_STOP   = 0;
  localparam int FLAG_FRAME_BROKEN = 1;
  localparam int FLAG_BIT_SLIP     = 2;
  localparam int FLAG_LANE_STUCK   = 3;
  localparam int FLAG_BIT_ERROR    = 4;
  localparam int LANE_MASK_LOW     = 8;
  localparam int ERROR_BIT         = 5;

  // ---------------------------------------------------------------- stimulus
  int     file;
  bit     enabled;
  longint start_ps;
  longint frame_period_fs;
  int     lane_skew_ps [LANES+1];
  int     dco_skew_ps;
  real    start_time;
  real    frame_time;

  logic [BITS-1:0] ring_word  [RING][LANES];
  logic [15:0]     ring_flags [RING];
  longint          frames_loaded;
  bit              stimulus_ended;

  // ---------------------------------------------------------------- converter SPI
  // Three-wire slave, 16-bit instruction (read, two length bits, 13-bit
  // address) then data bytes MSB first with the address counting down, all
  // taken on the rising SCLK edge. Test mode and user patterns act only
  // after a write of 1 to the transfer register, and the word sent in user
  // pattern mode is bits 11:0 of the 16-bit pattern.
  localparam logic [12:0] REGISTER_TEST_MODE   = 13'h00D;
  localparam logic [12:0] REGISTER_USER_1_LOW  = 13'h019;
  localparam logic [12:0] REGISTER_USER_1_HIGH = 13'h01A;
  localparam logic [12:0] REGISTER_USER_2_LOW  = 13'h01B;
  localparam logic [12:0] REGISTER_USER_2_HIGH = 13'h01C;
  localparam logic [12:0] REGISTER_TRANSFER    = 13'h0FF;
  localparam logic [3:0]  MODE_USER            = 4'h8;
  localparam logic [1:0]  USER_ALTERNATE       = 2'b01;

  logic [7:0]  shadow [256];
  logic [7:0]  test_mode;
  logic [15:0] user_pattern [2];
  logic [15:0] instruction;
  logic [7:0]  shift_in;
  int          spi_bits;
  logic [12:0] spi_address;
  longint      pattern_words;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  initial begin
    for (int k = 0; k < 256; k++)
      shadow[k] = '0;
    test_mode = '0;
    user_pattern[0] = '0;
    user_pattern[1] = '0;
    spi_bits = 0;
    pattern_words = 0;
  end

  always @(negedge spi_cs_n)
    spi_bits = 0;

  always @(posedge spi_sclk) begin
    if (!spi_cs_n) begin
      if (spi_bits < 16) begin
        instruction = {instruction[14:0], spi_sdio};
        if (spi_bits == 15)
          spi_address = instruction[12:0];
      end else begin
        shift_in = {shift_in[6:0], spi_sdio};
        if ((spi_bits - 16) % 8 == 7) begin
          if (instruction[15]) begin
            $fwrite(log_file, "%0d adcspi %0d read %03x\n", now_ps(), CONVERTER, spi_address);
          end else begin
            $fwrite(log_file, "%0d adcspi %0d write %03x %02x\n", now_ps(), CONVERTER,
                    spi_address, shift_in);
            shadow[spi_address[7:0]] = shift_in;
            if (spi_address == REGISTER_TRANSFER && shift_in[0]) begin
              test_mode = shadow[REGISTER_TEST_MODE[7:0]];
              user_pattern[0] = {shadow[REGISTER_USER_1_HIGH[7:0]], shadow[REGISTER_USER_1_LOW[7:0]]};
              user_pattern[1] = {shadow[REGISTER_USER_2_HIGH[7:0]], shadow[REGISTER_USER_2_LOW[7:0]]};
              pattern_words = 0;
            end
          end
          spi_address = spi_address - 1;
        end
      end
      spi_bits++;
    end
  end

  function automatic real frame_start(input longint n);
    return start_time + real'(n) * frame_time;
  endfunction

  function automatic real bit_start(input longint n, input int i);
    return frame_start(n) + real'(i) * frame_time / BITS;
  endfunction

  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  task automatic read_header;
    string key;
    int    count;
    forever begin
      count = $fscanf(file, "%s", key);
      if (count != 1) begin
        $display("bfc_adc_bfm %0d: stimulus ends inside its header", CONVERTER);
        $finish;
      end
      if (key == "start_ps")
        count = $fscanf(file, "%d", start_ps);
      else if (key == "frame_period_fs")
        count = $fscanf(file, "%d", frame_period_fs);
      else if (key == "dco_skew_ps")
        count = $fscanf(file, "%d", dco_skew_ps);
      else if (key == "lane_skew_ps")
        for (int l = 0; l <= LANES; l++)
          count = $fscanf(file, "%d", lane_skew_ps[l]);
      else if (key == "frames")
        return;
      else begin
        $display("bfc_adc_bfm %0d: unknown stimulus key %s", CONVERTER, key);
        $finish;
      end
    end
  endtask

  // Load a frame two frames ahead of its first bit, so lane skew in
  // either direction always finds it in the ring
  task automatic load_frame(input longint n);
    longint     label;
    int         flags;
    int         count;
    logic [BITS-1:0] word [LANES];
    count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h", label, flags,
                    word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7]);
    if (count != 10) begin
      stimulus_ended = 1;
      return;
    end
    if (test_mode[3:0] == MODE_USER) begin
      for (int l = 0; l < LANES; l++)
        word[l] = user_pattern[(test_mode[7:6] == USER_ALTERNATE) ? pattern_words % 2 : 0][11:0];
      pattern_words++;
    end
    for (int l = 0; l < LANES; l++)
      ring_word[n % RING][l] = word[l];
    ring_flags[n % RING] = flags[15:0];
    frames_loaded = n + 1;
  endtask

  initial begin
    string name;
    dco  = 0;
    fco  = 0;
    data = '0;
    enabled = 0;
    stimulus_ended = 0;
    frames_loaded = 0;
    start_ps = 0;
    frame_period_fs = 40_000_000;
    dco_skew_ps = 0;
    for (int l = 0; l <= LANES; l++)
      lane_skew_ps[l] = 0;

    if ($value$plusargs($sformatf("adc%0d=%%s", CONVERTER), name)) begin
      file = $fopen(name, "r");
      if (file == 0) begin
        $display("bfc_adc_bfm %0d: cannot open %s", CONVERTER, name);
        $finish;
      end
      read_header();
      start_time = real'(start_ps) / 1.0e3;
      frame_time = real'(frame_period_fs) / 1.0e6;
      enabled = 1;
    end
  end

  // ---------------------------------------------------------------- loader
  initial begin
    #0;
    if (enabled) begin
      load_frame(0);
      load_frame(1);
      for (longint n = 2; !stimulus_ended; n++) begin
        wait_until(frame_start(n - 2));
        load_frame(n);
      end
    end
  end

  // ---------------------------------------------------------------- lanes
  // A bit slip delays the data stream by one bit against FCO, so bit 0 of a
  // slipped frame carries the LSB of the frame before
  for (genvar l = 0; l < LANES; l++) begin : lane
    initial begin : drive
      logic [15:0] flags;
      logic        faulty;
      longint     source_frame;
      int         source_bit;
      #0;
      if (enabled) begin
        for (longint n = 0; ; n++) begin
          for (int i = 0; i < BITS; i++) begin
            wait_until(bit_start(n, i) + real'(lane_skew_ps[l]) / 1.0e3);
            if (n >= frames_loaded)
              disable drive;
            flags = ring_flags[n % RING];
            if (!flags[FLAG_CLOCK_STOP]) begin
              source_frame = n;
              source_bit   = i;
              if (flags[FLAG_BIT_SLIP]) begin
                source_frame = (i == 0) ? n - 1 : n;
                source_bit   = (i == 0) ? BITS - 1 : i - 1;
              end
              data[l] = (source_frame < 0) ? 1'b0 : ring_word[source_frame % RING][l][BITS-1-source_bit];

              // lane faults
              faulty = flags[LANE_MASK_LOW + l];
              if (faulty && flags[FLAG_LANE_STUCK])
                data[l] = 1'b0;
              else if (faulty && flags[FLAG_BIT_ERROR] && i == ERROR_BIT)
                data[l] = !data[l];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- frame clock
  initial begin : frame_clock
    logic [15:0] flags;
    #0;
    if (enabled) begin
      for (longint n = 0; ; n++) begin
        for (int i = 0; i < BITS; i++) begin
          wait_until(bit_start(n, i) + real'(lane_skew_ps[LANES]) / 1.0e3);
          if (n >= frames_loaded)
            disable frame_clock;
          flags = ring_flags[n % RING];
          if (!flags[FLAG_CLOCK_STOP])
            fco = flags[FLAG_FRAME_BROKEN] ? BROKEN_PATTERN[BITS-1-i] : FRAME_PATTERN[BITS-1-i];
        end
      end
    end
  end

  // ---------------------------------------------------------------- bit clock
  // DCO rises in the centre of every even bit and falls in the centre of
  // every odd bit, so both edges sit in the middle of the data eye
  initial begin : clock
    logic [15:0] flags;
    #0;
    if (enabled) begin
      for (longint n = 0; ; n++) begin
        for (int i = 0; i < BITS; i++) begin
          wait_until(bit_start(n, i) + frame_time / (2 * BITS) + real'(dco_skew_ps) / 1.0e3);
          if (n >= frames_loaded) begin
            dco = 0;
            disable clock;
          end
          flags = ring_flags[n % RING];
          if (!flags[FLAG_CLOCK_STOP])
            dco = (i % 2 == 0);
        end
      end
    end
  end

endmodule
