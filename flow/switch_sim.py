#!/usr/bin/env python3
"""Clock switch simulation"""

import argparse
import os
import re
import subprocess
import sys
import time
import traceback

import numpy

build = os.environ.get("BUILD", "build")
layout = os.environ.get("LAYOUT_DIR", os.path.join(build, "pnr"))
parser = argparse.ArgumentParser(description="Simulate the routed clock switch path in ngspice and judge its shortest phases.")
parser.add_argument("--decks", default=os.path.join(layout, "switch"))
parser.add_argument("--work", default=os.path.join(layout, "switch"))
parser.add_argument("--report", default=os.path.join(layout, "reports", "switch_pulse.rpt"))
parser.add_argument("--clock-report", default=os.path.join(layout, "reports", "clock_func_a.rpt"))
parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
parser.add_argument("--corners", default="ss,tt,ff")
parser.add_argument("--case", help="file of cell swaps applied to the deck")
parser.add_argument("--limit", type=float, default=370.0)
parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff", "pending"),
                    help="pending list whose clock_pulse row lists a miss")
parser.add_argument("--period-a", type=float, default=740.741)
parser.add_argument("--period-b", type=float, default=1428.571)
parser.add_argument("--step", type=float, default=1.0, help="largest time step in ps")
# Route 10 took 1,881 s at TT with the other corners beside it.
parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for all corners together")
args = parser.parse_args()

PREFIX = "switch sim:"
lines = []


def say(text):
    print(f"{PREFIX} {text}", flush=True)
    lines.append(f"{PREFIX} {text}")


def write_report():
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


class Unrunnable(Exception):
    pass


def need(condition, text):
    if not condition:
        raise Unrunnable(text)


# Read a deck's header
def read_deck(path):
    need(os.path.exists(path), f"no deck {path}")
    with open(path) as handle:
        text = handle.read()
    deck = {"path": path, "text": text, "ports": {}, "drives": {}, "enables": {}, "trees": [],
            "stages": {}, "cells": {}}
    for line in text.splitlines():
        if not line.startswith("* @"):
            continue
        kind, *words = line[3:].split()
        if kind == "corner":
            corner, voltage, temperature, *thresholds = words
            need(len(thresholds) == 4, f"unreadable corner line in {path}: {line}")
            deck.update(corner=corner, voltage=float(voltage), temperature=float(temperature),
                        thresholds=[float(value) / 100 for value in thresholds])
        elif kind == "port":
            deck["ports"][words[0]] = {"node": words[1], "rise": float(words[2]), "fall": float(words[3])}
        elif kind == "drive":
            deck["drives"][words[0]] = words[1]
        elif kind == "enable":
            deck["enables"][words[0]] = words[1]
        elif kind == "output":
            deck["output"] = (words[0], words[1])
        elif kind == "tree":
            deck["trees"].append((words[0], words[1]))
        elif kind == "stage":
            port, inst, master, in_pin, out_pin, in_node, out_node = words
            deck["stages"].setdefault(port, []).append(
                {"inst": inst, "master": master, "in_pin": in_pin, "out_pin": out_pin,
                 "in_node": in_node, "out_node": out_node})
        elif kind == "cell":
            deck["cells"][words[0]] = {"master": words[1], "element": words[2]}
        else:
            raise Unrunnable(f"unknown header line in {path}: {line}")
    for key in ("corner", "output"):
        need(key in deck, f"no {key} line in {path}")
    for port in ("clk_a", "clk_b", "scan_clk"):
        need(port in deck["ports"], f"no port {port} in {path}")
    for role in ("select", "scan_mode"):
        need(role in deck["drives"], f"no {role} drive in {path}")
    for side in ("a", "b"):
        need(side in deck["enables"], f"no enable {side} in {path}")
    for port in ("clk_a", "clk_b"):
        need(port in deck["stages"], f"no stages of {port} in {path}")
    need(deck["trees"], f"no tree cell in {path}")
    return deck


# Read the kit's cell netlists
def read_kit():
    subcircuits = {}
    for flavour in ("R", "L", "SL"):
        path = os.path.join(args.kit, "netlist", f"asap7sc7p5t_28_{flavour}.sp")
        need(os.path.exists(path), f"no kit netlist {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\.subckt\s+(\S+)\s+([^\n]*)\n(.*?)^\.ends", text, re.M | re.S | re.I):
            subcircuits[match.group(1)] = (match.group(2).split(), match.group(0))
    return subcircuits


# Make a kit subcircuit readable by ngspice
# The OSDI model takes devices named N, and W is no BSIM-CMG instance
# parameter, as the fin count sets the width.
def convert(block):
    joined = []
    for line in block.splitlines():
        if line.startswith("*") or not line.strip():
            continue
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)
    result = []
    for line in joined:
        line = re.sub(r"\s\$\S*", "", line).rstrip()
        if re.match(r"[Mm]", line):
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        result.append(line)
    return "\n".join(result)


def collect(master, subcircuits, chosen):
    need(master in subcircuits, f"the kit has no netlist of {master}")
    if master in chosen:
        return
    _, block = subcircuits[master]
    for line in convert(block).splitlines():
        if re.match(r"[Xx]", line):
            collect(line.split()[-1], subcircuits, chosen)
    chosen[master] = convert(block)


# Apply a case's cell swaps to a deck
def apply_case(deck, swaps, subcircuits):
    text = deck["text"]
    for inst, master in swaps:
        need(inst in deck["cells"], f"case names {inst}, which is not in the deck")
        element = deck["cells"][inst]["element"]
        old = deck["cells"][inst]["master"]
        need(master in subcircuits, f"case names {master}, which the kit lacks")
        match = re.search(rf"^{re.escape(element)} (.*) {re.escape(old)}$", text, re.M)
        need(match, f"no instance line of {inst} in {deck['path']}")
        nodes = dict(zip(subcircuits[old][0], match.group(1).split()))
        need(set(nodes) == set(subcircuits[master][0]), f"{master} has other pins than {old}")
        line = f"{element} {' '.join(nodes[pin] for pin in subcircuits[master][0])} {master}"
        text = text[:match.start()] + line + text[match.end():]
        deck["cells"][inst]["master"] = master
        for stages in deck["stages"].values():
            for stage in stages:
                if stage["inst"] == inst:
                    stage["master"] = master
    deck["text"] = text


# Place the select toggles away from every pin clock edge
def quiet_time(target, edges, distance=150.0):
    moment = target
    while min(abs(moment - edge) for edge in edges) < distance:
        moment += 10.0
    return moment


def clock_source(name, node, voltage, start, period, rise, fall, thresholds):
    # Ramp from 0 to 100% over the Liberty slew scaled to its points
    low_rise, high_rise, low_fall, high_fall = thresholds
    ramp_rise = rise / (high_rise - low_rise)
    ramp_fall = fall / (high_fall - low_fall)
    width = period / 2 - (ramp_rise + ramp_fall) / 2
    return (f"v{name} {node} 0 pulse(0 {voltage} {start - ramp_rise / 2:.4f}p {ramp_rise:.4f}p "
            f"{ramp_fall:.4f}p {width:.4f}p {period:.4f}p)")


# Read an ngspice binary raw file
def read_raw(path):
    need(os.path.exists(path), f"no raw file {path}")
    with open(path, "rb") as handle:
        data = handle.read()
    marker = data.find(b"Binary:\n")
    need(marker >= 0, f"{path} holds no binary data")
    header = data[:marker].decode(errors="replace")
    flags = re.search(r"^Flags:\s*(.*)$", header, re.M)
    count = re.search(r"^No\. Variables:\s*(\d+)", header, re.M)
    points = re.search(r"^No\. Points:\s*(\d+)", header, re.M)
    need(flags and count and points, f"unreadable header in {path}")
    need("complex" not in flags.group(1), f"{path} is complex")
    count, points = int(count.group(1)), int(points.group(1))
    names = re.findall(r"^[ \t]+\d+[ \t]+(\S+)[ \t]+\S+", header.split("\nVariables:", 1)[-1], re.M)
    need(len(names) == count, f"{path} lists {len(names)} of {count} variables")
    values = numpy.frombuffer(data, dtype=numpy.float64, offset=marker + 8)
    need(values.size >= count * points, f"{path} is cut short")
    values = values[:count * points].reshape(points, count)
    signals = {}
    for index, name in enumerate(names):
        match = re.fullmatch(r"v\((.*)\)", name, re.I)
        signals[(match.group(1) if match else name).lower()] = values[:, index]
    return signals


# Find the mid-supply crossings of a node
def crossings(time_points, voltage, level):
    above = voltage > level
    changes = numpy.nonzero(above[1:] != above[:-1])[0]
    result = []
    for index in changes:
        first, second = voltage[index], voltage[index + 1]
        moment = time_points[index] + (level - first) * (time_points[index + 1] - time_points[index]) / (second - first)
        result.append((moment, bool(above[index + 1])))
    return result


def pulses(edges):
    result = []
    for (start, rising), (end, _) in zip(edges, edges[1:]):
        result.append({"start": start, "end": end, "width": end - start, "level": "high" if rising else "low"})
    return result


def level_at(edges, moment, initial):
    state = initial
    for when, rising in edges:
        if when > moment:
            break
        state = rising
    return state


def changes_inside(edges, start, end):
    return any(start <= when <= end for when, _ in edges)


def first_after(edges, moment):
    for when, rising in edges:
        if when > moment:
            return when, rising
    return None


# Write one corner's testbench
def prepare(deck, subcircuits, swaps):
    corner = deck["corner"]
    folder = os.path.abspath(os.path.join(args.work, corner))
    os.makedirs(folder, exist_ok=True)
    if swaps:
        apply_case(deck, swaps, subcircuits)
    path_deck = os.path.join(folder, "switch_path.sp")
    with open(path_deck, "w") as handle:
        handle.write(deck["text"])

    # Take the cells that the deck names
    chosen = {}
    for cell in deck["cells"].values():
        collect(cell["master"], subcircuits, chosen)
    cells = os.path.join(folder, "cells.sp")
    with open(cells, "w") as handle:
        handle.write("* Kit cell netlists converted for ngspice by flow/switch_sim.py\n")
        handle.write("\n".join(chosen.values()) + "\n")

    # Lay out the run as A, then B, then A
    voltage = deck["voltage"]
    start_a, start_b = 200.0, 531.0
    period_a, period_b = args.period_a, args.period_b
    # A switch-over takes about three cycles of the old clock and three and a
    # half of the new one, and the old clock keeps running for the first
    # three, so each phase holds at least three whole cycles and one spare.
    first_toggle = start_a + 2 * period_a
    second_toggle = first_toggle + 3 * period_a + 4.5 * period_b
    stop = second_toggle + 3.5 * period_b + 6.5 * period_a
    edges = [start_a + k * period_a / 2 for k in range(int(stop / period_a * 2) + 2)]
    edges += [start_b + k * period_b / 2 for k in range(int(stop / period_b * 2) + 2)]
    first_toggle = quiet_time(first_toggle, edges)
    second_toggle = quiet_time(second_toggle, edges)
    deck.update(toggles=(first_toggle, second_toggle), stop=stop)

    # Write the testbench
    ports = deck["ports"]
    probes = {ports["clk_a"]["node"], ports["clk_b"]["node"], deck["output"][1], *deck["enables"].values()}
    probes.update(node for _, node in deck["trees"])
    for stages in deck["stages"].values():
        for stage in stages:
            probes.update((stage["in_node"], stage["out_node"]))
    model = os.path.join(args.kit, "models", "ngspice", f"7nm_{corner.upper()}.pm")
    need(os.path.exists(model), f"no model file {model}")
    select = deck["drives"]["select"]

    # Power up from zero
    # The operating point of the flops' loops does not converge, so the run
    # starts from all nodes at 0 V and ramps the supply before the first edge.
    ramp = 100.0
    transition = 20.0
    bench = [
        f"Clock switch path at {corner.upper()}",
        f".include {model}",
        f".include {cells}",
        f".include {path_deck}",
        f".temp {deck['temperature']:g}",
        # Sparse 1.3, since KLU took about four times the Newton iterations on
        # route 10's switch path and ran some ten times slower.
        ".options sparse",
        f"vsupply vdd 0 pwl(0 0 {ramp:.0f}p {voltage})",
        clock_source("clk_a", ports["clk_a"]["node"], voltage, start_a, period_a,
                     ports["clk_a"]["rise"], ports["clk_a"]["fall"], deck["thresholds"]),
        clock_source("clk_b", ports["clk_b"]["node"], voltage, start_b, period_b,
                     ports["clk_b"]["rise"], ports["clk_b"]["fall"], deck["thresholds"]),
        f"vscan_clk {ports['scan_clk']['node']} 0 0",
        f"vscan_mode {deck['drives']['scan_mode']} 0 0",
        f"vselect {select} 0 pwl(0 0 {first_toggle:.1f}p 0 {first_toggle + transition:.1f}p {voltage} "
        f"{second_toggle:.1f}p {voltage} {second_toggle + transition:.1f}p 0)",
        ".save " + " ".join(f"v({node})" for node in sorted(probes)),
        f".tran 1p {stop:.1f}p 0 {args.step}p uic",
        ".end",
    ]
    with open(os.path.join(folder, "switch.sp"), "w") as handle:
        handle.write("\n".join(bench) + "\n")
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {os.path.join(args.kit, 'models', 'osdi', 'bsimcmg.osdi')}\nset num_threads=2\n")
    need(os.path.exists(os.path.join(args.kit, "models", "osdi", "bsimcmg.osdi")), "no OSDI model in the kit")
    return folder


# Tell whether a run stopped on a collapsed time step
def stalled(folder):
    with open(os.path.join(folder, "ngspice.log"), errors="replace") as handle:
        return "Timestep too small" in handle.read()


# Check the simulator's own log
def check_log(folder, code):
    log = os.path.join(folder, "ngspice.log")
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = [line for line in text.splitlines()
              if re.search(r"\berror\b|too small|aborted|singular|interrupted", line, re.I)]
    need(code == 0 and not errors, f"ngspice failed in {folder} (exit {code}): " + "; ".join(errors[:3]))


# Judge one corner
def measure(deck, signals):
    corner = deck["corner"]
    voltage = deck["voltage"]
    level = voltage / 2
    need("time" in signals, "no time in the raw file")
    time_points = signals["time"] * 1e12
    need(time_points[-1] >= deck["stop"] - 1, f"{corner} stopped at {time_points[-1]:.1f} ps")

    def edges_of(node):
        need(node in signals, f"node {node} is missing from the raw file")
        return crossings(time_points, signals[node], level)

    enable_a = edges_of(deck["enables"]["a"])
    enable_b = edges_of(deck["enables"]["b"])
    enable_a_start = signals[deck["enables"]["a"]][0] > level
    enable_b_start = signals[deck["enables"]["b"]][0] > level

    # Sort each pulse into its phase
    # A pulse in which an enable moves, or while neither or both run, belongs
    # to a switch-over. Pulses before clk_a first runs alone are power-up.
    def phase_of(pulse):
        start, end = pulse["start"], pulse["end"]
        if changes_inside(enable_a, start, end) or changes_inside(enable_b, start, end):
            return "switch"
        running_a = level_at(enable_a, start, enable_a_start)
        running_b = level_at(enable_b, start, enable_b_start)
        if running_a != running_b:
            return "A" if running_a else "B"
        return "switch"

    results = {}
    for name, node in [deck["output"]] + deck["trees"]:
        found = [dict(pulse, phase=phase_of(pulse)) for pulse in pulses(edges_of(node))]
        phases = [pulse["phase"] for pulse in found]
        need("A" in phases and "B" in phases, f"{corner}: the switch did not run both sides at {name}")
        first_a = phases.index("A")
        first_b = phases.index("B")
        last_b = len(phases) - 1 - phases[::-1].index("B")
        windows = {"A1": [], "B": [], "A2": [], "switch": []}
        for index, pulse in enumerate(found[first_a:], first_a):
            if pulse["phase"] == "switch":
                windows["switch"].append(pulse)
            elif pulse["phase"] == "A" and index < first_b:
                windows["A1"].append(pulse)
            elif pulse["phase"] == "B":
                windows["B"].append(pulse)
            elif index > last_b:
                windows["A2"].append(pulse)
            else:
                raise Unrunnable(f"{corner}: clk_a ran alone during the B phase at {name} near {pulse['start']:.0f} ps")

        # Check that the switch ran A, B and A at their own periods
        for window, period in (("A1", args.period_a), ("B", args.period_b), ("A2", args.period_a)):
            chosen = windows[window]
            high = [pulse for pulse in chosen if pulse["level"] == "high"]
            low = [pulse for pulse in chosen if pulse["level"] == "low"]
            need(len(high) >= 3 and len(low) >= 3,
                 f"{corner}: phase {window} at {name} has {len(high)} high and {len(low)} low pulses, too few")
            for first, second in zip(chosen, chosen[1:]):
                need(abs(first["width"] + second["width"] - period) < 2.0,
                     f"{corner}: phase {window} at {name} does not run at {period} ps near {first['start']:.0f} ps")
        need(windows["switch"], f"{corner}: no switch-over pulses at {name}")
        results[name] = windows
    return results


# Time each stage along the chain of one pin edge
def stage_delays(deck, signals, port, window_pulses):
    level = deck["voltage"] / 2
    time_points = signals["time"] * 1e12
    stages = deck["stages"][port]
    nodes = [deck["ports"][port]["node"]]
    for stage in stages:
        nodes += [stage["in_node"], stage["out_node"]]
    nodes.append(deck["trees"][0][1])
    edges = {node: crossings(time_points, signals[node], level) for node in nodes}
    windows = [(pulse["start"], pulse["end"]) for pulse in window_pulses]
    low_edge, high_edge = min(start for start, _ in windows), max(end for _, end in windows)
    steps = {}
    for moment, rising in edges[nodes[0]]:
        # Follow pin edges that reach the output inside the steady phases
        if moment < low_edge - 500 or moment > high_edge:
            continue
        chain = [(moment, rising)]
        for node in nodes[1:]:
            found = first_after(edges[node], chain[-1][0] - 1e-3)
            if found is None or found[0] - chain[-1][0] > 150:
                chain = None
                break
            chain.append(found)
        if chain is None or not any(start - 1 <= chain[-2][0] <= end + 1 for start, end in windows):
            continue
        for index in range(1, len(nodes)):
            steps.setdefault((index, rising), []).append((chain[index][0] - chain[index - 1][0], chain[index][1]))
    need(steps, f"{deck['corner']}: no edge of {port} passed the switch")

    # Average each step for the pin rising and falling
    table = []
    for index in range(1, len(nodes)):
        entry = {}
        for rising in (True, False):
            found = steps.get((index, rising), [])
            need(found, f"{deck['corner']}: no {'rising' if rising else 'falling'} edge of {port} at {nodes[index]}")
            delays = [delay for delay, _ in found]
            need(max(delays) - min(delays) < 0.5, f"{deck['corner']}: delays to {nodes[index]} spread over {max(delays) - min(delays):.3f} ps")
            entry["pin rise" if rising else "pin fall"] = (sum(delays) / len(delays), found[0][1])
        table.append(entry)
    return nodes, table


# Read the clock report's pulse figures
def clock_figures():
    need(os.path.exists(args.clock_report), f"no clock report {args.clock_report}")
    with open(args.clock_report) as handle:
        text = handle.read()
    figures = {corner: float(value) for corner, value in
               re.findall(r"^clock: func_a (\w+) pulse\s+([-0-9.]+) ps", text, re.M)}
    return figures


def main():
    corners = args.corners.split(",")
    swaps = []
    if args.case:
        need(os.path.exists(args.case), f"no case file {args.case}")
        with open(args.case) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                need(words[0] == "swap" and len(words) == 3, f"unreadable case line: {line.strip()}")
                swaps.append((words[1], words[2]))
        say(f"case {args.case}: " + ", ".join(f"{inst} as {master}" for inst, master in swaps))

    figures = clock_figures()
    for corner in corners:
        need(corner in figures, f"no func_a pulse figure at {corner} in {args.clock_report}")
    decks = {corner: read_deck(os.path.join(args.decks, f"switch_path_{corner}.sp")) for corner in corners}
    subcircuits = read_kit()

    # Run every corner at once
    started = time.time()
    runs = {}
    for corner in corners:
        folder = prepare(decks[corner], subcircuits, swaps)
        deck = decks[corner]
        say(f"{corner} at {deck['voltage']:g} V and {deck['temperature']:g} C, clk_a slew {deck['ports']['clk_a']['rise']:.1f} ps rising "
            f"and {deck['ports']['clk_a']['fall']:.1f} ps falling at the pin, select toggles at "
            f"{deck['toggles'][0] / 1000:.3f} and {deck['toggles'][1] / 1000:.3f} ns, {deck['stop'] / 1000:.1f} ns run")
        with open(os.path.join(folder, "ngspice.log"), "w") as log:
            runs[corner] = subprocess.Popen(["ngspice", "-b", "-r", "switch.raw", "switch.sp"], cwd=folder,
                                            stdout=log, stderr=subprocess.STDOUT)
    # Wait for the runs and stop them all at the time-out
    # A run whose time step collapses under the trapezoidal rule, as at the
    # tiny inner node of a weak stacked gate, is run once more with Gear
    # integration, which damps the ringing that stalls it.
    codes = {}
    retried = set()
    while len(codes) < len(runs):
        for corner, process in list(runs.items()):
            if corner not in codes and process.poll() is not None:
                folder = os.path.join(args.work, corner)
                if corner not in retried and stalled(folder):
                    retried.add(corner)
                    say(f"{corner} time step too small under the trapezoidal rule, simulated again with Gear integration")
                    bench = os.path.join(folder, "switch.sp")
                    with open(bench) as handle:
                        text = handle.read()
                    with open(bench, "w") as handle:
                        handle.write(text.replace("\n.options sparse\n", "\n.options sparse method=gear\n", 1))
                    with open(os.path.join(folder, "ngspice.log"), "w") as log:
                        runs[corner] = subprocess.Popen(["ngspice", "-b", "-r", "switch.raw", "switch.sp"], cwd=folder,
                                                        stdout=log, stderr=subprocess.STDOUT)
                    continue
                codes[corner] = process.returncode
                say(f"{corner} simulated in {time.time() - started:.0f} s")
        if time.time() - started > args.timeout:
            for process in runs.values():
                process.kill()
                process.wait()
            raise Unrunnable(f"ngspice ran over {args.timeout:.0f} s")
        time.sleep(1)

    # Judge each corner
    verdicts = {}
    for corner in corners:
        deck = decks[corner]
        folder = os.path.join(args.work, corner)
        check_log(folder, codes[corner])
        signals = read_raw(os.path.join(folder, "switch.raw"))
        results = measure(deck, signals)
        shortest = {"high": [], "low": []}
        for name, windows in results.items():
            for label, keys in (("A", ("A1", "A2")), ("B", ("B",)), ("switch-over", ("switch",))):
                found = [pulse for key in keys for pulse in windows[key]]
                high = min(pulse["width"] for pulse in found if pulse["level"] == "high")
                low = min(pulse["width"] for pulse in found if pulse["level"] == "low")
                shortest["high"].append(high)
                shortest["low"].append(low)
                say(f"{corner} {name} {label}: shortest high {high:.3f} ps, low {low:.3f} ps, "
                    f"limit {args.limit:.0f} ps, {'PASS' if min(high, low) >= args.limit else 'MISSED'}")

        # Split the distortion by stage
        for port, windows in (("clk_a", ("A1", "A2")), ("clk_b", ("B",))):
            steady = [pulse for key in windows for pulse in results[deck["output"][0]][key]]
            nodes, table = stage_delays(deck, signals, port, steady)
            stages = deck["stages"][port]
            wire_sum = 0.0
            total = 0.0
            for index, entry in enumerate(table):
                after_rise, edge_rise = entry["pin rise"]
                after_fall, _ = entry["pin fall"]
                share = after_fall - after_rise
                total += share
                if index % 2 == 1:
                    stage = stages[index // 2]
                    rise, fall = (after_rise, after_fall) if edge_rise else (after_fall, after_rise)
                    say(f"{corner} {port} stage {stage['inst']} ({stage['master']}) {stage['in_pin']} to "
                        f"{stage['out_pin']}: rise {rise:.3f} ps, fall {fall:.3f} ps, "
                        f"high time {share:+.3f} ps")
                else:
                    wire_sum += share
            say(f"{corner} {port} wires from the pin to the tree: high time {wire_sum:+.3f} ps")
            say(f"{corner} {port} pin to tree input in all: high time {total:+.3f} ps")

        # Judge the corner on every shortest pulse
        high, low = min(shortest["high"]), min(shortest["low"])
        verdict = "PASS" if min(high, low) >= args.limit else "MISSED"
        verdicts[corner] = verdict
        say(f"{corner} shortest high {high:.3f} ps, low {low:.3f} ps, limit {args.limit:.0f} ps, {verdict}, "
            f"clock report {figures[corner]:.2f} ps" + (", Gear integration" if corner in retried else ""))

    missed = [corner for corner, verdict in verdicts.items() if verdict != "PASS"]
    if missed:
        say(f"MISSED at {', '.join(missed)}")
        with open(args.pending) as handle:
            listed = any(re.match(r"clock_pulse\s", line) for line in handle)
        if listed:
            say("the miss stands on the pending list under clock_pulse")
            return 0
        return 1
    say(f"PASS at {', '.join(corners)}")
    return 0


if __name__ == "__main__":
    if os.path.exists(args.report):
        os.remove(args.report)
    try:
        code = main()
    except Unrunnable as problem:
        say(f"ERROR {problem}")
        code = 2
    except Exception as problem:
        traceback.print_exc()
        say(f"ERROR {type(problem).__name__}: {problem}")
        code = 2
    write_report()
    sys.exit(code)
