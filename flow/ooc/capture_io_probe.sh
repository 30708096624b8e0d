#!/bin/sh
# ----------------------------------------------------------------------------
# capture_io_probe.sh  place and route the converter I/O cells alone
# ----------------------------------------------------------------------------
set -eu
out=build/capture/probe
mkdir -p "$out"

# synthesis
yosys -q -l "$out/yosys.log" -p "
  read_slang sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv \
             flow/ooc/capture_io_probe.sv --top capture_io_probe \
             --blackboxed-module ECLKSYNCB --blackboxed-module CLKDIVF \
             --blackboxed-module DELAYF --blackboxed-module IDDRX2F
  synth_ecp5 -top capture_io_probe -json $out/probe.json
  tee -o $out/utilization.txt stat"

# place and route on the real pins
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$out/probe.json" --lpf constraints/bfc_top.lpf \
    --report "$out/report.json" --textcfg "$out/probe.config" \
    --log "$out/nextpnr.log" --quiet
