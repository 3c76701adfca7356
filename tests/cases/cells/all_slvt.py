#!/usr/bin/env python3
"""SLVT-only layout"""

import re
import sys

# Read the arguments
source, target = sys.argv[1:3]

# Swap every logic cell to its SLVT twin
swapped = 0
in_components = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            line, count = re.subn(r"^(\s*- \S+ \S+)_ASAP7_75t_(R|L)\b", r"\1_ASAP7_75t_SL", line)
            swapped += count
        writer.write(line)
print(f"all_slvt: {swapped} cells swapped to SLVT in {target}", flush=True)
