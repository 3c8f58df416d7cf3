#!/usr/bin/env python3

import argparse
import sys

from check_common import CheckError, Def, fail, is_physical_only, is_standard_cell

parser = argparse.ArgumentParser(
    description="SLVT share of the placed standard cells of a DEF, against the specification's 28%.")
parser.add_argument("def_file")
parser.add_argument("--max-pct", type=float, default=28.0)
args = parser.parse_args()

try:
    design = Def(args.def_file)
except CheckError as error:
    fail("slvt_share", str(error))

# Taps, fill and decap are excluded: they serve no path.
cells = [component for component in design.components
         if is_standard_cell(component.master) and not is_physical_only(component.master)]
if not cells:
    fail("slvt_share", f"{args.def_file} holds no standard cell")
unplaced = [cell.name for cell in cells if not cell.placed]
if unplaced:
    fail("slvt_share", f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")

slvt = sum(1 for cell in cells if cell.master.endswith("_SL"))
share = 100.0 * slvt / len(cells)
print(f"FIGURE slvt_cells {slvt}")
print(f"FIGURE standard_cells {len(cells)}")
print(f"FIGURE slvt_share_pct {share:.2f}")
if share <= args.max_pct:
    print(f"PASS slvt_share: {share:.2f}% of {len(cells)} cells are SLVT (at most {args.max_pct:g}%)")
else:
    print(f"FAIL slvt_share: {share:.2f}% of {len(cells)} cells are SLVT, above {args.max_pct:g}%")
    sys.exit(1)
