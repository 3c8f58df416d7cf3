#!/usr/bin/env bash
# Four-state run of the RTL under tests/xcheck in Poppy: tools/xcheck.sh WORK_DIR [SEED [PROJECT_ROOT]]
# PROJECT_ROOT defaults to this checkout; a copy with changed RTL can be given instead.
set -uo pipefail

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

[ $# -ge 1 ] && [ $# -le 3 ] || fail "usage: $0 WORK_DIR [SEED [PROJECT_ROOT]]"
work=$1
seed=${2:-1}
here=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${3:-$here}" 2> /dev/null && pwd) || fail "${3:-} is no folder"
bench=$here/tests/xcheck/cwb_xcheck_tb.sv
command -v poppy > /dev/null || fail "poppy is not installed"
[ -f "$bench" ] || fail "$bench is no file"
[ -f "$root/design.json" ] || fail "$root/design.json is no file"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
    [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "the kit cell model $model is not in $cells"
done

# The RTL of design.json, and the macro models among the bench files.
sources=$(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
files = design["files"] + [name for name in design["bench"]["files"] if name.startswith("models/")]
print("\n".join(files))') || fail "design.json lists no RTL"
rm -rf "$work"
mkdir -p "$work"
: > "$work/files.f"
for name in $sources; do
    [ -f "$root/$name" ] || fail "$root/$name is no file"
    echo "$root/$name" >> "$work/files.f"
done

# The clock gate wrapper instantiates the kit's ICG cell, whose model and primitives are read as libraries.
timeout 1200 poppy sim "$bench" -f "$work/files.f" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -nospecify \
    --top cwb_xcheck_tb --seed "$seed" --threads 4 --cache "$work/cache" > "$work/simulate.log" 2>&1
status=$?
grep -E '^(INFO|FIGURE|PASS|FAIL)' "$work/simulate.log"
if [ $status -ne 0 ] || ! grep -q '^PASS xcheck' "$work/simulate.log"; then
    grep -q '^FAIL' "$work/simulate.log" || echo "FAIL xcheck: the simulator ended with status $status (see $work/simulate.log)"
    exit 1
fi
