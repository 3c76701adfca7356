#!/usr/bin/env python3
"""Small DEF cases for the GDS merge"""

import os
import re
import sys

# Read the command line
if len(sys.argv) != 3:
    sys.exit("usage: make_cases.py ROUTED.def FOLDER")
source, folder = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    sys.exit(f"make_cases: FAIL {source} is missing")
os.makedirs(folder, exist_ok=True)

# Take a window beside the first SRAM
# The window holds the SRAM, logic next to it, and the nets routed wholly inside.
placement = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


def inside(line, window):
    match = placement.search(line)
    return match and window[0] <= int(match.group(1)) < window[2] and window[1] <= int(match.group(2)) < window[3]


header = []
components = []
nets = []
names = set()
window = None
section = None
net_lines = []
with open(source) as handle:
    for line in handle:
        if section is None:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith(("PINS ", "SPECIALNETS ")):
                section = "skip"
            elif not line.startswith("END DESIGN"):
                header.append(line)
            continue
        if line.startswith("END "):
            if section == "components":
                sram = next((component for component in components if " fakeram_" in component), None)
                if sram:
                    x, y = map(int, placement.search(sram).groups())
                    window = (x - 7000, y, x + 13000, y + 10000)
                    components = [component for component in components if inside(component, window)]
                    names = {component.split()[1] for component in components}
            section = None
            continue
        if section == "components":
            components.append(line)
        elif section == "nets":
            net_lines.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(net_lines)
                net_lines = []
                pins = re.findall(r"\( (\S+) \S+ \)", text.split(" + ", 1)[0])
                if pins and all(pin in names for pin in pins):
                    nets.append(text)
if window is None or not components or not nets:
    sys.exit(f"make_cases: FAIL {source} has no SRAM with cells and nets beside it")


def write(name, component_text, net_text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.writelines(header)
        handle.write(f"COMPONENTS {len(components)} ;\n{component_text}END COMPONENTS\n")
        handle.write(f"NETS {len(nets)} ;\n{net_text}END NETS\nEND DESIGN\n")
    print(f"make_cases: wrote {path}", flush=True)


component_text = "".join(components)
net_text = "".join(nets)

# Write the window as it is
write("good.def", component_text, net_text)

# Name a master that no library holds
match = re.search(r"^(\s*- \S+ )((?!FILLER|TAPCELL|DECAP)\w+_ASAP7_75t_\w+)( )", component_text, re.M)
if not match:
    sys.exit("make_cases: FAIL no logic cell in the window")
print(f"make_cases: no_layout.def renames one {match.group(2)} to {match.group(2)}_NOLAYOUT", flush=True)
write("no_layout.def", component_text[:match.end(2)] + "_NOLAYOUT" + component_text[match.end(2):], net_text)

# Name a via that no LEF or DEF defines
match = re.search(r"\) (VIA\w+)$", net_text, re.M)
if not match:
    sys.exit("make_cases: FAIL no via in the window's nets")
print(f"make_cases: lost_via.def renames one {match.group(1)} to {match.group(1)}_LOST", flush=True)
write("lost_via.def", component_text, net_text[:match.end(1)] + "_LOST" + net_text[match.end(1):])
