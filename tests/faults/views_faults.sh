#!/usr/bin/env bash
# The view checks must fail on damaged views: views_faults.sh VIEW_DIR WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

if [ $# -ne 2 ]; then
    echo "usage: $0 VIEW_DIR WORK_DIR"
    exit 2
fi
views=$(realpath "$1")
work=$2
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

expect_failure() {
    local name=$1
    local message=$2
    shift 2
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $message" "$log"; then
        caught=$((caught + 1))
        echo "caught $name: $(grep -m1 "^FAIL $message" "$log")"
    else
        missed=$((missed + 1))
        echo "missed $name: status $status, no 'FAIL $message' in $log"
    fi
}

# A copy of the views whose files link to the originals, but for the one that the case damages.
copy_views() {
    local copy=$work/$1
    mkdir -p "$copy"
    for file in "$views"/*; do
        ln -s "$file" "$copy/$(basename "$file")"
    done
    echo "$copy"
}

must_differ() {
    if cmp -s "$1" "$2"; then
        echo "FAIL faults: $2 is not damaged"
        exit 1
    fi
}

# LIBERTY
# The fast view replaced by the slow one: the fast corner is then as slow as SS.
copy=$(copy_views slow_as_fast)
ln -sf "$views/nectarine_cwb_SS.lib" "$copy/nectarine_cwb_FF.lib"
expect_failure liberty_order "liberty_clock_to_output_order" python3 scripts/check_views.py "$copy"

# LEF
# The clock pin moved from the east edge to the west edge.
copy=$(copy_views clock_pin_west)
rm "$copy/nectarine_cwb.lef"
python3 - "$views/nectarine_cwb.lef" "$copy/nectarine_cwb.lef" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(PIN clk\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", re.S)
match = pattern.search(text)
if not match:
    sys.exit("no clk pin")
width = float(match.group(4)) - float(match.group(2))
moved = f"{match.group(1)}0 {match.group(3)} {width:.3f} {match.group(5)}"
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
PY
must_differ "$views/nectarine_cwb.lef" "$copy/nectarine_cwb.lef"
expect_failure lef_edge "lef_pin_edges" python3 scripts/check_views.py "$copy"

# SPEF
# Fifty nets taken out of the typical SPEF.
copy=$(copy_views missing_nets)
rm "$copy/nectarine_cwb_TT.spef"
awk '/^\*D_NET \*[1-5][0-9] /{skip=1} skip && /^\*END/{skip=0; next} !skip' \
    "$views/nectarine_cwb_TT.spef" > "$copy/nectarine_cwb_TT.spef"
must_differ "$views/nectarine_cwb_TT.spef" "$copy/nectarine_cwb_TT.spef"
expect_failure spef_corners "spef_corners_agree" python3 scripts/check_views.py "$copy"
expect_failure spef_annotation "view_spef" env VIEW_CORNER=TT VIEW_NETLIST="$copy/nectarine_cwb.v" \
    VIEW_SPEF="$copy/nectarine_cwb_TT.spef" openroad -exit -no_init scripts/check_view_timing.tcl

# SDC
# The functional constraints without the core clock.
copy=$(copy_views no_core_clock)
rm "$copy/nectarine_cwb_func.sdc"
grep -v "^create_clock -name clk " "$views/nectarine_cwb_func.sdc" > "$copy/nectarine_cwb_func.sdc"
must_differ "$views/nectarine_cwb_func.sdc" "$copy/nectarine_cwb_func.sdc"
expect_failure sdc_clock "view_sdc" env VIEW_CORNER=SS VIEW_NETLIST="$copy/nectarine_cwb.v" \
    VIEW_SPEF="$copy/nectarine_cwb_SS.spef" VIEW_SDC="$copy/nectarine_cwb_func.sdc" \
    openroad -exit -no_init scripts/check_view_timing.tcl

echo "faults: $caught passed, $missed failed"
[ $missed -eq 0 ]
