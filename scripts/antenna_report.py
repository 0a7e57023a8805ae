#!/usr/bin/env python3
# Antenna report check

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

# Layers of the kit's cell layouts
ACTIV = (1, 0)
POLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
BOUNDARY = (189, 4)

DEF_ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}


class ReportError(Exception):
    pass


def ratio_rules(metal_ratio, via_ratio):
    rules = {}
    for metal, key in zip(METALS, METAL_KEYS):
        rules[f"Ant.b_{metal}"] = (key, metal_ratio, metal)
    for via, key in zip(VIAS, VIA_KEYS):
        rules[f"Ant.d_{via}"] = (key, via_ratio, via)
    return rules


def read_report(path, top, deck):
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError(f"{path} is not a report database: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")
    if root.findtext("top-cell") != top:
        raise ReportError(f"{path} checked top cell {root.findtext('top-cell')!r}, not {top}")
    generator = root.findtext("generator") or ""
    match = re.search(r"script='([^']*)'", generator)
    if deck and not (match and os.path.realpath(match.group(1)) == os.path.realpath(deck)):
        raise ReportError(f"{path} was written by {generator!r}, not by {deck}")

    categories = {element.findtext("name") for element in root.iter("category")}
    expected = set(ratio_rules(0, 0)) | set(OTHER_RULES)
    missing = sorted(expected - categories)
    if missing:
        raise ReportError(f"{path} has no section for {', '.join(missing)}, so the run did not end")

    items = root.find("items")
    if items is None:
        raise ReportError(f"{path} has no list of markers")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                polygon = text
            else:
                raise ReportError(f"{path}: a marker of {category} has a value that is not understood: {text!r}")
        if polygon is None:
            raise ReportError(f"{path}: a marker of {category} has no shape")
        points = [tuple(float(number) for number in pair.split(","))
                  for pair in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        if not points:
            raise ReportError(f"{path}: the shape of a marker of {category} is not understood: {polygon!r}")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        multiplicity = int(item.findtext("multiplicity") or 1)
        markers.append({"category": category, "cell": cell, "center": center, "points": points,
                        "values": values, "multiplicity": multiplicity})
    return markers


def read_def(path):
    components = {}
    pins = {}
    die = None
    section = None
    statement = []
    net = None
    connecting = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] == ";":
                    name, master = statement[1], statement[2]
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in statement:
                            at = statement.index(status)
                            x, y = int(statement[at + 2]), int(statement[at + 3])
                            components[name] = (master, x, y, statement[at + 5])
                    statement = []
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    connecting = True
                    words = words[2:]
                if connecting:
                    text = " ".join(words)
                    head = text.split("+")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        pins[(instance, pin)] = net
                    if "+" in text or text.endswith(";"):
                        connecting = False
    if die is None:
        raise ReportError(f"{path} has no DIEAREA")
    return {"components": components, "pins": pins, "die": die}


# Cells, pins and nets under the markers
class Locator:

    def __init__(self, defs, cell_gds):
        import klayout.db as db
        self.db = db
        self.defs = {name: read_def(path) for name, path in defs.items()}
        self.cells = db.Layout()
        for path in cell_gds:
            self.cells.read(path)
        self.grids = {}
        self.nets = {}
        self.gates = {}

    def outline(self, master):
        if master in self.defs:
            die = self.defs[master]["die"]
            return self.db.Box(die[0], die[1], die[2], die[3])
        cell = self.cells.cell(master)
        if cell is None:
            return None
        box = cell.bbox(self.cells.layer(*BOUNDARY))
        return box if not box.empty() else cell.bbox()

    def placement(self, master, x, y, orientation):
        db = self.db
        outline = self.outline(master)
        if outline is None:
            return None, None
        code = DEF_ORIENTATIONS[orientation]
        turn = db.Trans(code % 4, code >= 4, 0, 0)
        moved = turn * outline
        return db.Trans(x - moved.left, y - moved.bottom) * turn, outline

    def grid(self, level):
        if level not in self.grids:
            grid = {}
            for name, (master, x, y, orientation) in self.defs[level]["components"].items():
                if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                    continue
                trans, outline = self.placement(master, x, y, orientation)
                if trans is None:
                    continue
                box = trans * outline
                for column in range(box.left // 20000, box.right // 20000 + 1):
                    for row in range(box.bottom // 20000, box.top // 20000 + 1):
                        grid.setdefault((column, row), []).append((box, name, master, trans))
            self.grids[level] = grid
        return self.grids[level]

    def gate_pin(self, master, gate):
        # Follow the gate's net through poly, contacts, diffusion and Metal1 to a pin label
        db = self.db
        if master not in self.gates:
            cell = self.cells.cell(master)
            region = lambda layer: db.Region(cell.begin_shapes_rec(self.cells.layer(*layer))).merged()
            diffusion = region(ACTIV) - region(POLY)
            labels = [(shape.text.string, shape.text.trans.disp)
                      for shape in cell.shapes(self.cells.layer(*METAL1_TEXT)).each() if shape.is_text()]
            self.gates[master] = ([region(POLY), diffusion, region(METAL1)], region(CONT), labels)
        conductors, cont, labels = self.gates[master]
        net = [conductors[0].interacting(db.Region(gate)), db.Region(), db.Region()]
        count = -1
        while count != sum(part.count() for part in net):
            count = sum(part.count() for part in net)
            joints = cont.interacting(net[0] + net[1] + net[2])
            net = [conductor.interacting(joints) + part for conductor, part in zip(conductors, net)]
            net = [part.merged() for part in net]
        names = [name for name, spot in labels
                 if not net[2].interacting(db.Region(db.Box(spot.x - 1, spot.y - 1, spot.x + 1, spot.y + 1))).is_empty()]
        return names[0] if names else None

    def locate(self, level, gate, prefix=""):
        point = gate.bbox().center()
        for box, name, master, trans in self.grid(level).get((point.x // 20000, point.y // 20000), []):
            if not box.contains(point):
                continue
            inner = trans.inverted() * gate
            if master in self.defs:
                text, net = self.locate(master, inner, prefix + name + "/")
                return text + self.partition_pin(master, net, name, level), None
            if not master.startswith("sg13g2_"):
                return f"inside {prefix}{name} ({master})", None
            pin = self.gate_pin(master, inner)
            if pin is None:
                return f"{prefix}{name} ({master}), gate on no pin", None
            net = self.defs[level]["pins"].get((name, pin))
            text = f"{prefix}{name} ({master}) pin {pin}, net {prefix}{net}"
            partitions = [f"{owner}/{other}" for owner, other in self.net_pins(level).get(net, [])
                          if self.component_master(level, owner) in self.defs]
            if partitions:
                text += f", on partition pin {' '.join(sorted(partitions))}"
            return text, net
        return "no cell there", None

    def net_pins(self, level):
        if level not in self.nets:
            nets = {}
            for pin, net in self.defs[level]["pins"].items():
                nets.setdefault(net, []).append(pin)
            self.nets[level] = nets
        return self.nets[level]

    def component_master(self, level, name):
        component = self.defs[level]["components"].get(name)
        return component[0] if component else None

    def partition_pin(self, master, net, instance, level):
        # Name the partition pin, and the parent's net on it, when the gate's net leaves the partition
        for (owner, pin), inner in self.defs[master]["pins"].items():
            if owner == "PIN" and inner == net:
                outer = self.defs[level]["pins"].get((instance, pin))
                return f", partition pin {pin}, parent net {outer}"
        return ""


def main():
    parser = argparse.ArgumentParser(description="Judge antenna reports against the accepted ratios")
    parser.add_argument("--report", action="append", required=True, metavar="TOP=LYRDB",
                        help="report of one layout and its top cell")
    parser.add_argument("--deck", help="deck that must have written every report")
    parser.add_argument("--metal-ratio", type=float, required=True, help="accepted cumulative metal ratio")
    parser.add_argument("--via-ratio", type=float, required=True, help="accepted cumulative via ratio")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="CELL=DEF",
                        help="DEF of a level, to name the cell, pin and net under each marker")
    parser.add_argument("--cell-gds", action="append", default=[],
                        help="layouts of the standard cells and macros, needed with --def")
    args = parser.parse_args()

    rules = ratio_rules(args.metal_ratio, args.via_ratio)
    locator = None
    if args.defs:
        defs = dict(entry.split("=", 1) for entry in args.defs)
        print(f"antenna: reading {', '.join(defs.values())} to name the markers")
        try:
            locator = Locator(defs, args.cell_gds)
        except (OSError, RuntimeError, ReportError) as error:
            print(f"antenna: FAIL cannot read the layout data: {error}")
            sys.exit(1)

    failed = False
    for entry in args.report:
        if "=" not in entry:
            sys.exit(f"antenna: --report {entry} must be TOP=LYRDB")
        top, path = entry.split("=", 1)
        print(f"antenna: reading {path} ({top})")
        try:
            markers = read_report(path, top, args.deck)
        except ReportError as error:
            print(f"antenna: FAIL {error}")
            failed = True
            continue

        over = 0
        worst = {}
        for marker in markers:
            category = marker["category"]
            x, y = marker["center"]
            where = f"({x:.3f}, {y:.3f}) in {marker['cell']}"
            if marker["multiplicity"] > 1:
                where += f" x{marker['multiplicity']}"
            name = where
            if locator is not None:
                try:
                    gate = locator.db.Polygon([locator.db.Point(int(round(px * 1000)), int(round(py * 1000)))
                                               for px, py in marker["points"]])
                    name = locator.locate(marker["cell"], gate)[0]
                    where += ", " + name
                except KeyError:
                    where += ", no DEF for this cell"
            if category in rules:
                key, accepted, layer = rules[category]
                if key not in marker["values"]:
                    print(f"antenna: FAIL {top} {category} marker at {where} carries no {key}")
                    over += 1
                    continue
                ratio = marker["values"][key]
                beyond = not math.isfinite(ratio) or ratio > accepted
                verdict = "FAIL" if beyond else "within"
                over += beyond
                if beyond and (name not in worst or not ratio <= worst[name][0]):
                    worst[name] = (ratio, layer if name not in worst else worst[name][1])
                print(f"antenna: {verdict} {top} {category} layer={layer} ratio={ratio:.1f} accepted={accepted:g} at {where}")
            else:
                print(f"antenna: FAIL {top} {category} (no ratio is accepted for this rule) at {where}")
                over += 1
        for name, (ratio, layer) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
            print(f"antenna: over on {top}: ratio {ratio:.1f} from {layer} on, {name}")
        print(f"antenna: {top}: {len(markers)} markers, {over} over the accepted ratio")
        failed |= over > 0

    if failed:
        print("antenna: FAIL")
        sys.exit(1)
    print(f"antenna: PASS, no marker over a metal ratio of {args.metal_ratio:g} or a via ratio of {args.via_ratio:g}")


if __name__ == "__main__":
    main()
