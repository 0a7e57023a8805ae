#!/usr/bin/env python3
"""Bring-up results table"""

import argparse
import pathlib
import re
import sys

LATENCY_LIMIT = 80
BRINGUPS_PER_SEED = 4

CONFIGS = {
    "rtl": "RTL",
    "lane": "Lane",
    "lane_slow": "Lane slow",
    "lane_fast": "Lane fast",
    "top": "Top",
    "top_slow": "Top slow",
    "top_fast": "Top fast",
}

RESULT = re.compile(r"^\[edge (\d+)\] bring-up (\d+) result: seed (\d+), lane skews (\d+) (\d+) (\d+) (\d+) octets, "
                    r"reset to SYSREF (-?\d+) edges, latency (.+) cycles over (\d+) multiframes")
START = re.compile(r"^\[edge (\d+)\] bring-up \d+: link delays")
RELEASE = re.compile(r"^\[edge \d+\] reset released after edge (\d+)")


def read_run(log, args, violation):
    """Results, verdict and timing checks of one run"""
    run = {"results": {}, "problems": [], "violations": 0, "in_reset": 0}
    lines = log.read_text(errors="replace").splitlines()
    status = log.with_name(log.name + ".status")
    if not status.exists() or status.read_text().strip() != "0":
        run["problems"].append(f"{log.name}: the simulator exited with {status.read_text().strip() if status.exists() else 'no status'}")
    verdict = [line for line in lines if not line.startswith("- ") and ": warning: " not in line]
    if not verdict or verdict[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        run["problems"].append(f"{log.name}: the bench did not pass ({verdict[-1] if verdict else 'empty log'})")

    # reset windows in clk_dev edges, from the power-up reset on
    windows = []
    opened = 0
    for line in lines:
        match = START.match(line)
        if match and opened is None:
            opened = int(match.group(1))
        match = RELEASE.match(line)
        if match and opened is not None:
            windows.append((opened, int(match.group(1)) + 2))
            opened = None
        match = RESULT.match(line)
        if match:
            number = int(match.group(2))
            run["results"][number] = {
                "seed": int(match.group(3)),
                "skews": tuple(int(match.group(n)) for n in range(4, 8)),
                "phase": int(match.group(8)),
                "latency": match.group(9),
            }
        match = violation.search(line)
        if match:
            edge = int(match.group(2)) * args.tick_ps / 1000.0 / args.period_ns
            if any(start <= edge <= end for start, end in windows) or (opened is not None and edge >= opened):
                run["in_reset"] += 1
            else:
                run["violations"] += 1
                if run["violations"] <= 5:
                    run["problems"].append(f"{log.name}: timing check failed at edge {edge:.1f} in {match.group(1)}")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--netlists", required=True, type=pathlib.Path)
    parser.add_argument("--configs", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--violation", required=True)
    parser.add_argument("--tick-ps", type=float, required=True)
    parser.add_argument("--table", required=True, type=pathlib.Path)
    parser.add_argument("--note", help="a sentence on the sources, written under the header")
    parser.add_argument("--command", default="make bringups", help="the command named in the header")
    args = parser.parse_args()
    violation = re.compile(args.violation)

    # read every run
    failures = []
    columns = {}
    for config in args.configs:
        if config not in CONFIGS:
            parser.error(f"unknown configuration {config}")
        logs = [args.runs / config / f"seed{seed}.log" for seed in args.seeds]
        missing = [log for log in logs if not log.exists()]
        if missing:
            reason = "not run"
            netlist = "lsync_top" if config.startswith("top") else "lsync_lane"
            if config != "rtl" and not (args.netlists / f"{netlist}.source").exists():
                reason = f"not run, no routed {netlist} netlist"
            columns[config] = {"reason": reason, "results": {}}
            failures.append(f"{config}: {reason}")
            print(f"bringups: {config}: {reason}")
            continue
        column = {"reason": None, "results": {}, "violations": 0, "in_reset": 0}
        for log in logs:
            run = read_run(log, args, violation)
            column["results"].update(run["results"])
            column["violations"] += run["violations"]
            column["in_reset"] += run["in_reset"]
            failures.extend(f"{config}: {problem}" for problem in run["problems"])
        expected = BRINGUPS_PER_SEED * len(args.seeds)
        if len(column["results"]) != expected:
            failures.append(f"{config}: {len(column['results'])} bring-up results, expected {expected}")
        columns[config] = column
        print(f"bringups: {config}: {len(column['results'])} bring-ups, latencies "
              f"{' '.join(sorted(set(r['latency'] for r in column['results'].values()))) or 'none'}, "
              f"{column['violations']} timing-check failures outside reset and {column['in_reset']} in reset")

    # every bring-up has one latency, the same everywhere, within the limit
    latencies = set()
    for config, column in columns.items():
        for number, result in sorted(column["results"].items()):
            if not result["latency"].isdigit():
                failures.append(f"{config}: bring-up {number} latency {result['latency']}")
                continue
            latencies.add(int(result["latency"]))
    if len(latencies) > 1:
        failures.append(f"latencies differ: {sorted(latencies)}")
    if latencies and max(latencies) > LATENCY_LIMIT:
        failures.append(f"latency {max(latencies)} cycles over the limit of {LATENCY_LIMIT}")

    # every configuration ran the same bring-ups
    plans = {}
    for config, column in columns.items():
        for number, result in column["results"].items():
            plan = (result["seed"], result["skews"], result["phase"])
            if plans.setdefault(number, plan) != plan:
                failures.append(f"{config}: bring-up {number} ran another plan than the first configuration")

    write_table(args, columns, plans)
    print(f"bringups: wrote {args.table}")
    for failure in failures:
        print(f"bringups: FAIL {failure}")
    if failures:
        print(f"bringups: FAIL, {len(failures)} problems")
        return 1
    print(f"bringups: PASS, {len(plans)} bring-ups in {len(columns)} configurations, latency {latencies.pop()} cycles")
    return 0


def write_table(args, columns, plans):
    """The results as a reStructuredText include"""
    def source(level):
        path = args.netlists / f"{level}.source"
        if not path.exists():
            return "none"
        name, digest, *date = path.read_text().split()
        return f"``{name}`` (MD5 {digest}..., written {' '.join(date)})"

    commit_file = args.netlists / "commit"
    commit = " ".join(commit_file.read_text().split()) if commit_file.exists() else "unknown"
    header = ["Seed", "Bring-up", "Lane skews (octets)", "Reset to SYSREF (edges)"]
    header += [CONFIGS[config] for config in columns]
    rows = []
    for number in sorted(plans):
        seed, skews, phase = plans[number]
        row = [str(seed), str(number), " ".join(str(skew) for skew in skews), str(phase)]
        for column in columns.values():
            result = column["results"].get(number)
            row.append(result["latency"] if result else "not run")
        rows.append(row)

    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f".. Generated by tb/bringup_table.py from the logs of {args.command}. Do not edit by hand.",
        "",
        f"Commit {commit}. Lane netlist {source('lsync_lane')}. Top netlist {source('lsync_top')}.",
        "Latencies are in clk_dev cycles.",
    ]
    if args.note:
        lines.append(args.note)
    lines += [
        "",
        rule,
        "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    notes = [f"{CONFIGS[config]}: {column['reason']}." for config, column in columns.items() if column["reason"]]
    notes += [f"{CONFIGS[config]}: {column['in_reset']} timing checks failed while a reset was asserted and "
              f"{column['violations']} outside one."
              for config, column in columns.items() if not column["reason"] and "_" in config]
    if notes:
        lines += [""] + [f"- {note}" for note in notes]
    args.table.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
