#!/usr/bin/env python3
"""Lane floorplan and scan check"""

import argparse
import fnmatch
import re
import sys


# Read the flow's Tcl settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


# Read macro sizes and pins from LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"rects": [], "use": "SIGNAL"}
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                coords = [float(value) for value in words[1:5]]
                masters[name]["pins"][pin]["rects"].append((layer, coords))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# Split DEF sections into statements
def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    design["units"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        design["rows"].append([row.group(1)] + [int(value) for value in row.groups()[1:]])

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    for statement in section("COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for statement in section("PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) if placed else None,
            "y": int(placed.group(2)) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for statement in section("NETS"):
        words = statement.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][words[1]] = connections
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print("%s: %s" % ("pass" if condition else "FAIL", text))
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--placed-utilization-max", type=float, default=60.0)
    parser.add_argument("--aspect", type=float, default=1.5)
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    print("check_floorplan: %s, %d components, %d pins, %d nets" % (
        args.def_file, len(design["components"]), len(design["pins"]), len(design["nets"])))

    # Check settings against the targets
    report.check(abs(float(settings["core_utilization"]) * 100.0 - args.utilization) < 1e-6,
                 "flow utilization setting %s is %.0f%%" % (settings["core_utilization"], args.utilization))
    report.check(settings.get("route_layer_top") == "Metal5",
                 "signal routing ends at %s (Metal5 required)" % settings.get("route_layer_top"))
    report.check(settings.get("strap_layer_top") == "TopMetal1",
                 "supply pins on %s (TopMetal1 required)" % settings.get("strap_layer_top"))

    # Measure the core from its rows
    if not design["rows"]:
        report.check(False, "DEF has rows")
        return 1
    core_x0 = min(row[1] for row in design["rows"])
    core_y0 = min(row[2] for row in design["rows"])
    core_x1 = max(row[1] + row[3] * row[5] for row in design["rows"])
    core_y1 = max(row[2] for row in design["rows"])
    row_ys = sorted({row[2] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(row_ys, row_ys[1:]) if upper > lower]
    core_y1 = row_ys[-1] + (min(steps) if steps else 0)
    core_width = (core_x1 - core_x0) / units
    core_height = (core_y1 - core_y0) / units
    aspect = core_height / core_width
    report.check(abs(aspect - args.aspect) / args.aspect < 0.02,
                 "core %.1f x %.1f um, height to width %.3f (target %.3f within 2%%)" % (
                     core_width, core_height, aspect, args.aspect))

    # Sum cell and macro areas
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
            macros.append(name)
        elif not re.search(r"fill|decap|tap", component["master"]):
            cell_area += area
    report.check(not unknown, "every master has a LEF size (%s)" % (", ".join(sorted(unknown)) or "none missing"))
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    report.check(args.utilization - 2.0 <= utilization <= args.placed_utilization_max,
                 "placed utilization %.1f%% (floorplan target %.0f%%, at most %.0f%% after repairs)" % (
                     utilization, args.utilization, args.placed_utilization_max))
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, "every component placed (%d unplaced)" % len(unplaced))

    # Check the SRAM: orientation, pins facing east, keep-out
    sram_master = settings.get("sram_master")
    srams = [name for name in macros if design["components"][name]["master"] == sram_master]
    report.check(len(srams) == 1, "one delay-buffer SRAM (%d found)" % len(srams))
    for name in srams:
        component = design["components"][name]
        width, height = masters[sram_master]["size"]
        orient = component["orient"]
        turned = orient in ("E", "W", "FE", "FW")
        placed_width = height if turned else width
        placed_height = width if turned else height
        x0 = component["x"] / units
        y0 = component["y"] / units
        x1 = x0 + placed_width
        y1 = y0 + placed_height
        report.check(orient == "W", "SRAM orientation %s (R90, DEF W, puts its pins on the east side)" % orient)
        signal_x = []
        for pin in masters[sram_master]["pins"].values():
            if pin["use"] != "SIGNAL":
                continue
            for _, (lx0, ly0, lx1, ly1) in pin["rects"]:
                # R90 maps (x, y) to (height - y, x)
                if orient == "W":
                    signal_x.append(x0 + height - (ly0 + ly1) / 2.0)
        report.check(bool(signal_x) and min(signal_x) > x1 - 2.0,
                     "SRAM signal pins on its east edge (x %.1f to %.1f um, edge at %.1f um)" % (
                         min(signal_x) if signal_x else 0, max(signal_x) if signal_x else 0, x1))
        die_x0 = design["die"][0] / units
        report.check(x0 - core_x0 / units < 20.0,
                     "SRAM along the west edge (%.1f um from the core edge)" % (x0 - core_x0 / units))
        report.check(core_y1 / units - y1 < 60.0,
                     "SRAM starts near the north edge (%.1f um below it)" % (core_y1 / units - y1))
        halo = float(settings.get("sram_halo", 0.0))
        intruders = 0
        for other, item in design["components"].items():
            master = masters.get(item["master"])
            if other == name or master is None or item["x"] is None or master["class"] == "BLOCK":
                continue
            if re.search(r"fill|tap", item["master"]):
                continue
            cx0 = item["x"] / units
            cy0 = item["y"] / units
            cx1 = cx0 + master["size"][0]
            cy1 = cy0 + master["size"][1]
            if cx1 > x0 - halo + 1e-3 and cx0 < x1 + halo - 1e-3 and cy1 > y0 - halo + 1e-3 and cy0 < y1 + halo - 1e-3:
                intruders += 1
        report.check(intruders == 0, "no cell within the SRAM's %.1f um keep-out (%d inside)" % (halo, intruders))

    # Check pin sides
    die_x0, die_y0, die_x1, die_y1 = [value / units for value in design["die"]]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["x"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        x = pin["x"] / units
        y = pin["y"] / units
        distances = {"north": die_y1 - y, "south": y - die_y0, "west": x - die_x0, "east": die_x1 - x}
        sides[name] = (min(distances, key=distances.get), x)

    def pins_matching(patterns):
        return [name for name in sides if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]

    def bit_name(name):
        return name.replace("\\", "")

    for group, side in (("pins_north", "north"), ("pins_south_middle", "south"),
                        ("pins_south_west", "south"), ("pins_south_east", "south")):
        names = [name for name in sides if any(fnmatch.fnmatchcase(bit_name(name), pattern)
                                                for pattern in settings.get(group, []))]
        wrong = [name for name in names if sides[name][0] != side]
        report.check(bool(names) and not wrong, "%d pins of %s on the %s edge%s" % (
            len(names), group, side, (" (not: %s)" % ", ".join(wrong[:5])) if wrong else ""))
    middle = [name for name in sides if any(fnmatch.fnmatchcase(bit_name(name), pattern)
                                            for pattern in settings.get("pins_south_middle", []))]
    width = die_x1 - die_x0
    off_middle = [name for name in middle if abs(sides[name][1] - (die_x0 + width / 2.0)) > width / 6.0]
    report.check(bool(middle) and not off_middle, "clock and control pins in the middle third of the south edge")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in ("TopMetal1", "TopMetal2")]
    report.check(not high_pins, "no signal pin above Metal5 (%d found)" % len(high_pins))
    supply_pins = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {design["pins"][name]["layer"] for name in supply_pins}
    report.check(bool(supply_pins) and supply_layers <= {"TopMetal1"},
                 "supply pins on TopMetal1 (%s)" % (", ".join(sorted(str(layer) for layer in supply_layers)) or "none"))

    # Trace scan chains
    scan_flop = settings.get("scan_flop")
    lockup = settings.get("scan_lockup_latch")
    chains = int(settings.get("scan_chains", 0))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    loads = {net: connections for net, connections in design["nets"].items()}
    flops = {name for name, component in design["components"].items() if component["master"] == scan_flop}
    plain = [name for name, component in design["components"].items()
             if re.match(r"sg13g2_dfrbp|sg13g2_dfrbpq|sg13g2_sdfbbp", component["master"])]
    report.check(not plain, "every flop is the scan flop %s (%d other flops)" % (scan_flop, len(plain)))
    synchronizer_inputs = settings.get("scan_synchronizer_inputs", [])
    seen = set()
    for index in range(chains):
        port = "scan_in[%d]" % index
        net = net_of.get(("PIN", port))
        length = 0
        clocks = set()
        lockups = 0
        current = None
        ends_ok = False
        guard = 0
        while net is not None and guard < 100000:
            guard += 1
            # Search the net and the buffers behind it for the next scan input
            followers = []
            frontier = [net]
            for _ in range(6):
                next_frontier = []
                for candidate in frontier:
                    for instance, pin in loads.get(candidate, []):
                        master = design["components"].get(instance, {}).get("master", "")
                        if (instance in flops and pin == "SCD") or (master == lockup and pin == "D"):
                            followers.append((instance, pin))
                        elif master.startswith("sg13g2_buf_") and pin == "A":
                            next_frontier.append(net_of.get((instance, "X")))
                if followers:
                    break
                frontier = next_frontier
            if not followers:
                reachable = [net]
                for candidate in reachable:
                    for instance, pin in loads.get(candidate, []):
                        master = design["components"].get(instance, {}).get("master", "")
                        passes = master.startswith("sg13g2_buf_") and pin == "A"
                        gates = master == settings.get("scan_out_gate") and pin in ("A", "B")
                        output = net_of.get((instance, "X"))
                        if (passes or gates) and output not in reachable and len(reachable) < 64:
                            reachable.append(output)
                ends_ok = any(instance == "PIN" and pin == "scan_out[%d]" % index
                              for candidate in reachable for instance, pin in loads.get(candidate, []))
                break
            instance, pin = followers[0]
            if instance in seen:
                break
            seen.add(instance)
            if instance in flops:
                length += 1
                current = instance
                clocks.add(net_of.get((instance, "CLK")))
                net = net_of.get((instance, "Q"))
            else:
                lockups += 1
                net = net_of.get((instance, "Q"))
        last_is_synchronizer = current is not None and any(
            fnmatch.fnmatchcase(current.replace("\\", ""), pattern) for pattern in synchronizer_inputs)
        report.check(length > 0 and ends_ok,
                     "chain %d: %d flops, %d lockup latches, %d clock nets, ends on scan_out[%d]" % (
                         index, length, lockups, len(clocks), index))
        report.check(len(clocks) <= lockups + 1, "chain %d changes clock tree only through a lockup latch" % index)
        report.check(not last_is_synchronizer, "chain %d does not end on a synchronizer's first stage" % index)
    missing = flops - seen
    report.check(not missing, "every scan flop is on a chain (%d are not)" % len(missing))

    print("check_floorplan: %s, %d failed" % ("PASS" if report.failures == 0 else "FAIL", report.failures))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
