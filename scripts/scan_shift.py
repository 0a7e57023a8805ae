#!/usr/bin/env python3
"""Scan chain lengths for the shift simulation"""

import argparse
import re
import sys
from collections import defaultdict

LANE = "lsync_lane"
FLOP_PREFIX = "sg13g2_sdf"
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DATA_OUT = {"Q": False, "Q_N": True}


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    raise SystemExit(f"scan_shift: FAIL {text}")


# Read a structural netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    return name[1:] if name.startswith("\\") else name


def split_top_level(text, separator):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []

    def bits(self, expression):
        """Nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top_level(expression[1:-1], ",") for bit in self.bits(part)]
        constant = re.fullmatch(r"\d*'[bB]([01xXzZ]+)", expression)
        if constant:
            return [f"constant_{bit}" for bit in constant.group(1)]
        select = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[(\d+):(\d+)\]", expression)
        if select:
            name, high, low = clean(select.group(1)), int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        name = clean(expression.strip())
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [re.sub(r"\s+", "", name)]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(" + IDENTIFIER + r")\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(clean(name))
        for statement in split_top_level(body, ";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                declaration = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for net in split_top_level(declaration.group(4), ","):
                    net = clean(net.strip())
                    if declaration.group(2) is not None:
                        module.ranges[net] = (int(declaration.group(2)), int(declaration.group(3)))
                    if words[0] != "wire":
                        module.directions[net] = words[0]
                continue
            instance = re.fullmatch(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)", statement, re.S)
            if not instance:
                if words[0] == "assign":
                    fail(f"{path} has assign statements, which the tracer does not follow")
                continue
            pins = {}
            for connection in split_top_level(instance.group(3), ","):
                pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection.strip(), re.S)
                if pin and pin.group(2).strip():
                    pins[pin.group(1)] = pin.group(2)
            module.instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
        modules[module.name] = module
    return modules


# Flatten the design
class Design:
    def __init__(self):
        self.cells = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, outer, inner):
        outer, inner = self.find(outer), self.find(inner)
        if outer != inner:
            self.alias[inner] = outer


def flatten(modules, top):
    design = Design()
    pending = []

    def expand(module, prefix):
        for master, name, pins in module.instances:
            full = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in pins.items():
                    outer = [prefix + bit if not bit.startswith("constant_") else bit for bit in module.bits(expression)]
                    inner = [full + "/" + bit for bit in child.bits(pin)]
                    if len(outer) != len(inner):
                        fail(f"{full}.{pin} connects {len(outer)} bits to a {len(inner)}-bit port")
                    for a, b in zip(outer, inner):
                        design.join(a, b)
                expand(child, full + "/")
            else:
                connected = {}
                for pin, expression in pins.items():
                    bits = module.bits(expression)
                    if len(bits) == 1:
                        connected[pin] = bits[0] if bits[0].startswith("constant_") else prefix + bits[0]
                pending.append((full, master, connected))

    expand(modules[top], "")
    for full, master, connected in pending:
        pins = {pin: design.find(net) for pin, net in connected.items()}
        design.cells[full] = (master, pins)
        for pin, net in pins.items():
            if is_output(master, pin):
                design.driver[net] = (full, pin)
            else:
                design.loads[net].append((full, pin))
    return design


def is_output(master, pin):
    if master.startswith("RM_IHPSG13"):
        return "DOUT" in pin
    return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "COUT", "S")


# Follow the chains
def buffer_tree(design, port):
    """Nets that carry a port's own level through buffers, delay cells and inverter pairs."""
    seen, todo = set(), [(design.find(port), False)]
    while todo:
        net, inverted = todo.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for cell, pin in design.loads[net]:
            master, pins = design.cells[cell]
            if BUFFER.match(master) and "X" in pins:
                todo.append((pins["X"], inverted))
            elif INVERTER.match(master) and "Y" in pins:
                todo.append((pins["Y"], not inverted))
    return {net for net, inverted in seen if not inverted}


def successors(design, net, scan_mode, scan_outputs):
    """Chain steps reachable from a net through buffers, delay cells, inverters and scan_mode gates."""
    found, seen, todo = [], set(), [(net, False)]
    while todo:
        net, inverted = todo.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if net in scan_outputs:
            found.append(("port", scan_outputs[net], inverted))
        for cell, pin in design.loads[net]:
            master, pins = design.cells[cell]
            if master.startswith(FLOP_PREFIX) and pin == "SCD":
                found.append(("flop", cell, inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", cell, inverted))
            elif BUFFER.match(master) and pin == "A":
                todo.append((pins.get("X"), inverted))
            elif INVERTER.match(master) and pin == "A":
                todo.append((pins.get("Y"), not inverted))
            elif re.match(r"sg13g2_and2_\d", master) and pin in ("A", "B"):
                other = pins.get("B" if pin == "A" else "A")
                if other in scan_mode:
                    todo.append((pins.get("X"), inverted))
    return found


def trace(design, chain, scan_mode, scan_outputs):
    net = design.find(f"scan_in[{chain}]")
    flops, latches, inverted, visited = 0, 0, False, set()
    first = last = None
    while True:
        steps = successors(design, net, scan_mode, scan_outputs)
        if len(steps) != 1:
            where = last or f"scan_in[{chain}]"
            fail(f"chain {chain}: {len(steps)} scan successors after {where}: {steps[:4]}")
        kind, target, flipped = steps[0]
        inverted ^= flipped
        if kind == "port":
            return flops, latches, target, inverted, first, last
        if target in visited:
            fail(f"chain {chain} loops at {target}")
        visited.add(target)
        master, pins = design.cells[target]
        if kind == "flop":
            flops += 1
            first = first or target
            last = target
            outputs = [pin for pin in DATA_OUT if pin in pins and len(successors(design, pins[pin], scan_mode, scan_outputs))]
            if len(outputs) != 1:
                fail(f"chain {chain}: flop {target} drives the chain from {len(outputs)} outputs")
            inverted ^= DATA_OUT[outputs[0]]
            net = pins[outputs[0]]
        else:
            latches += 1
            net = pins["Q"]


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and write its length for the testbench.")
    parser.add_argument("--netlist", nargs="+", required=True, help="structural netlists, the lane's first at the top")
    parser.add_argument("--top", required=True, help="lsync_lane or lsync_top")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in bits")
    parser.add_argument("--include", required=True, help="SystemVerilog include file to write")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    if args.top != LANE and LANE not in modules:
        fail(f"{args.top} needs the lane netlist for its lane chains")
    design = flatten(modules, args.top)
    say(f"{args.top}: {len(design.cells)} cells from {','.join(args.netlist)}")

    scan_mode = buffer_tree(design, "scan_mode")
    scan_outputs = {design.find(f"scan_out[{bit}]"): bit for bit in range(args.chains)}
    lengths, inversions = [], []
    for chain in range(args.chains):
        flops, latches, end, inverted, first, last = trace(design, chain, scan_mode, scan_outputs)
        if end != chain:
            fail(f"chain {chain} from scan_in[{chain}] ends on scan_out[{end}]")
        say(f"chain={chain} length={flops} lockup_latches={latches} inverted={int(inverted)} "
            f"first={first} last={last} from={','.join(args.netlist)}")
        lengths.append(flops)
        inversions.append(int(inverted))
    flop_count = sum(1 for master, _ in design.cells.values() if master.startswith(FLOP_PREFIX))
    say(f"{sum(lengths)} of {flop_count} scan flops are on the {args.chains} chains")
    if sum(lengths) != flop_count:
        fail(f"{flop_count - sum(lengths)} scan flops are on no chain")

    with open(args.include, "w") as stream:
        stream.write(f"// Generated by scripts/scan_shift.py from {' '.join(args.netlist)}\n")
        stream.write(f"localparam string SOURCE = \"{','.join(args.netlist)}\";\n")
        stream.write(f"localparam int CHAINS = {args.chains};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
    say(f"wrote {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
