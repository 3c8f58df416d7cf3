#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from check_common import CheckError, Def, fail, netlist_instances

BANNED = re.compile(r"(xp33_|^AOI333|^OAI333)")

parser = argparse.ArgumentParser(
    description="Instances of the cells that the kit update bans: every xp33 drive and the AOI333 and OAI333 families.")
parser.add_argument("design", help="a DEF, or a Verilog netlist (.v, .v.gz)")
parser.add_argument("--fail-on-banned", action="store_true",
                    help="a banned instance is a failure (the ECO); without it the count is only reported")
args = parser.parse_args()

try:
    if re.search(r"\.def(\.gz)?$", args.design):
        pairs = [(component.master, component.name) for component in Def(args.design).components]
    else:
        pairs = netlist_instances(args.design)
except CheckError as error:
    fail("banned_instances", str(error))

banned = collections.Counter(master for master, _ in pairs if BANNED.search(master))
count = sum(banned.values())
for master, number in sorted(banned.items()):
    print(f"INFO {number} {master}")
print(f"FIGURE banned_instances {count}")
print(f"FIGURE instances_read {len(pairs)}")
if count == 0:
    print(f"PASS banned_instances: none among {len(pairs)} instances")
elif not args.fail_on_banned:
    print(f"PASS banned_instances: {count} banned instances in {len(banned)} masters, reported for the frozen design")
else:
    print(f"FAIL banned_instances: {count} banned instances in {len(banned)} masters")
    sys.exit(1)
