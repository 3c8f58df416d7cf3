#!/bin/sh
# Usage: scripts/rate_sweep.sh BENCH_DIR
# Runs the directed bench's rate run over a grid of host round trips inside the interface's bounds
# (RdOwn from 4N - 8 down to RATE_SWEEP_LOW, 16 unless set, DirtyEvict from 4N - 16 down to 4N - 32 in
# steps of 2), at 24 and 40 tracker entries, with the builds that scripts/directed_bench.sh left in
# BENCH_DIR. The completion queues stand 4 KiB apart at 24 entries and 32 KiB at 40, or
# RATE_SWEEP_QUEUE_KIB apart at both. It prints the rows of RdOwn round trips with a phase below one
# record a cycle, the count of phases, and every miss. It is a report: it fails only when a build is
# missing or a run prints no figure.
set -e
dir=$1
for entries in 24 40; do
  [ -x "$dir/obj$entries/Vcwb_directed_tb" ] || { echo "FAIL rate_sweep: $dir/obj$entries has no bench build (run make directed-bench)"; exit 1; }
done
misses=""
count=0
for entries in 24 40; do
  bound=$((4 * entries))
  queue=4
  [ "$entries" = 40 ] && queue=32
  queue=${RATE_SWEEP_QUEUE_KIB:-$queue}
  echo "N $entries: rows with a miss, RdOwn round trip, then DirtyEvict round trip = records a cycle over 4000 cycles"
  rdown=$((bound - 8))
  while [ "$rdown" -ge "${RATE_SWEEP_LOW:-16}" ]; do
    row="  $rdown:"
    row_miss=0
    evict=$((bound - 16))
    while [ "$evict" -ge $((bound - 32)) ]; do
      figure=$(timeout 120 "$dir/obj$entries/Vcwb_directed_tb" +test=rate +rdown_trip=$rdown +evict_trip=$evict \
        +queue_kib=$queue +seed=4 +period_ns=1.111 | sed -n 's/.*records in [0-9]* cycles (\([0-9.]*\)).*/\1/p' | head -n 1)
      [ -n "$figure" ] || { echo "FAIL rate_sweep: N $entries at $rdown/$evict printed no figure"; exit 1; }
      row="$row $evict=$figure"
      count=$((count + 1))
      if [ "$figure" != "1.0000" ]; then
        misses="$misses N$entries:$rdown/$evict=$figure"
        row_miss=1
      fi
      evict=$((evict - 2))
    done
    [ "$row_miss" = 0 ] || echo "$row"
    rdown=$((rdown - 1))
  done
done
echo "phases run: $count"
echo "phases below one record a cycle:${misses:- none}"
