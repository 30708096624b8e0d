#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# regs_reference.sh  reference pin into the PLL and a fabric flop
# ----------------------------------------------------------------------------
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/regs/reference}
mkdir -p "$OUT"

# ---------------------------------------------------------------- synthesis
# The primitive models give slang the ports, and the primitives stay black
# boxes for synth_ecp5 to map.
yosys -q -l "$OUT/synth.log" -p "
  read_slang $ROOT/sim/ecp5/EHXPLLL.sv $ROOT/sim/ecp5/IFS1P3DX.sv \
             $ROOT/rtl/bfc_pkg.sv $ROOT/rtl/regs/bfc_timing.sv $ROOT/flow/ooc/regs_reference.sv \
             --top regs_reference --blackboxed-module EHXPLLL --blackboxed-module IFS1P3DX
  synth_ecp5 -top regs_reference -json $OUT/regs_reference.json"

# ---------------------------------------------------------------- place and route on the real pins
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$OUT/regs_reference.json" --lpf "$ROOT/constraints/bfc_top.lpf" \
  --textcfg "$OUT/regs_reference.config" --report "$OUT/report.json" \
  --log "$OUT/pnr.log" --quiet

# ---------------------------------------------------------------- route from the reference pin to ref_sample
# The pin drives only the PLL and ref_sample, so the one path from the pin
# into the clk domain is this route.
grep -A6 "cross-domain path '<async>' -> 'posedge .*clk'" "$OUT/pnr.log" > "$OUT/reference_route.txt" || true
cat "$OUT/reference_route.txt"
grep -q "Sink ref_sample" "$OUT/reference_route.txt" || {
  echo "no routed path from ref_clk_10m to ref_sample in $OUT/pnr.log"
  exit 1
}
