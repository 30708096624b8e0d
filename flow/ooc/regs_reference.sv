// ----------------------------------------------------------------------------
// regs_reference.sv  reference pin into PLL and fabric flop
// ----------------------------------------------------------------------------
module regs_reference (
  input  logic ref_clk_10m,
  input  logic pps_in,
  output logic spi_miso
);

  import bfc_pkg::*;

  // ---------------------------------------------------------------- PLL as in bfc_top
  logic clk;
  logic pll_lock;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (10),
    .CLKOP_DIV     (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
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
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // ---------------------------------------------------------------- samples as in bfc_top
  logic pps_sample;
  logic ref_sample;

  IFS1P3DX u_pps_register (
    .D    (pps_in),
    .SP   (1'b1),
    .SCLK (clk),
    .CD   (1'b0),
    .Q    (pps_sample)
  );

  always_ff @(posedge clk)
    ref_sample <= ref_clk_10m;

  // ---------------------------------------------------------------- timing unit
  logic                   slot_strobe;
  logic [COUNT_WIDTH-1:0] slot_count;
  logic [COUNT_WIDTH-1:0] pps_count;
  logic [1:0]             pps_error_pulse;

  bfc_timing #(
    .READ_PHASE        (3),
    .PIN_LATENCY_SLOTS (3)
  ) u_timing (
    .clk               (clk),
    .rst_n             (pll_lock),
    .array_rst_n       (1'b1),
    .ref_sample        (ref_sample),
    .pps_sample        (pps_sample),
    .pps_arm           (1'b0),
    .pps_acquire       (1'b0),
    .time_load         ('0),
    .int_length        (INT_LENGTH_WIDTH'(125_000)),
    .slot_strobe       (slot_strobe),
    .slot_count        (slot_count),
    .start_strobe      (),
    .running           (),
    .frame_phase_valid (),
    .integration_phase (),
    .active_int_length (),
    .pps_count         (pps_count),
    .pps_armed         (),
    .pps_locked        (),
    .pps_missing       (),
    .pps_error_pulse   (pps_error_pulse),
    .pps_period        ()
  );

  always_ff @(posedge clk)
    spi_miso <= ^{slot_strobe, slot_count, pps_count, pps_error_pulse};

endmodule
