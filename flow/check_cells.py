#!/usr/bin/env python3
"""Threshold voltage share check"""

import argparse
import os
import re
import sys

# Read the command line
build = os.environ.get("BUILD", "build")
layout = os.environ.get("LAYOUT_DIR", os.path.join(build, "pnr"))
parser = argparse.ArgumentParser(description="Count the cells of a layout by threshold voltage.")
parser.add_argument("--def", dest="def_file", default=os.path.join(layout, "final.def"))
parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
args = parser.parse_args()

# Leave out cells that hold no logic
# Taps and fillers carry the flavour of their row, not of any path.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
flavour = re.compile(r"_ASAP7_75t_(SL|L|R)$")
macro = "fakeram_256x128"

# Count the components
print(f"check_cells: reading {args.def_file}", flush=True)
counts = {"SL": 0, "L": 0, "R": 0}
unknown = {}
macros = 0
physical_count = 0
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if not match:
            continue
        master = match.group(2)
        if master == macro:
            macros += 1
        elif physical.match(master):
            physical_count += 1
        elif flavour.search(master):
            counts[flavour.search(master).group(1)] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

# Judge the share
total = sum(counts.values())
print(f"check_cells: {total} logic cells, {macros} SRAMs, {physical_count} taps and fillers left out", flush=True)
if unknown:
    print(f"check_cells: MISS  cells of no known flavour: {', '.join(sorted(unknown))}", flush=True)
    sys.exit(1)
if total == 0:
    print("check_cells: MISS  no logic cells found", flush=True)
    sys.exit(1)
for name, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"check_cells: {label} {counts[name]} cells, {100.0 * counts[name] / total:.1f}%", flush=True)
share = 100.0 * counts["SL"] / total
passed = share <= args.max_slvt
print(f"check_cells: {'pass' if passed else 'MISS'}  SLVT share {share:.1f}% (limit {args.max_slvt:.0f}%)", flush=True)
sys.exit(0 if passed else 1)
