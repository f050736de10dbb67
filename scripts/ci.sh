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
step eco_model python3 -m pytest -q -p no:cacheprovider build/saturation/source/model
step signoff_saturation signoff run signoff/ldpcd_saturation.toml -j 8 --out build/ci/signoff_saturation --only lock,design,bench,coverage,mutants

# FLOW THROUGH GLOBAL PLACEMENT
step flow_global_place make ci-place
step floorplan_check make check-floorplan
step signoff_early signoff run signoff/ldpcd.toml -j 8 --out build/ci/signoff_early --early build/ldpcd/3_place.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
