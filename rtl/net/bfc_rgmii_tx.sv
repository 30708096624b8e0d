// ----------------------------------------------------------------------------
// bfc_rgmii_tx.sv  RGMII transmit pins through ODDRX1F cells
// ----------------------------------------------------------------------------
module bfc_rgmii_tx (
  input  logic       clk_tx,
  input  logic       clk_tx90,

  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // data and control
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_ddr (
      .SCLK (clk_tx),
      .RST  (1'b0),
      .D0   (tx_data[i]),
      .D1   (tx_data[i + 4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F control_ddr (
    .SCLK (clk_tx),
    .RST  (1'b0),
    .D0   (tx_en),
    .D1   (tx_en ^ tx_er),
    .Q    (rgmii_tx_ctl)
  );

  // forwarded clock
  // TXC comes from the 90 degree clock, so its edges sit 2 ns into each data
  // half-period and the PHY needs no transmit clock delay of its own.
  ODDRX1F clock_ddr (
    .SCLK (clk_tx90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
