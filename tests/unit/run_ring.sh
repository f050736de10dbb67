#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
pkg=${PKG_FILE:-$rtl/ldpcd_pkg.sv}
simulator=${SIMULATOR:-verilator}
build=${BUILD_DIR:-$repo/build/ring/unit_$simulator}
sources="$pkg $rtl/ldpcd_clock_gate.sv $rtl/ldpcd_synchronizer.sv $rtl/ldpcd_reset_synchronizer.sv
    $rtl/ldpcd_ring_node.sv $rtl/ldpcd_ring_registers.sv $rtl/ldpcd_config_crossing.sv"
mkdir -p "$build"

# CLOCK GATE MODEL
# Icarus takes the kit cell itself, cut out of the library file because the
# rest of that file uses specify constructs Icarus does not support.
if [ "$simulator" = icarus ]; then
    cells=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    {
        echo '`timescale 1ns/10ps'
        awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v"
    } > "$build/sg13g2_slgcp_1.v"
    sources="$cells/sg13g2_udp.v $build/sg13g2_slgcp_1.v $sources"
else
    sources="$repo/tests/models/sg13g2_slgcp_1.v $sources"
fi

total_passed=0
total_failed=0
broken=0

# Clock-gated registers reset asynchronously and never see a clock while
# idle, so two-state simulation needs the initial reset edge.
verilator_flags="--binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial-edge"

# build NAME
build() {
    local name=$1
    local status
    mkdir -p "$build/$name"
    if [ "$simulator" = icarus ]; then
        iverilog -g2012 -s "$name" -o "$build/$name/$name" $sources "$repo/tests/unit/$name.sv" \
            > "$build/$name/build.log" 2>&1
        status=$?
    else
        verilator $verilator_flags --top-module "$name" -Mdir "$build/$name/obj" -o "$name" \
            $sources "$repo/tests/unit/$name.sv" > "$build/$name/build.log" 2>&1
        status=$?
    fi
    if [ $status -ne 0 ]; then
        echo "== $name"
        echo "build failed, see $build/$name/build.log"
        broken=$((broken + 1))
        return 1
    fi
}

# run NAME LABEL [PLUSARG ...]
run() {
    local name=$1
    local label=$2
    shift 2
    local log=$build/$name/$label.log
    local status
    echo "== $name $label $*"
    if [ "$simulator" = icarus ]; then
        vvp -n "$build/$name/$name" "$@" > "$log" 2>&1
        status=$?
    else
        "$build/$name/obj/$name" +verilator+quiet "$@" > "$log" 2>&1
        status=$?
    fi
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

build ring_wrappers_tb && run ring_wrappers_tb default
build ring_node_tb && run ring_node_tb default

# CROSSING
# 7.142 ns against 40 ns with a few phase offsets, then two other ratios.
if build crossing_tb; then
    run crossing_tb phase_0 +seed=1
    run crossing_tb phase_1 +seed=2 +core_phase_ps=1234 +ring_phase_ps=17000
    run crossing_tb phase_2 +seed=3 +core_phase_ps=5000 +ring_phase_ps=3
    run crossing_tb phase_3 +seed=4 +core_phase_ps=2718 +ring_phase_ps=31416
    run crossing_tb slow_core +seed=5 +core_period_ps=23300 +ring_period_ps=17900
    run crossing_tb shift_clocks +seed=6 +core_period_ps=40000 +ring_period_ps=40000 +ring_phase_ps=20000
fi

# CROSSING RESET SWEEP
# Core pulses at the phases of the crossing runs, then core and ring pulses
# with a slow core. At 40 ns against 17.9 ns the core period exceeds two ring
# periods, so a ring reset can start and end between two core edges.
if build crossing_reset_sweep_tb; then
    run crossing_reset_sweep_tb phase_0 +seed=1
    run crossing_reset_sweep_tb phase_1 +seed=2 +core_phase_ps=1234 +ring_phase_ps=17000
    run crossing_reset_sweep_tb phase_2 +seed=3 +core_phase_ps=5000 +ring_phase_ps=3
    run crossing_reset_sweep_tb phase_3 +seed=4 +core_phase_ps=2718 +ring_phase_ps=31416
    run crossing_reset_sweep_tb slow_core +seed=5 +core_period_ps=23300 +ring_period_ps=17900 +ring_sweeps=1
    run crossing_reset_sweep_tb slower_core +seed=7 +core_period_ps=40000 +ring_period_ps=17900 +ring_sweeps=1
fi

if [ $broken -ne 0 ]; then
    echo "$broken testbench run(s) did not build or did not report"
    total_failed=$((total_failed + broken))
fi
echo "$total_passed passed, $total_failed failed"
[ $total_failed -eq 0 ]
