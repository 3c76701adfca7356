#!/usr/bin/env python3
"""Layout targets check"""

import argparse
import fnmatch
import os
import re
import sys

# Read the command line
flow_dir = os.path.dirname(os.path.abspath(__file__))
build = os.environ.get("BUILD", "build")
layout = os.environ.get("LAYOUT_DIR", os.path.join(build, "pnr"))
parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
parser.add_argument("--def", dest="def_file", default=os.path.join(layout, "6_placed.def"))
parser.add_argument("--netlist", default=os.environ.get("NETLIST", os.path.join(build, "synth", "duvetyn_spa.v")))
parser.add_argument("--settings", default=os.path.join(flow_dir, "settings.tcl"))
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
parser.add_argument("--no-chains", action="store_true", help="the layout is not stitched yet")
args = parser.parse_args()

misses = []


def report(item, passed, detail):
    print(f"check_layout: {'pass' if passed else 'MISS'}  {item}: {detail}", flush=True)
    if not passed:
        misses.append(item)


# Read the flow settings
settings = {}
for path in (args.settings, os.path.join(flow_dir, "scan_stitch.tcl")):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings.setdefault(match.group(1), match.group(2))
utilization_target = float(settings["core_utilization"])
aspect_target = float(settings["aspect_ratio"])
halo = float(settings["sram_halo"])
sram_gap = float(settings["sram_gap"])
sram_lift = float(settings["sram_lift"])
chain_count = int(settings["chains"])
sram_master = settings["sram_master"]
min_channel = 14.0
scan_exclude = re.search(r"set scan_exclude \{([^}]*)\}", open(args.settings).read()).group(1).split()

# Read cell and site sizes from the kit
sizes = {}
lef_dir = os.path.join(args.platform, "lef")
for name in sorted(os.listdir(lef_dir)):
    if not name.endswith(".lef"):
        continue
    master = None
    with open(os.path.join(lef_dir, name)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
print(f"check_layout: {len(sizes)} cell sizes from {lef_dir}", flush=True)

# Read the layout
print(f"check_layout: reading {args.def_file}", flush=True)
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = []
for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
    site = match.group(1)
    x, y, count, step = (int(value) for value in match.groups()[1:])
    rows.append((x / units, y / units, (x + count * step) / units, y / units + sizes[site][1]))


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+[^;]*?)?);", section("COMPONENTS"), re.M | re.S):
    name, master, rest = match.groups()
    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
    if placed:
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        components[name.replace("\\", "")] = (master, x, y, placed.group(3))
    else:
        components[name.replace("\\", "")] = (master, None, None, None)

pins = {}
for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
    name, _, rest = match.groups()
    layer = re.search(r"\+ LAYER (\w+)", rest)
    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
    if placed:
        pins[name] = (layer.group(1) if layer else None, int(placed.group(1)) / units, int(placed.group(2)) / units)

nets = {}
for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section("NETS"), re.M):
    name, body = match.groups()
    nets[name.replace("\\", "")] = [tuple(term.split()) for term in re.findall(r"\( ([^)]*) \)", body)]
print(f"check_layout: {len(components)} instances, {len(pins)} pins, {len(nets)} nets", flush=True)

# Find the core from the rows
core = [min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[2] for row in rows), max(row[3] for row in rows)]
core_area = (core[2] - core[0]) * (core[3] - core[1])

# Check the starting utilization from the synthesized netlist
cell_area = 0.0
cell_count = 0
with open(args.netlist) as handle:
    for line in handle:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+\S+\s*\(", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            cell_area += width * height
            cell_count += 1
utilization = cell_area / core_area
report("utilization at the start", abs(utilization - utilization_target) <= 0.03,
       f"{100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
       f"for {cell_count} synthesized cells, target {100 * utilization_target:.0f}%")

# Check the outline
aspect = (die[2] - die[0]) / (die[3] - die[1])
report("outline", abs(aspect - aspect_target) <= 0.01,
       f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}:1, target {aspect_target}:1")

# Collect the SRAMs by slice and way
srams = {}
for name, (master, x, y, orient) in components.items():
    if master == sram_master:
        match = re.search(r"slice\D*(\d+).*u_way(\d+)", name)
        srams[(int(match.group(1)), int(match.group(2)))] = (name, x, y, orient)
sram_width, sram_height = sizes[sram_master]
slices = len(srams) // 4
report("SRAM count", len(srams) == 4 * slices and slices >= 2, f"{len(srams)} SRAMs in {slices} slices")

# Check the macro orientation
wrong = [f"{name} {orient}" for (slice_index, way), (name, x, y, orient) in sorted(srams.items())
         if orient != ("FN" if way < 2 else "N")]
report("macro orientation", not wrong,
       "west columns MY, east columns R0" if not wrong else "; ".join(wrong))

# Check the columns stand the lift above the south edge
columns = {}
for (slice_index, way), (name, x, y, orient) in srams.items():
    columns.setdefault((slice_index, way // 2), []).append((y, x, name))
bad_columns = []
for key, column in sorted(columns.items()):
    column.sort()
    if len(column) != 2 or abs(column[0][0] - core[1] - sram_lift) > 0.001 \
            or abs(column[1][0] - column[0][0] - sram_height - sram_gap) > 0.001 or abs(column[1][1] - column[0][1]) > 0.001:
        bad_columns.append(f"slice {key[0]} column {key[1]}")
report("SRAMs in columns above the south edge", not bad_columns and len(columns) == 2 * slices,
       f"{len(columns)} columns of two from y {core[1] + sram_lift:.2f}, {sram_gap:.2f} um apart" if not bad_columns else ", ".join(bad_columns))

# Check the channels between the columns
column_x = sorted((column[0][1], key) for key, column in columns.items())
gaps = []
for (left_x, left_key), (right_x, right_key) in zip(column_x, column_x[1:]):
    gaps.append((right_x - left_x - sram_width, left_key, right_key))
bad_gaps = []
for gap, left_key, right_key in gaps:
    if left_key[0] == right_key[0]:
        if left_key[1] != 0 or gap - 2 * halo < min_channel:
            bad_gaps.append(f"slice {left_key[0]} channel {gap:.2f} um")
    elif gap > 0.001:
        bad_gaps.append(f"slices {left_key[0]} and {right_key[0]} apart by {gap:.2f} um")
west_band = column_x[0][0] - core[0]
east_band = core[2] - column_x[-1][0] - sram_width
strip = core[3] - max(y for name, x, y, orient in srams.values()) - sram_height
for name, width in (("west band", west_band), ("east band", east_band), ("strip", strip)):
    if width - halo < min_channel:
        bad_gaps.append(f"{name} {width:.2f} um")
channels = [gap for gap, left, right in gaps if left[0] == right[0]]
report("channels", not bad_gaps,
       f"slice channels {min(channels):.2f} to {max(channels):.2f} um, slices back to back, "
       f"west band {west_band:.2f}, east band {east_band:.2f}, strip {strip:.2f} um"
       if not bad_gaps else "; ".join(bad_gaps))

# Check the halos stay free of rows and cells
keep_outs = [(x - halo, y - halo, x + sram_width + halo, y + sram_height + halo) for name, x, y, orient in srams.values()]


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


intruders = 0
for name, (master, x, y, orient) in components.items():
    if master == sram_master or x is None or master not in sizes:
        continue
    width, height = sizes[master]
    box = (x, y, x + width, y + height)
    if any(overlaps(box, keep_out) for keep_out in keep_outs):
        intruders += 1
row_intruders = sum(1 for row in rows if any(overlaps(row, keep_out) for keep_out in keep_outs))
report("halos", intruders == 0 and row_intruders == 0,
       f"{halo} um around each SRAM: {intruders} cells and {row_intruders} rows inside")

# Check each port stands on its planned edge
middle_x = (die[0] + die[2]) / 2
middle_y = (die[1] + die[3]) / 2


def edge_of(x, y):
    if abs(x - die[0]) < 0.1:
        return "west"
    if abs(x - die[2]) < 0.1:
        return "east"
    if abs(y - die[3]) < 0.1:
        return "north"
    if abs(y - die[1]) < 0.1:
        return "south"
    return "inside"


plan = [(r"n3_", "west", lambda x, y: y >= middle_y), (r"n6_", "west", lambda x, y: y < middle_y),
        (r"evt_", "east", None), (r"axil_", "north", None), (r"scan_", "north", None),
        (r"(clk_a|clk_b|ctl_clk|scan_clk|core_rst_n|ctl_rst_n)$", "north",
         lambda x, y: abs(x - middle_x) <= 0.05 * (die[2] - die[0]))]
off_side = []
for name, (layer, x, y) in sorted(pins.items()):
    if name in ("VDD", "VSS"):
        continue
    for pattern, edge, extra in plan:
        if re.match(pattern, name):
            if edge_of(x, y) != edge or (extra and not extra(x, y)):
                off_side.append(f"{name} at ({x:.2f}, {y:.2f})")
for bus in ("n3_tdata", "n6_tdata", "evt_tdata"):
    bits = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), y) for name, (layer, x, y) in pins.items()
                  if name.startswith(bus + "["))
    if any(later[1] >= earlier[1] for earlier, later in zip(bits, bits[1:])):
        off_side.append(f"{bus} not least significant bit first from north to south")
    handshake = [pins[name][2] for name in pins if re.match(bus.replace("tdata", "t(valid|ready|last)$"), name)]
    if bits and handshake and min(handshake) < bits[0][1]:
        off_side.append(f"{bus} handshake not beside bit 0")
signal_pins = [name for name in pins if name not in ("VDD", "VSS")]
report("pin sides", not off_side,
       f"{len(signal_pins)} ports on their edges, clocks within 5% of the north middle"
       if not off_side else "; ".join(off_side[:8]) + (f" and {len(off_side) - 8} more" if len(off_side) > 8 else ""))

# Check the routing layers
layer_number = {f"M{index}": index for index in range(1, 10)}
max_layer = settings["max_routing_layer"]
min_layer = settings["min_routing_layer"]
used_layers = set(re.findall(r"\b(M\d|Pad)\b", section("PINS") + section("SPECIALNETS") + section("NETS")))
above = sorted(layer for layer in used_layers if layer not in layer_number or layer_number[layer] > 7)
report("routing layers", max_layer == "M7" and min_layer == "M1" and not above,
       f"settings {min_layer} to {max_layer}, layout uses {', '.join(sorted(used_layers))}")

# Trace the scan chains
if args.no_chains:
    report("scan chains", True, "not stitched at this stage")
    sys.exit(1 if misses else 0)

loads = {}
drivers = {}
pin_nets = {}
net_drivers = {}
port_nets = {}
for net, terms in nets.items():
    for term in terms:
        if term[0] == "PIN":
            port_nets[term[1]] = net
            continue
        instance, pin = term[0].replace("\\", ""), term[1]
        pin_nets[instance, pin] = net
        if pin in ("Y", "QN", "Q"):
            drivers[instance, pin] = net
            net_drivers[net] = instance
        else:
            loads.setdefault(net, []).append((instance, pin))
scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
buffer_pattern = r"(BUF|HB|INV)"


def next_stage(net):
    """Scan inputs and chain gates that a net reaches through buffers"""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in loads.get(current, []):
            master = components[instance][0]
            if pin == "SI" and instance in scan_flops:
                found.append((instance, "SI"))
            elif re.match(buffer_pattern, master):
                pending.append(drivers.get((instance, "Y")))
            elif instance.startswith("scan_out_gate"):
                found.append((instance, pin))
    return found


def source_net(net):
    """The net ahead of any buffers that drive this one"""
    while net in net_drivers and re.match(buffer_pattern, components[net_drivers[net]][0]):
        net = pin_nets.get((net_drivers[net], "A"))
    return net


def reaches_port(net, port):
    """Whether a net reaches a port through buffers"""
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        if port_nets.get(port) == current:
            return True
        for instance, pin in loads.get(current, []):
            if re.match(buffer_pattern, components[instance][0]):
                pending.append(drivers.get((instance, "Y")))
    return False


chain_lengths = []
broken = []
in_chains = set()
for chain in range(chain_count):
    net = port_nets.get(f"scan_in[{chain}]")
    length = 0
    end = None
    while True:
        stages = next_stage(net)
        flops = [stage for stage in stages if stage[1] == "SI"]
        gates = [stage for stage in stages if stage[1] != "SI"]
        if len(flops) == 1 and not gates:
            flop = flops[0][0]
            if flop in in_chains:
                broken.append(f"chain {chain} loops at {flop}")
                break
            in_chains.add(flop)
            length += 1
            end = flop
            net = drivers.get((flop, "QN"))
            continue
        if flops:
            broken.append(f"chain {chain} forks after {end}")
        elif len(gates) != 1 or end is None:
            broken.append(f"chain {chain} stops after {end}")
        else:
            gate, pin = gates[0]
            other = "A" if pin == "B" else "B"
            if source_net(pin_nets.get((gate, other))) != port_nets.get("scan_mode"):
                broken.append(f"chain {chain} end not gated by scan_mode")
            if not reaches_port(drivers.get((gate, "Y")), f"scan_out[{chain}]"):
                broken.append(f"chain {chain} does not reach scan_out[{chain}]")
        break
    if end and any(fnmatch.fnmatchcase(end, pattern) for pattern in scan_exclude):
        broken.append(f"chain {chain} ends on synchronizer {end}")
    chain_lengths.append(length)
if chain_lengths and min(chain_lengths) > 0:
    spread = (max(chain_lengths) - min(chain_lengths)) / (sum(chain_lengths) / len(chain_lengths))
else:
    spread = 1.0
stray = [name for name in in_chains if any(fnmatch.fnmatchcase(name, pattern) for pattern in scan_exclude)]
report("scan chains", not broken and not stray and spread <= 0.05 and len(in_chains) == len(scan_flops),
       f"{len(chain_lengths)} chains of {min(chain_lengths)} to {max(chain_lengths)} flops, "
       f"{len(in_chains)} of {len(scan_flops)} scan flops"
       + ("" if not broken else "; " + "; ".join(broken[:4]))
       + ("" if not stray else f"; {len(stray)} synchronizer flops in chains"))

# Check the scan enable tree
enable_pins = 0
inverted_pins = 0
widest = 0
pending = [(port_nets.get("scan_en"), 0)]
while pending:
    net, inversions = pending.pop()
    if net is None:
        continue
    net_loads = loads.get(net, [])
    widest = max(widest, len(net_loads))
    for instance, pin in net_loads:
        master = components[instance][0]
        if pin == "SE" and instance in scan_flops:
            enable_pins += 1
            inverted_pins += inversions % 2
        elif re.match(buffer_pattern, master):
            pending.append((drivers.get((instance, "Y")), inversions + master.startswith("INV")))
report("scan enable tree", enable_pins == len(scan_flops) and inverted_pins == 0 and widest <= 128,
       f"{enable_pins} of {len(scan_flops)} scan enables behind buffers, {inverted_pins} inverted, "
       f"widest net {widest} loads")

print(f"check_layout: {len(misses)} misses" + (f" ({', '.join(misses)})" if misses else ""), flush=True)
sys.exit(1 if misses else 0)
