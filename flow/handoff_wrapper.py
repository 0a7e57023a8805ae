#!/usr/bin/env python3
"""Hand-off wrapper netlist."""

import argparse
import re
import sys

# Read the ports of the level
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"wrapper: no module {args.top} in {args.netlist}")
end = text.find("endmodule", start.end())
body = text[start.end():end]

ports = []
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        ports.append((direction, width, name.strip()))
if not ports:
    sys.exit(f"wrapper: module {args.top} declares no ports")

# Write one instance of the level with every port brought out
lines = [f"// Wrapper of {args.top}, written by flow/handoff_wrapper.py from {args.netlist}"]
lines.append("module handoff_wrapper (" + ", ".join(name for _, _, name in ports) + ");")
for direction, width, name in ports:
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
lines.append(f"  {args.top} u_block (\n    {connections});")
lines.append("endmodule")
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"wrapper: {len(ports)} ports of {args.top} in {args.out}")
