#!/usr/bin/env python3
# ECO change report

import argparse
import glob
import hashlib
import os
import re
import sys

FILL = re.compile(r"^sg13g2_fill_\d+$")


def say(text):
    print(f"eco: {text}", flush=True)


# Read the cells and nets of a DEF
# A net's wiring is kept as a digest of its routed text, which changes with any wire or via.
def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)(.*);", text)
                if not match:
                    raise SystemExit(f"{path}: unread component {text[:80]}")
                name, master, rest = match.groups()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                cells[name] = (master, place.groups() if place else None)
            else:
                match = re.match(r"- (\S+)(.*);", text)
                if not match:
                    raise SystemExit(f"{path}: unread net {text[:80]}")
                name, rest = match.groups()
                routed = rest.find("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", rest[:routed] if routed >= 0 else rest)))
                wiring = hashlib.sha1(rest[routed:].encode()).hexdigest() if routed >= 0 else None
                nets[name] = (pins, wiring)
    return cells, nets


# Read the reasons that the stages logged
def read_reasons(folder):
    reasons = {}
    for path in sorted(glob.glob(os.path.join(folder, "eco_*.tsv"))):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 4:
                    kind, name, master, reason = fields
                    reasons[(kind, name)] = reason
    return reasons


def main():
    parser = argparse.ArgumentParser(description="List what an ECO changed against its start database")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--reports", required=True, help="folder of the stages' change logs")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start_cells, start_nets = read_def(options.start)
    final_cells, final_nets = read_def(options.final)
    reasons = read_reasons(options.reports)
    say(f"read {len(start_cells)} cells and {len(start_nets)} nets of {options.start}, "
        f"{len(final_cells)} and {len(final_nets)} of {options.final}")

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    kept = [name for name in final_cells if name in start_cells]
    resized = sorted(name for name in kept if final_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in kept if final_cells[name][1] != start_cells[name][1])
    rerouted = sorted(name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)

    def is_fill(cells, name):
        return bool(FILL.match(cells[name][0]))

    def reason(kind, name, fallback):
        return reasons.get((kind, name), fallback)

    def place(cells, name):
        spot = cells[name][1]
        return f"({spot[1]} {spot[2]}) {spot[3]}" if spot else "unplaced"

    lines = []
    logic_added = [name for name in added if not is_fill(final_cells, name)]
    fill_added = [name for name in added if is_fill(final_cells, name)]
    logic_removed = [name for name in removed if not is_fill(start_cells, name)]
    fill_removed = [name for name in removed if is_fill(start_cells, name)]
    lines.append(f"start  {options.start}")
    lines.append(f"final  {options.final}")
    lines.append("")
    lines.append(f"cells added: {len(added)} ({len(logic_added)} logic, {len(fill_added)} fill)")
    for name in logic_added:
        lines.append(f"  {name} {final_cells[name][0]} {place(final_cells, name)}: {reason('added', name, 'no reason logged')}")
    for name in fill_added:
        lines.append(f"  {name} {final_cells[name][0]} {place(final_cells, name)}: fill of the rows around the changed cells")
    lines.append(f"cells removed: {len(removed)} ({len(logic_removed)} logic, {len(fill_removed)} fill)")
    for name in logic_removed:
        lines.append(f"  {name} {start_cells[name][0]} {place(start_cells, name)}: {reason('removed', name, 'no reason logged')}")
    for name in fill_removed:
        lines.append(f"  {name} {start_cells[name][0]} {place(start_cells, name)}: fill taken out for the changed cells")
    fill_resized = [name for name in resized if is_fill(start_cells, name)]
    lines.append(f"cells resized: {len(resized)} ({len(resized) - len(fill_resized)} logic, {len(fill_resized)} fill)")
    for name in resized:
        fallback = "fill of the rows around the changed cells" if is_fill(start_cells, name) else "no reason logged"
        lines.append(f"  {name} {start_cells[name][0]} to {final_cells[name][0]}: {reason('resized', name, fallback)}")
    lines.append(f"cells moved: {len(moved)}")
    for name in moved:
        lines.append(f"  {name} {start_cells[name][0]} {place(start_cells, name)} to {place(final_cells, name)}")
    lines.append(f"nets rerouted: {len(rerouted) + len(new_nets)} ({len(rerouted)} changed, {len(new_nets)} new), "
                 f"{len(gone_nets)} removed")
    for name in rerouted:
        lines.append(f"  {name}")
    for name in new_nets:
        lines.append(f"  {name} (new)")
    for name in gone_nets:
        lines.append(f"  {name} (removed)")

    with open(options.report + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(options.report + ".part", options.report)
    say(f"{len(added)} cells added ({len(logic_added)} logic), {len(removed)} removed ({len(logic_removed)} logic), "
        f"{len(resized)} resized, {len(moved)} moved, {len(rerouted) + len(new_nets)} nets rerouted")
    unexplained = [name for name in logic_added if ("added", name) not in reasons] + \
                  [name for name in logic_removed if ("removed", name) not in reasons] + \
                  [name for name in resized if ("resized", name) not in reasons and not is_fill(start_cells, name)]
    if moved or unexplained:
        for name in moved:
            say(f"start cell {name} moved")
        for name in unexplained:
            say(f"cell {name} changed with no reason logged")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
