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
# The compact derivative, its speed grade, the spare-cell base and the halt-on-error change build in
# folders of their own, so their steps run in two groups beside the frozen design's.
group_steps() {
    local group=$1
    shift
    passed=0
    failed=0
    failures=()
    "$@"
    { echo "$passed $failed"; printf '%s\n' "${failures[@]}"; } > "build/ci/$group.result"
}

derivative_steps() {
    step "derivative: synthesis and layout through global placement" make compact-place
    step "derivative: sign-off early on the placed layout" make compact-early
    step "derivative: floorplan and scan targets" make compact-check-floorplan
    step "halt on error: the patched copy of the RTL" make meco-rtl
    step "halt on error: sign-off lock, design and the locked bench on the patched RTL" \
        signoff_ok build/ci/signoff_meco_function.log run signoff/nectarine_cwb_1ghz_meco.toml --only lock,design,bench
    step "halt on error: its own bench on the patched RTL" make halt-bench
    step "halt on error: its bench fails on the frozen RTL" make halt-bench-fault
    step "directed bench on the RTL" make directed-bench
    step "directed bench on the halt-on-error copy of the RTL" make meco-directed-bench
}

speed_grade_steps() {
    step "speed grade: synthesis and layout through global placement" make 1ghz-place
    step "speed grade: sign-off early on the placed layout" make 1ghz-early
    step "speed grade: floorplan and scan targets" make 1ghz-check-floorplan
    step "spare base: synthesis, spare insertion and placement" make 1ghz_spare-place
    step "spare base: spare check of the placed layout" make 1ghz_spare-spare-check
    step "spare base: spare check fails on a bad input" make 1ghz_spare-spare-check-fault
}

groups="derivative speed_grade"
pids=()
for group in $groups; do
    rm -f "build/ci/$group.result"
    group_steps "$group" "${group}_steps" > "build/ci/$group.log" 2>&1 &
    pids+=($!)
done

step "synthesis" make synth
step "layout through global placement" make place
step "equivalence of the placed netlist" make equiv-place
step "sign-off early on the placed layout" make early
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-fault

wait "${pids[@]}"
for group in $groups; do
    echo "=== $group steps (build/ci/$group.log)"
    grep "^=== " "build/ci/$group.log"
    if [ -s "build/ci/$group.result" ]; then
        read -r group_passed group_failed < "build/ci/$group.result"
        passed=$((passed + group_passed))
        failed=$((failed + group_failed))
        while IFS= read -r name; do
            [ -n "$name" ] && failures+=("$name")
        done < <(tail -n +2 "build/ci/$group.result")
    else
        failed=$((failed + 1))
        failures+=("$group steps: no result")
    fi
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
