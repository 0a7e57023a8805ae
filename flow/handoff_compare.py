#!/usr/bin/env python3
"""Hand-off timing against sign-off."""

import argparse
import hashlib
import json
import re
import sys

MAX_CHECKS = ("setup", "output_setup", "recovery")
MIN_CHECKS = ("hold", "output_hold", "removal")

# Pulse width and period are checks on clock pins, not on paths, and the read-back does not repeat them.
CLOCK_PIN_CHECKS = ("pulse_width", "min_period")

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
parser.add_argument("--figures", required=True, nargs="+", help="read-back figures, one file per mode and corner")
parser.add_argument("--inputs", nargs="*", default=[], help="files that sign-off must have read as they are now")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()
faults = []

# Read sign-off's slack items and figures
try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"compare: cannot read {args.report}: {error}")
slack = report.get("checks", {}).get("slack")
if not slack or not slack.get("items"):
    sys.exit(f"compare: {args.report} has no slack items, so sign-off's timing did not run")

signoff = {}
for item in slack["items"]:
    if item["name"].startswith("pending/"):
        print(f"compare: sign-off's item {item['name']} is about the pending list, not a slack figure: {item.get('text')}")
        continue
    parts = item["name"].split("/")
    if len(parts) != 3:
        sys.exit(f"compare: unparsed slack item {item['name']}")
    check, mode, corner = parts
    if check in CLOCK_PIN_CHECKS:
        continue
    match = re.match(r"(-?[0-9.]+(?:e-?\d+)?) ns", item.get("text", ""))
    if not match:
        sys.exit(f"compare: unparsed slack text of {item['name']}: {item.get('text')!r}")
    signoff[(mode, corner, check)] = float(match.group(1))

figures = report.get("figures", {})
for key, value in figures.items():
    match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_(.+)_ns", key)
    if match:
        side, mode, corner = match.groups()
        signoff[(mode, corner, f"worst_{side}")] = float(value)

# Check that sign-off read the same layout and constraints
recorded = report.get("inputs", {})
for path in args.inputs:
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if path not in recorded:
        faults.append(f"sign-off's report does not list {path} among its inputs")
    elif recorded[path] != digest:
        faults.append(f"{path} changed since sign-off read it")

# Read the hand-off figures
views = {}
for path in args.figures:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare: cannot read {path}: {error}")
    if not lines:
        sys.exit(f"compare: {path} is empty")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"compare: unparsed line in {path}: {line!r}")
        mode, corner, check, value, pin = fields
        views[(mode, corner, check)] = (float(value), pin)

for mode, corner in sorted({(mode, corner) for mode, corner, _ in views}):
    for side, checks in (("setup", MAX_CHECKS), ("hold", MIN_CHECKS)):
        found = [views[(mode, corner, check)] for check in checks if (mode, corner, check) in views]
        if found:
            views[(mode, corner, f"worst_{side}")] = min(found)

# Compare every figure
rows = []
worst = 0.0
for key in sorted(set(signoff) | set(views)):
    mode, corner, check = key
    if key not in views:
        faults.append(f"{check} of {mode} at {corner}: sign-off has {signoff[key]:.4f} ns, the views have no figure")
        continue
    if key not in signoff:
        faults.append(f"{check} of {mode} at {corner}: the views have {views[key][0]:.4f} ns, sign-off has no figure")
        continue
    view, pin = views[key]
    difference = view - signoff[key]
    worst = max(worst, abs(difference))
    verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
    if verdict == "FAIL":
        faults.append(f"{check} of {mode} at {corner} differs by {difference * 1000:+.1f} ps")
    rows.append(f"{mode:<6} {corner:<16} {check:<13} {signoff[key]:10.4f} {view:10.4f} {difference * 1000:+9.1f}  {verdict:<4}  {pin}")

# Write the table
header = f"{'mode':<6} {'corner':<16} {'check':<13} {'signoff':>10} {'views':>10} {'diff_ps':>9}  {'':<4}  endpoint"
with open(args.out, "w") as table:
    table.write(header + "\n" + "\n".join(rows) + "\n")
    table.write(f"largest difference {worst * 1000:.1f} ps, tolerance {args.tolerance * 1000:.1f} ps\n")
print(header)
print("\n".join(rows))
print(f"compare: largest difference {worst * 1000:.1f} ps, tolerance {args.tolerance * 1000:.1f} ps")
for fault in faults:
    print(f"compare: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"compare: the views agree with sign-off, table in {args.out}")
