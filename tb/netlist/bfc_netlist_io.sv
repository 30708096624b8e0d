// ----------------------------------------------------------------------------
// bfc_netlist_io.sv  TRELLIS_IO pad for Verilator netlist runs
// ----------------------------------------------------------------------------
// The netlist's TRELLIS_IO cells are renamed to this module. Yosys's model
// tests T against z, which Verilator takes as a tristate port and refuses.
// T is always driven in the netlist, so the test is left out.
`timescale 1ns / 1ps
module bfc_netlist_io #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
