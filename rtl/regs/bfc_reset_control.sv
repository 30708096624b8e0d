// ----------------------------------------------------------------------------
// bfc_reset_control.sv  power-on reset and per-domain resets
// ----------------------------------------------------------------------------
module bfc_reset_control
  import bfc_pkg::*;
#(
  parameter int STARTUP_CYCLES = 65_536
) (
  input  logic                  clk,
  input  logic                  pll_lock,

  input  logic                  array_reset,
  input  logic [CONVERTERS-1:0] capture_reset,
  input  logic                  tx_reset,
  input  logic                  rx_reset_a,
  input  logic                  rx_reset_b,

  input  logic [CONVERTERS-1:0] geared_clock,
  input  logic                  clk_tx,
  input  logic                  rxc_a,
  input  logic                  rxc_b,

  output logic                  pll_locked,
  output logic                  por_n,
  output logic                  array_rst_n,
  output logic [CONVERTERS-1:0] capture_rst_n,
  output logic [CONVERTERS-1:0] capture_array_rst_n,
  output logic                  tx_rst_n,
  output logic                  tx_array_rst_n,
  output logic                  rx_a_rst_n,
  output logic                  rx_a_array_rst_n,
  output logic                  rx_b_rst_n,
  output logic                  rx_b_array_rst_n
);

  // ---------------------------------------------------------------- power-on reset
  // Loss of lock clears everything at once, without waiting for a clock
  // edge, because the PLL output is not trusted while unlocked.
  logic                              lock_rst_n;
  logic [$clog2(STARTUP_CYCLES)-1:0] startup;

  bfc_reset_sync lock_reset (
    .clk         (clk),
    .async_rst_n (pll_lock),
    .rst_n       (lock_rst_n)
  );

  always_ff @(posedge clk or negedge lock_rst_n)
    if (!lock_rst_n) begin
      startup <= '0;
      por_n   <= 1'b0;
    end else if (startup != ($clog2(STARTUP_CYCLES))'(STARTUP_CYCLES - 1)) begin
      startup <= startup + 1'b1;
    end else begin
      por_n   <= 1'b1;
    end

  assign pll_locked = lock_rst_n;

  // ---------------------------------------------------------------- reset requests
  // Each request is one flop, and its asynchronous path into another domain
  // cannot glitch.
  localparam int REQUESTS = CONVERTERS + 4;

  logic [REQUESTS-1:0] request;

  always_ff @(posedge clk or negedge lock_rst_n)
    if (!lock_rst_n) request <= '1;
    else if (!por_n) request <= '1;
    else             request <= {rx_reset_b, rx_reset_a, tx_reset, capture_reset, array_reset};

  // ---------------------------------------------------------------- array domain
  logic [REQUESTS-1:0] array_side_rst_n;

  for (genvar i = 0; i < REQUESTS; i++) begin : array_side
    bfc_reset_sync reset (
      .clk         (clk),
      .async_rst_n (!request[i]),
      .rst_n       (array_side_rst_n[i])
    );
  end

  assign array_rst_n         = array_side_rst_n[0];
  assign capture_array_rst_n = array_side_rst_n[CONVERTERS:1];
  assign tx_array_rst_n      = array_side_rst_n[CONVERTERS+1];
  assign rx_a_array_rst_n    = array_side_rst_n[CONVERTERS+2];
  assign rx_b_array_rst_n    = array_side_rst_n[CONVERTERS+3];

  // ---------------------------------------------------------------- own domains
  // A domain whose clock is absent stays in reset until the clock returns.
  for (genvar n = 0; n < CONVERTERS; n++) begin : capture
    bfc_reset_sync reset (
      .clk         (geared_clock[n]),
      .async_rst_n (!request[1 + n]),
      .rst_n       (capture_rst_n[n])
    );
  end

  bfc_reset_sync tx_reset_sync (
    .clk         (clk_tx),
    .async_rst_n (!request[CONVERTERS+1]),
    .rst_n       (tx_rst_n)
  );

  bfc_reset_sync rx_a_reset_sync (
    .clk         (rxc_a),
    .async_rst_n (!request[CONVERTERS+2]),
    .rst_n       (rx_a_rst_n)
  );

  bfc_reset_sync rx_b_reset_sync (
    .clk         (rxc_b),
    .async_rst_n (!request[CONVERTERS+3]),
    .rst_n       (rx_b_rst_n)
  );

endmodule
