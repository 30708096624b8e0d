#!/bin/sh
# ----------------------------------------------------------------------------
# pnr.sh  full-size place and route on the LFE5U-85F-8BG756
# ----------------------------------------------------------------------------
# usage: flow/pnr.sh SEED NETLIST OUT
# Two nextpnr calls: the placement is written to OUT/placed.json, so that it
# can be routed again without placing, and then routed. PNR_EXTRA goes to
# both calls, PNR_TIMEOUT bounds each call, so a route that stalls instead of
# converging fails like any other. The written placement carries the router
# setting of the first call, which wins over the second call's option, so both
# name the router. Router1 (timing-driven rip-up) routes the design with the
# transient unit in about 12 minutes where router2 did not converge in hours
# (runs/full_size_pnr.md, R41).
set -eu
seed=$1
netlist=$2
out=$3
mkdir -p "$out"
rm -f "$out/placed.json" "$out/routed.json"

# The route of router1 changes with the locale and with the text of nextpnr's
# arguments, though not with the folder, the address layout or the Python
# hash seed (runs/full_size_pnr.md, section 16). Both calls therefore get the
# same environment in every build, and the Makefile gives the same paths.
nextpnr=$(command -v nextpnr-ecp5) || { echo "pnr.sh: nextpnr-ecp5 is not on PATH" >&2; exit 1; }
fixed="env -i PATH=/usr/bin:/bin LC_ALL=C PYTHONHASHSEED=0"

status=0
${PNR_TIMEOUT:+timeout $PNR_TIMEOUT} $fixed "$nextpnr" --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf constraints/bfc_top.lpf \
    --placer static --router router1 --pre-place flow/floorplan.py \
    --seed "$seed" ${PNR_EXTRA:-} \
    --no-route --write "$out/placed.json" \
    --log "$out/place.log" --quiet || status=$?

# The reloaded placement has lost the clock constraints that packing copied
# onto the global clock nets; flow/route_clocks.py sets them again.
if [ "$status" -eq 0 ]; then
    ${PNR_TIMEOUT:+timeout $PNR_TIMEOUT} $fixed CLOCK_ARRIVAL="$out/clock_arrival.txt" "$nextpnr" --85k --package CABGA756 --speed 8 \
        --json "$out/placed.json" --lpf constraints/bfc_top.lpf --no-pack --no-place \
        --router router1 \
        --pre-route flow/route_clocks.py --post-route flow/clock_arrival.py \
        --seed "$seed" ${PNR_EXTRA:-} \
        --report "$out/report.json" --write "$out/routed.json" --sdf "$out/bfc_top.sdf" \
        --textcfg "$out/bfc_top.config" \
        --log "$out/nextpnr.log" --quiet || status=$?
fi

# placement picture, also for a run that missed timing or was not routed
for design in "$out/routed.json" "$out/placed.json"; do
    if [ -s "$design" ]; then
        python3 flow/placement_png.py "$design" "$out/placement.png" \
            --legend "$out/placement.txt" || echo "pnr.sh: no placement picture drawn" >&2
        break
    fi
done
exit $status
