#!/usr/bin/env python3
# Changed logic of a functional ECO

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile
from collections import defaultdict

# Cells that pass their input unchanged, as repair and hold buffers do
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
DRIVE_SUFFIX = re.compile(r"_\d+$")
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}


def say(text):
    print(f"eco: {text}", flush=True)


# Read pin directions and macro classes
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"block": False, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] in ("BLOCK", "RING", "PAD")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# Split a Verilog netlist into tokens
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", escaped) else escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    """A flat gate-level netlist: instances with pin-to-net maps, ports and bus widths."""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        def bits(kind, value):
            """Expand one connection expression into single-bit net names, most significant first."""
            if kind == "const":
                width, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = value
            if peek() == ("mark", "["):
                take()
                high = int(take()[1])
                low = high
                if peek() == ("mark", ":"):
                    take()
                    low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        def expression():
            kind, value = take()
            if (kind, value) == ("mark", "{"):
                result = []
                while True:
                    result += expression()
                    mark = take()[1]
                    if mark == "}":
                        return result
            if (kind, value) == ("mark", ")"):
                return None
            return bits(kind, value)

        while position < len(stream):
            kind, value = take()
            if kind != "id":
                continue
            if value in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("mark", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                while True:
                    kind, name = take()
                    if kind == "id":
                        if width:
                            self.widths[name] = width
                        if value != "wire":
                            self.ports[name] = value
                    elif name == ";":
                        break
            elif value in ("module", "endmodule", "assign"):
                if value == "assign":
                    raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
                while value != "endmodule" and take()[1] != ";":
                    pass
            elif value in self.masters:
                master = value
                name = take()[1]
                pins = {}
                take()
                while True:
                    kind, mark = take()
                    if mark == ")":
                        break
                    if mark == ",":
                        continue
                    pin = take()[1]
                    take()
                    connection = expression()
                    if connection is not None:
                        take()
                        if len(connection) == 1 and not self.is_bus_pin(master, pin):
                            pins[pin] = connection[0]
                        else:
                            for bit, net in enumerate(reversed(connection)):
                                pins[f"{pin}[{bit}]"] = net
                take()
                self.instances[name] = (master, pins)
            else:
                raise SystemExit(f"{path}: unknown cell or keyword {value}")

    def is_bus_pin(self, master, pin):
        return f"{pin}[0]" in self.masters[master]["pins"]

    def direction(self, master, pin):
        return self.masters[master]["pins"].get(pin, "INPUT")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            for bit in self.port_bits(port):
                if kind == "input":
                    self.driver[bit] = (None, bit)

    def port_bits(self, port):
        if port in self.widths:
            high, low = self.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def is_leaf_cell(self, master):
        info = self.masters[master]
        return info["block"] or bool(SEQUENTIAL_PINS & set(info["pins"]))

    def is_register(self, name):
        master = self.instances[name][0]
        return not self.masters[master]["block"] and self.is_leaf_cell(master)


def register_key(name):
    return name.split("$")[0]


def drive_family(master):
    return DRIVE_SUFFIX.sub("", master)


# Read cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# Random patterns a net, and the most leaves that are tried in every combination
PATTERNS = 4096
EXHAUSTIVE_LEAVES = 14


class Logic:
    """Structure, support and values of the nets of one netlist."""

    def __init__(self, netlist, functions, table):
        self.netlist = netlist
        self.functions = functions
        self.table = table
        self.shapes = {}
        self.supports = {}
        self.signatures = {}

    def leaf(self, net):
        """The identity of a net that a cone stops at, or None for a gate's output."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if net not in netlist.driver:
            return ("undriven", net)
        name, pin = netlist.driver[net]
        if name is None:
            return ("port", net)
        master = netlist.instances[name][0]
        if master in TIE_CELLS:
            return ("const", TIE_CELLS[master][1])
        if netlist.masters[master]["block"]:
            return ("macro", name, pin)
        if netlist.is_leaf_cell(master):
            return ("register", register_key(name), pin)
        return None

    def inputs(self, net):
        name, _ = self.netlist.driver[net]
        master, pins = self.netlist.instances[name]
        return master, [(pin, item) for pin, item in sorted(pins.items())
                        if self.netlist.direction(master, pin) != "OUTPUT"]

    def walk(self, net, memo, combine):
        """Fold a cone from its leaves up, without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            identity = self.leaf(current)
            if identity is not None:
                memo[current] = combine(current, identity, None, None)
                stack.pop()
                continue
            master, inputs = self.inputs(current)
            pending = [item for _, item in inputs if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = combine(current, None, master, inputs)
            stack.pop()
        return memo[net]

    # Equal numbers mean the same gates over the same leaves. Buffers count as wires, sizes as one cell.
    def shape(self, net):
        def combine(current, identity, master, inputs):
            if identity is not None:
                return self.number(identity)
            if BUFFER_PATTERN.match(master):
                return self.shapes[inputs[0][1]]
            return self.number(("gate", drive_family(master)) + tuple((pin, self.shapes[item]) for pin, item in inputs))
        return self.walk(net, self.shapes, combine)

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def support(self, net):
        def combine(current, identity, master, inputs):
            if identity is not None:
                return frozenset() if identity[0] == "const" else frozenset([identity])
            return frozenset().union(*(self.supports[item] for _, item in inputs))
        return self.walk(net, self.supports, combine)

    def values(self, net, leaf_value, memo):
        mask = leaf_value(("const", 1))

        def combine(current, identity, master, inputs):
            if identity is not None:
                return leaf_value(identity)
            output = self.netlist.driver[current][1]
            function = self.functions.get(master, {}).get(output)
            if function is None:
                raise SystemExit(f"cell {master} has no function for {output}")
            return eval(function, {}, {pin: memo[item] for pin, item in inputs}) & mask
        return self.walk(net, memo, combine)

    def signature(self, net):
        return self.values(net, random_leaf, self.signatures)


# Prove two nets equal with the solver
# Both cones go into one CNF over shared leaves, each gate by its truth table, and the solver looks for inputs
# on which the two outputs differ. Only an answer of no such inputs proves them equal.
class Miter:
    def __init__(self, solver, folder):
        self.solver = solver
        self.folder = folder
        self.calls = 0

    def prove(self, new_logic, new_net, old_logic, old_net):
        variables = {}
        clauses = []

        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        def encode(logic, net, side):
            memo = {}

            def combine(current, identity, master, inputs):
                if identity is not None:
                    if identity[0] == "const":
                        literal = variable(("const",))
                        clauses.append([literal])
                        return literal if identity[1] else -literal
                    return variable(identity)
                if BUFFER_PATTERN.match(master):
                    return memo[inputs[0][1]]
                output = variable((side, current))
                pins = [pin for pin, _ in inputs]
                rows = 1 << len(pins)
                table = truth_table(logic.functions, master, logic.netlist.driver[current][1], pins)
                for row in range(rows):
                    clause = []
                    for index, (_, item) in enumerate(inputs):
                        literal = memo[item]
                        clause.append(-literal if (row >> index) & 1 else literal)
                    clause.append(output if (table >> row) & 1 else -output)
                    clauses.append(clause)
                return output
            return logic.walk(net, memo, combine)

        first = encode(new_logic, new_net, "new")
        second = encode(old_logic, old_net, "old")
        clauses.append([first, second])
        clauses.append([-first, -second])
        self.calls += 1
        cnf = os.path.join(self.folder, "miter.cnf")
        with open(cnf, "w") as handle:
            handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(self.solver + [cnf, os.path.join(self.folder, "miter.lrat")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if result.returncode == 20:
            return True
        if result.returncode == 10:
            return False
        raise SystemExit(f"the solver gave no answer (exit {result.returncode}) on {new_net} against {old_net}")


TABLES = {}


def truth_table(functions, master, output, pins):
    key = (master, output, tuple(pins))
    if key not in TABLES:
        rows = 1 << len(pins)
        values = {pin: int("".join("1" if (row >> index) & 1 else "0" for row in reversed(range(rows))), 2)
                  for index, pin in enumerate(pins)}
        function = functions.get(master, {}).get(output)
        if function is None:
            raise SystemExit(f"cell {master} has no function for {output}")
        TABLES[key] = eval(function, {}, values) & ((1 << rows) - 1)
    return TABLES[key]


def random_leaf(identity):
    if identity[0] == "const":
        return (1 << PATTERNS) - 1 if identity[1] else 0
    return random.Random(repr(identity)).getrandbits(PATTERNS)


def exhaustive_leaves(support):
    order = sorted(support, key=repr)
    size = 1 << len(order)
    patterns = {}
    for index, identity in enumerate(order):
        block = 1 << index
        patterns[identity] = int(("1" * block + "0" * block) * (size // (2 * block)), 2)

    def leaf_value(identity):
        if identity[0] == "const":
            return (1 << size) - 1 if identity[1] else 0
        return patterns[identity]
    return leaf_value


# Decide whether two nets carry the same function
# Equal structure decides at once, and different random patterns too. A small joint support is then tried in
# every combination, and the solver decides the rest.
def same_function(new_logic, new_net, old_logic, old_net, counts, miter):
    if new_logic.shape(new_net) == old_logic.shape(old_net):
        counts["structure"] += 1
        return True
    if new_logic.signature(new_net) != old_logic.signature(old_net):
        counts["patterns"] += 1
        return False
    support = new_logic.support(new_net) | old_logic.support(old_net)
    if len(support) <= EXHAUSTIVE_LEAVES:
        leaf_value = exhaustive_leaves(support)
        same = new_logic.values(new_net, leaf_value, {}) == old_logic.values(old_net, leaf_value, {})
        counts["every combination"] += 1
        return same
    counts["solver"] += 1
    return miter.prove(new_logic, new_net, old_logic, old_net)

def plain(name):
    return name[1:] if name.startswith("\\") else name


# Predict the start cells that the edit leaves without loads
# This follows the insertion's sweep on the routed netlist: an input that takes a new cone leaves its old
# net, a gate or buffer whose outputs then drive nothing goes with the antenna diodes on them, and so on
# upstream. Registers, macros and clock gates stay. Every start net that a new cell or changed input reads
# keeps its driver, and the insertion never connects to a copy that is removed. Each removed cell is
# given with the changed inputs whose old cone it was in.
ANTENNA = re.compile(r"^sg13g2_antenna")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


def removed_cells(routed, cells, reconnect):
    def master_of(name):
        return routed.instances[name][0]

    def single_input(name):
        return routed.instances[name][1].get("A")

    def root(net):
        for _ in range(64):
            name, _pin = routed.driver.get(net, (None, None))
            if name is None:
                return net
            if BUFFER_PATTERN.match(master_of(name)):
                net = single_input(name)
                continue
            if INVERTER.match(master_of(name)):
                inner, _pin = routed.driver.get(single_input(name), (None, None))
                if inner is not None and INVERTER.match(master_of(inner)):
                    net = single_input(inner)
                    continue
            return net
        raise SystemExit(f"{net} hangs from more than 64 buffers")

    outputs = {bit for port, kind in routed.ports.items() if kind == "output" for bit in routed.port_bits(port)}
    kept = set()
    gained = set()
    for cell in cells:
        for _pin, (kind, value) in cell["pins"]:
            if kind in ("net", "port"):
                kept.add(root(value))
                gained.add(value)
    lost = defaultdict(set)
    origins = defaultdict(set)
    sweep = []
    for name, pin, (kind, value) in reconnect:
        old = routed.instances[name][1].get(pin)
        if kind in ("net", "port"):
            kept.add(root(value))
            if old is not None and root(old) == root(value):
                continue
            gained.add(value)
        if old is None:
            continue
        lost[old].add((name, pin))
        origins[old].add((name, pin))
        sweep.append(old)

    removed = {}

    def live(net):
        if net in kept or net in outputs:
            return True
        return any(name not in removed and (name, pin) not in lost[net] and not ANTENNA.match(master_of(name))
                   for name, pin in routed.loads.get(net, []))

    touched = set(sweep)
    gone = set()
    while sweep:
        net = sweep.pop()
        if live(net):
            continue
        name, _pin = routed.driver.get(net, (None, None))
        if name is None or name in removed:
            continue
        master, pins = routed.instances[name]
        if routed.is_leaf_cell(master) or routed.masters[master]["block"]:
            continue
        nets_out = [item for pin, item in pins.items() if routed.direction(master, pin) == "OUTPUT"]
        if any(live(item) for item in nets_out):
            continue
        removed[name] = (master, set(origins[net]))
        for pin, item in pins.items():
            if routed.direction(master, pin) != "OUTPUT" and not item.startswith("1'b"):
                origins[item] |= origins[net]
                touched.add(item)
                sweep.append(item)
        for item in nets_out:
            gone.add(item)
            for diode, _pin in routed.loads.get(item, []):
                if ANTENNA.match(master_of(diode)):
                    removed[diode] = (master_of(diode), set(origins[net]))
    return removed, len((touched | gained) - gone), len(gone)


def main():
    parser = argparse.ArgumentParser(description="Find the changed registers and the cones to copy into the routed database")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--patch", required=True, help="Tcl data for the database edit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", required=True, help="SAT command, given a CNF and a proof file")
    options = parser.parse_args()
    scratch = tempfile.TemporaryDirectory(prefix="eco_miter_")
    miter = Miter(shlex.split(options.solver), scratch.name)

    masters = read_lef(options.lef)
    functions = read_functions(options.liberty)
    old = Netlist(options.old, masters)
    new = Netlist(options.new, masters)
    routed = Netlist(options.routed, masters)
    say(f"read {len(old.instances)} cells of {options.old}, {len(new.instances)} of {options.new}, "
        f"{len(routed.instances)} of {options.routed}")

    if set(old.ports) != set(new.ports) or any(old.port_bits(port) != new.port_bits(port) for port in old.ports):
        raise SystemExit("the ports of the changed design differ from the released ones")

    table = {}
    old_logic = Logic(old, functions, table)
    new_logic = Logic(new, functions, table)

    # Compare every endpoint
    # An endpoint is a register or macro input pin, or an output port. Registers and macros go by name.
    def endpoints(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if not netlist.is_leaf_cell(master):
                continue
            owner = register_key(name) if netlist.is_register(name) else name
            for pin, net in pins.items():
                if netlist.direction(master, pin) != "OUTPUT":
                    found[(owner, pin)] = (name, net)
        for port, kind in netlist.ports.items():
            if kind == "output":
                for bit in netlist.port_bits(port):
                    found[("port", bit)] = (None, bit)
        return found

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    old_registers = {register_key(name): name for name in old.instances if old.is_register(name)}
    new_registers = {register_key(name): name for name in new.instances if new.is_register(name)}
    added = sorted(key for key in new_registers if key not in old_registers)
    dropped = sorted(key for key in old_registers if key not in new_registers)
    if dropped:
        raise SystemExit(f"registers {' '.join(dropped)} are gone from the changed design, which this ECO does not handle")
    counts = defaultdict(int)
    changed = defaultdict(list)
    for end, (name, net) in sorted(new_ends.items()):
        if end[0] in added:
            continue
        if end not in old_ends:
            raise SystemExit(f"endpoint {end[0]}/{end[1]} is new on an existing cell")
        if not same_function(new_logic, net, old_logic, old_ends[end][1], counts, miter):
            changed[end[0]].append(end[1])
    for owner, pins in changed.items():
        if owner == "port":
            raise SystemExit(f"the logic of output ports {' '.join(pins)} changed, which this ECO does not handle")
        if any(pin in SEQUENTIAL_PINS for pin in pins):
            raise SystemExit(f"the clock of {owner} changed, which this ECO does not handle")
    decided = ", ".join(f"{count} by {way}" for way, count in sorted(counts.items()))
    say(f"{len(new_ends)} endpoints compared: {decided}")
    say(f"{len(added)} new registers, {len(changed)} registers or macros with changed inputs, {miter.calls} solver runs")

    routed_registers = {register_key(name): name for name in routed.instances if routed.is_register(name)}

    def routed_net_of(name, pin):
        if name not in routed.instances:
            return None
        return routed.instances[name][1].get(pin)

    # Index the nets of the routed database
    # Repair rebuilt some cones of the release, so a net can keep its name and driver while its function
    # changed. Reused nets are therefore taken from the routed netlist itself and proved there.
    routed_logic = Logic(routed, functions, table)
    routed_by_shape = defaultdict(list)
    routed_by_signature = defaultdict(list)
    for net, (name, _) in routed.driver.items():
        if name is None or routed_logic.leaf(net) is not None or net.startswith("1'b"):
            continue
        master = routed.instances[name][0]
        if not functions.get(master):
            continue
        routed_by_shape[routed_logic.shape(net)].append(net)
        routed_by_signature[routed_logic.signature(net)].append(net)

    # Resolve each net of the changed cones
    # A net whose function the routed database already carries is reused. Any other net gets its driver
    # copied, and so on back to registers, ports, macros and reused nets.
    cells = {}
    nets = {}
    references = {}
    counter = {"cell": 0, "net": 0}
    reuse_counts = defaultdict(int)

    def reference(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references:
                stack.pop()
                continue
            result, pending = resolve(current)
            if pending:
                stack.extend(pending)
                continue
            references[current] = result
            stack.pop()
        return references[net]

    def resolve(net):
        identity = new_logic.leaf(net)
        if identity is not None:
            kind = identity[0]
            if kind == "const":
                return ("const", identity[1]), []
            if kind == "port":
                return ("port", net), []
            if kind == "undriven":
                raise SystemExit(f"net {net} of the changed design has no driver")
            name, pin = new.driver[net]
            if kind == "macro":
                routed_net = routed_net_of(name, pin)
            elif identity[1] in added:
                return ("new", new_register_net(name, pin)), []
            else:
                routed_net = routed_net_of(routed_registers.get(identity[1], ""), pin)
            if routed_net is None:
                raise SystemExit(f"{name}/{pin} is not used in the routed database")
            return ("net", routed_net), []
        for candidate in routed_by_shape.get(new_logic.shape(net), []):
            reuse_counts["structure"] += 1
            return ("net", candidate), []
        for candidate in routed_by_signature.get(new_logic.signature(net), []):
            if same_function(new_logic, net, routed_logic, candidate, reuse_counts, miter):
                return ("net", candidate), []
        master, inputs = new_logic.inputs(net)
        pending = [item for _, item in inputs if item not in references]
        if pending:
            return None, pending
        if BUFFER_PATTERN.match(master):
            return references[inputs[0][1]], []
        copy_cell(new.driver[net][0])
        return ("new", nets[new.driver[net]]), []

    def new_register_net(name, pin):
        if (name, pin) not in nets:
            net = new.instances[name][1][pin]
            nets[(name, pin)] = net if net.startswith("\\") else f"{options.prefix}_{net}"
        return nets[(name, pin)]

    def copy_cell(name):
        master, pins = new.instances[name]
        counter["cell"] += 1
        connections = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                counter["net"] += 1
                nets[(name, pin)] = f"{options.prefix}_net_{counter['net']}"
                connections.append((pin, ("new", nets[(name, pin)])))
            else:
                connections.append((pin, references[net]))
        cells[name] = {"name": f"{options.prefix}_{counter['cell']}", "master": master, "kind": "logic",
                       "pins": connections}

    # Copy the new registers and the cones of every changed input
    for key in added:
        name = new_registers[key]
        master, pins = new.instances[name]
        if "CLK" not in pins:
            raise SystemExit(f"new register {key} has no clock pin")
        clock_shape = new_logic.shape(pins["CLK"])
        peers = [routed_registers[other] for other in sorted(old_registers)
                 if other.split("/")[0] == key.split("/")[0] and other in routed_registers
                 and "CLK" in old.instances[old_registers[other]][1]
                 and old_logic.shape(old.instances[old_registers[other]][1]["CLK"]) == clock_shape]
        if not peers:
            raise SystemExit(f"new register {key} has no released register of its clock in its module")
        connections = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                connections.append((pin, ("new", new_register_net(name, pin))))
            elif pin in SEQUENTIAL_PINS:
                connections.append((pin, ("clock", "")))
            else:
                connections.append((pin, reference(net)))
        cells[name] = {"name": name, "master": master, "kind": "register", "pins": connections, "peers": peers}
    reconnect = []
    for owner, pins in sorted(changed.items()):
        name = new_registers.get(owner, owner)
        routed_name = routed_registers.get(owner, owner)
        if routed_name not in routed.instances:
            raise SystemExit(f"{owner} is not in the routed database")
        for pin in pins:
            reconnect.append((routed_name, pin, reference(new.instances[name][1][pin])))

    logic = [cell for cell in cells.values() if cell["kind"] == "logic"]
    registers = [cell for cell in cells.values() if cell["kind"] == "register"]
    removed, pins_changed, nets_gone = removed_cells(routed, cells.values(), reconnect)
    say(f"{len(removed)} start cells drive nothing once the changed inputs take the new cones, "
        f"{nets_gone} start nets go with them and {pins_changed} change pins")
    ties = sum(1 for cell in cells.values() for _, ref in cell["pins"] if ref[0] == "const") + \
        sum(1 for _, _, ref in reconnect if ref[0] == "const")
    reused = len({ref for ref in references.values() if ref[0] == "net"})
    say(f"{len(registers)} registers and {len(logic)} gates to copy, {ties} tie cells, "
        f"{reused} released nets reused, {len(reconnect)} pins to reconnect")

    # Write the database edit
    def odb_name(net):
        if net.startswith("\\"):
            return re.sub(r"([/\[\]])", r"\\\1", net[1:])
        return net

    def tcl_word(text):
        if re.search(r"[{}]", text):
            raise SystemExit(f"name {text} cannot be written as a Tcl word")
        return "{" + text + "}"

    def tcl_reference(ref):
        kind, value = ref
        return "{" + kind + " " + tcl_word(odb_name(value) if kind in ("net", "new") else str(value)) + "}"

    with open(options.patch, "w") as handle:
        handle.write("# Database edit of the ECO, written by flow/eco/cones.py\n")
        handle.write(f"set eco_prefix {tcl_word(options.prefix)}\n")
        handle.write("set eco_cells {\n")
        for cell in registers + logic:
            pins = " ".join("{" + pin + " " + tcl_reference(ref) + "}" for pin, ref in cell["pins"])
            peers = " ".join(tcl_word(odb_name(peer)) for peer in cell.get("peers", []))
            handle.write(f"  {{{tcl_word(odb_name(cell['name']))} {cell['master']} {cell['kind']} {{{pins}}} {{{peers}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for name, pin, ref in reconnect:
            handle.write(f"  {{{tcl_word(odb_name(name))} {pin} {tcl_reference(ref)}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for name in sorted(removed):
            handle.write(f"  {tcl_word(odb_name(name))}\n")
        handle.write("}\n")

    with open(options.report, "w") as handle:
        handle.write(f"endpoints compared: {len(new_ends)} ({decided})\n")
        handle.write(f"new registers: {len(added)}\n")
        for key in added:
            handle.write(f"  {plain(key)} {new.instances[new_registers[key]][0]}\n")
        handle.write(f"changed inputs: {sum(len(pins) for pins in changed.values())}\n")
        for owner, pins in sorted(changed.items()):
            handle.write(f"  {plain(owner)} {' '.join(sorted(pins))}\n")
        handle.write(f"copied gates: {len(logic)}\n")
        family = defaultdict(int)
        for cell in logic:
            family[cell["master"]] += 1
        for master, count in sorted(family.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"tie cells: {ties}\n")
        handle.write(f"released nets reused: {reused}\n")
        handle.write(f"start nets whose pins change: {pins_changed}\n")
        handle.write(f"start nets removed: {nets_gone}\n")
        handle.write(f"start cells removed: {len(removed)}\n")
        for name, (master, inputs) in sorted(removed.items()):
            owners = " ".join(sorted(f"{register_key(plain(owner))}/{pin}" for owner, pin in inputs))
            handle.write(f"  {plain(name)} {master} {owners}\n")
    say(f"wrote {options.patch} and {options.report}")


if __name__ == "__main__":
    sys.exit(main())
