// ----------------------------------------------------------------------------
// cells.v  Yosys ECP5 cell models for netlist runs
// ----------------------------------------------------------------------------
// Read from the Yosys data folder through the include path. NO_INCLUDES
// must be defined, because the Diamond register and buffer wrappers of Yosys
// share their names with the project's primitive models.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
