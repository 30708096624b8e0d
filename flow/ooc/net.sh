#!/bin/sh
# ----------------------------------------------------------------------------
# net.sh  out-of-context place and route of one transmit path
# ----------------------------------------------------------------------------
set -eu
seed=${1:-1}
out=build/net/ooc/seed$seed
mkdir -p "$out"

# synthesis
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/bfc_pkg.sv rtl/net/bfc_requant.sv rtl/net/bfc_beam_packetizer.sv \
             rtl/net/bfc_dump_packetizer.sv rtl/net/bfc_udp_framer.sv \
             rtl/net/bfc_tx_fifo.sv rtl/net/bfc_mac_tx.sv flow/ooc/net_ooc.sv --top net_ooc
  synth_ecp5 -top net_ooc -nowidelut -json $out/net_ooc.json
  tee -o $out/utilization.txt stat"

# place and route at a third above the array and transmit clocks
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/net_ooc.json" --sdc flow/ooc/net.sdc --seed "$seed" \
    --report "$out/report.json" --sdf "$out/net_ooc.sdf" --write "$out/routed.json" \
    --log "$out/nextpnr.log" --quiet

# verdict
python3 flow/check_timing.py "$out/report.json" "$out/nextpnr.log" \
    --clock clk --clock clk_tx --summary "$out/timing.txt"
python3 flow/check_hold.py "$out/net_ooc.sdf" "$out/routed.json" --summary "$out/hold.txt"
