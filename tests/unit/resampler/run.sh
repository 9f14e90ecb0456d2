#!/bin/sh
# ============================================================================
# run.sh  Build and run the resampler unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/resampler/unit}
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
cd "$build"

# Vectors from the model
for set in sinc64 ramp256; do
    python3 "$root/tests/unit/resampler/make_vectors.py" --set $set --out "$build/$set"
done

# Testbench
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module resampler_tb -Mdir "$build/obj" -o resampler_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$root/tests/unit/engine/clock_gate_cell.sv" \
    "$rtl/clock_gate.sv" \
    "$rtl/sram_1p_256x48.sv" \
    "$rtl/resampler.sv" \
    "$rtl/linear_interpolator.sv" \
    "$root/tests/unit/resampler/resampler_tb.sv" > "$build/verilator.log" 2>&1 || {
    tail -20 "$build/verilator.log"
    exit 1
}

# Runs
status=0
for run in sinc64 sinc64+room_always ramp256 ramp256+room_always sinc64+output_reset; do
    set=${run%%+*}
    option=${run#"$set"}
    name=$set${option:+_${option#+}}
    timeout 120 "$build/obj/resampler_tb" +vectors="$build/$set" $option +verilator+seed+7 > "$build/$name.log" 2>&1 || true
    last=$(grep -v '^- ' "$build/$name.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH ERROR\|BENCH FAIL" "$build/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        grep "BENCH" "$build/$name.log" | head -5
        status=1
    fi
done
exit $status
