#!/bin/sh
# ----------------------------------------------------------------------------
# net.sh  out-of-context place and route of the network unit
# ----------------------------------------------------------------------------
set -eu
seed=${1:-1}
out=${OUT:-build/net/ooc}/seed$seed
mkdir -p "$out"

# synthesis
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/bfc_pkg.sv rtl/common/bfc_sync_bit.sv rtl/common/bfc_reset_sync.sv \
             rtl/common/bfc_gray_counter_sync.sv flow/ooc/net_io_stub.sv \
             rtl/net/bfc_requant.sv rtl/net/bfc_beam_packetizer.sv \
             rtl/net/bfc_dump_packetizer.sv rtl/net/bfc_transient_buffer.sv \
             rtl/net/bfc_udp_framer.sv \
             rtl/net/bfc_tx_fifo.sv rtl/net/bfc_mac_tx.sv rtl/net/bfc_frame_losses.sv \
             rtl/net/bfc_rgmii_tx.sv rtl/net/bfc_rgmii_rx_status.sv rtl/net/bfc_net.sv \
             --top bfc_net
  synth_ecp5 -top bfc_net -nowidelut -json $out/bfc_net.json
  tee -o $out/utilization.txt stat"

# replicas
python3 flow/ooc/net_replicas.py "$out/bfc_net.json" > "$out/replicas.txt"

# place and route
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/bfc_net.json" --sdc flow/ooc/net.sdc --seed "$seed" \
    --report "$out/report.json" --sdf "$out/bfc_net.sdf" --write "$out/routed.json" \
    --log "$out/nextpnr.log" --quiet

# verdict
python3 flow/check_timing.py "$out/report.json" "$out/nextpnr.log" \
    --clock clk --clock clk_tx --summary "$out/timing.txt"
python3 flow/check_hold.py "$out/bfc_net.sdf" "$out/routed.json" --summary "$out/hold.txt"
