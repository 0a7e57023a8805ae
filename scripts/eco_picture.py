# ECO region picture

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"eco_picture: {message}")


def is_fill(master):
    return re.match(r"sg13g2_(fill|decap)_\d+$", master) is not None or "tap" in master.lower()


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--macro-lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--margin", type=float, default=20.0)
args = parser.parse_args()
for path in [args.start, args.final, args.changes, args.cell_lef] + args.macro_lef:
    if not os.path.isfile(path):
        fail(f"missing input {path}")


# Read the cell sizes
def read_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                if len(words) != 5 or words[2] != "BY":
                    fail(f"{path}: size of {name} not understood: {line.strip()}")
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                if name not in sizes:
                    fail(f"{path}: {name} has no size")
                name = None
    if not sizes:
        fail(f"{path} holds no macro")
    return sizes


cell_sizes = read_sizes(args.cell_lef)
macro_sizes = {}
for path in args.macro_lef:
    macro_sizes.update(read_sizes(path))
print(f"eco_picture: {len(cell_sizes)} cells and {len(macro_sizes)} macros from the LEFs")


# Read the placed components
COMPONENT = re.compile(
    r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)"
    r"(?: \+ (?:SOURCE \w+|WEIGHT \d+|HALO [\d ]+))* ;$")


def read_def(path):
    components = {}
    units = None
    section = False
    statement = ""
    expected = None
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if not section:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"COMPONENTS (\d+) ;$", text)
                if match:
                    section = True
                    expected = int(match.group(1))
                continue
            if text == "END COMPONENTS":
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail(f"{path}:{number}: component not parsed: {statement}")
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
            statement = ""
    if units is None or expected is None:
        fail(f"{path} has no UNITS or COMPONENTS")
    if statement or len(components) != expected:
        fail(f"{path}: {len(components)} components read, {expected} declared")
    return units, components


units, start = read_def(args.start)
final_units, final = read_def(args.final)
if final_units != units:
    fail("the two DEFs differ in units")
print(f"eco_picture: {len(start)} start and {len(final)} final components")


# Read the change list
HEADER = re.compile(r"cells (added|removed): (\d+) \((\d+) logic, (\d+) fill\)$")
PLACED_ENTRY = re.compile(r"  (\S+) (\S+) \((-?\d+) (-?\d+)\) (N|S|E|W|FN|FS|FE|FW): .+$")
OTHER_HEADER = re.compile(r"(cells resized: \d+ \(\d+ logic, \d+ fill\)|cells moved: \d+"
                          r"|nets rerouted: \d+ \(\d+ changed, \d+ new\), \d+ removed)$")
OTHER_ENTRY = {"cells resized": re.compile(r"  \S+ \S+ to \S+: .+$"),
               "cells moved": re.compile(r"  \S+ .+$"),
               "nets rerouted": re.compile(r"  \S+( \((new|removed)\))?$")}
changes = {"added": {}, "removed": {}}
rerouted = []
declared = {}
kind = None
with open(args.changes) as report:
    for number, line in enumerate(report, 1):
        line = line.rstrip("\n")
        where = f"{args.changes}:{number}"
        if number <= 2:
            if not re.match(r"(start|final)\s+\S+$", line):
                fail(f"{where}: header not parsed: {line}")
            continue
        if not line:
            continue
        match = HEADER.match(line)
        if match:
            kind = match.group(1)
            declared[kind] = tuple(int(group) for group in match.groups()[1:])
            continue
        match = OTHER_HEADER.match(line)
        if match:
            kind = " ".join(line.split()[:2]).rstrip(":")
            continue
        if kind in changes:
            match = PLACED_ENTRY.match(line)
            if not match:
                fail(f"{where}: entry not parsed: {line}")
            name, master, x, y, orient = match.groups()
            changes[kind][name] = (master, int(x), int(y), orient)
        elif kind in OTHER_ENTRY and OTHER_ENTRY[kind].match(line):
            if kind == "nets rerouted" and not line.endswith(" (removed)"):
                rerouted.append(line.split()[0].replace(" (new)", ""))
            continue
        else:
            fail(f"{where}: line not parsed: {line}")
for kind, cells in changes.items():
    if kind not in declared:
        fail(f"{args.changes} has no cells {kind} section")
    logic = sum(not is_fill(cell[0]) for cell in cells.values())
    if (len(cells), logic, len(cells) - logic) != declared[kind]:
        fail(f"{args.changes}: cells {kind} lists {len(cells)} ({logic} logic), header says {declared[kind]}")

# Check the list against the DEFs
added = {name: cell for name, cell in changes["added"].items() if not is_fill(cell[0])}
removed = {name: cell for name, cell in changes["removed"].items() if not is_fill(cell[0])}
def_added = {name for name in final.keys() - start.keys() if not is_fill(final[name][0])}
def_removed = {name for name in start.keys() - final.keys() if not is_fill(start[name][0])}
if def_added != added.keys() or def_removed != removed.keys():
    fail(f"the change list and the DEFs disagree: {len(added)}/{len(def_added)} added, "
         f"{len(removed)}/{len(def_removed)} removed")
for name, cell in added.items():
    if final[name] != cell:
        fail(f"{name} is at {final[name]} in the final DEF, the change list says {cell}")
for name, cell in removed.items():
    if start[name] != cell:
        fail(f"{name} is at {start[name]} in the start DEF, the change list says {cell}")
metal_only = not added and not removed
if metal_only and not rerouted:
    fail("the ECO changed no logic cell and rerouted no net")
print(f"eco_picture: {len(added)} logic cells added and {len(removed)} removed, {len(rerouted)} nets rerouted")


# Read the wires and pins of the rerouted nets
# A metal-only change is drawn by its nets: their wires, the claimed spares and the other cells that they join.
# A spare group's tie net joins the group's free spares too, so its cells count as neither.
def read_nets(path, names):
    wanted = {name.replace("\\", "") for name in names}
    nets = {}
    section = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if not section:
                section = re.match(r"NETS \d+ ;$", text) is not None
                continue
            if text == "END NETS":
                break
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[1].replace("\\", "") not in wanted:
                continue
            nets[words[1].replace("\\", "")] = words
    missing = wanted - nets.keys()
    if missing:
        fail(f"{path} has no net {', '.join(sorted(missing))}")
    return nets


def net_shapes(words):
    pins = []
    segments = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append(words[index + 1])
        index += 4
    point = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            point = None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != point:
                segments.append((point, (x, y)))
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        else:
            index += 1
    return pins, segments


if metal_only:
    nets = read_nets(args.final, rerouted)
    wires = []
    joined = set()
    for name, words in nets.items():
        pins, segments = net_shapes(words)
        wires.extend(segments)
        if not re.match(r"spare_\d+_(low|high)_net$", name):
            joined.update(pin for pin in pins if pin != "PIN")
    if not wires:
        fail("the rerouted nets have no wires in the final DEF")
    claimed = {name for name in joined if name.startswith("spare_")}
    print(f"eco_picture: {len(wires)} wire segments, {len(joined)} cells on the rerouted nets")


# Find the region
def box(cell):
    master, x, y, orient = cell
    sizes = cell_sizes if master in cell_sizes else macro_sizes
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


region = db.DBox()
for cell in list(added.values()) + list(removed.values()):
    region += box(cell)
if metal_only:
    for start_point, end_point in wires:
        region += db.DPoint(start_point[0] / units, start_point[1] / units)
        region += db.DPoint(end_point[0] / units, end_point[1] / units)
region = region.enlarged(args.margin, args.margin)
print(f"eco_picture: region ({region.left:.2f} {region.bottom:.2f}) to ({region.right:.2f} {region.top:.2f}) um")

# Draw the cells
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_region")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["unchanged", "added", "removed", "macro", "title", "wire"], 1)}
counts = {"unchanged": 0, "macro": 0}
for name, cell in final.items():
    master = cell[0]
    if name in added or is_fill(master):
        continue
    shape = box(cell)
    if not shape.overlaps(region):
        continue
    if metal_only and name in claimed:
        top.shapes(layers["added"]).insert(shape)
    elif metal_only and name in joined:
        top.shapes(layers["removed"]).insert(shape & region)
    elif master in cell_sizes:
        top.shapes(layers["unchanged"]).insert(shape & region)
        counts["unchanged"] += 1
    elif master in macro_sizes:
        top.shapes(layers["macro"]).insert(shape & region)
        top.shapes(layers["title"]).insert(db.DText(name.replace("\\/", "/"), db.DTrans((shape & region).center())))
        counts["macro"] += 1
    else:
        fail(f"{name}: {master} is in no LEF")
if metal_only:
    for start_point, end_point in wires:
        path = db.DPath([db.DPoint(start_point[0] / units, start_point[1] / units),
                         db.DPoint(end_point[0] / units, end_point[1] / units)], 0.6)
        top.shapes(layers["wire"]).insert(path)
for cell in added.values():
    top.shapes(layers["added"]).insert(box(cell))
for cell in removed.values():
    top.shapes(layers["removed"]).insert(box(cell))

# Write the title lines
title_height = region.width() * 0.08
if metal_only:
    titles = [f"ECO region ({region.left:.1f} {region.bottom:.1f}) to ({region.right:.1f} {region.top:.1f}) um, "
              f"{args.margin:g} um around the rerouted nets",
              f"{len(rerouted)} nets (green), {len(claimed)} claimed spare{'s' if len(claimed) != 1 else ''} (red), "
              f"{len(joined - claimed)} cells joined (blue)"]
else:
    titles = [f"ECO region ({region.left:.1f} {region.bottom:.1f}) to ({region.right:.1f} {region.top:.1f}) um, "
              f"{args.margin:g} um around the changed cells",
              f"{len(added)} added (red), {len(removed)} removed (blue), {counts['unchanged']} unchanged (grey), "
              f"{counts['macro']} macros, fill omitted"]
for line, title in enumerate(titles):
    top.shapes(layers["title"]).insert(
        db.DText(title, db.DTrans(db.DVector(region.left + 2, region.top + title_height * (0.65 - 0.35 * line)))))
view_box = db.DBox(region.left, region.bottom, region.right, region.top + title_height)

# Save the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.set_config("default-text-size", "1")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
styles = {"unchanged": (0xc8c8c8, 0xb0b0b0, 0), "added": (0xe00000, 0xa00000, 0),
          "removed": (0x2040ff, 0x2040ff, 1), "macro": (0x303030, 0x303030, 1), "title": (0x000000, 0x000000, 1),
          "wire": (0x00a000, 0x00a000, 0)}
for name, (fill_color, frame_color, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    node.fill_color = fill_color
    node.frame_color = frame_color
    node.dither_pattern = pattern
    node.width = 2 if name in ("removed", "macro") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = round(args.width * view_box.height() / view_box.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, view_box, False)
size = os.path.getsize(args.out)
for title in titles:
    print(f"eco_picture: {title}")
print(f"eco_picture: wrote {args.out}, {args.width} x {height} px, {size // 1024} KB")
if size > 300 * 1024:
    fail(f"{args.out} is over 300 KB")
