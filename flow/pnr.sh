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
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf constraints/bfc_top.lpf \
    --placer static --seed "$seed" \
    --report "$out/report.json" --write "$out/routed.json" \
    --textcfg "$out/bfc_top.config" \
    --log "$out/nextpnr.log" --quiet
