#!/usr/bin/env python3

import argparse
import sys

from check_common import CheckError, Def, Lef, fail, is_physical_only, is_standard_cell

parser = argparse.ArgumentParser(
    description="Placed utilization (standard cells and macros over the core) and the placed cell count.")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
parser.add_argument("--cells", type=int, default=50000, help="planned placed cell count")
parser.add_argument("--cells-tolerance-pct", type=float, default=15.0)
args = parser.parse_args()

try:
    design = Def(args.def_file)
    lef = Lef(args.lef)
    sites = {row[1] for row in design.rows}
    if not sites <= set(lef.sites):
        raise CheckError(f"no LEF for the sites {sorted(sites - set(lef.sites))}")
    site_height = round(max(lef.sites[site][1] for site in sites) * design.dbu)
    x0, y0, x1, y1 = design.core_box(site_height)
    core_area = (x1 - x0) * (y1 - y0) / design.dbu ** 2

    # AREAS
    # Fill and decap are left out, so that a routed DEF gives the same figure as a placed one.
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    taps = 0
    macros = 0
    unplaced = 0
    for component in design.components:
        if not component.placed:
            unplaced += 1
        master = component.master
        if is_standard_cell(master):
            if master.startswith(("FILLER", "DECAP")):
                continue
            cell_area += lef.area(master)
            if is_physical_only(master):
                taps += 1
            else:
                cells += 1
        else:
            macro_area += lef.area(master)
            macros += 1
except CheckError as error:
    fail("utilization", str(error))

if unplaced:
    fail("utilization", f"{unplaced} components are not placed")
if cells == 0 or core_area <= 0:
    fail("utilization", f"{args.def_file} holds no placed standard cell")

utilization = 100.0 * (cell_area + macro_area) / core_area
low = args.cells * (1 - args.cells_tolerance_pct / 100)
high = args.cells * (1 + args.cells_tolerance_pct / 100)
print(f"FIGURE core_area_um2 {core_area:.1f}")
print(f"FIGURE standard_cell_area_um2 {cell_area:.1f}")
print(f"FIGURE macro_area_um2 {macro_area:.1f}")
print(f"FIGURE utilization_pct {utilization:.2f}")
print(f"FIGURE placed_cells {cells}")
print(f"INFO {taps} taps and {macros} macros are not counted as cells; taps are in the cell area")

failures = 0
if utilization > 100.0:
    print(f"FAIL utilization: {utilization:.2f}% of the core is covered")
    failures += 1
else:
    print(f"PASS utilization: {utilization:.2f}% of {core_area:.0f} um2 (reported, no limit of its own)")
# The count is a figure to report: it passes within the tolerance of the planned count.
if low <= cells <= high:
    print(f"PASS placed_cells: {cells} within {args.cells_tolerance_pct:g}% of {args.cells}")
else:
    print(f"FAIL placed_cells: {cells} is outside {low:.0f} to {high:.0f}")
    failures += 1
sys.exit(1 if failures else 0)
