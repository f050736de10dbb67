#!/bin/bash
# Usage: tb/run.sh [period_ns] [run ...]
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$repo/build/tb}
sram=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=${1:-7.142}
shift $(( $# > 0 ? 1 : 0 ))
runs=${*:-workload edges dec_stall starve core_reset ring_reset ring_regs race cut no_config long complement}
jobs=${JOBS:-$(nproc)}

cd "$repo"
mkdir -p "$build"

# BUILD
# The bench compiles to large coroutine code, so -O0 keeps the C++ build short. The runs
# are short enough that the slower simulation does not matter.
start=$(date +%s.%N)
if ! verilator --binary --timing --assert -j "$jobs" -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --timescale 1ns/1ps --top-module ldpcd_tb -Mdir "$build/obj" -o ldpcd_tb \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        tests/models/sg13g2_slgcp_1.v rtl/ldpcd_pkg.sv \
        $(ls rtl/*.sv | grep -v ldpcd_pkg.sv) tb/ldpcd_tb.sv > "$build/build.log" 2>&1; then
    echo "build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
built=$(date +%s.%N)
printf "build %.1f s\n" "$(echo "$built - $start" | bc)"

# RUNS
# At most $jobs runs at a time. Each run leaves its exit status and wall time next to its log.
for run in $runs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    rm -f "$build/$run.status" "$build/$run.seconds"
    (
        begin=$(date +%s.%N)
        "$build/obj/ldpcd_tb" +verilator+quiet +test="$run" +period_ns="$period" > "$build/$run.log" 2>&1
        echo $? > "$build/$run.status"
        printf "%.1f\n" "$(echo "$(date +%s.%N) - $begin" | bc)" > "$build/$run.seconds"
    ) &
done
wait

passed=0
failed=0
for run in $runs; do
    log=$build/$run.log
    status=$(cat "$build/$run.status" 2> /dev/null || echo missing)
    grep -E "^FIGURE" "$log"
    result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | head -1)
    [ -n "$result" ] || result=$(grep -E "%Error" "$log" | head -1)
    [ -n "$result" ] || result=$(tail -1 "$log")
    echo "$run: $result ($(cat "$build/$run.seconds" 2> /dev/null || echo "?") s)"
    if [ "$status" = "0" ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
finished=$(date +%s.%N)
printf "runs %.1f s\n" "$(echo "$finished - $built" | bc)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
