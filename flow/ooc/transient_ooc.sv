// ----------------------------------------------------------------------------
// transient_ooc.sv  transient unit and SDRAM controller on the pins
// ----------------------------------------------------------------------------
module transient_ooc (
  input  logic        ref_clk_10m,
  input  logic        trigger_in,
  output logic        phy_a_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // ---------------------------------------------------------------- PLL, as in bfc_top
  logic clk;
  logic clk_sdram_capture;
  logic pll_lock;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (10),
    .CLKOP_DIV     (5),
    .CLKOS3_DIV    (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (4),
    .CLKOS3_CPHASE (6),
    .CLKOP_FPHASE  (0),
    .CLKOS3_FPHASE (5),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll (
    .CLKI         (ref_clk_10m),
    .CLKFB        (clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b1),
    .CLKOP        (clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (clk_sdram_capture),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  logic [1:0] lock_line;
  logic       rst_n;

  always_ff @(posedge clk)
    lock_line <= {lock_line[0], pll_lock};

  assign rst_n = lock_line[1];

  // ---------------------------------------------------------------- stimulus
  // One record every 16 cycles, the count at the pins two records ahead,
  // and control bits from a shift register, so no input is constant.
  logic [63:0]  count;
  logic [3:0]   spacing;
  logic [31:0]  noise;
  logic         record_valid;
  logic [143:0] record_data;

  always_ff @(posedge clk)
    if (!rst_n) begin
      count       <= '0;
      spacing     <= '0;
      noise       <= 32'h1;
      record_data <= '0;
    end else begin
      spacing <= spacing + 1'b1;
      noise   <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      if (spacing == 4'd15) begin
        count       <= count + 64'd4;
        record_data <= {record_data[111:0], noise};
      end
    end

  assign record_valid = spacing == 4'd15;

  // trigger pin synchronizer, as in bfc_top
  logic trigger_sample;

  bfc_sync_bit u_trigger_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (trigger_in),
    .q     (trigger_sample)
  );

  // ---------------------------------------------------------------- unit
  logic               init_done;
  logic               request_valid;
  logic               request_ready;
  logic               request_write;
  logic [15:0]        request_burst;
  logic               write_fetch;
  logic [31:0]        write_data;
  logic               read_valid;
  logic [31:0]        read_data;
  logic [1:0]         frame_start;
  logic [63:0]        frame_count;
  logic [3:0]         frame_mask;
  logic               frame_bank;
  logic [1:0]         payload_valid;
  logic [1:0][31:0]   payload_data;
  logic [1:0]         payload_last;
  logic [1:0]         packet_dropped;
  logic               window_open;
  logic               clearing;
  logic               drop_flag;
  logic [31:0]        blocks_dropped;
  logic [31:0]        blocks_omitted;
  logic [31:0]        triggers_ignored;
  logic [1:0][31:0]   packets_dropped;

  bfc_transient u_transient (
    .clk              (clk),
    .rst_n            (rst_n),
    .array_reset      (noise[31] & noise[30] & noise[29] & noise[28]),
    .running          (noise[27] | noise[26]),
    .start_strobe     (noise[25] & noise[24] & noise[23]),
    .start_pending    (noise[25] & noise[24] & !noise[23]),
    .start_count      ({noise, noise}),
    .ring_slot0       (noise[12:0]),
    .ring_epoch0      (noise[15:13]),
    .pin_count        (count + 64'd8),
    .trigger_level    (trigger_sample),
    .trigger_write    (noise[22] & noise[21] & noise[20]),
    .abort_write      (noise[19] & noise[18] & noise[17]),
    .blocks_before    (noise[12:0]),
    .blocks_after     (noise[28:16]),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_count     (count[63:2]),
    .record_mask      (noise[3:0]),
    .record_bank      (noise[4]),
    .init_done        (init_done),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_write    (request_write),
    .request_burst    (request_burst),
    .write_fetch      (write_fetch),
    .write_data       (write_data),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .port_able        (noise[6:5]),
    .port_free        (noise[8:7]),
    .frame_start      (frame_start),
    .frame_count      (frame_count),
    .frame_mask       (frame_mask),
    .frame_bank       (frame_bank),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_last     (payload_last),
    .payload_ready    (noise[10:9]),
    .packet_dropped   (packet_dropped),
    .window_open      (window_open),
    .clearing         (clearing),
    .drop_flag        (drop_flag),
    .counter_clear    (noise[15:11]),
    .blocks_dropped   (blocks_dropped),
    .blocks_omitted   (blocks_omitted),
    .triggers_ignored (triggers_ignored),
    .packets_dropped  (packets_dropped)
  );

  // ---------------------------------------------------------------- outputs folded to one pin
  logic [31:0] fold;

  always_ff @(posedge clk) begin
    fold <= {fold[30:0], fold[31]} ^ payload_data[0] ^ payload_data[1] ^ frame_count[63:32]
            ^ frame_count[31:0] ^ blocks_dropped ^ blocks_omitted ^ triggers_ignored
            ^ packets_dropped[0] ^ packets_dropped[1]
            ^ {frame_start, frame_mask, frame_bank, payload_valid, payload_last, packet_dropped,
               window_open, clearing, drop_flag, 17'd0};
    phy_a_reset_n <= ^fold;
  end

  bfc_sdram u_sdram (
    .clk               (clk),
    .clk_sdram_capture (clk_sdram_capture),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_write     (request_write),
    .request_burst     (request_burst),
    .write_fetch       (write_fetch),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_last         (),
    .sdram_clk         (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_a           (sdram_a),
    .sdram_ba          (sdram_ba),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq)
  );

endmodule
