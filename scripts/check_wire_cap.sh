#!/usr/bin/env bash
# Timing with the kit update's wire capacitance: check_wire_cap.sh DEF SDC UPDATE_DIR WORK_DIR [extract|placement]
# A DEF with routed signal nets is extracted, any other is estimated from its placement.
set -uo pipefail

fail() {
    echo "FAIL wire_cap: $*"
    exit 1
}

[ $# -ge 4 ] && [ $# -le 5 ] || fail "usage: $0 DEF SDC UPDATE_DIR WORK_DIR [extract|placement]"
def_file=$1
sdc_file=$2
update=$3
work=$4
[ -f "$def_file" ] || fail "$def_file is no file"
[ -f "$sdc_file" ] || fail "$sdc_file is no file"
[ -d "$update" ] || fail "$update is no folder"
command -v openroad > /dev/null || fail "openroad is not installed"
parasitics=${5:-}
if [ -z "$parasitics" ]; then
    if awk '/^NETS /{inside=1} /^END NETS/{inside=0} inside && /\+ ROUTED/{found=1; exit} END{exit !found}' "$def_file"; then
        parasitics=extract
    else
        parasitics=placement
    fi
fi
rm -rf "$work"
mkdir -p "$work"

CHECK_DEF=$(realpath "$def_file") CHECK_SDC=$(realpath "$sdc_file") CHECK_UPDATE=$(realpath "$update") \
CHECK_WORK=$(realpath "$work") \
CHECK_PARASITICS=$parasitics \
    timeout 3600 openroad -exit -no_init -threads "${CHECK_THREADS:-4}" "$(dirname "$0")/check_wire_cap.tcl" \
    > "$work/timing.log" 2>&1
status=$?
grep -E '^(INFO|FIGURE|PASS|FAIL)' "$work/timing.log"
if [ $status -ne 0 ] || ! grep -q '^PASS wire_cap' "$work/timing.log"; then
    grep -q '^FAIL' "$work/timing.log" || echo "FAIL wire_cap: the timing run ended with status $status (see $work/timing.log)"
    exit 1
fi
