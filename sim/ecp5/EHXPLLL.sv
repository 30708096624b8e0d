// ----------------------------------------------------------------------------
// EHXPLLL.sv  general purpose PLL, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH   = "CLKOP",
  parameter string PLLRST_ENA    = "DISABLED",
  parameter string INTFB_WAKE    = "DISABLED",
  parameter string STDBY_ENABLE  = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // ---------------------------------------------------------------- frequency plan
  // The VCO is locked so that the feedback output divided by CLKFB_DIV matches
  // the divided reference. Zero phase of an output is taken at CPHASE = DIV - 1,
  // and each further CPHASE step delays the output by one VCO cycle, each FPHASE
  // step by one eighth of a VCO cycle.
  // The model holds no localparams because synthesis imports it as a black box
  // and would pass them to the primitive.
  function automatic int vco_per_ref();
    string path;
    int    feedback_div;
    path = FEEDBK_PATH;
    if      (path == "CLKOS")  feedback_div = CLKOS_DIV;
    else if (path == "CLKOS2") feedback_div = CLKOS2_DIV;
    else if (path == "CLKOS3") feedback_div = CLKOS3_DIV;
    else                       feedback_div = CLKOP_DIV;
    return CLKFB_DIV * feedback_div / CLKI_DIV;
  endfunction

  function automatic logic enabled(input string setting);
    return setting == "ENABLED";
  endfunction

  function automatic int eighths(input int div, input int cphase, input int fphase);
    int offset;
    offset = 8 * (cphase - (div - 1)) + fphase;
    return ((offset % (8 * div)) + 8 * div) % (8 * div);
  endfunction

  // ---------------------------------------------------------------- reference tracking
  // Blocking assignments on purpose: the output process reads these at once.
  /* verilator lint_off BLKSEQ */
  realtime last_edge;
  realtime ref_period;
  int      good_edges;
  logic    locked;
  longint  tick;

  initial begin
    last_edge  = 0;
    ref_period = 0;
    good_edges = 0;
    locked     = 1'b0;
    tick       = 0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      good_edges = 0;
      locked     = 1'b0;
    end else begin
      if (last_edge > 0) begin
        if (ref_period > 0 && ($realtime - last_edge > 1.01 * ref_period ||
                               $realtime - last_edge < 0.99 * ref_period)) begin
          good_edges = 0;
          locked     = 1'b0;
        end
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (good_edges < 16) good_edges++;
      else                 locked = 1'b1;
    end
  end

  /* verilator lint_on BLKSEQ */

  // ---------------------------------------------------------------- output generation
  // One eighth of a VCO cycle is the time step. Ticks are counted across
  // reference periods so that outputs that do not divide the reference stay
  // continuous.
  function automatic logic level(input longint t, input int div, input int phase);
    longint position;
    position = ((t - longint'(phase)) % longint'(8 * div) + longint'(8 * div)) % longint'(8 * div);
    return position < longint'(4 * div);
  endfunction

  initial begin
    int steps;
    int op_phase, os_phase, os2_phase, os3_phase;
    steps     = 8 * vco_per_ref();
    op_phase  = eighths(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
    os_phase  = eighths(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
    os2_phase = eighths(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    os3_phase = eighths(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = '0;
    forever begin
      @(posedge CLKI);
      if (locked && !RST) begin
        for (int step = 0; step < steps; step++) begin
          CLKOP  = enabled(CLKOP_ENABLE)  && level(tick, CLKOP_DIV,  op_phase);
          CLKOS  = enabled(CLKOS_ENABLE)  && level(tick, CLKOS_DIV,  os_phase);
          CLKOS2 = enabled(CLKOS2_ENABLE) && level(tick, CLKOS2_DIV, os2_phase);
          CLKOS3 = enabled(CLKOS3_ENABLE) && level(tick, CLKOS3_DIV, os3_phase);
          tick++;
          /* verilator lint_off ZERODLY */
          if (step < steps - 1) #(ref_period / steps);
          /* verilator lint_on ZERODLY */
        end
      end else begin
        {CLKOP, CLKOS, CLKOS2, CLKOS3} = '0;
      end
    end
  end

  // Lock drops within two reference periods of a missing reference edge.
  always begin
    #1;
    if (locked && ref_period > 0 && $realtime - last_edge > 2 * ref_period) begin
      locked     = 1'b0;
      good_edges = 0;
    end
  end

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
