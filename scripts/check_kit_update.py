#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys

BANNED = re.compile(r"(xp33_|^AOI333|^OAI333)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
TOLERANCE = 1e-4


def expected_factor(level):
    if 1 <= level <= 4:
        return 1.10
    if 5 <= level <= 7:
        return 1.05
    return 1.0


parser = argparse.ArgumentParser(
    description="Reads the kit update's files back against the installed kit: the cell ban and the wire capacitance.")
parser.add_argument("update", help="the folder that scripts/kit_update.tcl wrote")
parser.add_argument("--platform", required=True, help="the installed ASAP7 platform folder")
args = parser.parse_args()

misses = []


def read_text(path):
    if not os.path.isfile(path):
        print(f"FAIL kit_update: {path} is no file")
        sys.exit(1)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# CELL BAN
liberty = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*.lib*")))
if not liberty:
    print(f"FAIL kit_update: no standard cell Liberty under {args.platform}")
    sys.exit(1)
cells = set()
for path in liberty:
    cells.update(CELL.findall(read_text(path)))
expected = {cell for cell in cells if BANNED.search(cell)}
listed = set(read_text(os.path.join(args.update, "banned_cells.txt")).split())
dont_use = read_text(os.path.join(args.update, "dont_use.tcl"))
match = re.fullmatch(r"\s*set_dont_use\s*\{([^{}]*)\}\s*", dont_use)
barred = set(match.group(1).split()) if match else set()
if not match:
    misses.append("dont_use.tcl is not one set_dont_use command")
print(f"FIGURE kit_cells {len(cells)}")
print(f"FIGURE kit_banned_cells {len(expected)}")
print(f"FIGURE listed_banned_cells {len(listed)}")
print(f"FIGURE dont_use_cells {len(barred)}")
if not expected:
    misses.append("the kit has no cell that the update bans")
for name, found in (("banned_cells.txt", listed), ("dont_use.tcl", barred)):
    if found - cells:
        misses.append(f"{name} names {len(found - cells)} cells that the kit lacks, such as {min(found - cells)}")
    if expected - found:
        misses.append(f"{name} leaves out {len(expected - found)} banned cells, such as {min(expected - found)}")
    if found - expected:
        misses.append(f"{name} bans {len(found - expected)} cells that the update allows, such as {min(found - expected)}")

# LAYER VALUES
layer_rc = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", re.M)
wire_rc = re.compile(r"^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", re.M)
kit_rc = read_text(os.path.join(args.platform, "setRC.tcl"))
update_rc = read_text(os.path.join(args.update, "setRC.tcl"))
kit_layers = {(kind, name): (float(res), cap) for kind, name, res, cap in layer_rc.findall(kit_rc)}
update_layers = {(kind, name): (float(res), cap) for kind, name, res, cap in layer_rc.findall(update_rc)}
if set(kit_layers) != set(update_layers):
    misses.append("setRC.tcl sets other layers or vias than the kit's")
for key in sorted(kit_layers):
    if key not in update_layers:
        continue
    kind, name = key
    kit_res, kit_cap = kit_layers[key]
    update_res, update_cap = update_layers[key]
    if update_res != kit_res:
        misses.append(f"setRC.tcl changes the resistance of {name}")
    if kind == "layer" and kit_cap:
        level = int(name[1:])
        ratio = float(update_cap) / float(kit_cap)
        print(f"FIGURE layer_rc_cap_ratio_{name} {ratio:.5f}")
        if abs(ratio - expected_factor(level)) > TOLERANCE:
            misses.append(f"setRC.tcl scales the capacitance of {name} by {ratio:.5f}, not {expected_factor(level):.2f}")
kit_wires = {kind: (float(res), float(cap)) for kind, res, cap in wire_rc.findall(kit_rc)}
update_wires = {kind: (float(res), float(cap)) for kind, res, cap in wire_rc.findall(update_rc)}
for kind in ("signal", "clock"):
    if kind not in kit_wires or kind not in update_wires:
        misses.append(f"setRC.tcl has no set_wire_rc -{kind}")
        continue
    ratio = update_wires[kind][1] / kit_wires[kind][1]
    print(f"FIGURE wire_rc_{kind}_cap_ratio {ratio:.5f}")
    if update_wires[kind][0] != kit_wires[kind][0]:
        misses.append(f"setRC.tcl changes the {kind} wire resistance")
    if not 1.05 - TOLERANCE <= ratio <= 1.10 + TOLERANCE:
        misses.append(f"setRC.tcl scales the {kind} wire capacitance by {ratio:.5f}, outside 1.05 to 1.10")

# EXTRACTION RULES
# Rows of four numbers are distance, coupling, fringe and resistance, except in the RESOVER tables.
kit_rules = read_text(os.path.join(args.platform, "rcx_patterns.rules")).split("\n")
update_rules = read_text(os.path.join(args.update, "rcx_patterns.rules")).split("\n")
if len(kit_rules) != len(update_rules):
    misses.append(f"the rules have {len(update_rules)} lines, the kit's {len(kit_rules)}")
level, table = 0, ""
ratios = {}
row_misses = {}
for kit_line, update_line in zip(kit_rules, update_rules):
    header = re.match(r"^\s*Metal\s+(\d+)\s+(\w+)", kit_line)
    if header:
        level, table = int(header.group(1)), header.group(2)
    kit_fields = kit_line.split()
    update_fields = update_line.split()
    numeric = len(kit_fields) == 4 and re.fullmatch(r"[-+.\deE]+", kit_fields[0]) is not None
    if not numeric:
        if kit_line.strip() != update_line.strip():
            misses.append(f"the rules change the line '{kit_line.strip()[:60]}'")
        continue
    if len(update_fields) != 4:
        misses.append(f"the rules break a row of M{level} {table}")
        continue
    kit_values = [float(value) for value in kit_fields]
    update_values = [float(value) for value in update_fields]
    wrong = update_values[0] != kit_values[0] or update_values[3] != kit_values[3]
    factor = 1.0 if table == "RESOVER" else expected_factor(level)
    for kit_value, update_value in zip(kit_values[1:3], update_values[1:3]):
        if kit_value == 0:
            wrong = wrong or update_value != 0
            continue
        ratio = update_value / kit_value
        if table != "RESOVER":
            ratios.setdefault(level, []).append(ratio)
        wrong = wrong or abs(ratio - factor) > TOLERANCE
    if wrong:
        row_misses[level] = row_misses.get(level, 0) + 1
for level in sorted(ratios):
    values = ratios[level]
    print(f"FIGURE rules_cap_ratio_M{level} {sum(values) / len(values):.5f} "
          f"(from {min(values):.5f} to {max(values):.5f} over {len(values)} values)")
for level in range(1, 8):
    if level not in ratios:
        misses.append(f"the rules have no capacitance of M{level}")
for level, count in sorted(row_misses.items()):
    misses.append(f"{count} rows of M{level} are not scaled by {expected_factor(level):.2f} with "
                  f"distance and resistance unchanged")

if misses:
    for miss in misses[:20]:
        print(f"INFO {miss}")
    print(f"FAIL kit_update: {len(misses)} differences from the update, first: {misses[0]}")
    sys.exit(1)
print(f"PASS kit_update: {len(listed)} banned cells, capacitance 1.10 on M1 to M4 and 1.05 on M5 to M7, "
      f"resistance unchanged")
