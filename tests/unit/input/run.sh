#!/bin/sh
# ============================================================================
# run.sh  Build and run the input side unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/input/unit}
rtl=${RTL_DIR:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module input_unit_tb -Mdir "$build" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$rtl/clock_gate.sv" \
    "$rtl/sync_cell.sv" \
    "$rtl/reset_sync.sv" \
    "$rtl/clock_mux.sv" \
    "$rtl/sram_2p_256x32.sv" \
    "$rtl/tdm_port.sv" \
    "$rtl/elastic_buffer.sv" \
    "$rtl/input_scheduler.sv" \
    "$rtl/ratio_tracker.sv" \
    "$root/tests/unit/input/input_unit_tb.sv" > "$build.log" 2>&1 || { tail -30 "$build.log"; exit 1; }

failed=0
tests="deskew deskew2 lost overflow tracker tracker_low restart trim
       start_lead pair_same pair_four pair_lag pair_lead underflow_far drop_stall drop_lead
       drop_reference drop_slow drop_slow2 drop_group drop_return drop_rejoin
       underflow_pair underflow_regroup"

for test in ${TESTS:-$tests}; do
    "$build/Vinput_unit_tb" +test=$test > "$build.$test.log" 2>&1 || true
    result=$(grep "^BENCH" "$build.$test.log" | tail -1)
    echo "$test: $result"
    grep -E "^(INFO|ERROR|FIGURE)" "$build.$test.log" | sed 's/^/    /'
    [ "$result" = "BENCH PASS" ] || failed=1
done
exit $failed
