#!/usr/bin/env python3
"""Synchronizer stages in the SDF"""

import argparse
import pathlib
import re
import sys
import tomllib

CELL = re.compile(r"^\s*\(CELL\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\)\s*$")

# Limits that each crossing scheme misses by design, on the stages that its entry names
CHECKS = {
    "synchroniser": re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s+\((?:posedge|negedge)\s+D\)\s"),
    "reset": re.compile(r"^\s*\((RECOVERY|REMOVAL|RECREM)\s"),
}


def crossing_stages(config):
    """The stages of every synchronizer and reset crossing, as SDF paths, with their scheme"""
    with config.open("rb") as handle:
        crossings = tomllib.load(handle).get("crossing", [])
    stages = {}
    for crossing in crossings:
        scheme = crossing.get("scheme")
        if scheme in CHECKS:
            for name in crossing.get("to", []):
                stages[name.replace(".", "/")] = scheme
    return stages


def matches(instance, stage):
    """An SDF instance is the stage itself or a bit or register of it"""
    name = instance.replace("\\", "")
    return name == stage or name.startswith(stage + "$") or name.startswith(stage + "[")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, type=pathlib.Path)
    parser.add_argument("--sdf", required=True, type=pathlib.Path)
    args = parser.parse_args()

    stages = crossing_stages(args.config)
    if not stages:
        print(f"sdf: FAIL, {args.config} names no synchronizer or reset crossing")
        return 1

    # Drop the limits that the crossings miss by design
    # The cell model's own limits are zero, so a stage then takes an asynchronous edge as old or new data.
    dropped = {stage: [] for stage in stages}
    output = []
    current = None
    for line in args.sdf.read_text().splitlines(keepends=True):
        if CELL.match(line):
            current = None
        match = INSTANCE.match(line)
        if match:
            current = next((stage for stage in stages if matches(match.group(1), stage)), None)
        if current and CHECKS[stages[current]].match(line):
            dropped[current].append(line.strip())
            continue
        output.append(line)

    for stage, lines in dropped.items():
        kinds = sorted(set(line.split()[0].lstrip("(").lower() for line in lines))
        print(f"sdf: {stage} ({stages[stage]}): {len(lines)} limits left out, {' '.join(kinds) or 'none found'}")
    missing = [stage for stage, lines in dropped.items() if not lines]
    if missing:
        print(f"sdf: FAIL, {args.sdf} has no such limit on {', '.join(missing)}")
        return 1
    temporary = args.sdf.with_name(args.sdf.name + ".tmp")
    temporary.write_text("".join(output))
    temporary.replace(args.sdf)
    print(f"sdf: wrote {args.sdf} without the crossing limits of {len(stages)} synchronizer stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
