// ----------------------------------------------------------------------------
// ECLKSYNCB.sv  edge clock gate, simulation model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  // Stop is taken while the clock is low so the output never carries a runt.
  logic stop_q;

  initial stop_q = 1'b0;

  always @(negedge ECLKI) stop_q <= STOP;

  assign ECLKO = ECLKI & ~stop_q;

endmodule
