#!/usr/bin/env python3
"""Late copy of a timing view."""

import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
CLOCKED_TYPES = ("rising_edge", "falling_edge")


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"view_shift: unbalanced braces after offset {start}")


def groups(text, pattern):
    """(start, end, match) of every group whose header matches pattern."""
    found = []
    for match in re.finditer(pattern + r"\s*\{", text):
        found.append((match.start(), block_end(text, match.end() - 1), match))
    return found


def shift_values(table, delay):
    def shift_list(match):
        numbers = [f"{float(value) + delay:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if not values:
        sys.exit("view_shift: a delay table has no values")
    shifted = re.sub(r'"([^"]*)"', shift_list, values.group(0))
    return table[:values.start()] + shifted + table[values.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ps", type=float, required=True, help="delay added to every clock-to-output table")
    parser.add_argument("--pin", action="append", help="output pins to shift; all of them by default")
    args = parser.parse_args()
    text = open(args.liberty).read()

    # Convert the shift to the library's time unit
    unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not unit:
        sys.exit(f"view_shift: {args.liberty} has no time unit of 1ns or 1ps")
    delay = args.ps / 1000.0 if unit.group(1) == "ns" else args.ps

    # Shift the delay tables of each clocked arc, last group first so that offsets stay valid
    edits = []
    pins = set()
    for pin_start, pin_end, pin in groups(text, r'\bpin\s*\(\s*"?([^")]+)"?\s*\)'):
        name = pin.group(1)
        body = text[pin_start:pin_end]
        if not re.search(r"direction\s*:\s*output", body) or (args.pin and name not in args.pin):
            continue
        for arc_start, arc_end, _ in groups(body, r"\btiming\s*\(\s*\)"):
            arc = body[arc_start:arc_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind or kind.group(1) not in CLOCKED_TYPES:
                continue
            for table_start, table_end, _ in groups(arc, r"\b(?:" + "|".join(DELAY_TABLES) + r")\s*\([^)]*\)"):
                start = pin_start + arc_start + table_start
                edits.append((start, pin_start + arc_start + table_end))
                pins.add(name)
    if not edits:
        sys.exit(f"view_shift: no clock-to-output table found in {args.liberty}")
    for start, end in sorted(edits, reverse=True):
        text = text[:start] + shift_values(text[start:end], delay) + text[end:]

    # Write the copy
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"view_shift: {len(edits)} clock-to-output tables of {len(pins)} pins {args.ps:+g} ps late in {args.out}")
    missing = [name for name in args.pin or [] if name not in pins]
    if missing:
        sys.exit(f"view_shift: no clock-to-output table on {', '.join(missing)}")


if __name__ == "__main__":
    sys.exit(main())
