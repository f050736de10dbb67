#!/usr/bin/env bash
# Runs every check that CI holds the design to and ends with "N passed, N failed".
set -u
cd "$(dirname "$0")/.."
results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

# Each step leaves its verdict in its own file, because the lanes below run side by side.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" > "$results/$name"
    else
        {
            echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
            tail -n 25 "$log" | sed 's/^/      /'
        } > "$results/$name"
    fi
    head -n 1 "$results/$name"
}

# SOURCES OF RELEASES 1.2 AND 1.3
# Both copies are written here, before any lane reads them.
step eco_source make eco-source
step grade_source make grade-source

# LANES
# signoff exits 0 on PARTIAL, the best verdict that --only and --early can give.
lane_tests() {
    step model python3 -m pytest -q model
    step unit_datapath env BUILD_DIR=build/ci/unit tests/unit/run.sh
    step unit_ring env BUILD_DIR=build/ci/unit_ring tests/unit/run_ring.sh
    step ring4 env BUILD_DIR=build/ci/ring4 tests/ring4/run.sh
    step reset_x env BUILD_DIR=build/ci/reset_x tests/reset_x/run.sh
    step eco_model python3 -m pytest -q -p no:cacheprovider build/saturation/source/model
}

lane_function() {
    step signoff_function signoff run signoff/ldpcd.toml -j 4 --out build/ci/signoff_function \
        --only lock,design,bench,coverage,mutants
}

lane_saturation() {
    step signoff_saturation signoff run signoff/ldpcd_saturation.toml -j 4 --out build/ci/signoff_saturation \
        --only lock,design,bench,coverage,mutants
}

lane_grade_function() {
    step signoff_150 signoff run signoff/ldpcd_150.toml -j 4 --out build/ci/signoff_150 --only lock,design,bench
}

lane_flow() {
    step flow_global_place make ci-place
    step floorplan_check make check-floorplan
    step signoff_early signoff run signoff/ldpcd.toml -j 4 --out build/ci/signoff_early --early build/ldpcd/3_place.odb
}

# The grade's flow runs at a thread count of its own.
lane_grade_flow() {
    step grade_place make grade-place GRADE_CORES=6
    step grade_ci_place make grade-ci-place GRADE_CORES=6
    step grade_floorplan_check make grade-check-floorplan GRADE_CORES=6
    step signoff_early_150 signoff run signoff/ldpcd_150.toml -j 4 --out build/ci/signoff_early_150 \
        --early build/ldpcd_150/3_place.odb
}

lanes="lane_flow lane_grade_flow lane_saturation lane_function lane_grade_function lane_tests"
pids=""
for lane in $lanes; do
    $lane &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid"
done

# SUMMARY
# A step that left no verdict counts as failed.
passed=0
failed=0
echo
for name in eco_source grade_source model unit_datapath unit_ring ring4 reset_x eco_model signoff_function \
    signoff_saturation signoff_150 flow_global_place floorplan_check signoff_early grade_place grade_ci_place \
    grade_floorplan_check signoff_early_150; do
    if [ ! -f "$results/$name" ]; then
        echo "FAIL  $name, no verdict"
        failed=$((failed + 1))
    elif head -n 1 "$results/$name" | grep -q '^PASS'; then
        head -n 1 "$results/$name"
        passed=$((passed + 1))
    else
        cat "$results/$name"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
