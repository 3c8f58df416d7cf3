#!/bin/sh
# Usage: scripts/directed_bench.sh OUT_DIR RTL_FILES...
# Builds the directed bench in Verilator on the given RTL, at 24 and at 40 tracker entries, and runs
# each of its runs. Every run must end with BENCH PASS unless tests/directed/pending lists it.
set -e
[ -f tests/directed/pending ] || { echo "FAIL directed_bench: tests/directed/pending is missing"; exit 1; }
out=$1
shift
mkdir -p "$out"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# BUILDS
for entries in 24 40; do
  sized=""
  if [ "$entries" != 24 ]; then sized="-DDIRECTED_SIZED -GTRACKER_ENTRIES=$entries"; fi
  # shellcheck disable=SC2086
  nice -n 5 verilator --binary --timing -Wno-fatal -j 4 --top-module cwb_directed_tb -Mdir "$out/obj$entries" $sized \
    -v "$cells" models/fakeregfile_128x64.v models/fakeram_256x128.v "$@" tests/directed/cwb_directed_tb.sv \
    > "$out/build$entries.log" 2>&1 || { tail -20 "$out/build$entries.log"; exit 1; }
done

# RUNS
# A run listed in tests/directed/pending is a known miss: it still runs, and its failure is printed
# as OPEN with the listed reason; a listed run that passes fails, so that its row is removed.
status=0
pending=tests/directed/pending
run() {
  name=$1
  entries=$2
  shift 2
  timeout 120 nice -n 5 "$out/obj$entries/Vcwb_directed_tb" "$@" +period_ns=1.111 > "$out/$name.log" 2>&1 || true
  # The simulator's own report follows the bench's last line, each of its lines starting with "- ".
  last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
  figure=$(grep -m 1 -o '[0-9]* records in [0-9]* cycles ([0-9.]*)' "$out/$name.log" || true)
  listed=$(sed -n "s/^$name  *//p" "$pending")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    if [ -n "$listed" ]; then
      echo "FAIL directed_bench $name: passes, but $pending lists it"
      status=1
    else
      echo "PASS directed_bench $name${figure:+ ($figure)}"
    fi
  elif [ -n "$listed" ]; then
    echo "OPEN directed_bench $name: ${last:-no output} [listed: $listed]"
  else
    echo "FAIL directed_bench $name: ${last:-no output}"
    status=1
  fi
}

run snoop_reads 24 +test=snoop_reads +seed=1
for case in evict snoop_taken snoop_frees flush returned; do
  run "released_count_$case" 24 +test=released_count +case=$case +seed=2
done
run late_bogus 24 +test=late_bogus +seed=3

# Round trips of RdOwn and DirtyEvict: the bounds, phases just inside them, and phases further in.
for trips in 88/80 86/78 85/77 84/76 82/74 74/66 70/62 54/46 42/34; do
  run "rate_24_${trips%/*}_${trips#*/}" 24 +test=rate +rdown_trip=${trips%/*} +evict_trip=${trips#*/} +seed=4
done
for trips in 152/144 148/140 128/120; do
  run "rate_40_${trips%/*}_${trips#*/}" 40 +test=rate +rdown_trip=${trips%/*} +evict_trip=${trips#*/} +queue_kib=32 +seed=4
done

# Phases that the round-trip sweep (scripts/rate_sweep.sh) found below one record a cycle: near the
# RdOwn bound before the push entries were released at the write data, and at short RdOwn round trips
# while RdOwn always went first (28/79 and 28/143 lie between the sweep's steps).
for trips in 88/78 88/72 28/80 28/79 24/78 20/80; do
  run "rate_24_${trips%/*}_${trips#*/}" 24 +test=rate +rdown_trip=${trips%/*} +evict_trip=${trips#*/} +seed=4
done
for trips in 152/136 151/143 151/134 149/144 144/144 28/144 28/143 24/142 20/144; do
  run "rate_40_${trips%/*}_${trips#*/}" 40 +test=rate +rdown_trip=${trips%/*} +evict_trip=${trips#*/} +queue_kib=32 +seed=4
done

run reset_ready 24 +test=reset_ready +seed=5
run way_choice 24 +test=way_choice +seed=6
run record_hold 24 +test=record_hold +seed=7
exit $status
