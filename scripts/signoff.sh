#!/usr/bin/env bash
# Rebuilds the block to GDS and runs the sign-off command and the project's own checks, then
# does the same for release 1.2's ECO on that database.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_own
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/signoff_own/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# LAYOUT
step flow make backend NUM_CORES=8

# OWN CHECKS
step floorplan env CHECK_DB=build/ldpcd/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step floorplan_final env CHECK_DB=build/ldpcd/6_final.odb CHECK_STAGE=final openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step clock_tree env CLOCK_REPORT_STAGE=6_final LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/clock_report.tcl
step scan_shift test -s build/ldpcd/reports/scan_shift.rpt
step reset_x env BUILD_DIR=build/signoff_own/reset_x tests/reset_x/run.sh

# HAND-OFF VIEWS
step views make views NUM_CORES=8
step models make check-models NUM_CORES=8
step abutted_pair make check-pair NUM_CORES=8
step row_of_four make check-row NUM_CORES=8
step scan_en make check-scan-en NUM_CORES=8
step proofs make proofs

# SIGN-OFF
# The sign-off command runs on release 1.1 while the ECO is built beside it.
signoff_start=$SECONDS
signoff run signoff/ldpcd.toml -j 6 > build/signoff_own/signoff.log 2>&1 &
signoff_pid=$!

# RELEASE 1.2, THE ECO ON THIS DATABASE
step eco make eco NUM_CORES=8
step eco_views make eco-views NUM_CORES=8

# The ECO's sign-off runs beside its own checks.
saturation_start=$SECONDS
signoff run signoff/ldpcd_saturation.toml -j 6 > build/signoff_own/signoff_saturation.log 2>&1 &
saturation_pid=$!

step eco_floorplan_final env CHECK_DB=build/saturation/6_final.odb CHECK_STAGE=final openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step eco_clock_tree env CLOCK_REPORT_STAGE=6_final LDPCD_BUILD=build/saturation NUM_CORES=8 openroad -no_init -no_splash -exit scripts/clock_report.tcl
step eco_reset_x env BUILD_DIR=build/signoff_own/eco_reset_x build/saturation/source/tests/reset_x/run.sh
step eco_scan_shift make eco-scan-shift NUM_CORES=8
step eco_models make eco-check-models NUM_CORES=8
step eco_abutted_pair make eco-check-pair NUM_CORES=8
step eco_row_of_four make eco-check-row NUM_CORES=8
step eco_scan_en make eco-check-scan-en NUM_CORES=8
step eco_proofs build/saturation/source/tests/proofs/run.sh
step eco_image make eco-image NUM_CORES=8

# Both sign-off runs end here.
finish_signoff() {
    local name=$1 pid=$2 start=$3
    local log=build/signoff_own/$name.log
    if wait "$pid"; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
    tail -n 3 "$log"
}
finish_signoff signoff $signoff_pid $signoff_start
finish_signoff signoff_saturation $saturation_pid $saturation_start

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
