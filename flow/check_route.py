#!/usr/bin/env python3
"""Routed layout gate"""

import argparse
import os
import re
import sys

# Read the command line
build = os.environ.get("BUILD", "build")
layout = os.environ.get("LAYOUT_DIR", os.path.join(build, "pnr"))
parser = argparse.ArgumentParser(description="Fail on router violations or negative slack that the pending list does not name.")
parser.add_argument("--drc", default=os.path.join(layout, "reports", "eco_drc.rpt"))
parser.add_argument("--timing", nargs="+",
                    default=[os.path.join(layout, "reports", f"final_{mode}.rpt") for mode in ("func_a", "func_b", "scan_shift")])
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--design", default="duvetyn_spa")
args = parser.parse_args()

misses = []


def report(item, passed, detail):
    print(f"check_route: {'pass' if passed else 'MISS'}  {item}: {detail}", flush=True)
    if not passed:
        misses.append(item)


# Read the pending list
pending = {}
with open(args.pending) as handle:
    for line in handle:
        words = line.split(maxsplit=1)
        if words and not words[0].startswith("#"):
            pending[words[0]] = words[1].strip() if len(words) > 1 else ""
print(f"check_route: {len(pending)} pending rows in {args.pending}", flush=True)


def listed(check):
    return f"{args.design}:{check}" in pending


# Count the router's violations
with open(args.drc) as handle:
    violations = len(re.findall(r"^\s*violation type", handle.read(), re.M))
if violations == 0:
    report("router violations", True, "none")
else:
    report("router violations", listed("routing"),
           f"{violations} left, {'listed' if listed('routing') else 'not listed'} as pending")

# Read each mode's slack by corner
for path in args.timing:
    mode = re.sub(r"^final_|\.rpt$", "", os.path.basename(path))
    with open(path) as handle:
        corners = re.findall(r"^corner (\w+) setup (\S+) hold (\S+)$", handle.read(), re.M)
    if not corners:
        report(f"slack {mode}", False, f"no corner lines in {path}")
        continue
    for corner, setup, hold in corners:
        worst = min(float(setup), float(hold))
        detail = f"{corner} setup {float(setup):.1f} ps, hold {float(hold):.1f} ps"
        if worst >= 0:
            report(f"slack {mode} {corner}", True, detail)
        else:
            report(f"slack {mode} {corner}", listed("slack"),
                   detail + (", listed as pending" if listed("slack") else ", not listed as pending"))

# Judge
if misses:
    print(f"check_route: {len(misses)} misses", flush=True)
    sys.exit(1)
print("check_route: every violation and negative slack is listed", flush=True)
