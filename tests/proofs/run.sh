#!/bin/bash
# Usage: tests/proofs/run.sh [proof ...]
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/proofs}
time_limit=600

cd "$repo"
mkdir -p "$build"

selection=" $* "
passed=0
failed=0

result() {
    echo "$1 $2: $3"
    if [ "$1" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# ONE PROOF
# A proof passes only when both checks end proven. A control passes only when the bounded
# output check finds a trace from reset, so a crash or a time-out never counts for it.
run_proof() {
    local name=$1 expect=$2 source=$3 register=$4 masks=$5
    if [ -n "${selection// /}" ] && [[ "$selection" != *" $name "* ]]; then
        return
    fi

    local work=$build/$name
    local log=$build/$name.log
    local begin=$SECONDS
    local status

    rm -rf "$work" "$log"
    PROOF_SOURCE=$source PROOF_REGISTER=$register PROOF_MASKS=$masks PROOF_WORK=$work \
        timeout $time_limit yosys -q -l "$log" -c tests/proofs/reset_mutant.tcl > /dev/null 2>&1
    status=$?
    local seconds=$((SECONDS - begin))

    local outcome=error
    local detail="yosys ended with status $status, see $log"
    local step
    if [ $status -eq 124 ]; then
        detail="no result within $time_limit s"
    elif [ $status -eq 0 ] && grep -qs "^reset_mutant: proven" "$log"; then
        step=$(grep -o "^\[induction step [0-9]*" "$log" | tail -1 | tr -dc 0-9)
        outcome=proven
        detail="outputs equal from reset, closed by ${step}-induction"
    elif grep -qs "model found for base case: FAIL" "$log"; then
        step=$(grep -o "^\[base case [0-9]*" "$log" | tail -1 | tr -dc 0-9)
        if grep -qs "^reset_mutant: induction" "$log"; then
            detail="invariant broken in step $step from reset, see $log"
        else
            outcome=refuted
            detail="mutant refuted, trace from reset, outputs differ in step $step"
        fi
    elif grep -qs "maximum number of time steps -> proof failed" "$log"; then
        detail="induction did not close, see $log"
    fi

    if [ "$outcome" = "$expect" ]; then
        result PASS "$name" "$detail, ${seconds} s"
    else
        result FAIL "$name" "expected $expect, $detail, ${seconds} s"
    fi
}

# PROOFS
# e_variable and its copies f_variable and g_variable count only while the matching valid bit
# is set. hold_second counts only while hold_valid is set, and the buffer address and data
# only while a buffer write is enabled, because the buffer macro ignores them otherwise.
bank_masks="e_variable e_valid f_variable f_valid g_variable g_valid"
loader_masks="hold_second hold_valid buffer_address |buffer_write buffer_data |buffer_write"

if ! command -v yosys > /dev/null || ! command -v timeout > /dev/null; then
    echo "FAIL tools: yosys or timeout not found"
    echo "0 passed, 1 failed"
    exit 1
fi

run_proof bank_e_variable proven rtl/ldpcd_bank_address.sv e_variable "$bank_masks"
run_proof loader_hold_second proven rtl/ldpcd_llr_loader.sv hold_second "$loader_masks"

# CONTROLS
# Both lose a valid bit's reset, which the same invariant cannot hide.
run_proof bank_e_valid refuted rtl/ldpcd_bank_address.sv e_valid "$bank_masks"
run_proof loader_hold_valid refuted rtl/ldpcd_llr_loader.sv hold_valid "$loader_masks"

[ $((passed + failed)) -gt 0 ] || result FAIL selection "no proof named${selection% }"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
