#!/bin/sh
# Usage: scripts/halt_bench.sh OUT_DIR RTL_FILES...
# Builds the halt-on-error bench in Verilator on the given RTL and runs each of its tests. Every run
# must end with BENCH PASS.
set -e
out=$1
shift
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -j 4 --top-module cwb_halt_tb -Mdir "$out/obj" \
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  models/fakeregfile_128x64.v models/fakeram_256x128.v "$@" tests/halt_on_error/cwb_halt_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for test in "halt +seed=1" "flush +seed=2" "sweep +seed=3"; do
  name=${test%% *}
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/Vcwb_halt_tb" +test=$test +period_ns=1.0 > "$out/$name.log" 2>&1 || true
  # The simulator's own report follows the bench's last line, each of its lines starting with "- ".
  last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "PASS halt_bench $name"
  else
    echo "FAIL halt_bench $name: $(grep -m 1 -E "ERROR|FAIL" "$out/$name.log" || echo "$last")"
    status=1
  fi
done
exit $status
