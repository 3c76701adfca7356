#!/usr/bin/env python3
"""Cell count by origin"""

import argparse
import os
import re
import sys

# Read the command line
build = os.environ.get("BUILD", "build")
layout = os.environ.get("LAYOUT_DIR", os.path.join(build, "pnr"))
parser = argparse.ArgumentParser(description="Count the routed design's cells by the step that made them.")
parser.add_argument("--netlist", default=os.environ.get("NETLIST", os.path.join(build, "synth", "duvetyn_spa.v")))
parser.add_argument("--def", dest="def_file", default=os.path.join(layout, "final.def"))
args = parser.parse_args()

# Name the steps by the instance names that they give
# Order matters: the first pattern that matches names the step.
origins = [
    ("fill", r"^FILLER"),
    ("tap and end cells", r"^(TAP_|PHY_EDGE)"),
    ("SRAMs", None),
    ("port buffers", r"^(input|output)\d+$"),
    ("clock switch buffers", r"^(clk_a|clk_b|scan_clk|scan_mode_switch)_buffer\d*$"),
    ("scan enable tree and scan-out gates", r"^(scan_en_buffer|scan_out_gate)_"),
    ("clock tree", r"^(clkbuf_|clkload|sram_clock|control_delay|port_delay|root_delay)"),
    ("slew and load repair", r"^(load_slew|max_cap|max_length|wire)\d*"),
    ("setup repair", r"^(rebuffer|split|remap|clone|gate_clone|place)\d*"),
    ("hold repair", r"^hold\d*"),
    ("tie cells", r"_\d+$"),
]

# Read the synthesized instance names
synthesized = set()
with open(args.netlist) as handle:
    for line in handle:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            synthesized.add(match.group(2).lstrip("\\"))
if not synthesized:
    sys.exit(f"cell count: no instances read from {args.netlist}")
print(f"cell count: {len(synthesized)} cells after synthesis in {args.netlist}", flush=True)

# Sort the routed cells
counts = {name: 0 for name, _ in origins}
counts["from synthesis"] = 0
unknown = {}
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.startswith("    - "):
            continue
        words = line.split()
        name = words[1].replace("\\", "")
        master = words[2]
        if master.startswith("fakeram"):
            counts["SRAMs"] += 1
            continue
        if name in synthesized:
            counts["from synthesis"] += 1
            continue
        for origin, pattern in origins:
            if pattern and re.search(pattern, name):
                counts[origin] += 1
                break
        else:
            prefix = re.sub(r"[\d_]+$", "", name)
            unknown[prefix] = unknown.get(prefix, 0) + 1
if counts["from synthesis"] == 0:
    sys.exit(f"cell count: no components read from {args.def_file}")

# Report the table
# Logic cells leave out fill, taps and SRAMs, as the README counts them.
left_out = ("fill", "tap and end cells", "SRAMs")
logic = sum(count for origin, count in counts.items() if origin not in left_out)
logic += sum(unknown.values())
removed = len(synthesized) - counts["from synthesis"]
print(f"cell count: {'origin':44s} {'cells':>8s}")
for origin in ["from synthesis"] + [name for name, _ in origins]:
    print(f"cell count: {origin:44s} {counts[origin]:8d}")
for prefix, count in sorted(unknown.items()):
    print(f"cell count: {'unsorted, ' + prefix + '*':44s} {count:8d}")
print(f"cell count: {'synthesized cells removed by repair':44s} {-removed:8d}")
print(f"cell count: {'logic cells (fill, taps and SRAMs left out)':44s} {logic:8d}")
print(f"cell count: {'change since synthesis':44s} {logic - len(synthesized):+8d}")
if unknown:
    sys.exit("cell count: some cells have a name that no step is known to give")
