#!/usr/bin/env python3
# Spare cell spacing check

import argparse
import re
import sys
import time

import numpy as np

# Spare group contents
GROUP_MASTERS = {
    "inv1": "sg13g2_inv_2",
    "inv2": "sg13g2_inv_2",
    "buf": "sg13g2_buf_2",
    "nand2": "sg13g2_nand2_2",
    "nor2": "sg13g2_nor2_2",
    "aoi21": "sg13g2_a21oi_1",
    "mux2": "sg13g2_mux2_1",
    "flop": "sg13g2_sdfrbp_1",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
TIE_PARTS = ("tielo", "tiehi")
SPARE_NAME = re.compile(r"spare_(\d+)_([A-Za-z0-9]+)")

# Cells that are neither logic nor spares
EXCLUDED_MASTERS = [
    ("fill and decap", re.compile(r"sg13g2_(fill|decap)_\w+")),
    ("tie", re.compile(r"sg13g2_tie\w*")),
    ("antenna diode", re.compile(r"sg13g2_antennanp")),
]

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
WORST_LISTED = 50


class ParseError(Exception):
    pass


def say(line):
    print(f"spare spacing: {line}", flush=True)


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        tokens = re.sub(r"#[^\n]*", " ", text).split()
        macro = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if macro is None:
                if token == "PROPERTYDEFINITIONS":
                    while index + 1 < len(tokens) and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                        index += 1
                    index += 1
                elif token == "MACRO" and index + 1 < len(tokens):
                    macro = tokens[index + 1]
                    classes[macro] = ""
                    index += 1
            elif token == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro:
                if macro not in sizes:
                    raise ParseError(f"{path}: MACRO {macro} has no SIZE")
                macro = None
                index += 1
            elif token == "CLASS" and not classes[macro]:
                end = tokens.index(";", index)
                classes[macro] = " ".join(tokens[index + 1:end])
                index = end
            elif token == "SIZE" and macro not in sizes:
                if index + 4 >= len(tokens) or tokens[index + 2] != "BY":
                    raise ParseError(f"{path}: bad SIZE in MACRO {macro}")
                try:
                    sizes[macro] = (float(tokens[index + 1]), float(tokens[index + 3]))
                except ValueError:
                    raise ParseError(f"{path}: bad SIZE in MACRO {macro}")
                index += 3
            index += 1
        if macro is not None:
            raise ParseError(f"{path}: MACRO {macro} has no END")
    cells = {name for name, kind in classes.items() if kind.split()[:1] == ["CORE"]}
    if not cells:
        raise ParseError("the LEF files hold no standard cell (MACRO of CLASS CORE)")
    return sizes, cells


def parse_component(tokens, line_number):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(f"line {line_number}: component statement not understood")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            field = tokens[index + 2:index + 7]
            if len(field) < 5 or field[0] != "(" or field[3] != ")" or field[4] not in ORIENTATIONS:
                raise ParseError(f"line {line_number}: bad location for {name}")
            try:
                place = (int(field[1]), int(field[2]), field[4])
            except ValueError:
                raise ParseError(f"line {line_number}: bad location for {name}")
            index += 7
        else:
            index += 1
    return name, master, place


def read_def(path):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise ParseError(f"{path} is not a text file")

    design = {"units": None, "divider": "/", "name": None, "components": [], "lines": lines}
    number = 0
    while number < len(lines):
        tokens = lines[number].split()
        number += 1
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(tokens) < 4 or not tokens[3].isdigit():
                raise ParseError(f"line {number}: bad UNITS statement")
            design["units"] = int(tokens[3])
        elif tokens[:1] == ["DIVIDERCHAR"] and len(tokens) >= 2:
            design["divider"] = tokens[1].strip('"')
        elif tokens[:1] == ["DESIGN"] and len(tokens) >= 2:
            design["name"] = tokens[1]
        elif tokens[:1] == ["COMPONENTS"]:
            break
    else:
        raise ParseError(f"{path} has no COMPONENTS section")
    if not design["units"]:
        raise ParseError(f"{path} has no UNITS DISTANCE MICRONS before COMPONENTS")
    try:
        declared = int(tokens[1])
    except (IndexError, ValueError):
        raise ParseError(f"line {number}: bad COMPONENTS count")
    design["count_line"] = number - 1

    # Read the component statements
    statement = []
    first = None
    while True:
        if number >= len(lines):
            raise ParseError(f"{path} ends inside COMPONENTS")
        tokens = lines[number].split()
        number += 1
        if not tokens:
            continue
        if not statement and tokens[:2] == ["END", "COMPONENTS"]:
            break
        if not statement:
            first = number - 1
        statement += tokens
        if statement[-1] == ";":
            name, master, place = parse_component(statement, first + 1)
            design["components"].append((name, master, place, first, number - 1))
            statement = []
    if len(design["components"]) != declared:
        raise ParseError(f"{path} declares {declared} components but holds {len(design['components'])}")

    # Require a complete file
    tail = [line.strip() for line in lines[number:] if line.strip()]
    if not tail or tail[-1] != "END DESIGN":
        raise ParseError(f"{path} does not end with END DESIGN")
    return design


def kind_of(part, kinds):
    if part in kinds:
        return part
    if part[-1:].isdigit() and part[:-1] in kinds:
        return part[:-1]
    return None


def spare_key(name, divider):
    # Drop the escapes first, so that an escaped divider of a flattened name splits like a real one
    plain = re.sub(r"\\(.)", r"\1", name)
    prefix, _, leaf = plain.rpartition(divider)
    match = SPARE_NAME.fullmatch(leaf)
    if not match:
        return None, None
    return (prefix, int(match.group(1)), match.group(1)), match.group(2)


def group_label(key):
    return f"{key[0]}/spare_{key[2]}" if key[0] else f"spare_{key[2]}"


def classify(design, sizes, cells, kinds):
    units = design["units"]
    logic = {"name": [], "x": [], "y": []}
    spares = []
    groups = {}
    excluded = {label: 0 for label, _ in EXCLUDED_MASTERS}
    macros = {}
    unplaced_logic = 0
    for name, master, place, _, _ in design["components"]:
        key, part = spare_key(name, design["divider"])
        if key:
            groups.setdefault(key, []).append((part, name, master, place))
            continue
        if master not in cells:
            macros[master] = macros.get(master, 0) + 1
            continue
        label = next((label for label, pattern in EXCLUDED_MASTERS if pattern.fullmatch(master)), None)
        if label:
            excluded[label] += 1
            continue
        if place is None:
            unplaced_logic += 1
            continue
        width, height = sizes[master]
        if place[2] in TURNED:
            width, height = height, width
        logic["name"].append(name)
        logic["x"].append(place[0] / units + width / 2)
        logic["y"].append(place[1] / units + height / 2)

    # Judge each group and collect its spares
    problems = []
    order = sorted(groups, key=lambda key: (key[0], key[1], key[2]))
    labels = []
    spare_area = 0.0
    tie_area = 0.0
    for group_index, key in enumerate(order):
        label = group_label(key)
        labels.append(label)
        members = groups[key]
        parts = [member[0] for member in members]
        faults = []
        missing = [part for part in GROUP_MASTERS if part not in parts]
        if missing:
            faults.append("is missing " + " ".join(missing))
        repeated = sorted({part for part in parts if parts.count(part) > 1})
        if repeated:
            faults.append("repeats " + " ".join(repeated))
        unknown = sorted({part for part in parts if part not in GROUP_MASTERS})
        if unknown:
            faults.append("holds unknown parts " + " ".join(unknown))
        for part, name, master, place in members:
            if part in GROUP_MASTERS and master != GROUP_MASTERS[part]:
                faults.append(f"has {name} as {master}, not {GROUP_MASTERS[part]}")
            if master not in sizes:
                faults.append(f"has {name} of master {master}, which no LEF holds")
                continue
            if place is None:
                faults.append(f"has {name} unplaced")
                continue
            width, height = sizes[master]
            if part in TIE_PARTS:
                tie_area += width * height
                continue
            spare_area += width * height
            kind = kind_of(part, kinds)
            if kind is None or part not in GROUP_MASTERS:
                continue
            if place[2] in TURNED:
                width, height = height, width
            spares.append((kind, group_index, name, place[0] / units + width / 2, place[1] / units + height / 2))
        for fault in faults:
            problems.append(f"group {label} {fault}")

    logic = {
        "name": logic["name"],
        "xy": np.column_stack([np.array(logic["x"], dtype=float), np.array(logic["y"], dtype=float)])
        if logic["name"] else np.zeros((0, 2)),
    }
    census = {"excluded": excluded, "macros": macros, "unplaced": unplaced_logic}
    return logic, spares, labels, problems, census, (spare_area, tie_area)


def nearest(points, targets, target_groups, tile_size=128):
    # Nearest target and nearest target of another group, for every point, in Manhattan distance
    count = len(points)
    first = np.full(count, np.inf)
    first_index = np.full(count, -1)
    other = np.full(count, np.inf)
    if count == 0 or len(targets) == 0:
        return first, first_index, other

    # Bucket the points into square tiles
    low = points.min(axis=0)
    high = points.max(axis=0)
    extent = np.maximum(high - low, 1.0)
    side = max(float(np.sqrt(extent[0] * extent[1] * tile_size / count)), 1.0)
    columns = int(extent[0] // side) + 1
    tile = ((points[:, 1] - low[1]) // side).astype(np.int64) * columns + ((points[:, 0] - low[0]) // side).astype(np.int64)
    order = np.argsort(tile, kind="stable")
    starts = np.flatnonzero(np.diff(tile[order], prepend=-1))
    ends = np.append(starts[1:], count)

    target_x = targets[:, 0]
    target_y = targets[:, 1]
    for start, end in zip(starts, ends):
        members = order[start:end]
        tile_points = points[members]
        x0, y0 = tile_points.min(axis=0)
        x1, y1 = tile_points.max(axis=0)

        # Keep targets that can be nearest or nearest of a second group
        # The bound is the second group's best worst-case distance over the tile's box, because every point
        # in the tile has either that group or the best one as a group other than its nearest.
        closest = np.maximum(0, np.maximum(x0 - target_x, target_x - x1)) + np.maximum(0, np.maximum(y0 - target_y, target_y - y1))
        farthest = np.maximum(np.abs(target_x - x0), np.abs(target_x - x1)) + np.maximum(np.abs(target_y - y0), np.abs(target_y - y1))
        ranked = np.argsort(farthest, kind="stable")
        differs = target_groups[ranked] != target_groups[ranked[0]]
        bound = farthest[ranked[np.argmax(differs)]] if differs.any() else np.inf
        candidates = np.flatnonzero(closest <= bound)

        # Measure against the remaining targets
        distance = (np.abs(tile_points[:, 0:1] - target_x[candidates]) + np.abs(tile_points[:, 1:2] - target_y[candidates]))
        best = np.argmin(distance, axis=1)
        rows = np.arange(len(members))
        first[members] = distance[rows, best]
        first_index[members] = candidates[best]
        same = target_groups[candidates][None, :] == target_groups[candidates[best]][:, None]
        other[members] = np.where(same, np.inf, distance).min(axis=1)
    return first, first_index, other


def measure(logic, spares, kinds):
    results = {}
    for kind in kinds:
        chosen = [spare for spare in spares if spare[0] == kind]
        targets = np.array([(spare[3], spare[4]) for spare in chosen], dtype=float).reshape(-1, 2)
        groups = np.array([spare[1] for spare in chosen], dtype=np.int64)
        first, first_index, other = nearest(logic["xy"], targets, groups)
        results[kind] = {
            "spares": chosen,
            "distance": first,
            "group": groups[first_index] if len(chosen) else np.full(len(first), -1),
            "other": other,
        }
    return results


def pick_group(results, group_count):
    # Score each group by the largest distance that its loss leaves a logic cell that had it as nearest
    score = np.full(group_count, -np.inf)
    worst_kind = [None] * group_count
    for kind, result in results.items():
        if not len(result["spares"]):
            continue
        lost = np.full(group_count, -np.inf)
        np.maximum.at(lost, result["group"], result["other"])
        better = lost > score
        score = np.where(better, lost, score)
        for index in np.flatnonzero(better):
            worst_kind[index] = kind
    index = int(np.argmax(score))
    return index, float(score[index]), worst_kind[index]


def write_without(design, drop, path):
    lines = design["lines"]
    skip = np.zeros(len(lines), dtype=bool)
    kept = 0
    for name, _, _, first, last in design["components"]:
        if name in drop:
            skip[first:last + 1] = True
        else:
            kept += 1
    with open(path, "w") as stream:
        for number, line in enumerate(lines):
            if skip[number]:
                continue
            if number == design["count_line"]:
                line = re.sub(r"COMPONENTS\s+\d+", f"COMPONENTS {kept}", line)
            stream.write(line + ("\n" if number < len(lines) - 1 else ""))


def main():
    parser = argparse.ArgumentParser(description="Distance from every logic cell to the nearest spare of each kind")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kinds", required=True, help="comma-separated spare kinds, for example inv,buf,nand2")
    parser.add_argument("--spacing", type=float, required=True, help="largest distance in um")
    parser.add_argument("--report")
    parser.add_argument("--write-without-group", metavar="DEF",
                        help="write a copy without the group whose loss leaves the largest gap, and judge nothing")
    args = parser.parse_args()
    started = time.monotonic()

    kinds = [kind.strip() for kind in args.kinds.split(",") if kind.strip()]
    if not kinds or len(set(kinds)) != len(kinds):
        say(f"FAIL the kinds '{args.kinds}' are empty or repeated")
        return 1
    if args.spacing <= 0:
        say(f"FAIL the spacing {args.spacing} um is not positive")
        return 1

    # Read the views
    try:
        sizes, cells = read_lef(args.lef)
        say(f"read {len(cells)} standard cells and {len(sizes) - len(cells)} other masters from {len(args.lef)} LEF files")
        design = read_def(args.def_path)
    except ParseError as error:
        say(f"FAIL {error}")
        return 1
    say(f"read {len(design['components'])} components of {design['name']} from {args.def_path}, {design['units']} units per um")
    unknown = sorted({master for _, master, _, _, _ in design["components"] if master not in sizes})
    if unknown:
        say("masters in no LEF, taken as macros: " + " ".join(unknown))

    # Sort the components
    logic, spares, labels, problems, census, areas = classify(design, sizes, cells, kinds)
    excluded = ", ".join(f"{count} {label}" for label, count in census["excluded"].items())
    macros = sum(census["macros"].values())
    say(f"{len(logic['name'])} logic cells, {len(spares)} measured spares, excluded {excluded}, {macros} macros, "
        f"{census['unplaced']} unplaced")
    say(f"{len(labels)} groups found, {len(labels) - len({problem.split()[1] for problem in problems})} complete")
    loose = sorted({part for part in GROUP_MASTERS if part not in TIE_PARTS and kind_of(part, kinds) is None})
    if loose:
        say("parts outside the kinds, not measured: " + " ".join(loose))

    # Measure each kind
    results = measure(logic, spares, kinds)

    # Write the copy for the failure test
    if args.write_without_group:
        if not labels or not len(logic["name"]):
            say("FAIL no spare group or no logic cell to work from")
            return 1
        index, gap, kind = pick_group(results, len(labels))
        drop = set()
        for name, _, _, _, _ in design["components"]:
            key, _ = spare_key(name, design["divider"])
            if key and group_label(key) == labels[index]:
                drop.add(name)
        write_without(design, drop, args.write_without_group)
        say(f"removed group {labels[index]} ({len(drop)} cells): its loss leaves a logic cell {gap:.1f} um from the "
            f"nearest {kind}, against {args.spacing:g} um")
        say(f"wrote {args.write_without_group}")
        return 0

    # Judge each kind
    lines = []
    failures = list(problems)
    for kind in kinds:
        result = results[kind]
        distance = result["distance"]
        if not result["spares"]:
            lines.append(f"{kind:6} no spare")
            failures.append(f"kind {kind} has no spare")
            continue
        if not len(distance):
            lines.append(f"{kind:6} {len(result['spares'])} spares, no logic cell")
            continue
        worst = int(np.argmax(distance))
        over = int(np.count_nonzero(distance > args.spacing + 1e-6))
        x, y = logic["xy"][worst]
        lines.append(f"{kind:6} {len(result['spares'])} spares, largest {distance[worst]:.1f} um at "
                     f"{logic['name'][worst]} ({x:.2f}, {y:.2f}), {over} over {args.spacing:g} um")
        if over:
            failures.append(f"kind {kind}: {over} logic cells over {args.spacing:g} um, up to {distance[worst]:.1f} um")
    if not len(logic["name"]):
        failures.append("no logic cell found")
    for line in lines:
        say(line)
    say(f"{len(labels)} groups, spare area {areas[0]:.1f} um2, tie area {areas[1]:.1f} um2")

    # Write the report
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(f"Spare spacing of {design['name']} from {args.def_path}, limit {args.spacing:g} um\n\n")
            stream.write(f"groups {len(labels)}, logic cells {len(logic['name'])}, "
                         f"spare area {areas[0]:.1f} um2, tie area {areas[1]:.1f} um2\n\n")
            for line in lines:
                stream.write(line + "\n")
            stream.write("\n")
            for problem in failures:
                stream.write("FAIL " + problem + "\n")
            for kind in kinds:
                distance = results[kind]["distance"]
                over = np.flatnonzero(distance > args.spacing + 1e-6)
                if not len(over):
                    continue
                listed = over[np.argsort(-distance[over], kind="stable")][:WORST_LISTED]
                stream.write(f"\nfarthest {len(listed)} of {len(over)} logic cells over the limit for {kind}\n")
                for cell in listed:
                    x, y = logic["xy"][cell]
                    stream.write(f"  {distance[cell]:8.1f} um  ({x:9.2f}, {y:9.2f})  {logic['name'][cell]}\n")
        say(f"wrote {args.report}")

    # Give the verdict
    elapsed = time.monotonic() - started
    for problem in failures:
        say("FAIL " + problem)
    if failures:
        say(f"FAIL with {len(failures)} problem{'s' if len(failures) > 1 else ''}, {elapsed:.1f} s")
        return 1
    say(f"PASS every kind within {args.spacing:g} um, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
