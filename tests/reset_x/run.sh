#!/bin/bash
# Usage: tests/reset_x/run.sh [bench]
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/tb/reset_x}
bench=${1:-$repo/tests/reset_x/reset_x_tb.sv}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

cd "$repo"
mkdir -p "$build"

# Icarus has no concurrent assertions, so the RTL's are skipped here. The kit cell library
# warns about its specify blocks, which Icarus does not time.
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reset_x_tb -o "$build/reset_x.vvp" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" rtl/ldpcd_pkg.sv \
        $(ls rtl/*.sv | grep -v ldpcd_pkg.sv) "$bench" > "$build/build.log" 2>&1; then
    grep -v "sorry: ifnone\|warning: Timing checks" "$build/build.log" | head -20
    echo "0 passed, 1 failed"
    exit 1
fi

vvp -n "$build/reset_x.vvp" > "$build/run.log" 2>&1
grep -E "^(PASS|FAIL) |^beats" "$build/run.log"
passed=$(grep -c "^PASS " "$build/run.log")
failed=$(grep -c "^FAIL " "$build/run.log")
[ $((passed + failed)) -gt 0 ] || failed=1
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
