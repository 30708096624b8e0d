`verilator_config
// ----------------------------------------------------------------------------
// lint.vlt  Verilator lint waivers for the whole design
// ----------------------------------------------------------------------------

// Reset synchronizer outputs are the asynchronous reset of some flops and
// the synchronous reset of others in the same domain, by design.
lint_off -rule SYNCASYNCNET -file "*" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*" -match "*por_n*"
