#!/bin/sh
# ----------------------------------------------------------------------------
# engine.sh  out-of-context runs of the engine side
# ----------------------------------------------------------------------------
# usage: [BEAMS=8|9] flow/ooc/engine.sh [engine|array|tile] [seed] [heap|static]
set -eu
unit=${1:-engine}
seed=${2:-1}
placer=${3:-heap}
beams=${BEAMS:-9}
out=build/engine/ooc/$unit/b${beams}_${placer}_seed$seed
mkdir -p "$out"

sources=$(tr '\n' ' ' < flow/ooc/engine.f)
case "$unit" in
    engine) top=bfc_engine;       parameters="-G BEAM_COUNT=$beams -G HALF=1 -G POSITION=4" ;;
    array)  top=bfc_engine_array; parameters="-G BEAM_COUNT=$beams" ;;
    tile)   top=engine_tile_ooc;  parameters="-G BEAM_COUNT=$beams"
            sources="$sources flow/ooc/engine_tile_ooc.sv" ;;
    *)      echo "engine.sh: unknown unit $unit" >&2; exit 2 ;;
esac

models="sim/ecp5/DP16KD.sv sim/ecp5/MULT18X18D.sv"
blackboxes="--blackboxed-module DP16KD --blackboxed-module MULT18X18D"

# synthesis with the settings of the full-design flow
start=$(date +%s)
yosys -q -l "$out/yosys.log" -p "
  read_slang $models $sources --top $top $parameters $blackboxes
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
  tee -q -o $out/utilization.txt stat"
middle=$(date +%s)

# kept register copies
if [ "$unit" != engine ]; then
    python3 flow/ooc/check_copies.py "$out/$top.json" "$top" "$unit" > "$out/copies.txt" ||
        { cat "$out/copies.txt"; exit 1; }
    cat "$out/copies.txt"
fi

# place and route at a third above the array clock; nextpnr writes its
# report even on a timing failure, which check_timing.py then judges
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 133 \
    --json "$out/$top.json" --seed "$seed" --placer "$placer" \
    --report "$out/report.json" --detailed-timing-report --timing-allow-fail \
    --log "$out/nextpnr.log" --quiet || status=$?
end=$(date +%s)
echo "nextpnr exit status $status" > "$out/status.txt"

echo "synthesis $((middle - start)) s, place and route $((end - middle)) s" > "$out/runtime.txt"
python3 flow/check_timing.py "$out/report.json" "$out/nextpnr.log" \
    --clock clk --summary "$out/timing.txt"
