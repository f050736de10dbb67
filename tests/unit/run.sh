#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-$repo/build/unit}
sram=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"

total_passed=0
total_failed=0
broken=0

# run_bench NAME SOURCE...
run_bench() {
    local name=$1
    shift
    local dir=$build/$name
    local log=$dir/run.log
    mkdir -p "$dir"
    echo "== $name"
    if ! verilator $flags --top-module "$name" -Mdir "$dir/obj" -o "$name" \
            "$@" "$repo/tests/unit/$name.sv" > "$dir/build.log" 2>&1; then
        echo "build failed, see $dir/build.log"
        broken=$((broken + 1))
        return
    fi
    "$dir/obj/$name" > "$log" 2>&1
    local status=$?
    grep -E "^FAIL" "$log" | head -20
    local summary
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$summary" ]; then
        echo "no summary line, see $log"
        broken=$((broken + 1))
        return
    fi
    echo "$summary"
    total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
    if [ $status -ne 0 ] && [ "$(echo "$summary" | cut -d' ' -f3)" = 0 ]; then
        echo "exit status $status"
        broken=$((broken + 1))
    fi
}

run_bench tb_ldpcd_reset_synchronizer \
    "$rtl/ldpcd_reset_synchronizer.sv"
run_bench tb_ldpcd_lane_rotator \
    "$rtl/ldpcd_lane_rotator.sv"
run_bench tb_ldpcd_check_half \
    "$rtl/ldpcd_phi_table.sv" "$rtl/ldpcd_inverse_phi_table.sv" "$rtl/ldpcd_check_half.sv"
run_bench tb_ldpcd_variable_lane \
    "$rtl/ldpcd_variable_lane.sv"
run_bench tb_ldpcd_edge_bank \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$rtl/ldpcd_edge_bank.sv"
run_bench tb_ldpcd_llr_buffer \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$rtl/ldpcd_llr_buffer.sv"

if [ $broken -ne 0 ]; then
    echo "$broken testbench(es) did not build or did not report"
    total_failed=$((total_failed + broken))
fi
echo "$total_passed passed, $total_failed failed"
[ $total_failed -eq 0 ]
