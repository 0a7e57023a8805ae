#!/usr/bin/env python3
"""Lane view figures against their reference timing."""

import argparse
import datetime
import math
import os
import sys

FIGURES = {
    "lane_views": ["setup_slack", "hold_slack", "max_arrival", "min_arrival"],
    "lane_boundary": ["setup_slack", "hold_slack"],
}


class Unreadable(Exception):
    pass


def read_figures(path, check):
    """Return {(key, figure): (value or None, startpoint, endpoint)} from one timing run."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in FIGURES[check]:
                raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
            key, figure, value, start, end = fields
            if value == "none":
                number_value = None
            else:
                try:
                    number_value = float(value)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed value '{value}'")
                if not math.isfinite(number_value):
                    raise Unreadable(f"{path}:{number}: value '{value}' is not finite")
            if (key, figure) in figures:
                raise Unreadable(f"{path}:{number}: {key} {figure} appears twice")
            figures[(key, figure)] = (number_value, start, end)
    if not figures:
        raise Unreadable(f"{path} holds no figures")
    return figures


def stamp(path):
    if not os.path.exists(path):
        return "missing"
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return lines


def value_text(value):
    return "none" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, choices=sorted(FIGURES))
    parser.add_argument("--title", required=True)
    parser.add_argument("--model", required=True, help="name of the timing under test")
    parser.add_argument("--reference", required=True, help="name of the timing it must match")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--pair", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "MODEL_FIGURES", "REFERENCE_FIGURES"))
    parser.add_argument("--source", nargs="*", default=[], help="files read by the timing runs")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    name = args.check
    tolerance = args.tolerance_ps

    # Read every run
    faults = []
    rows = []
    for mode, corner, model_path, reference_path in args.pair:
        try:
            model = read_figures(model_path, name)
            reference = read_figures(reference_path, name)
        except Unreadable as fault:
            faults.append(f"{mode} {corner}: {fault}")
            continue
        timed = 0
        for key, figure in sorted(set(model) | set(reference)):
            model_value = model.get((key, figure), ("missing", "", ""))[0]
            reference_value, start, end = reference.get((key, figure), ("missing", "", ""))
            if "missing" in (model_value, reference_value):
                side = args.model if model_value == "missing" else args.reference
                faults.append(f"{mode} {corner}: {key} {figure} is missing from the {side} figures")
                continue
            if model_value is None and reference_value is None:
                rows.append((mode, corner, key, figure, None, None, None, "untimed", start, end))
                continue
            if model_value is None or reference_value is None:
                side = args.model if model_value is None else args.reference
                rows.append((mode, corner, key, figure, model_value, reference_value, None,
                             f"MISS, no path in the {side}", start, end))
                continue
            timed += 1
            difference = (model_value - reference_value) * 1000.0
            status = "ok" if abs(difference) <= tolerance else "MISS"
            rows.append((mode, corner, key, figure, model_value, reference_value, difference, status, start, end))
        if not timed:
            faults.append(f"{mode} {corner}: no figure was timed on both sides")
        print(f"{name}: {mode} {corner}, {timed} figures on both sides")

    misses = [row for row in rows if row[7].startswith("MISS")]
    untimed = [row for row in rows if row[7] == "untimed"]

    # Find the largest difference of each mode and corner
    largest = []
    for mode, corner, _, _ in args.pair:
        measured = [row for row in rows if row[0] == mode and row[1] == corner and row[6] is not None]
        if not measured:
            largest.append([mode, corner, "none", "", "", "", "", "no figures"])
            continue
        row = max(measured, key=lambda item: abs(item[6]))
        count = sum(1 for item in misses if item[0] == mode and item[1] == corner)
        largest.append([mode, corner, row[2], row[3], value_text(row[4]), value_text(row[5]),
                        f"{row[6]:+.1f}", f"{count} misses" if count else "ok"])

    # Write the report
    lines = [args.title, "", f"Written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}."]
    lines += args.note
    lines.append(f"Differences are {args.model} minus {args.reference}, in ps, with a tolerance of {tolerance:g} ps.")
    if args.source:
        lines += ["", "Files read:"]
        lines += [f"  {path}  {stamp(path)}" for path in args.source]
    lines += ["", "Largest difference by mode and corner:"]
    key_name = "port" if name == "lane_views" else "lane/direction"
    lines += table(["mode", "corner", key_name, "figure", f"{args.model} ns", f"{args.reference} ns", "diff ps", "result"],
                   largest)
    if name == "lane_boundary":
        lines += ["", "Worst slack through each lane's pins:"]
        body = []
        for row in rows:
            lane, direction = row[2].rsplit("/", 1)
            body.append([lane, direction, row[0], row[1], row[3].replace("_slack", ""), value_text(row[4]),
                         value_text(row[5]), "" if row[6] is None else f"{row[6]:+.1f}", row[7]])
        lines += table(["lane", "direction", "mode", "corner", "check", f"{args.model} ns", f"{args.reference} ns",
                        "diff ps", "result"], body)
        lines += ["", f"Worst paths in the {args.reference} timing:"]
        lines += [f"  {row[2]} {row[0]} {row[1]} {row[3]}: {row[8]} to {row[9]}" for row in rows]
    if misses:
        lines += ["", f"Misses ({len(misses)}), largest first:"]
        ordered = sorted(misses, key=lambda item: -abs(item[6]) if item[6] is not None else -math.inf)
        lines += table(["mode", "corner", key_name, "figure", f"{args.model} ns", f"{args.reference} ns", "diff ps",
                        "result"],
                       [[row[0], row[1], row[2], row[3], value_text(row[4]), value_text(row[5]),
                         "" if row[6] is None else f"{row[6]:+.1f}", row[7]] for row in ordered])
    if untimed:
        lines += ["", "Timed on neither side (no constrained path):"]
        for mode, corner, _, _ in args.pair:
            keys = sorted({row[2] for row in untimed if row[0] == mode and row[1] == corner})
            if keys:
                lines.append(f"  {mode} {corner}: {', '.join(keys)}")
    if faults:
        lines += ["", "Faults:"] + [f"  {fault}" for fault in faults]
    verdict = "FAIL" if misses or faults else "PASS"
    lines += ["", f"{name}: {verdict}, {len(misses)} misses beyond {tolerance:g} ps, {len(faults)} faults"]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Say the result
    for row in largest:
        print(f"{name}: {row[0]} {row[1]} largest difference {row[6] or 'none'} ps at {row[2]} {row[3]} ({row[7]})")
    for fault in faults:
        print(f"{name}: fault: {fault}")
    print(f"{name}: {verdict}, report in {args.report}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
