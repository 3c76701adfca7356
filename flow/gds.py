#!/usr/bin/env python3
"""GDS merge"""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# Read the command line
build = os.environ.get("BUILD", "build")
layout_dir = os.environ.get("LAYOUT_DIR", os.path.join(build, "pnr"))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts merged in.")
parser.add_argument("--def", dest="def_file", default=os.path.join(layout_dir, "final.def"))
parser.add_argument("--gds", default=os.path.join(layout_dir, "final.gds"))
parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
parser.add_argument("--top", default="duvetyn_spa")
parser.add_argument("--allow-empty", nargs="*", default=["fakeram_256x128"],
                    help="macros that the kit ships without layout")
args = parser.parse_args()

start = time.time()
failures = []


def say(text):
    print(f"gds: {time.time() - start:6.1f} s  {text}", flush=True)


def fail(text):
    print(f"gds: FAIL {text}", flush=True)
    failures.append(text)


# Remove an earlier GDS on failure, so that a later step cannot take it for this one
def stop(text):
    if os.path.exists(args.gds):
        os.remove(args.gds)
    sys.exit(f"gds: FAIL {text}")


# Name the kit's views
platform = os.path.abspath(args.platform)
flavours = ["R", "L", "SL"]
technology_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
macro_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in args.allow_empty]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
for path in [args.def_file, technology_lef, *cell_lefs, *macro_lefs, *cell_gds, technology_file]:
    if not os.path.isfile(path):
        stop(f"{path} is missing")

# Find the cut layers of the technology
with open(technology_lef) as handle:
    cut_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\s*;", handle.read(), re.M))
say(f"cut layers {' '.join(sorted(cut_layers))}")

# Count cells and via references in the DEF
say(f"scanning {args.def_file}")
design = None
masters = collections.Counter()
via_references = collections.Counter()
keywords = {b"RECT", b"VIRTUAL", b"NEW", b"MASK", b"DO", b"BY", b"STEP"}
via_pattern = re.compile(rb"\)\s+(?:MASK\s+\d+\s+)?([^\s()+;]+)(?:\s+[NSEW]|\s+F[NSEW])?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
component_pattern = re.compile(rb"^\s*-\s+\S+\s+(\S+)")
section = None
with open(args.def_file, "rb") as handle:
    for line in handle:
        if section is None:
            if line.startswith(b"DESIGN "):
                design = line.split()[1].decode()
            elif line.startswith((b"COMPONENTS ", b"NETS ", b"SPECIALNETS ")):
                section = line.split()[0]
            continue
        if line.startswith(b"END ") and line.split()[1] == section:
            section = None
            continue
        if section == b"COMPONENTS":
            match = component_pattern.match(line)
            if match:
                masters[match.group(1).decode()] += 1
        elif b")" in line:
            for name, columns, rows in via_pattern.findall(line):
                if name not in keywords:
                    via_references[name.decode()] += int(columns or 1) * int(rows or 1)
say(f"design {design}: {sum(masters.values())} cells of {len(masters)} masters, "
    f"{sum(via_references.values())} via references of {len(via_references)} kinds")
if design != args.top:
    fail(f"the DEF's design is {design}, not {args.top}")

# Load the technology
# LEF paths are made absolute and read relative to the working folder. The
# technology's own paths count from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = [technology_lef, *cell_lefs, *macro_lefs]
via_prefix = lefdef.via_cellname_prefix
say(f"technology {technology.name}, {len(lefdef.lef_files)} LEF files")

# Read the cell libraries
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    say(f"read {os.path.basename(path)}: {library.cells()} cells")

# Read the DEF with cells taken from the libraries
# Every LEF macro of the kit names a FOREIGN cell, so the reader copies that
# cell from the libraries and leaves a macro it cannot find as an empty cell.
lefdef.macro_layouts = libraries
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
say(f"read the DEF: {layout.cells()} cells, top {' '.join(cell.name for cell in tops)}")
if len(tops) != 1 or tops[0].name != args.top:
    stop(f"expected the single top cell {args.top}, found {' '.join(cell.name for cell in tops) or 'none'}")
top = tops[0]

# Count what the top cell places
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell_index] += instance.cell_inst.size()
say(f"top cell places {sum(placed.values())} instances of {len(placed)} cells")

# Check every master for layout
for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None:
        fail(f"{master} is not in the layout")
        continue
    if placed[cell.cell_index()] != masters[master]:
        fail(f"{master}: {placed[cell.cell_index()]} placed in the GDS, {masters[master]} in the DEF")
    if not cell.is_ghost_cell() and not cell.bbox().empty():
        continue
    if master in args.allow_empty:
        # Write the macro as an empty structure, since a ghost cell is left out of the file.
        # Sign-off treats a kit macro without a drawn layout as a black box with its LEF pins.
        cell.ghost_cell = False
        say(f"{master}: no layout in the kit, kept as an empty cell ({masters[master]} placed)")
        continue
    fail(f"{master} has no layout after the merge ({masters[master]} placed)")
drawn = [master for master in masters if master not in args.allow_empty]
say(f"{len(drawn)} masters with layout checked")

# Count the vias and their cuts
cut_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).name in cut_layers]
via_placed = 0
cut_shapes = 0
for name in sorted(via_references):
    cell = layout.cell(via_prefix + name)
    count = placed[cell.cell_index()] if cell else 0
    cuts = sum(cell.shapes(index).size() for index in cut_indexes) if cell else 0
    via_placed += count
    cut_shapes += count * cuts
    if count != via_references[name]:
        fail(f"via {name}: {count} placed in the GDS, {via_references[name]} in the DEF")
    elif cuts == 0:
        fail(f"via {name} has no cut shape")
say(f"{via_placed} vias placed of {sum(via_references.values())} in the DEF, {cut_shapes} cut shapes")
if sum(via_references.values()) == 0 or cut_shapes == 0:
    fail("no via came through from the DEF")

# Stop before writing a partial layout
if failures:
    stop(f"{len(failures)} problems, no GDS written")

# Write the GDS
# Timestamps are left out so that the same DEF gives the same file.
save = technology.save_layout_options
save.format = "GDS2"
save.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.path.abspath(args.gds)), exist_ok=True)
layout.write(args.gds, save)
say(f"wrote {args.gds} ({os.path.getsize(args.gds) / 1e6:.1f} MB)")
print("gds: PASS", flush=True)
