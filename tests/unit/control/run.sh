#!/bin/sh
# ============================================================================
# run.sh  Build and run the control unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/control/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$build"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module control_tb -Mdir "$build/obj" -o control_tb \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sync_cell.sv" \
    "$root/rtl/reset_sync.sv" \
    "$root/rtl/output_delay.sv" \
    "$root/rtl/output_buffer.sv" \
    "$root/rtl/spi_target.sv" \
    "$root/rtl/register_file.sv" \
    "$root/tests/unit/control/control_tb.sv" > "$build/verilator.log" 2>&1 || {
    tail -20 "$build/verilator.log"
    exit 1
}

timeout 300 "$build/obj/control_tb" > "$build/control.log" 2>&1 || true
grep -v "^ok " "$build/control.log" | head -40
if grep -q "BENCH PASS" "$build/control.log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$build/control.log"; then
    echo "PASS control"
else
    echo "FAIL control"
    exit 1
fi
