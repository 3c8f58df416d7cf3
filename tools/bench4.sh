#!/usr/bin/env bash
# Every run of the testbench in Poppy, four-state: tools/bench4.sh WORK_DIR
# The two reset runs start the design from random flop values instead of Verilator's plusarg.
set -uo pipefail

fail() {
    echo "FAIL bench4: $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: $0 WORK_DIR"
work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
command -v poppy > /dev/null || fail "poppy is not installed"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "the kit cell model is not at $cells"
rm -rf "$work"
mkdir -p "$work"
cd "$root"
python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))' > "$work/files.f" || fail "design.json can't be read"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c '
import json
for args in json.load(open("design.json"))["bench"]["plusargs"]:
    print(args)')
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no runs"

passed=0
failed=0
index=0
for args in "${runs[@]}"; do
    index=$((index + 1))
    start=""
    if [[ $args == *verilator+rand+reset* ]]; then
        start="--two-state=random:$index --two-state-module nectarine_cwb"
    fi
    plusargs=$(echo "$args" | sed 's/+verilator+rand+reset+[0-9]*//')
    log=$work/run$index.log
    timeout 600 poppy sim -f "$work/files.f" -v "$cells" -nospecify --top cwb_tb --threads 1 \
        --cache "$work/cache" $start $plusargs +period_ns=$period > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "pass $args"
    else
        failed=$((failed + 1))
        echo "FAIL $args (exit $status, $log)"
    fi
done
echo "bench4: $passed passed, $failed failed"
[ $failed -eq 0 ]
