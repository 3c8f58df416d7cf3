#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from check_common import CheckError, Def, Lef, fail, netlist_instances

BANNED = re.compile(r"(xp33_|^AOI333|^OAI333)")

parser = argparse.ArgumentParser(
    description="Instances of the cells that the kit update bans: every xp33 drive and the AOI333 and OAI333 families.")
parser.add_argument("design", help="a DEF, or a Verilog netlist (.v, .v.gz)")
parser.add_argument("--fail-on-banned", action="store_true",
                    help="a banned instance is a failure (the ECO); without it the count is only reported")
parser.add_argument("--banned", help="the kit update's list of banned masters, one a line, in place of its rule")
parser.add_argument("--lef", action="append", default=[],
                    help="cell LEF, once a file: with a DEF, also report the free sites beside each banned instance")
args = parser.parse_args()


def free_sites(design, lef, banned_names):
    """Free sites to the left and right of each banned instance in its row. Fill and decap count as
    free, since they are removed before an ECO; taps and other cells do not."""
    site_width = round(min(width for width, _, _ in lef.sites.values()) * design.dbu)
    die_x0, _, die_x1, _ = design.die
    rows = {}
    for component in design.components:
        if not component.placed or component.master.startswith(("FILLER", "DECAP")):
            continue
        if component.master not in lef.macros:
            raise CheckError(f"no LEF for {component.master}")
        width, height, _ = lef.macros[component.master]
        x0 = component.x
        x1 = x0 + round(width * design.dbu)
        row_count = max(1, round(height / min(h for _, h, _ in lef.sites.values())))
        row_height = round(min(h for _, h, _ in lef.sites.values()) * design.dbu)
        for index in range(row_count):
            rows.setdefault(component.y + index * row_height, []).append((x0, x1, component.name))
    result = {}
    for y, spans in rows.items():
        spans.sort()
        for position, (x0, x1, name) in enumerate(spans):
            if name not in banned_names:
                continue
            left_edge = spans[position - 1][1] if position > 0 else die_x0
            right_edge = spans[position + 1][0] if position + 1 < len(spans) else die_x1
            result[name] = (max(0, x0 - left_edge) // site_width, max(0, right_edge - x1) // site_width)
    return result


try:
    if args.banned:
        with open(args.banned) as handle:
            listed = set(handle.read().split())
        if not listed:
            raise CheckError(f"{args.banned} lists no master")
        BANNED = re.compile("^(" + "|".join(re.escape(master) for master in sorted(listed)) + ")$")
    if re.search(r"\.def(\.gz)?$", args.design):
        pairs = [(component.master, component.name) for component in Def(args.design).components]
    else:
        pairs = netlist_instances(args.design)
except (CheckError, OSError) as error:
    fail("banned_instances", str(error))

banned = collections.Counter(master for master, _ in pairs if BANNED.search(master))
count = sum(banned.values())
if args.lef and re.search(r"\.def(\.gz)?$", args.design):
    # FREE SITES
    try:
        design = Def(args.design)
        lef = Lef(args.lef)
        banned_names = {name for master, name in pairs if BANNED.search(master)}
        beside = free_sites(design, lef, banned_names)
    except CheckError as error:
        fail("banned_instances", str(error))
    if set(beside) != banned_names:
        fail("banned_instances", f"{len(banned_names - set(beside))} banned instances were not found in a row")
    by_master = collections.defaultdict(list)
    for master, name in pairs:
        if name in beside:
            by_master[master].append(beside[name])
    print("INFO master count width_sites free_sites_mean none_free one_side_only")
    for master in sorted(by_master):
        gaps = by_master[master]
        width = round(lef.macros[master][0] / min(w for w, _, _ in lef.sites.values()))
        total = [left + right for left, right in gaps]
        none_free = sum(1 for value in total if value == 0)
        one_side = sum(1 for left, right in gaps if (left == 0) != (right == 0))
        print(f"INFO {master} {len(gaps)} {width} {sum(total) / len(total):.1f} {none_free} {one_side}")
    all_total = [left + right for left, right in beside.values()]
    if all_total:
        print(f"FIGURE banned_free_sites_mean {sum(all_total) / len(all_total):.2f}")
        print(f"FIGURE banned_without_free_site {sum(1 for value in all_total if value == 0)}")
else:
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
