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
  // verilator lint_off PROCASSINIT
  output logic                  por_n                 = 1'b0,
  output logic [CONVERTERS:0]   capture_por_n         = '0,
  output logic                  engine_por_n          = 1'b0,
  output logic                  net_por_n             = 1'b0,
  output logic                  transient_por_n       = 1'b0,
  output logic                  sdram_por_n           = 1'b0,
  output logic                  register_por_n        = 1'b0,
  output logic                  array_rst_n           = 1'b0,
  output logic                  ddc_array_rst_n       = 1'b0,
  output logic                  engine_array_rst_n    = 1'b0,
  output logic                  net_array_rst_n       = 1'b0,
  output logic                  transient_array_rst_n = 1'b0,
  // verilator lint_on PROCASSINIT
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
  // edge, because the PLL output is not trusted while unlocked. Every unit
  // that takes the power-on reset has its own flop, and the keep attribute
  // stops synthesis from merging the copies back into one net.
  //
  // Every flop of the reset tree starts at its reset value, which is also
  // the value configuration gives it, so every reset is asserted from
  // configuration on. LOCK is low from the start and makes no edge, so
  // without these values a simulation could leave the resets released.
  logic                              lock_rst_n;
  // verilator lint_off PROCASSINIT
  logic [$clog2(STARTUP_CYCLES)-1:0] startup = '0;
  // verilator lint_on PROCASSINIT
  logic                              startup_done;

  bfc_reset_sync lock_reset (
    .clk         (clk),
    .async_rst_n (pll_lock),
    .rst_n       (lock_rst_n)
  );

  assign startup_done = startup == ($clog2(STARTUP_CYCLES))'(STARTUP_CYCLES - 1);

  always_ff @(posedge clk or negedge lock_rst_n)
    if (!lock_rst_n)       startup <= '0;
    else if (!startup_done) startup <= startup + 1'b1;

  (* keep *)
  always_ff @(posedge clk or negedge lock_rst_n)
    if (!lock_rst_n) begin
      por_n           <= 1'b0;
      engine_por_n    <= 1'b0;
      net_por_n       <= 1'b0;
      transient_por_n <= 1'b0;
      sdram_por_n     <= 1'b0;
      register_por_n  <= 1'b0;
    end else if (startup_done) begin
      por_n           <= 1'b1;
      engine_por_n    <= 1'b1;
      net_por_n       <= 1'b1;
      transient_por_n <= 1'b1;
      sdram_por_n     <= 1'b1;
      register_por_n  <= 1'b1;
    end

  // A vector assigned in one process is merged to a single flop, so each
  // capture copy has a process of its own.
  for (genvar i = 0; i <= CONVERTERS; i++) begin : capture_por
    (* keep *)
    always_ff @(posedge clk or negedge lock_rst_n)
      if (!lock_rst_n)       capture_por_n[i] <= 1'b0;
      else if (startup_done) capture_por_n[i] <= 1'b1;
  end

  assign pll_locked = lock_rst_n;

  // ---------------------------------------------------------------- reset requests
  // Each request is one flop, and its asynchronous path into another domain
  // cannot glitch.
  localparam int REQUESTS = CONVERTERS + 4;

  // verilator lint_off PROCASSINIT
  logic [REQUESTS-1:0] request = '1;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or negedge lock_rst_n)
    if (!lock_rst_n) request <= '1;
    else if (!por_n) request <= '1;
    else             request <= {rx_reset_b, rx_reset_a, tx_reset, capture_reset, array_reset};

  // ---------------------------------------------------------------- array domain
  logic [REQUESTS-1:1] array_side_rst_n;

  for (genvar i = 1; i < REQUESTS; i++) begin : array_side
    bfc_reset_sync reset (
      .clk         (clk),
      .async_rst_n (!request[i]),
      .rst_n       (array_side_rst_n[i])
    );
  end

  // The array reset has a second stage per consuming unit, so each copy is
  // released on the same edge as a plain two-stage synchronizer.
  // verilator lint_off PROCASSINIT
  logic array_first = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or posedge request[0])
    if (request[0]) array_first <= 1'b0;
    else            array_first <= 1'b1;

  (* keep *)
  always_ff @(posedge clk or posedge request[0])
    if (request[0]) begin
      array_rst_n           <= 1'b0;
      ddc_array_rst_n       <= 1'b0;
      engine_array_rst_n    <= 1'b0;
      net_array_rst_n       <= 1'b0;
      transient_array_rst_n <= 1'b0;
    end else begin
      array_rst_n           <= array_first;
      ddc_array_rst_n       <= array_first;
      engine_array_rst_n    <= array_first;
      net_array_rst_n       <= array_first;
      transient_array_rst_n <= array_first;
    end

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
