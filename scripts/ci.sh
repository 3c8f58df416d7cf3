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
# The compact derivative and its speed grade build in folders of their own, so their steps run
# beside the frozen design's, one after the other.
compact_steps() {
    passed=0
    failed=0
    failures=()
    step "derivative: synthesis and layout through global placement" make compact-place
    step "derivative: sign-off early on the placed layout" make compact-early
    step "derivative: floorplan and scan targets" make compact-check-floorplan
    step "speed grade: synthesis and layout through global placement" make 1ghz-place
    step "speed grade: sign-off early on the placed layout" make 1ghz-early
    step "speed grade: floorplan and scan targets" make 1ghz-check-floorplan
    { echo "$passed $failed"; printf '%s\n' "${failures[@]}"; } > build/ci/compact.result
}
rm -f build/ci/compact.result
compact_steps > build/ci/compact.log 2>&1 &
compact_pid=$!

step "synthesis" make synth
step "layout through global placement" make place
step "equivalence of the placed netlist" make equiv-place
step "sign-off early on the placed layout" make early
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-fault

wait $compact_pid
echo "=== derivative and speed grade steps (build/ci/compact.log)"
grep "^=== " build/ci/compact.log
if [ -s build/ci/compact.result ]; then
    read -r compact_passed compact_failed < build/ci/compact.result
    passed=$((passed + compact_passed))
    failed=$((failed + compact_failed))
    while IFS= read -r name; do
        [ -n "$name" ] && failures+=("$name")
    done < <(tail -n +2 build/ci/compact.result)
else
    failed=$((failed + 1))
    failures+=("derivative and speed grade steps: no result")
fi

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
