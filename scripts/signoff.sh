#!/usr/bin/env bash
# Rebuilds release 1.1 to GDS, release 1.2's ECO on it and the 150 MHz grade, and runs the sign-off
# command and the project's own checks on all three.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_own
passed=0
failed=0
declare -A job_pid job_start

report() {
    local name=$1 status=$2 start=$3
    local log=build/signoff_own/$name.log
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "build/signoff_own/$name.log" 2>&1
    report "$name" $? "$start"
}

# A job runs in the background and is counted when finish waits for it.
start() {
    local name=$1
    shift
    "$@" > "build/signoff_own/$name.log" 2>&1 &
    job_pid[$name]=$!
    job_start[$name]=$SECONDS
}

finish() {
    local name=$1
    wait "${job_pid[$name]}"
    report "$name" $? "${job_start[$name]}"
    case $name in signoff*) tail -n 3 "build/signoff_own/$name.log" ;; esac
}

# LAYOUT
# The grade's flow runs beside release 1.1's at a thread count of its own. Release 1.1 keeps 8,
# since its database must come out byte for byte as before.
start grade_flow make grade GRADE_CORES=6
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

# SIGN-OFF OF RELEASE 1.1
# It runs while the ECO is built beside it.
start signoff signoff run signoff/ldpcd.toml -j 4

# RELEASE 1.2, THE ECO ON THIS DATABASE
step eco make eco NUM_CORES=8
step eco_views make eco-views NUM_CORES=8
start signoff_saturation signoff run signoff/ldpcd_saturation.toml -j 4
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

# RELEASE 1.3, THE 150 MHZ GRADE
# The grade's design is release 1.2's, so the RTL tests above serve it too.
finish grade_flow
step grade_views make grade-views GRADE_CORES=6
start signoff_150 signoff run signoff/ldpcd_150.toml -j 4
step grade_floorplan make grade-check-floorplan GRADE_CORES=6
step grade_floorplan_final env CHECK_DB=build/ldpcd_150/6_final.odb CHECK_STAGE=final openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step grade_clock_tree env CLOCK_REPORT_STAGE=6_final LDPCD_BUILD=build/ldpcd_150 LDPCD_SDC=constraints/ldpcd_150.sdc NUM_CORES=6 openroad -no_init -no_splash -exit scripts/clock_report.tcl
step grade_scan_shift make grade-scan-shift GRADE_CORES=6
step grade_models make grade-check-models GRADE_CORES=6
step grade_abutted_pair make grade-check-pair GRADE_CORES=6
step grade_row_of_four make grade-check-row GRADE_CORES=6
step grade_scan_en make grade-check-scan-en GRADE_CORES=6
step grade_reset_x env BUILD_DIR=build/signoff_own/grade_reset_x build/saturation/source/tests/reset_x/run.sh
step grade_image make grade-image GRADE_CORES=6

# The sign-off runs end here.
finish signoff
finish signoff_saturation
finish signoff_150

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
