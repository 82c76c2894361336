#!/usr/bin/env python3
# ============================================================================
# spine_demand.py  --  vertical track demand across the salu spine
# ============================================================================
"""Derives how wide the salu spine must be for its vertical nets.

Every --step um from the bottom to the top die margin, a horizontal cut counts
the routed vertical M3/M5/M7 wires of the DEF's NETS section that cross it in
the spine (x from the 6 um die margin to unit_x), and the distinct nets. Width
needed = peak total / (fill * sum of 1/pitch). Exit 0 when computed, 1 when the
floorplan's spine_um is narrower, 2 when an input can't be read or parsed.
"""

import argparse
import json
import sys

DIE_MARGIN_UM = 6.0
PITCH_UM = {"M3": 0.036, "M5": 0.048, "M7": 0.064}  # the platform's vertical tracks
PLAN_KEYS = ("die_width_um", "die_height_um", "unit_x_um", "spine_um")


class InputError(Exception):
    """An input that can't be read or parsed."""


def fail(message, code):
    print("spine_demand: FAIL: %s" % message, file=sys.stderr)
    return code


def segments(words):
    """Yields (layer, x, y_lo, y_hi) for each vertical wire of one net statement."""
    i, layer, prev, last = 0, None, None, None
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(words):
            layer, prev, i = words[i + 1], None, i + 2
            continue
        if word in ("(", "RECT") and layer is not None:
            end = words.index(")", i) if ")" in words[i:i + 8] else -1
            if word == "(":  # a point ( x y [ext] ); '*' repeats the last value
                try:
                    if end - i not in (3, 4):
                        raise ValueError
                    x = last[0] if words[i + 1] == "*" else int(words[i + 1])
                    y = last[1] if words[i + 2] == "*" else int(words[i + 2])
                except (ValueError, TypeError):
                    raise InputError("unparsed point: %s" % " ".join(words[i:i + 6]))
                if prev and prev[0] == x and prev[1] != y and layer in PITCH_UM:
                    yield layer, x, min(prev[1], y), max(prev[1], y)
                prev = last = (x, y)
            elif end < 0:
                raise InputError("unparsed RECT: %s" % " ".join(words[i:i + 8]))
            i = end + 1
            continue
        if word not in ("MASK", "VIRTUAL") and not word.isdigit():
            layer = None  # a via, a property or the end of the routing
        i += 1


def read_def(path):
    """Returns DEF units, die corner, salu_unit x's and each net's vertical wires."""
    dbu, die, unit_xs, nets, declared, words, state = None, None, [], {}, -1, [], "head"
    with open(path) as handle:
        for line in handle:
            tok = line.split() or [""]
            if state == "nets" and tok[:2] == ["END", "NETS"]:
                state = "done"
            elif state == "nets" and tok[0]:
                words.extend(tok)
                if tok[-1] == ";":
                    if words[0] != "-" or len(words) < 3:
                        raise InputError("unparsed net: %s" % " ".join(words[:6]))
                    nets[words[1]] = list(segments(words))
                    words = []
            elif tok[0] == "UNITS" and len(tok) >= 4:
                dbu = int(tok[3])
            elif tok[0] == "DIEAREA":
                die = [int(tok[6]), int(tok[7])]
            elif tok[0] == "-" and len(tok) >= 7 and tok[2] == "salu_unit":
                unit_xs.append(int(tok[6]))
            elif tok[0] == "NETS" and state == "head":
                declared, state = int(tok[1]), "nets"
    if dbu is None or die is None:
        raise InputError("%s: no UNITS or DIEAREA" % path)
    if state != "done" or words or len(nets) != declared:
        raise InputError("%s: no NETS section" % path if declared < 0 else "%s: NETS section"
                         " incomplete, %d of %d nets read" % (path, len(nets), declared))
    return dbu, die, unit_xs, nets


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--def", dest="def_path", required=True, help="routed salu DEF")
    ap.add_argument("--floorplan", required=True, help="top floorplan settings JSON")
    ap.add_argument("--step", type=float, default=2.0, help="cut spacing, um")
    ap.add_argument("--fill", type=float, default=0.5, help="track share for signals")
    ap.add_argument("--json", help="write the figures here")
    args = ap.parse_args()
    try:
        with open(args.floorplan) as handle:
            plan = json.load(handle)
        missing = [key for key in PLAN_KEYS if not isinstance(plan.get(key), (int, float))]
        if missing:
            raise InputError("%s: no %s" % (args.floorplan, ", ".join(missing)))
        if args.step <= 0 or not 0 < args.fill <= 1:
            raise InputError("--step must be > 0 and --fill in (0, 1]")
        dbu, die, unit_xs, nets = read_def(args.def_path)
        to_dbu = lambda um: int(round(um * dbu))
        if die != [to_dbu(plan["die_width_um"]), to_dbu(plan["die_height_um"])]:
            raise InputError("DEF die %s does not match the floorplan" % die)
        if not unit_xs or min(unit_xs) != to_dbu(plan["unit_x_um"]):
            raise InputError("DEF salu_unit west edge does not match unit_x_um")
    except (OSError, ValueError, IndexError, InputError) as err:
        return fail(err, 2)

    x_lo, x_hi = to_dbu(DIE_MARGIN_UM), to_dbu(plan["unit_x_um"])
    y0, step = to_dbu(DIE_MARGIN_UM), to_dbu(args.step)
    cuts = (to_dbu(plan["die_height_um"] - DIE_MARGIN_UM) - y0) // step + 1
    count = {name: [0] * cuts for name in list(PITCH_UM) + ["total", "nets"]}
    for wires in nets.values():
        crossed = set()
        for layer, x, lo, hi in wires:
            if x_lo <= x <= x_hi:  # cuts strictly between lo and hi
                for k in range(max(0, (lo - y0) // step + 1),
                               min(cuts - 1, -((y0 - hi) // step) - 1) + 1):
                    count[layer][k] += 1
                    count["total"][k] += 1
                    crossed.add(k)
        for k in crossed:
            count["nets"][k] += 1
    peak = {}
    for name, row in count.items():
        k = max(range(cuts), key=lambda c: row[c])
        peak[name] = {"crossings": row[k], "y_um": (y0 + k * step) / dbu}
    supply = args.fill * sum(1.0 / pitch for pitch in PITCH_UM.values())
    needed = peak["total"]["crossings"] / supply
    spine = float(plan["spine_um"])
    ratio = spine / needed if needed else float("inf")
    result = {"def": args.def_path, "floorplan": args.floorplan, "step_um": args.step,
              "fill": args.fill, "cuts": cuts, "spine_x_um": [x_lo / dbu, x_hi / dbu],
              "peak": peak, "supply_tracks_per_um": round(supply, 3),
              "needed_um": round(needed, 3), "spine_um": spine,
              "spine_over_needed": round(ratio, 3)}

    print("%s: spine x %.3f..%.3f um, %d cuts every %.3f um, fill %.2f" % (
        args.def_path, x_lo / dbu, x_hi / dbu, cuts, args.step, args.fill))
    print("%-8s %10s %10s" % ("cut", "peak", "at y um"))
    for name, row in peak.items():
        print("%-8s %10d %10.3f" % (name, row["crossings"], row["y_um"]))
    print("supply %.3f tracks/um, needed %.3f um, spine %.3f um, spine/needed %.3f" % (
        supply, needed, spine, ratio))
    if args.json:
        try:
            with open(args.json, "w") as handle:
                json.dump(result, handle, indent=1)
        except OSError as err:
            return fail(err, 2)
    if spine < needed:
        return fail("spine %.3f um is narrower than the %.3f um needed" % (spine, needed), 1)
    print("spine_demand: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
