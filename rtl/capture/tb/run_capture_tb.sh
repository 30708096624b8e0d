#!/bin/sh
# ----------------------------------------------------------------------------
# run_capture_tb.sh  build and run the converter capture testbench
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../../.."
out=${CAPTURE_TB_BUILD:-build/capture/tb}

# one scenario: name, seed, expected verdict
if [ "${1:-}" = "--scenario" ]; then
    scenario=$2 seed=$3 expect=$4
    log="$out/$scenario-$seed.log"
    timeout 180 "$out/obj/capture_tb" +scenario="$scenario" +seed="$seed" > "$log" 2>&1
    if grep -q "^tb: PASS $scenario\$" "$log"; then verdict=PASS
    elif grep -q "^tb: FAIL $scenario" "$log"; then verdict=FAIL
    else verdict=BROKEN
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "capture tb: $scenario seed $seed $verdict as expected"
        exit 0
    fi
    echo "capture tb: $scenario seed $seed $verdict, expected $expect ($log)"
    exit 1
fi

mkdir -p "$out"

# primitive models and testbench, built side by side
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module ecp5_models_tb -Mdir "$out/models" -o models_tb \
    sim/ecp5/*.sv sim/ecp5/tb/ecp5_models_tb.sv \
    > "$out/models_build.log" 2>&1 &
models_build=$!

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module bfc_capture_tb -Mdir "$out/obj" -o capture_tb \
    sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv \
    rtl/bfc_pkg.sv rtl/capture/bfc_capture_pkg.sv \
    rtl/common/bfc_sync_bit.sv rtl/common/bfc_reset_sync.sv rtl/common/bfc_gray_counter_sync.sv \
    rtl/capture/bfc_capture_io.sv rtl/capture/bfc_capture_align.sv \
    rtl/capture/bfc_capture_port.sv rtl/capture/bfc_adc_spi.sv \
    rtl/capture/bfc_capture_array.sv \
    rtl/capture/tb/bfc_capture_adc_model.sv rtl/capture/tb/bfc_capture_tb.sv \
    > "$out/build.log" 2>&1 || { wait $models_build; echo "capture tb: build failed, see $out/build.log"; exit 1; }

wait $models_build || { echo "capture tb: model check build failed, see $out/models_build.log"; exit 1; }
timeout 60 "$out/models/models_tb" > "$out/models.log" 2>&1
if grep -q "^models: PASS" "$out/models.log"; then
    echo "capture tb: primitive models PASS"
else
    echo "capture tb: primitive models FAIL ($out/models.log)"
    exit 1
fi

# scenarios, three at a time
xargs -P 3 -L 1 sh "$0" --scenario <<'LIST'
drift 5 PASS
clock_return 10 PASS
capture_reset 7 PASS
dco_stop 6 PASS
lane_retry 9 PASS
nominal 1 PASS
nominal 2 PASS
nominal 3 PASS
nominal 4 PASS
stuck_lane 8 FAIL
lane_dead 11 FAIL
tail_beyond_guard 12 FAIL
LIST
status=$?
[ $status -eq 0 ] || { echo "capture tb: FAIL"; exit 1; }
echo "capture tb: PASS"
