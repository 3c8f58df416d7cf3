#!/usr/bin/env bash
# Each layout and simulation check must fail on a bad input: run_faults.sh PLACED_DEF WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1

if [ $# -ne 2 ]; then
    echo "usage: $0 PLACED_DEF WORK_DIR"
    exit 2
fi
placed_def=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
lef=${FLOW_HOME:-}/platforms/asap7/lef
cases=tests/checks
caught=0
missed=0

# A fault is caught when the check exits non-zero and prints the expected FAIL line.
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

# A damaged copy must differ from its source, or the fault tests nothing.
must_differ() {
    if cmp -s "$1" "$2"; then
        echo "FAIL faults: $2 is not damaged"
        exit 1
    fi
}

# CELL COUNTS
# overfull.def holds four cells, two of them SLVT and one an xp33 drive, over a core of four sites.
expect_failure slvt_share slvt_share python3 scripts/check_slvt_share.py $cases/overfull.def
expect_failure utilization "utilization: 375" python3 scripts/check_utilization.py $cases/overfull.def \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
expect_failure placed_cells placed_cells python3 scripts/check_utilization.py $cases/overfull.def \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
expect_failure banned_def banned_instances python3 scripts/check_banned_cells.py $cases/overfull.def --fail-on-banned
expect_failure banned_netlist banned_instances python3 scripts/check_banned_cells.py $cases/banned.v --fail-on-banned

sed 's/^COMPONENTS 5 ;/COMPONENTS 6 ;/' $cases/overfull.def > "$work/miscounted.def"
must_differ $cases/overfull.def "$work/miscounted.def"
expect_failure miscounted_def "slvt_share: .* declares 6 components" python3 scripts/check_slvt_share.py "$work/miscounted.def"
expect_failure missing_def "utilization: .* is no file" python3 scripts/check_utilization.py "$work/absent.def" \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef

# SCAN SHIFT
# The clean layout must pass first. Its netlist is then damaged: one flop of chain 3 loses scan_en,
# and one flop of chain 5 has its SI tied low, which cuts the chain.
if scripts/check_scan_shift.sh --def "$placed_def" "$work/scan_clean" > "$work/scan_clean.log" 2>&1; then
    netlist=$work/scan_clean/layout.v
    python3 - "$netlist" "$work/scan_clean/sim/scan_chains.txt" "$work" <<'PY'
import re
import sys

netlist, chains, work = sys.argv[1:]
members = {}
for line in open(chains):
    chain, position, name = line.split()
    members.setdefault(int(chain), []).append(name)
text = open(netlist).read()

def damage(flop, pin, path):
    name = r"\s\\?" + re.escape(flop) + r"\s"
    pattern = re.compile(r"(" + name + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.S)
    changed, count = pattern.subn(r"\1." + pin + "(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {flop}")
    open(path, "w").write(changed)

damage(members[3][10], "SE", f"{work}/no_scan_enable.v")
damage(members[5][20], "SI", f"{work}/cut_chain.v")
PY
    must_differ "$netlist" "$work/no_scan_enable.v"
    must_differ "$netlist" "$work/cut_chain.v"
    expect_failure scan_enable_lost scan_shift scripts/check_scan_shift.sh --netlist "$work/no_scan_enable.v" "$work/scan_no_enable"
    expect_failure scan_chain_cut "scan_chains: chain 5" scripts/check_scan_shift.sh --netlist "$work/cut_chain.v" "$work/scan_cut"
else
    missed=$((missed + 1))
    echo "missed scan faults: the clean layout does not pass (see $work/scan_clean.log)"
fi

# WIRE CAPACITANCE
# A clock of 600 ps cannot be met, and a setRC without M3 cannot be scaled by the kit update.
tclsh scripts/kit_update.tcl "$FLOW_HOME/platforms/asap7" "$work/kit_update" > "$work/kit_update.log" 2>&1
sed 's/^set clk_period 1111$/set clk_period 600/' constraints/func.sdc > "$work/tight.sdc"
must_differ constraints/func.sdc "$work/tight.sdc"
expect_failure wire_cap_missed "wire_cap: setup WNS" scripts/check_wire_cap.sh "$placed_def" "$work/tight.sdc" \
    "$work/kit_update" "$work/wire_cap_tight"

mkdir -p "$work/kit/platforms/asap7"
grep -v -- '-layer M3 ' "$FLOW_HOME/platforms/asap7/setRC.tcl" > "$work/kit/platforms/asap7/setRC.tcl"
cp "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" "$work/kit/platforms/asap7/"
ln -s "$FLOW_HOME/platforms/asap7/lib" "$work/kit/platforms/asap7/lib"
must_differ "$FLOW_HOME/platforms/asap7/setRC.tcl" "$work/kit/platforms/asap7/setRC.tcl"
expect_failure kit_update_no_m3 "kit_update: .* no capacitance for M3" \
    tclsh scripts/kit_update.tcl "$work/kit/platforms/asap7" "$work/kit_update_no_m3"

# UNKNOWN OUTPUTS
# A copy of the RTL whose snoop response opcode has no reset value.
mkdir -p "$work/rtl_copy"
cp -r rtl models design.json "$work/rtl_copy/"
sed -i "/snp_rsp_opcode <= 2'd0;/d" "$work/rtl_copy/rtl/cwb_snoop.v"
must_differ rtl/cwb_snoop.v "$work/rtl_copy/rtl/cwb_snoop.v"
expect_failure unknown_opcode xcheck tools/xcheck.sh "$work/xcheck" 1 "$work/rtl_copy"

echo "faults: $caught passed, $missed failed"
[ $missed -eq 0 ]
