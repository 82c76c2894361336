#!/usr/bin/env python3
# ============================================================================
# targets.py  --  built results against the specification's targets
# ============================================================================
"""Reads the final layouts, the sign-off reports and the flat timing results,
and prints every target with its figure, its limit and where the figure came
from. A figure that can't be found or read is a miss.

Exit 0 when every target is met, 1 otherwise.
"""

import argparse
import glob
import json
import os
import re
import sys

UTILIZATION_TARGET_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_MAX_UM = 12.0
SPINE_MIN_UM = 30.0
SLVT_MAX_PCT = 35.0
UNIT_TOP_LAYER = 6
TOP_TOP_LAYER = 7
SUPPLY_ONLY_LAYERS = (8, 9)
IR_SCALE = 1.25
IR_LIMIT_PCT = 3.0
SKEW_LIMIT_NS = 0.100
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FILLER = re.compile(r"^FILLER")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Sizes of the masters and the metal layers of each via."""
    sizes, vias = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Missing(f"missing file {path}")
        macro = via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                vias[via] = set()
            elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"M\d+", words[1]):
                vias[via].add(words[1])
            elif via and words[:2] == ["END", via]:
                via = None
    return sizes, vias


def metal(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Missing(f"unknown routing layer {name}")
    return int(match.group(1))


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}\s*$", text, re.S | re.M)
    if not match:
        raise Missing(f"no {section} section")
    return [item.strip() for item in match.group(1).split(" ;\n") if item.strip()]


def read_def(path, lef_vias):
    if not os.path.isfile(path):
        raise Missing(f"missing file {path}")
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match or not die:
        raise Missing(f"{path}: no UNITS or DIEAREA")
    scale = int(match.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "components": [], "rows": []}

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        layout["rows"].append((int(row.group(1)) / scale, int(row.group(2)) / scale))

    for item in statements(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+)\b(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?",
                         item, re.S)
        if not found:
            raise Missing(f"{path}: unread component {item[:80]}")
        name, master, x, y, orient = found.groups()
        layout["components"].append({
            "name": name.replace("\\", ""), "master": master, "orient": orient,
            "x": int(x) / scale if x is not None else None, "y": int(y) / scale if y is not None else None})

    vias = dict(lef_vias)
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for item in statements(text, "VIAS"):
            words = item.split()
            vias[words[1]] = {word for word in words if re.fullmatch(r"M\d+", word)}

    layout["signal_layers"] = route_layers(statements(text, "NETS"), vias, path)
    layout["supply_layers"] = route_layers(statements(text, "SPECIALNETS"), vias, path, by_use=True)
    return layout


ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"}


def route_layers(items, vias, path, by_use=False):
    """The metal layers of every wire and via, keyed by the net's use."""
    layers = {}
    for item in items:
        words = re.sub(r"\([^()]*\)", " ", item).split()
        use = "SIGNAL"
        if "USE" in words:
            use = words[words.index("USE") + 1]
        found = set()
        index = 0
        while index < len(words):
            word = words[index]
            if word in ROUTE_START or (word in ("RECT", "POLYGON") and index and words[index - 1] == "+"):
                index += 1
                if word == "SHIELD":
                    index += 1
                found.add(metal(words[index]))
            elif word in vias:
                if not vias[word]:
                    raise Missing(f"{path}: via {word} has no metal layers")
                found.update(metal(layer) for layer in vias[word])
            elif re.fullmatch(r"(?i)via\w*|\w+_via\w*", word):
                raise Missing(f"{path}: via {word} is defined nowhere")
            index += 1
        key = use if by_use else ("SUPPLY" if use in ("POWER", "GROUND") else "SIGNAL")
        layers.setdefault(key, set()).update(found)
    return {key: sorted(value) for key, value in layers.items()}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def utilization(layout, sizes):
    area = 0.0
    for component in layout["components"]:
        if FILLER.match(component["master"]):
            continue
        if component["master"] not in sizes:
            raise Missing(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        area += width * height
    x0, y0, x1, y1 = layout["die"]
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def vt_counts(layout, skip):
    total = slvt = 0
    for component in layout["components"]:
        master = component["master"]
        if PHYSICAL_ONLY.match(master) or master in skip:
            continue
        if not re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", master):
            raise Missing(f"cell {master} of unknown threshold voltage")
        total += 1
        slvt += master.endswith("_SL")
    if total == 0:
        raise Missing("no standard cells")
    return slvt, total


def unit_geometry(top, block, size):
    units = sorted((component for component in top["components"] if component["master"] == block),
                   key=lambda component: -component["y"])
    if not units:
        raise Missing(f"no instance of {block} in the top's DEF")
    boxes = []
    for unit in units:
        if unit["x"] is None:
            raise Missing(f"{unit['name']} is not placed")
        width, height = size if unit["orient"] in ("N", "S", "FN", "FS") else size[::-1]
        boxes.append((unit["name"], unit["x"], unit["y"], unit["x"] + width, unit["y"] + height))
    channels = [(upper[0], lower[0], upper[2] - lower[4]) for upper, lower in zip(boxes, boxes[1:])]
    if not top["rows"]:
        raise Missing("no ROW in the top's DEF")
    core_west = min(x for x, _ in top["rows"])
    spine = min(box[1] for box in boxes) - core_west
    return len(units), channels, spine


def ir_by_net(path):
    if not os.path.isfile(path):
        raise Missing(f"missing file {path}")
    report = json.load(open(path))
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        raise Missing(f"{path}: no ir check")
    drops = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) % \(at most ", item["text"])
        if not match:
            raise Missing(f"{path}: unread ir item {item['name']}: {item['text'][:60]}")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise Missing(f"{path}: no drop/NET item")
    return drops, report.get("verdict")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, figure, limit, met, source):
        self.rows.append({"target": target, "figure": figure, "limit": limit,
                          "status": "met" if met else "MISSED", "source": source})

    def missing(self, target, limit, source, error):
        self.rows.append({"target": target, "figure": None, "limit": limit, "status": "MISSING",
                          "source": source, "reason": str(error)})

    def print(self):
        print(f"{'Target':<34} {'Figure':>16} {'Limit':>16}  {'Status':<8} Source")
        for row in self.rows:
            figure = row["figure"] if row["figure"] is not None else "-"
            print(f"{row['target']:<34} {figure:>16} {row['limit']:>16}  {row['status']:<8} {row['source']}")
            if "reason" in row:
                print(f"{'':<34} {'':>16} {'':>16}  {'':<8} ({row['reason']})")


def measure(table, target, limit, source, work):
    """Runs work(); a Missing or unreadable input becomes a MISSING row."""
    try:
        work()
    except (Missing, OSError, ValueError, KeyError) as error:
        table.missing(target, limit, source, error)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unit-def", default="build/compact/salu_unit/final/salu_unit.def")
    parser.add_argument("--top-def", default="build/compact/salu/final/salu.def")
    parser.add_argument("--unit-lef", default="build/compact/salu_unit/views/salu_unit.lef")
    parser.add_argument("--platform-lefs", nargs="+",
                        default=sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lef/*.lef"))))
    parser.add_argument("--unit-signoff", default="build/signoff/salu_unit-compact/report.json")
    parser.add_argument("--top-signoff", default="build/signoff/salu-compact/report.json")
    parser.add_argument("--flat-timing", default="build/compact/checks/flat_timing.json")
    parser.add_argument("--units", type=int, default=8)
    parser.add_argument("--json", default="build/compact/checks/targets.json")
    options = parser.parse_args()

    if os.path.exists(options.json):
        os.remove(options.json)
    table = Table()
    sizes, vias = read_lef(options.platform_lefs)
    layouts = {}

    def layout(level):
        if level not in layouts:
            path = options.unit_def if level == "unit" else options.top_def
            layouts[level] = read_def(path, vias)
        return layouts[level]

    # utilization
    def unit_utilization():
        value = utilization(layout("unit"), sizes)
        table.add("utilization of each unit", f"{value:.2f}%",
                  f"{UTILIZATION_TARGET_PCT:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}",
                  abs(value - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT, options.unit_def)
    measure(table, "utilization of each unit", f"{UTILIZATION_TARGET_PCT:.0f}%", options.unit_def, unit_utilization)

    # channels and spine
    def floorplan():
        unit_size = read_lef([options.unit_lef])[0].get("salu_unit")
        if unit_size is None:
            raise Missing(f"{options.unit_lef} has no SIZE of salu_unit")
        count, channels, spine = unit_geometry(layout("top"), "salu_unit", unit_size)
        if count != options.units:
            raise Missing(f"{count} units in the top's DEF, {options.units} expected")
        widest = max(channels, key=lambda channel: channel[2])
        narrowest = min(channels, key=lambda channel: channel[2])
        table.add("channel between units, widest", f"{widest[2]:.3f} um", f"<= {CHANNEL_MAX_UM:g} um",
                  widest[2] <= CHANNEL_MAX_UM, options.top_def)
        table.add("channel between units, narrowest", f"{narrowest[2]:.3f} um", "> 0 um",
                  narrowest[2] > 0, options.top_def)
        table.add("spine width", f"{spine:.3f} um", f">= {SPINE_MIN_UM:g} um", spine >= SPINE_MIN_UM, options.top_def)
    measure(table, "channels and spine", f"<= {CHANNEL_MAX_UM:g} um, >= {SPINE_MIN_UM:g} um", options.top_def,
            floorplan)

    # threshold voltage
    counts = {}
    for level, path in (("unit", options.unit_def), ("top", options.top_def)):
        def share(level=level, path=path):
            slvt, total = vt_counts(layout(level), {"fakeregfile_128x64", "salu_unit"})
            counts[level] = (slvt, total)
            value = 100.0 * slvt / total
            table.add(f"SLVT share, {level}", f"{value:.2f}% of {total}", f"<= {SLVT_MAX_PCT:g}%",
                      value <= SLVT_MAX_PCT, path)
        measure(table, f"SLVT share, {level}", f"<= {SLVT_MAX_PCT:g}%", path, share)
    if len(counts) == 2:
        slvt = options.units * counts["unit"][0] + counts["top"][0]
        total = options.units * counts["unit"][1] + counts["top"][1]
        value = 100.0 * slvt / total
        table.add("SLVT share, overall", f"{value:.2f}% of {total}", f"<= {SLVT_MAX_PCT:g}%", value <= SLVT_MAX_PCT,
                  f"{options.units} x unit + top, both DEFs")
    else:
        table.missing("SLVT share, overall", f"<= {SLVT_MAX_PCT:g}%", "both DEFs", "a level's count is missing")

    # routing layers
    for level, path, highest in (("unit", options.unit_def, UNIT_TOP_LAYER), ("top", options.top_def, TOP_TOP_LAYER)):
        def layers(level=level, path=path, highest=highest):
            routed = layout(level)
            signal = routed["signal_layers"].get("SIGNAL", [])
            if not signal:
                raise Missing(f"{path}: no routed signal net")
            table.add(f"signal layers, {level}", f"M{signal[0]}-M{signal[-1]}", f"M1-M{highest}",
                      signal[-1] <= highest, path)
            supply = sorted({layer for use, used in routed["supply_layers"].items() for layer in used})
            if level == "unit":
                table.add("supply layers, unit", f"M{supply[0]}-M{supply[-1]}" if supply else "none",
                          f"M1-M{highest}", bool(supply) and supply[-1] <= highest, path)
            else:
                # M8 and M9 must carry supply only, and nothing but the grid.
                upper = {use: [layer for layer in used if layer in SUPPLY_ONLY_LAYERS]
                         for use, used in routed["supply_layers"].items()}
                others = sorted(use for use, used in upper.items() if used and use not in ("POWER", "GROUND"))
                signal_upper = [layer for layer in signal if layer in SUPPLY_ONLY_LAYERS]
                carried = sorted({layer for use in ("POWER", "GROUND") for layer in upper.get(use, [])})
                table.add("M8 and M9, top", "supply only" if not others and not signal_upper else
                          f"also {', '.join(others) or 'signal'}", "supply only",
                          not others and not signal_upper and carried == list(SUPPLY_ONLY_LAYERS), path)
        measure(table, f"signal layers, {level}" + (", M8 and M9" if level == "top" else ""),
                f"M1-M{highest}", path, layers)

    # static IR drop
    def ir():
        unit, unit_verdict = ir_by_net(options.unit_signoff)
        top, top_verdict = ir_by_net(options.top_signoff)
        if set(unit) != set(top):
            raise Missing(f"the levels report different nets: {sorted(unit)} and {sorted(top)}")
        for net in sorted(unit):
            value = IR_SCALE * (unit[net] + top[net])
            table.add(f"static IR drop x {IR_SCALE}, {net}",
                      f"{value:.3f}%", f"<= {IR_LIMIT_PCT:g}%", value <= IR_LIMIT_PCT,
                      f"unit {unit[net]:.3f}% ({unit_verdict}) + top {top[net]:.3f}% ({top_verdict})")
    measure(table, "static IR drop x 1.25", f"<= {IR_LIMIT_PCT:g}%",
            f"{options.unit_signoff} + {options.top_signoff}", ir)

    # clock skew
    def skew():
        if not os.path.isfile(options.flat_timing):
            raise Missing(f"missing file {options.flat_timing}")
        flat = json.load(open(options.flat_timing))
        value = flat["clock_skew_ns"]
        complete = flat["complete"] is True
        table.add("clock skew across the hierarchy",
                  f"{1000 * value:.1f} ps" + ("" if complete else " (prelim.)"),
                  f"<= {1000 * SKEW_LIMIT_NS:.0f} ps", complete and value <= SKEW_LIMIT_NS,
                  options.flat_timing + ("" if complete else ", top without parasitics"))
    measure(table, "clock skew across the hierarchy", f"<= {1000 * SKEW_LIMIT_NS:.0f} ps", options.flat_timing, skew)

    table.print()
    missed = [row for row in table.rows if row["status"] != "met"]
    print(f"\n{len(table.rows) - len(missed)} of {len(table.rows)} met, "
          f"{sum(row['status'] == 'MISSING' for row in table.rows)} missing")
    os.makedirs(os.path.dirname(options.json) or ".", exist_ok=True)
    with open(options.json, "w") as target:
        json.dump({"rows": table.rows, "met": not missed}, target, indent=2)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
