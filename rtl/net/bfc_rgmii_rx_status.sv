// ----------------------------------------------------------------------------
// bfc_rgmii_rx_status.sv  RGMII in-band link status and frame count
// ----------------------------------------------------------------------------
module bfc_rgmii_rx_status (
  input  logic        clk,
  input  logic        por_n,
  input  logic        rx_rst_n,
  input  logic        clock_present,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  output logic [3:0]  link_status,
  output logic        link_ready,
  output logic [31:0] rx_frames
);

  // ------------------------------------------------------------------ receive clock reset
  // verilator lint_off PROCASSINIT
  logic rx_reset_source_n = 1'b0;
  // verilator lint_on PROCASSINIT
  logic rxc_rst_n;

  always_ff @(posedge clk)
    rx_reset_source_n <= rx_rst_n && por_n;

  bfc_reset_sync rx_reset_sync (
    .clk         (rgmii_rxc),
    .async_rst_n (rx_reset_source_n),
    .rst_n       (rxc_rst_n)
  );

  // ------------------------------------------------------------------ input cells
  logic [4:0] rise;
  logic [4:0] fall;
  logic [4:0] pins;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_pin
    IDDRX1F pin_ddr (
      .D    (pins[i]),
      .SCLK (rgmii_rxc),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  // ------------------------------------------------------------------ in-band status
  // The receiver leaves reset as if inside a frame, so a frame already under
  // way at the release is not counted.
  // RX_CTL low on both edges marks the inter-frame time, in which RXD carries
  // link (bit 0), speed (bits 2:1) and duplex (bit 3) on both edges.
  logic [3:0] rxc_status;
  logic       receiving;
  logic       frame_start;

  always_ff @(posedge rgmii_rxc or negedge rxc_rst_n) begin
    if (!rxc_rst_n) begin
      rxc_status  <= '0;
      receiving   <= 1'b1;
      frame_start <= 1'b0;
    end else begin
      receiving   <= rise[4];
      frame_start <= rise[4] && !receiving;
      if (!rise[4] && !fall[4] && rise[3:0] == fall[3:0])
        rxc_status <= rise[3:0];
    end
  end

  // ------------------------------------------------------------------ frame count
  // The receive side of the counter clears only on receive clock edges, so
  // the array side stays in reset until the receive side has left its own.
  // A count left over from a reset without a receive clock is never read.
  logic rxc_released;
  logic count_rst_n;

  bfc_sync_bit release_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rxc_rst_n),
    .q     (rxc_released)
  );

  always_ff @(posedge clk)
    count_rst_n <= por_n && rx_rst_n && rxc_released;

  bfc_gray_counter_sync #(.WIDTH(32)) frame_counter (
    .source_clk        (rgmii_rxc),
    .source_rst_n      (rxc_rst_n),
    .source_increment  (frame_start),
    .destination_clk   (clk),
    .destination_rst_n (count_rst_n),
    .destination_count (rx_frames)
  );

  // ------------------------------------------------------------------ status into the array clock
  // The four status bits cross on their own synchronizers and are taken only
  // when two successive samples agree, so a change never shows a mixed word.
  (* async_reg = "true" *) logic [3:0] status_meta;
  (* async_reg = "true" *) logic [3:0] status_stable;
  logic [3:0] status_previous;
  logic [3:0] status_held;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      status_meta     <= '0;
      status_stable   <= '0;
      status_previous <= '0;
      status_held     <= '0;
    end else begin
      status_meta     <= rxc_status;
      status_stable   <= status_meta;
      status_previous <= status_stable;
      if (status_stable == status_previous)
        status_held <= status_stable;
    end
  end

  // ------------------------------------------------------------------ link
  // Presence is the register block's clock monitor, the rule that STATUS
  // shows. link_ready rises with STATUS.link and falls one cycle after it.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      link_status <= '0;
      link_ready  <= 1'b0;
    end else begin
      link_status <= clock_present ? status_held : 4'd0;
      link_ready  <= clock_present && link_status == 4'b1101;
    end
  end

endmodule
