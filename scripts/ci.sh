#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

signoff_ok() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local rc=${PIPESTATUS[0]}
    [ "$rc" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step "sign-off: lock, design, bench, mutants, coverage" \
    signoff_ok build/ci/signoff_function.log run signoff/nectarine_cwb.toml --only lock,design,bench,mutants,coverage
step "synthesis" make synth
step "layout through global placement" make place
step "equivalence of the placed netlist" make equiv-place
step "sign-off early on the placed layout" make early
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-fault

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
