`verilator_config
// ----------------------------------------------------------------------------
// lint.vlt  Verilator waivers for the register block
// ----------------------------------------------------------------------------
lint_off -rule UNUSEDPARAM -file "*/bfc_pkg.sv"
lint_off -rule SYNCASYNCNET -file "*" -match "*por_n*"
