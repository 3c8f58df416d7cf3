#!/usr/bin/env python3
"""Lists the RVT cells whose timing arcs differ between the kit's slow and fast corner libraries."""
import argparse
import glob
import gzip
import os
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_arcs(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    arcs = {}
    stack = []
    cell = pin = None
    timing = None
    for match in TOKEN.finditer(text):
        group, name, attribute, value = match.groups()
        if group:
            stack.append(group)
            name = name.strip().strip('"')
            if group == "cell":
                cell = name
                arcs[cell] = set()
            elif group == "pin" and cell:
                pin = name
            elif group == "timing" and cell:
                timing = {}
        elif match.group(0) == "}":
            closed = stack.pop() if stack else None
            if closed == "timing" and timing is not None:
                arcs[cell].add((pin, timing.get("related_pin", ""), timing.get("timing_sense", ""),
                                timing.get("timing_type", "combinational"), timing.get("when", "")))
                timing = None
            elif closed == "cell":
                cell = None
        elif timing is not None and stack and stack[-1] == "timing":
            timing[attribute] = value.strip().strip('"')
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib_dir")
    parser.add_argument("output")
    args = parser.parse_args()

    slow = {}
    fast = {}
    for corner, table in (("SS", slow), ("FF", fast)):
        paths = sorted(set(os.path.realpath(path) for path in
                           glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_*_RVT_{corner}_nldm_*.lib*"))))
        paths = [path for path in paths if "FAKE" not in path]
        if not paths:
            print(f"FAIL rvt_arcs: no RVT {corner} library in {args.lib_dir}")
            return 1
        for path in paths:
            table.update(cell_arcs(path))
    if not slow or not fast:
        print("FAIL rvt_arcs: no cell read")
        return 1

    mismatched = sorted(cell for cell in slow if cell in fast and slow[cell] != fast[cell])
    missing = sorted(set(slow) ^ set(fast))
    with open(args.output, "w") as handle:
        handle.write("".join(f"{cell}\n" for cell in mismatched + missing))
    print(f"FIGURE rvt_cells {len(slow)}")
    print(f"FIGURE rvt_arc_mismatches {len(mismatched) + len(missing)}")
    print(f"INFO rvt_arcs: {' '.join(mismatched + missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
