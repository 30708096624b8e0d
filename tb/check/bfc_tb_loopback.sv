// ----------------------------------------------------------------------------
// bfc_tb_loopback.sv  stand-in with the top-level pins for harness checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_tb_loopback (
  input  logic        ref_clk_10m,
  input  logic        pps_in,
  input  logic        trigger_in,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        adc_spi_sclk,
  inout  wire         adc_spi_sdio,
  output logic [3:0]  adc_spi_cs_n,
  output logic        phy_a_reset_n,
  output logic        phy_b_reset_n,
  input  logic [3:0]  adc_dco,
  input  logic [3:0]  adc_fco,
  input  logic [31:0] adc_data,
  output logic        eth_a_txc,
  output logic        eth_a_tx_ctl,
  output logic [3:0]  eth_a_txd,
  output logic        eth_a_mdc,
  input  logic        eth_a_rxc,
  input  logic        eth_a_rx_ctl,
  input  logic [3:0]  eth_a_rxd,
  inout  wire         eth_a_mdio,
  output logic        eth_b_txc,
  output logic        eth_b_tx_ctl,
  output logic [3:0]  eth_b_txd,
  output logic        eth_b_mdc,
  input  logic        eth_b_rxc,
  input  logic        eth_b_rx_ctl,
  input  logic [3:0]  eth_b_rxd,
  inout  wire         eth_b_mdio,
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

  int log_file;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  initial begin
    string name;
    log_file = 32'h8000_0001;
    if ($value$plusargs("loopback=%s", name))
      log_file = $fopen(name, "w");
  end

  // ---------------------------------------------------------------- idle outputs
  assign phy_a_reset_n = 1'b1;
  assign phy_b_reset_n = 1'b1;
  assign eth_a_mdc     = 1'b0;
  assign eth_b_mdc     = 1'b0;
  assign sdram_clk     = 1'b0;
  assign sdram_cke     = 1'b0;
  assign sdram_cs_n    = 1'b1;
  assign sdram_ras_n   = 1'b1;
  assign sdram_cas_n   = 1'b1;
  assign sdram_we_n    = 1'b1;
  assign sdram_a       = '0;
  assign sdram_ba      = '0;
  assign sdram_dqm     = 4'hF;

  // ---------------------------------------------------------------- converter SPI
  // Writes from a list of (time ns, converter, address, data), 24-bit
  // frames at 10 MHz with the data changed on the falling edge
  logic sdio_out;
  logic sdio_enable;

  assign adc_spi_sdio = sdio_enable ? sdio_out : 1'bz;

  initial begin
    string       name;
    int          file;
    int          count;
    longint      at_ns;
    int          converter;
    logic [12:0] address;
    logic [7:0]  value;
    logic [23:0] frame;
    real         now;
    adc_spi_sclk = 0;
    adc_spi_cs_n = 4'hF;
    sdio_out = 0;
    sdio_enable = 0;
    if ($value$plusargs("adcspi=%s", name)) begin
      file = $fopen(name, "r");
      forever begin
        count = $fscanf(file, "%d %d %h %h", at_ns, converter, address, value);
        if (count != 4)
          break;
        now = $realtime;
        if (real'(at_ns) > now)
          #(real'(at_ns) - now);
        frame = {3'b000, address, value};
        adc_spi_cs_n[converter] = 0;
        sdio_enable = 1;
        for (int b = 23; b >= 0; b--) begin
          sdio_out = frame[b];
          #50;
          adc_spi_sclk = 1;
          #50;
          adc_spi_sclk = 0;
        end
        #50;
        sdio_enable = 0;
        adc_spi_cs_n[converter] = 1;
        #100;
      end
    end
  end

  // ---------------------------------------------------------------- converter lanes
  for (genvar n = 0; n < 4; n++) begin : converter
    bfc_adc_deserializer #(.CONVERTER(n)) deserializer (
      .dco      (adc_dco[n]),
      .fco      (adc_fco[n]),
      .data     (adc_data[8*n +: 8]),
      .log_file (log_file)
    );
  end

  // ---------------------------------------------------------------- reference and PPS
  longint reference_rise_ps;

  always @(posedge ref_clk_10m)
    reference_rise_ps = now_ps();

  always @(posedge pps_in)
    $fwrite(log_file, "pps %0d %0d\n", now_ps(), reference_rise_ps);

  // ---------------------------------------------------------------- station SPI
  bfc_spi_echo echo (
    .sck      (spi_sck),
    .cs_n     (spi_cs_n),
    .mosi     (spi_mosi),
    .miso     (spi_miso),
    .log_file (log_file)
  );

  // ---------------------------------------------------------------- Ethernet
  bfc_rgmii_sender #(.NAME("a")) sender_a (
    .txc    (eth_a_txc),
    .tx_ctl (eth_a_tx_ctl),
    .txd    (eth_a_txd)
  );

  bfc_rgmii_sender #(.NAME("b")) sender_b (
    .txc    (eth_b_txc),
    .tx_ctl (eth_b_tx_ctl),
    .txd    (eth_b_txd)
  );

  bfc_rgmii_status_decoder #(.NAME("a")) decoder_a (
    .rxc      (eth_a_rxc),
    .rx_ctl   (eth_a_rx_ctl),
    .rxd      (eth_a_rxd),
    .log_file (log_file)
  );

  bfc_rgmii_status_decoder #(.NAME("b")) decoder_b (
    .rxc      (eth_b_rxc),
    .rx_ctl   (eth_b_rx_ctl),
    .rxd      (eth_b_rxd),
    .log_file (log_file)
  );

endmodule
