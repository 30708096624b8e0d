// ----------------------------------------------------------------------------
// bfc_netlist_top.sv  synthesized netlist with a planted pin fault
// ----------------------------------------------------------------------------
// With +flip_ns=T the first nibble that port A sends after time T with
// TX_CTL high, sampled on the falling TXC edge, has bit 0 inverted. The
// monitor then captures one frame with a wrong bit, which the comparison
// must report.
`timescale 1ns / 1ps
module bfc_netlist_top (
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
  inout  wire         eth_a_mdio,
  input  logic        eth_a_rxc,
  input  logic        eth_a_rx_ctl,
  input  logic [3:0]  eth_a_rxd,
  output logic        eth_b_txc,
  output logic        eth_b_tx_ctl,
  output logic [3:0]  eth_b_txd,
  output logic        eth_b_mdc,
  inout  wire         eth_b_mdio,
  input  logic        eth_b_rxc,
  input  logic        eth_b_rx_ctl,
  input  logic [3:0]  eth_b_rxd,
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

  logic [3:0] txd;
  logic       armed = 1'b0;
  logic       flip  = 1'b0;
  longint     flip_ns;

  bfc_top netlist (.eth_a_txd(txd), .*);

  assign eth_a_txd = txd ^ {3'b000, flip};

  // ---------------------------------------------------------------- planted fault
  initial
    if ($value$plusargs("flip_ns=%d", flip_ns)) begin
      #(real'(flip_ns));
      armed = 1'b1;
    end

  always @(posedge eth_a_txc)
    if (armed && eth_a_tx_ctl) begin
      armed = 1'b0;
      #1 flip = 1'b1;
      @(negedge eth_a_txc);
      #1 flip = 1'b0;
    end

endmodule
