# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of the whole design
# ----------------------------------------------------------------------------
yosys -import

set top     [expr {[info exists ::env(TOP)] ? $::env(TOP) : "bfc_top"}]
set outdir  $::env(OUT)
set sources [split [string trim [read [open flow/rtl.f]]] "\n"]

# The simulation models give slang the primitives' ports; the primitives
# themselves stay black boxes for synth_ecp5 to map.
set models     [split [string trim [read [open flow/sim.f]]] "\n"]
set blackboxes {}
foreach model $models {
    lappend blackboxes --blackboxed-module [file rootname [file tail $model]]
}

read_slang --top $top {*}$blackboxes {*}$models {*}$sources
hierarchy -check -top $top
synth_ecp5 -top $top -nowidelut -json $outdir/$top.json
tee -o $outdir/utilization.txt stat
