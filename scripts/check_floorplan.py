#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  --  placed unit against its floorplan and scan rules
# ============================================================================
"""Holds a placed salu_unit DEF and the flow's settings to the floorplan rules.

Exit 0 when every rule holds, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

TOP_LAYER = 6
CHANNEL_MAX_UM = 12.0
UTIL_TOLERANCE = 0.005
PLAN_TOLERANCE = 0.01
KEEPOUT_SLACK_UM = 0.001
ROW_UM = 0.27
M4_PITCH_UM = 0.048
M4_OFFSET_UM = 0.012
TOP_STEP_UM = 2.16
# Each outline's top die target after the flow's rounding, in um2: release
# 1.0's locked goal and the compact outline's specification target.
TOP_DIE_TARGET_UM2 = {"base": 114662.0, "compact": 91700.0}
UNIT_DIE_GOAL_UM2 = 6140.0
# Spare cells: names, output pins, and their share of the logic cells.
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"Y", "QN"}
SPARE_SHARE_PCT = (1.0, 2.0)
MACRO_MASTERS = ("fakeregfile_128x64",)


def read_lef_sizes(extra=()):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, name = {}, None
    for path in sorted(glob.glob(os.path.join(platform, "*.lef"))) + list(extra):
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(master):
    """Signal pin rectangles of a macro master, from the platform's LEFs."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    pins = {}
    for path in sorted(glob.glob(os.path.join(platform, "*.lef"))):
        text = open(path).read()
        body = re.search(rf"^MACRO {re.escape(master)}\n(.*?)^END {re.escape(master)}", text, re.S | re.M)
        if not body:
            continue
        for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body.group(1), re.S | re.M):
            if "USE SIGNAL" not in pin:
                continue
            pins[name] = [(layer, *map(float, rect)) for layer, rects in
                          re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^;]*;\n)+)", pin)
                          for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+)", rects)]
    return pins


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)"
                         r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", item, re.S)
        if not match:
            raise ValueError(f"unread component: {item[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[name] = {
            "master": master, "status": status,
            "x": int(x) / dbu if x else None, "y": int(y) / dbu if y else None, "orient": orient,
        }

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        special = "+ SPECIAL" in item
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "special": special,
        }

    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)

    special_layers = set(re.findall(r"\b(M\d+|Pad)\b", text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]))
    return {"dbu": dbu, "die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def rule(self, name, ok, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")


def check(layout, settings, chains, sizes, check):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    components = layout["components"]

    # outline as derived
    check.rule("outline", abs(width - settings["unit_width_um"]) < 1e-3 and abs(height - settings["unit_height_um"]) < 1e-3,
               f"die {width:.3f} x {height:.3f} um, settings {settings['unit_width_um']:.3f} x {settings['unit_height_um']:.3f} um")
    rows = round(height / ROW_UM)
    outline = settings.get("outline", "base")
    mw, mh = sizes[settings["macro_master"]]
    if outline == "base":
        check.rule("rows", rows == settings["rows"] and rows >= 160 and abs(rows * ROW_UM - height) < 1e-6,
                   f"{rows} rows of 0.27 um, at least 160")
    else:
        least = mh + settings["keepout_um"] + ROW_UM
        check.rule("rows", rows == settings["rows"] and rows % 8 == 0 and rows * ROW_UM >= least
                   and abs(rows * ROW_UM - height) < 1e-6,
                   f"{rows} rows of 0.27 um, a multiple of 8 holding {least:.2f} um of bank, keep-out and a row")
    check.rule("unit die", width * height <= UNIT_DIE_GOAL_UM2,
               f"{width * height:.1f} um2, at most {UNIT_DIE_GOAL_UM2:,.0f} um2")

    # the top's die after the flow's rounding: the width in whole 2.16 um
    # steps and the height 1.5 times it, against the outline's target
    top_height = settings["num_units"] * height + settings["unit_channel_um"] * (settings["num_units"] - 1) \
        + 2 * settings["die_margin_um"]
    top_width = math.ceil(top_height / 1.5 / TOP_STEP_UM - 1e-9) * TOP_STEP_UM
    top_area = top_width * 1.5 * top_width
    check.rule("top die after rounding", top_area <= TOP_DIE_TARGET_UM2[outline],
               f"{top_width:.2f} x {1.5 * top_width:.2f} um = {top_area:,.0f} um2, "
               f"at most {TOP_DIE_TARGET_UM2[outline]:,.0f} um2 ({outline})")

    # utilization: the derivation aims at the target with its growth, and the
    # placed cells leave that growth free
    macro_area = sum(w * h for c in components.values() if c["master"] == settings["macro_master"]
                     for w, h in [sizes[c["master"]]])
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    check.rule("sizes", not missing, f"cells without a LEF size: {missing[:5]}")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                    if c["master"] in sizes and c["master"] != settings["macro_master"])
    core = width * height
    planned = (settings["cell_area_um2"] * settings["growth"] + settings["macro_area_um2"]) / core
    placed = (cell_area + macro_area) / core
    target = settings["target_utilization"]
    check.rule("planned utilization", abs(planned - target) <= PLAN_TOLERANCE,
               f"{100 * planned:.2f}% of the core with the growth allowance, target {100 * target:.0f}%")
    check.rule("placed utilization", placed <= target + UTIL_TOLERANCE,
               f"{100 * placed:.2f}% placed, at most {100 * target:.0f}% before the tree and repair")

    # macros: one row against the north edge, mirrored pairs around pin channels
    macros = sorted(((n, c) for n, c in components.items() if c["master"] == settings["macro_master"]),
                    key=lambda item: item[1]["x"] if item[1]["x"] is not None else -1)
    check.rule("macro count", len(macros) == len(settings["macros"]) == 8, f"{len(macros)} macros, 8 expected")
    for name, c in macros:
        check.rule(f"macro {unescape(name)} fixed", c["status"] in ("FIXED", "FIRM", "COVER"), c["status"])
        check.rule(f"macro {unescape(name)} north", c["y"] is not None and abs(c["y"] + mh - die_y1) < 1e-3,
                   f"top edge at {c['y'] + mh if c['y'] is not None else None} um, die top {die_y1} um")
    for index in range(0, len(macros) - 1, 2):
        (west_name, west), (east_name, east) = macros[index], macros[index + 1]
        check.rule(f"pair {index // 2} orientation", west["orient"] == "FN" and east["orient"] == "N",
                   f"{unescape(west_name)} {west['orient']}, {unescape(east_name)} {east['orient']}: pins face the channel")
        channel = east["x"] - (west["x"] + mw)
        check.rule(f"pair {index // 2} pin channel", abs(channel - settings["pin_channel_um"]) < 1e-3,
                   f"{channel:.3f} um, derived {settings['pin_channel_um']:.3f} um")
        if index + 2 < len(macros):
            gap = macros[index + 2][1]["x"] - (east["x"] + mw)
            check.rule(f"pair {index // 2} back to back", abs(gap) < 1e-3, f"gap {gap:.3f} um to the next pair")

    # bank pins on M4 tracks: each M4 pin's centre line on a track
    pins = read_lef_pins(settings["macro_master"])
    off_track = []
    for name, c in macros:
        if c["orient"] not in ("N", "FN"):
            off_track.append(f"{unescape(name)} {c['orient']}")
            continue
        for pin, rects in pins.items():
            for layer, x0, y0, x1, y1 in rects:
                if layer != "M4":
                    continue
                y = c["y"] + (y0 + y1) / 2
                steps = (y - M4_OFFSET_UM) / M4_PITCH_UM
                if abs(steps - round(steps)) > 1e-3:
                    off_track.append(f"{unescape(name)}/{pin} at y {y:.4f}")
    count = sum(1 for rects in pins.values() for r in rects if r[0] == "M4") * len(macros)
    check.rule("bank pins on M4 tracks", pins and not off_track,
               f"{len(off_track)} of {count} bank pins off the M4 tracks {off_track[:3]}")

    # keep-outs: no cell but taps within the keep-out of a macro
    keepout = settings["keepout_um"]
    intruders = []
    for name, c in components.items():
        if c["master"] == settings["macro_master"] or c["x"] is None or c["master"].startswith("TAPCELL"):
            continue
        cw, ch = sizes.get(c["master"], (0.0, 0.0))
        for _, m in macros:
            if (c["x"] < m["x"] + mw + keepout - KEEPOUT_SLACK_UM and c["x"] + cw > m["x"] - keepout + KEEPOUT_SLACK_UM
                    and c["y"] < m["y"] + mh + keepout - KEEPOUT_SLACK_UM and c["y"] + ch > m["y"] - keepout + KEEPOUT_SLACK_UM):
                intruders.append(unescape(name))
    check.rule("keep-outs", not intruders, f"{len(intruders)} cells within {keepout} um of a macro {intruders[:3]}")
    unplaced = [n for n, c in components.items() if c["x"] is None]
    check.rule("placed", not unplaced, f"{len(unplaced)} unplaced cells {unplaced[:3]}")

    # pins: every signal port on the west edge on its layer, in the set order
    signal_pins = {unescape(n): p for n, p in layout["pins"].items() if not p["special"] and n not in ("VDD", "VSS")}
    off_side = [n for n, p in signal_pins.items()
                if p["x"] is None or not (0 <= p["x"] - die_x0 <= 0.1 and die_y0 <= p["y"] <= die_y1)]
    check.rule("pin side", not off_side, f"{len(off_side)} ports off the west edge {off_side[:3]}")
    wrong_layer = [n for n, p in signal_pins.items() if p["layer"] != settings["pin_layer"]]
    check.rule("pin layer", not wrong_layer, f"{len(wrong_layer)} ports off {settings['pin_layer']} {wrong_layer[:3]}")
    placed_order = [n for n, _ in sorted(signal_pins.items(), key=lambda item: -(item[1]["y"] or 0))]
    check.rule("pin order", placed_order == settings["pin_order"],
               f"north to south order {'matches' if placed_order == settings['pin_order'] else 'differs from'} "
               f"the floorplan's ({len(placed_order)} ports)")
    groups = [p for p in settings["pin_order"]]
    first = {prefix: min(i for i, name in enumerate(groups) if name.startswith(prefix)) for prefix in ("ring_in", "hz_index", "xb_index", "res_data")
             if any(name.startswith(prefix) for name in groups)}
    check.rule("pin groups", list(first) == sorted(first, key=first.get) and len(first) == 4,
               "ring, index and hazard north of the results beside the datapath")

    # layers
    layers = {p["layer"] for p in layout["pins"].values() if p["layer"]} | layout["special_layers"]
    high = sorted(l for l in layers if l.startswith("M") and int(l[1:]) > TOP_LAYER or l == "Pad")
    check.rule("routing layers", not high and max(int(l[1:]) for l in settings["routing_layers"]) <= TOP_LAYER,
               f"layers in use {sorted(layers)}, none above M{TOP_LAYER}")

    # top-level widths
    spine = settings["top_width_um"] - 2 * settings["die_margin_um"] - width
    check.rule("spine", spine >= settings["spine_min_um"] and spine >= 30.0,
               f"{spine:.1f} um beside the units, at least 30 um")
    top_height = settings["num_units"] * height + settings["unit_channel_um"] * (settings["num_units"] - 1) + 2 * settings["die_margin_um"]
    check.rule("outline formula", abs(top_height - settings["top_height_um"]) < 1e-3 and abs(settings["top_width_um"] * 1.5 - top_height) < 1e-3,
               f"top {settings['top_width_um']:.2f} x {top_height:.2f} um, west edge 1.5 times the north edge")
    check.rule("unit channel", 0 < settings["unit_channel_um"] <= CHANNEL_MAX_UM,
               f"{settings['unit_channel_um']} um between units, at most {CHANNEL_MAX_UM} um")

    # scan chains: each link runs from a flop's QN to the next flop's SI,
    # through buffers that repair may have put in
    nets = layout["nets"]
    pin_net, driver = {}, {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(unescape(inst), pin)] = unescape(net)
            if pin in ("Y", "QN"):
                driver[unescape(net)] = unescape(inst)

    masters = {unescape(name): c["master"] for name, c in components.items()}

    def source_net(net):
        inverted = 0
        for _ in range(64):
            inst = driver.get(net)
            master = masters.get(inst, "")
            if not master.startswith(("BUF", "INV")) or inst.startswith("scan_out_"):
                return net, inverted
            inverted += master.startswith("INV")
            net = pin_net.get((inst, "A"))
        return net, inverted

    scan_flops = {unescape(n) for n, c in components.items()
                  if c["master"].startswith("SDFH") and not unescape(n).startswith(SPARE_PREFIX)}
    expected = {str(bit): clock for clock, bits in settings["scan_chains"].items() for bit in bits}
    check.rule("chain count", set(chains) == set(expected) and len(expected) == 4,
               f"chains {sorted(chains)} on {sorted(set(expected.values()))}; 3 on core_clk and 1 on ring_clk expected")
    seen = []
    for bit, chain in sorted(chains.items()):
        flops = [unescape(f) for f in chain["flops"]]
        seen.extend(flops)
        check.rule(f"chain {bit} clock", chain["clock"] == expected.get(bit), f"{chain['clock']}, expected {expected.get(bit)}")
        check.rule(f"chain {bit} end", not chain["last_is_first_stage"] and "sync.stage1" not in flops[-1],
                   f"ends on {flops[-1]}")
        source = pin_net.get(("PIN", f"scan_in[{bit}]"))
        broken, inversions = [], len(flops)
        for flop in flops:
            net, inverted = source_net(pin_net.get((flop, "SI")))
            if net != source or source is None:
                broken.append(flop)
            inversions += inverted
            source = pin_net.get((flop, "QN"))
        driver_cell = f"scan_out_{bit}_driver"
        out_net, inverted_out = source_net(pin_net.get(("PIN", f"scan_out[{bit}]")))
        in_net, inverted_in = source_net(pin_net.get((driver_cell, "A")))
        out_ok = out_net == pin_net.get((driver_cell, "Y")) and in_net == source
        inversions += inverted_out + inverted_in + masters.get(driver_cell, "").startswith("INV")
        check.rule(f"chain {bit} links", not broken and out_ok, f"{len(flops)} flops, {len(broken)} broken links {broken[:2]}")
        check.rule(f"chain {bit} polarity", inversions % 2 == 0,
                   f"{inversions} inversions from scan_in to scan_out")
    core_lengths = [chains[str(b)]["length"] for b in settings["scan_chains"].get("core_clk", []) if str(b) in chains]
    check.rule("core chains balanced", core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"lengths {core_lengths}")
    check.rule("every scan flop once", sorted(seen) == sorted(scan_flops),
               f"{len(seen)} chained, {len(scan_flops)} scan flops in the layout")
    plain = sorted(unescape(n) for n, c in components.items() if re.match(r"(DFF|SDFL|DHL|DLL)", c["master"]))
    check.rule("no plain flops", not plain, f"{len(plain)} plain flops {plain[:3]}")


def check_spares(layout, spares, chains, check):
    """Spare cells (spare_*): fixed, inputs on their group's tie cell, outputs
    open, outside every chain, and about 1.5% of the logic cells."""
    components = layout["components"]
    spare = {unescape(n): c for n, c in components.items() if unescape(n).startswith(SPARE_PREFIX)}
    if spares is None:
        check.rule("no spare cells", not spare, f"{len(spare)} spare_* cells in a layout without spares")
        return
    ties = {name for name, c in spare.items() if c["master"].startswith("TIE")}
    cells = {name: c for name, c in spare.items() if name not in ties}
    listed = {cell["name"] for cell in spares["cells"]}
    logic = [n for n, c in components.items()
             if not unescape(n).startswith(SPARE_PREFIX) and not c["master"].startswith("TAPCELL")
             and c["master"] not in MACRO_MASTERS]
    share = 100.0 * len(cells) / len(logic)
    check.rule("spare cells listed", set(cells) == listed,
               f"{len(cells)} spare cells and {len(ties)} tie cells in the layout, {len(listed)} in spares.json")
    check.rule("spare share", SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
               f"{len(cells)} spares, {share:.2f}% of {len(logic)} logic cells, "
               f"{SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]}% allowed")
    loose = sorted(name for name, c in spare.items() if c["status"] != "FIXED")
    check.rule("spares fixed", not loose, f"{len(loose)} spare cells not FIXED {loose[:3]}")

    tie_nets = set()
    pins = {}
    for net, terms in layout["nets"].items():
        names = [(unescape(inst), pin) for inst, pin in terms]
        if any(inst in ties for inst, _ in names):
            tie_nets.add(unescape(net))
        for inst, pin in names:
            if inst in spare:
                pins.setdefault(inst, {})[pin] = unescape(net)
    untied, driven = [], []
    for name in sorted(cells):
        connected = pins.get(name, {})
        outputs = [pin for pin in connected if pin in OUTPUT_PINS]
        inputs = [pin for pin in connected if pin not in OUTPUT_PINS]
        if outputs:
            driven.append(name)
        if not inputs or any(connected[pin] not in tie_nets for pin in inputs):
            untied.append(name)
    check.rule("spare inputs tied", not untied, f"{len(untied)} spares with an input off their tie net {untied[:3]}")
    check.rule("spare outputs open", not driven, f"{len(driven)} spares drive a net {driven[:3]}")
    chained = sorted({unescape(f) for chain in chains.values() for f in chain["flops"]} & set(spare))
    check.rule("spares outside the chains", not chained, f"{len(chained)} spare flops in a chain {chained[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", help="spares.json of a layout with spare cells")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path)
        settings = json.load(open(args.settings))
        chains = json.load(open(args.chains))
        spares = json.load(open(args.spares)) if args.spares else None
        sizes = read_lef_sizes()
    except (OSError, ValueError, AttributeError, json.JSONDecodeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    checker = Checker()
    try:
        check(layout, settings, chains, sizes, checker)
        check_spares(layout, spares, chains, checker)
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        print(f"check_floorplan: a rule could not be evaluated: {error!r}")
        return 2

    if args.verbose:
        for line in checker.passes:
            print(f"pass  {line}")
    for line in checker.failures:
        print(f"FAIL  {line}")
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
