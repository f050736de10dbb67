#!/usr/bin/env bash
# Runs every check that CI holds the design to and ends with "N passed, N failed".
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# FUNCTION
# signoff exits 0 on PARTIAL, the best verdict that --only and --early can give.
step model python3 -m pytest -q model
step unit_datapath env BUILD_DIR=build/ci/unit tests/unit/run.sh
step unit_ring env BUILD_DIR=build/ci/unit_ring tests/unit/run_ring.sh
step ring4 env BUILD_DIR=build/ci/ring4 tests/ring4/run.sh
step reset_x env BUILD_DIR=build/ci/reset_x tests/reset_x/run.sh
step signoff_function signoff run signoff/ldpcd.toml -j 8 --out build/ci/signoff_function --only lock,design,bench,coverage,mutants

# RELEASE 1.2 ECO ON ITS PATCHED COPY
step eco_source make eco-source
step grade_source make grade-source

# The 150 MHz grade's flow through placement runs in the background from here, at a thread count
# of its own.
make grade-place GRADE_CORES=6 > build/ci/grade_place_background.log 2>&1 &
grade_place=$!

step eco_model python3 -m pytest -q -p no:cacheprovider build/saturation/source/model
step signoff_saturation signoff run signoff/ldpcd_saturation.toml -j 8 --out build/ci/signoff_saturation --only lock,design,bench,coverage,mutants

# FLOW THROUGH GLOBAL PLACEMENT
step flow_global_place make ci-place
step floorplan_check make check-floorplan
step signoff_early signoff run signoff/ldpcd.toml -j 8 --out build/ci/signoff_early --early build/ldpcd/3_place.odb

# RELEASE 1.3, THE 150 MHZ GRADE
step signoff_150 signoff run signoff/ldpcd_150.toml -j 8 --out build/ci/signoff_150 --only lock,design,bench
wait $grade_place
grade_status=$?
step grade_place sh -c "cat build/ci/grade_place_background.log; exit $grade_status"
step grade_ci_place make grade-ci-place GRADE_CORES=6
step grade_floorplan_check make grade-check-floorplan GRADE_CORES=6
step signoff_early_150 signoff run signoff/ldpcd_150.toml -j 8 --out build/ci/signoff_early_150 --early build/ldpcd_150/3_place.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
