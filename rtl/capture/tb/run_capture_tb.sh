#!/bin/sh
# ----------------------------------------------------------------------------
# run_capture_tb.sh  build and run the converter capture testbench
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../../.."
out=build/capture/tb
mkdir -p "$out"

# primitive models
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module ecp5_models_tb -Mdir "$out/models" -o models_tb \
    sim/ecp5/*.sv sim/ecp5/tb/ecp5_models_tb.sv \
    > "$out/models_build.log" 2>&1 || { echo "capture tb: model check build failed"; exit 1; }
"$out/models/models_tb" > "$out/models.log" 2>&1
if grep -q "^models: PASS" "$out/models.log"; then
    echo "capture tb: primitive models PASS"
else
    echo "capture tb: primitive models FAIL ($out/models.log)"
    exit 1
fi

# build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --top-module bfc_capture_tb -Mdir "$out/obj" -o capture_tb \
    sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv \
    rtl/bfc_pkg.sv rtl/capture/bfc_capture_pkg.sv \
    rtl/common/bfc_sync_bit.sv rtl/common/bfc_reset_sync.sv \
    rtl/capture/bfc_capture_io.sv rtl/capture/bfc_capture_align.sv \
    rtl/capture/bfc_capture_port.sv rtl/capture/bfc_adc_spi.sv \
    rtl/capture/bfc_capture_array.sv \
    rtl/capture/tb/bfc_capture_adc_model.sv rtl/capture/tb/bfc_capture_tb.sv \
    > "$out/build.log" 2>&1 || { echo "capture tb: build failed, see $out/build.log"; exit 1; }

# scenarios: name, seed, expected verdict
failed=0
while read -r scenario seed expect; do
    log="$out/$scenario-$seed.log"
    timeout 900 "$out/obj/capture_tb" +scenario="$scenario" +seed="$seed" > "$log" 2>&1
    if grep -q "^tb: PASS $scenario\$" "$log"; then verdict=PASS
    elif grep -q "^tb: FAIL $scenario" "$log"; then verdict=FAIL
    else verdict=BROKEN
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "capture tb: $scenario seed $seed $verdict as expected"
    else
        echo "capture tb: $scenario seed $seed $verdict, expected $expect ($log)"
        failed=1
    fi
done <<'LIST'
nominal 1 PASS
nominal 2 PASS
nominal 3 PASS
nominal 4 PASS
drift 5 PASS
dco_stop 6 PASS
capture_reset 7 PASS
stuck_lane 8 FAIL
LIST
exit $failed
