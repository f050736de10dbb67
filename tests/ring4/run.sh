#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/ring/ring4}
sram=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$build/run.log

mkdir -p "$build"
if ! verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --timescale 1ns/1ps --top-module ring4_tb -Mdir "$build/obj" -o ring4_tb \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$repo/tests/models/sg13g2_slgcp_1.v" "$rtl/ldpcd_pkg.sv" $(ls "$rtl"/*.sv | grep -v ldpcd_pkg.sv) \
        "$repo/tests/ring4/ring4_tb.sv" > "$build/build.log" 2>&1; then
    echo "build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

"$build/obj/ring4_tb" +verilator+quiet > "$log" 2>&1
status=$?
grep -E "^FAIL" "$log" | head -20
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
if [ -z "$summary" ]; then
    echo "no summary line, see $log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$summary"
[ $status -eq 0 ]
