#!/usr/bin/env python3
"""IR drop summed over the levels"""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0


def say(text):
    print(f"ir_sum: {text}", flush=True)


def rail_drops(path):
    """Drop per supply net, in percent of the supply, from one level's sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir_sum: FAIL cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SystemExit(f"ir_sum: FAIL {path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not value:
            raise SystemExit(f"ir_sum: FAIL {path} gives no figure for {match.group(1)}: {item.get('text', '')!r}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise SystemExit(f"ir_sum: FAIL {path} lists no drop per supply net (ir status {check.get('status')!r})")

    # Compare the worst rail with the level's own figure to catch a report cut short
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise SystemExit(f"ir_sum: FAIL {path} has no ir_drop_pct figure")
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, abs(figure)):
        raise SystemExit(f"ir_sum: FAIL {path} gives ir_drop_pct {figure} but its worst rail is {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the lane and the top, rail by rail.")
    parser.add_argument("--lane", required=True, help="sign-off report.json of lsync_lane")
    parser.add_argument("--top", required=True, help="sign-off report.json of lsync_top")
    args = parser.parse_args()

    lane = rail_drops(args.lane)
    top = rail_drops(args.top)
    sources = f"{args.lane},{args.top}"
    failed = 0
    for rail in sorted(set(lane) | set(top)):
        if rail not in lane or rail not in top:
            say(f"FAIL rail {rail} is analysed in only one level from={sources}")
            failed += 1
            continue
        total = lane[rail] + top[rail]
        verdict = "ok" if total <= LIMIT_PCT else "FAIL"
        say(f"rail={rail} lane_pct={lane[rail]:.3f} top_pct={top[rail]:.3f} sum_pct={total:.3f} "
            f"limit_pct={LIMIT_PCT:g} {verdict} from={sources}")
        if verdict == "FAIL":
            failed += 1
    if failed:
        say(f"FAIL {failed} rails over the limit or unmatched")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
