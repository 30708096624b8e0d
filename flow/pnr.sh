#!/bin/sh
# ----------------------------------------------------------------------------
# pnr.sh  full-size place and route on the LFE5U-85F-8BG756
# ----------------------------------------------------------------------------
set -eu
seed=$1
netlist=$2
out=$3
mkdir -p "$out"

# place and route
# PNR_TIMEOUT bounds a route that stalls instead of converging; the run
# then fails like any other.
status=0
export CLOCK_ARRIVAL="$out/clock_arrival.txt"
${PNR_TIMEOUT:+timeout $PNR_TIMEOUT} nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf constraints/bfc_top.lpf \
    --placer static --router router2 --pre-place flow/floorplan.py \
    --post-route flow/clock_arrival.py \
    --seed "$seed" ${PNR_EXTRA:-} \
    --report "$out/report.json" --write "$out/routed.json" --sdf "$out/bfc_top.sdf" \
    --textcfg "$out/bfc_top.config" \
    --log "$out/nextpnr.log" --quiet || status=$?

# placement picture, also for a run that missed timing
if [ -s "$out/routed.json" ]; then
    python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" \
        --legend "$out/placement.txt" || echo "pnr.sh: no placement picture drawn" >&2
fi
exit $status
