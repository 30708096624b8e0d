`verilator_config
// ----------------------------------------------------------------------------
// netlist.vlt  Verilator waivers for the synthesized netlist build
// ----------------------------------------------------------------------------

// Yosys leaves unused cell pins out of the netlist and out of its own
// models, so a missing pin there is not an integration error.
lint_off -rule PINMISSING -file "*/ecp5/*.vh"
lint_off -rule PINMISSING -file "*/netlist/*.v"

// The Yosys models and the netlist carry no timescale
lint_off -rule TIMESCALEMOD -file "*/simcells.v"
lint_off -rule TIMESCALEMOD -file "*/ecp5/*.vh"
lint_off -rule TIMESCALEMOD -file "*/netlist/*.v"
