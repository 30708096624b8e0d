# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of the whole design
# ----------------------------------------------------------------------------
yosys -import

set top     [expr {[info exists ::env(TOP)] ? $::env(TOP) : "bfc_top"}]
set outdir  $::env(OUT)
set sources [split [string trim [read [open flow/rtl.f]]] "\n"]

read_slang --top $top {*}$sources
hierarchy -check -top $top
synth_ecp5 -top $top -nowidelut -json $outdir/$top.json
tee -o $outdir/utilization.txt stat
