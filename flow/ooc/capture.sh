#!/bin/sh
# ----------------------------------------------------------------------------
# capture.sh  capture unit on the real pins with a third of margin
# ----------------------------------------------------------------------------
set -eu
seed=${SEED:-1}
out=build/capture/ooc/seed$seed
mkdir -p "$out"

primitives="ECLKSYNCB CLKDIVF DELAYF IDDRX2F EHXPLLL IFS1P3DX OFS1P3DX OFS1P3BX"
blackboxes=""
models=""
for cell in $primitives; do
    blackboxes="$blackboxes --blackboxed-module $cell"
    models="$models sim/ecp5/$cell.sv"
done

sources=$(tr '\n' ' ' < flow/ooc/capture.f)

# synthesis
yosys -q -l "$out/yosys.log" -p "
  read_slang $models $sources --top bfc_top $blackboxes
  synth_ecp5 -top bfc_top -json $out/bfc_top.json
  tee -q -o $out/utilization.txt stat"

# Every clock runs a third above its rate: the reference (and with it every
# PLL output), the converter bit clocks, the receive clocks and SPI SCK.
awk '
  $1 == "FREQUENCY" { $(NF-1) = sprintf("%.3f", $(NF-1) * 4 / 3) }
  { print }
' constraints/bfc_top.lpf > "$out/margin.lpf"

# place and route
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$out/bfc_top.json" --lpf "$out/margin.lpf" \
    --seed "$seed" --report "$out/report.json" --textcfg "$out/bfc_top.config" \
    --log "$out/nextpnr.log" --quiet

python3 flow/check_timing.py "$out/report.json" "$out/nextpnr.log" --summary "$out/timing.txt"
