#!/usr/bin/env python3
"""Top channel widths"""

import argparse
import re
import sys

LANE_MASTER = "lsync_lane"
BANK_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LANE_COUNT = 4
CHANNEL_LIMIT_UM = 30.0


def say(text):
    print(f"channels: {text}", flush=True)


def read_sizes(paths, masters):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            if name in masters:
                sizes[name] = (float(width), float(height))
    missing = [name for name in masters if name not in sizes]
    if missing:
        raise SystemExit(f"channels: FAIL no LEF size for {', '.join(missing)}")
    return sizes


def read_placements(path, sizes):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        raise SystemExit(f"channels: FAIL {path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    placed = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, components.group(1), re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        placed.setdefault(master, []).append((name.replace("\\", ""), left, bottom, left + width, bottom + height))
    return placed


def main():
    parser = argparse.ArgumentParser(description="Measure the channels between the lanes and the corner-turn SRAMs of the top.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of lsync_top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the lane and SRAM sizes")
    args = parser.parse_args()

    sizes = read_sizes(args.lef, (LANE_MASTER, BANK_MASTER))
    placed = read_placements(args.def_path, sizes)
    source = args.def_path
    failed = 0

    # Measure the gaps between neighbouring lanes
    lanes = sorted(placed.get(LANE_MASTER, []), key=lambda box: box[1])
    if len(lanes) != LANE_COUNT:
        raise SystemExit(f"channels: FAIL {source} places {len(lanes)} lanes, not {LANE_COUNT}")
    if len({round(box[2], 3) for box in lanes}) != 1:
        say(f"FAIL the lanes do not stand in one row in {source}")
        failed += 1
    for west, east in zip(lanes, lanes[1:]):
        gap = east[1] - west[3]
        verdict = "ok" if 0 <= gap <= CHANNEL_LIMIT_UM else "FAIL"
        say(f"lane_channel_um={gap:.2f} between={west[0]},{east[0]} limit_um={CHANNEL_LIMIT_UM:g} {verdict} from={source}")
        if verdict == "FAIL":
            failed += 1

    # Measure the clock and bank channels
    # Set A is the SRAM row right under the lanes, set B the row under set A.
    banks = placed.get(BANK_MASTER, [])
    rows = sorted({round(box[2], 3) for box in banks}, reverse=True)
    if len(banks) != 8 or len(rows) != 2:
        raise SystemExit(f"channels: FAIL {source} places {len(banks)} corner-turn SRAMs in {len(rows)} rows, not 8 in 2")
    set_a = [box for box in banks if round(box[2], 3) == rows[0]]
    set_b = [box for box in banks if round(box[2], 3) == rows[1]]
    lane_row_bottom = min(box[2] for box in lanes)
    clock_channel = lane_row_bottom - max(box[4] for box in set_a)
    say(f"clock_channel_um={clock_channel:.2f} from={source}")
    if clock_channel <= 0:
        say("FAIL the corner-turn SRAMs reach into the lane row")
        failed += 1
    bank_channels = []
    for upper in sorted(set_a, key=lambda box: box[1]):
        lower = [box for box in set_b if box[1] < upper[3] and upper[1] < box[3]]
        if len(lower) != 1:
            say(f"FAIL {upper[0]} has {len(lower)} SRAMs of set B under it")
            failed += 1
            continue
        width = upper[2] - lower[0][4]
        bank_channels.append(width)
        say(f"bank_channel_um={width:.2f} between={upper[0]},{lower[0][0]} from={source}")
    if bank_channels:
        say(f"bank_channel_min_um={min(bank_channels):.2f} bank_channel_max_um={max(bank_channels):.2f} from={source}")

    if failed:
        say(f"FAIL {failed} channel checks missed")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
