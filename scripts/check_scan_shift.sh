#!/usr/bin/env bash
# Scan shift simulation of a placed or routed layout: check_scan_shift.sh (--def DEF | --netlist V) WORK_DIR
set -uo pipefail

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: $0 (--def DEF | --netlist NETLIST) WORK_DIR"
kind=$1
input=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$input" ] || fail "$input is no file"
for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
platform=${FLOW_HOME:-}/platforms/asap7
cell_models=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ "$(echo "$cell_models" | grep -c .)" -eq 5 ] || fail "the kit's five cell model files are not in $platform/verilog/stdcell"
rm -rf "$work"
mkdir -p "$work"

# NETLIST
case $kind in
    --def)
        command -v openroad > /dev/null || fail "openroad is not installed"
        netlist=$work/layout.v
        {
            echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
            for vt in L SL R; do
                echo "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
            done
            echo "read_lef $platform/lef/fakeram_256x128.lef"
            echo "read_lef $platform/lef/fakeregfile_128x64.lef"
            echo "read_def $(realpath "$input")"
            echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist"
        } > "$work/write_netlist.tcl"
        openroad -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "the netlist could not be written from $input (see $work/write_netlist.log)"
        [ -s "$netlist" ] || fail "no netlist written from $input"
        ;;
    --netlist)
        netlist=$input
        ;;
    *)
        fail "unknown input kind $kind"
        ;;
esac

# CHAINS
python3 "$root/scripts/check_scan_chains.py" "$netlist" "$work/sim" || exit 1

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work/sim" "$root/tests/checks/scan_shift_tb.v" \
    "$work/sim/scan_flops.v" "$work/sim/netlist.v" "$root"/models/fakeram_256x128.v "$root"/models/fakeregfile_128x64.v \
    $cell_models > "$work/compile.log" 2>&1 || fail "the simulation did not compile (see $work/compile.log)"
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/simulate.log" 2>&1
status=$?
grep -E '^(INFO|FIGURE|PASS|FAIL)' "$work/simulate.log"
[ $status -eq 0 ] || fail "the simulator ended with status $status (see $work/simulate.log)"
if ! grep -q '^PASS scan_shift' "$work/simulate.log"; then
    grep -q '^FAIL' "$work/simulate.log" || echo "FAIL scan_shift: the simulation printed no result"
    exit 1
fi
