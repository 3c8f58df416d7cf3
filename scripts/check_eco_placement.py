#!/usr/bin/env python3

import argparse
import re
import sys

from check_common import CheckError, Def, fail, is_physical_only, is_standard_cell

BANNED = re.compile(r"(xp33_|^AOI333|^OAI333)")
IN_PLACE_SHARE = 0.90

parser = argparse.ArgumentParser(
    description="Compares the ECO's layout with the frozen one by instance name: macros unmoved, and the share of "
                "the standard cells that the ECO does not replace still at their frozen place.")
parser.add_argument("frozen", help="the frozen routed DEF")
parser.add_argument("eco", help="the ECO's routed DEF")
parser.add_argument("--banned", help="the kit update's list of banned masters, one a line; default: the update's "
                                     "rule (every xp33 drive and the AOI333 and OAI333 families)")
args = parser.parse_args()

try:
    frozen = Def(args.frozen)
    eco = Def(args.eco)
    if args.banned:
        with open(args.banned) as handle:
            banned_masters = set(handle.read().split())
        if not banned_masters:
            raise CheckError(f"{args.banned} lists no master")
        is_banned = banned_masters.__contains__
    else:
        is_banned = lambda master: bool(BANNED.search(master))
except (CheckError, OSError) as error:
    fail("eco_placement", str(error))


def place(component):
    return (component.status, component.x, component.y, component.orient)


frozen_cells = {component.name: component for component in frozen.components}
eco_cells = {component.name: component for component in eco.components}

# MACROS
frozen_macros = {name: component for name, component in frozen_cells.items()
                 if not is_standard_cell(component.master) and not is_physical_only(component.master)}
eco_macros = {name for name, component in eco_cells.items()
              if not is_standard_cell(component.master) and not is_physical_only(component.master)}
misses = []
if not frozen_macros:
    misses.append(f"{args.frozen} holds no macro")
moved_macros = []
for name, component in sorted(frozen_macros.items()):
    other = eco_cells.get(name)
    if other is None or other.master != component.master or place(other) != place(component):
        moved_macros.append(name)
for name in moved_macros:
    other = eco_cells.get(name)
    where = "missing" if other is None else f"{other.master} {other.status} ({other.x} {other.y}) {other.orient}"
    print(f"INFO macro {name} moved or changed: {where}")
if moved_macros:
    misses.append(f"{len(moved_macros)} of {len(frozen_macros)} macros moved or changed, such as {moved_macros[0]}")
if eco_macros - set(frozen_macros):
    misses.append(f"the ECO adds {len(eco_macros - set(frozen_macros))} macros")
print(f"FIGURE macros {len(frozen_macros)}")
print(f"FIGURE macros_moved {len(moved_macros)}")

# STANDARD CELLS
# Fill, decap and taps are left out. A replaced cell is one whose frozen master is banned.
logic = {name: component for name, component in frozen_cells.items()
         if is_standard_cell(component.master) and not is_physical_only(component.master)}
eco_logic = {name: component for name, component in eco_cells.items()
             if is_standard_cell(component.master) and not is_physical_only(component.master)}
replaced = {name for name, component in logic.items() if is_banned(component.master)}
kept = [name for name in logic if name not in replaced]
in_place = [name for name in kept if name in eco_logic and place(eco_logic[name]) == place(logic[name])]
share = len(in_place) / len(kept) if kept else 0.0
added = [name for name in eco_logic if name not in logic]
removed = [name for name in logic if name not in eco_logic]
resized = [name for name in logic if name in eco_logic and eco_logic[name].master != logic[name].master]
moved = [name for name in logic
         if name in eco_logic and (eco_logic[name].x, eco_logic[name].y) != (logic[name].x, logic[name].y)]
print(f"FIGURE frozen_cells {len(logic)}")
print(f"FIGURE eco_cells {len(eco_logic)}")
print(f"FIGURE cells_replaced {len(replaced)}")
print(f"FIGURE cells_added {len(added)}")
print(f"FIGURE cells_removed {len(removed)}")
print(f"FIGURE cells_resized {len(resized)}")
print(f"FIGURE cells_moved {len(moved)}")
print(f"FIGURE unreplaced_cells {len(kept)}")
print(f"FIGURE unreplaced_in_place {len(in_place)}")
print(f"FIGURE unreplaced_in_place_pct {100.0 * share:.2f}")
if not kept:
    misses.append(f"{args.frozen} holds no standard cell that the update keeps")
elif share < IN_PLACE_SHARE:
    misses.append(f"{100.0 * share:.2f}% of the {len(kept)} unreplaced cells are at their frozen place, "
                  f"below {100.0 * IN_PLACE_SHARE:.0f}%")

if misses:
    print(f"FAIL eco_placement: {'; '.join(misses)}")
    sys.exit(1)
print(f"PASS eco_placement: all {len(frozen_macros)} macros unmoved, {100.0 * share:.2f}% of the "
      f"{len(kept)} unreplaced cells at their frozen place")
