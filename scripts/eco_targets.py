#!/usr/bin/env python3
# ============================================================================
# eco_targets.py  --  drop targets of the IR ECO
# ============================================================================

import argparse
import json
import re
import sys

DROP = re.compile(r"([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")
SHARE = re.compile(r"^([0-9.]+) % ")
SUPPLY_MV = 700.0


def worst_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        name = item["name"]
        if not name.startswith("drop/"):
            continue
        match = DROP.search(item["text"])
        if not match:
            raise ValueError(f"{path}: unread drop item {name}: {item['text']}")
        # The share of the supply carries more digits than the rounded mV.
        share = SHARE.search(item["text"])
        drop = float(share.group(1)) / 100 * SUPPLY_MV if share else float(match.group(1))
        if abs(drop - float(match.group(1))) > 0.06:
            raise ValueError(f"{path}: {name}: {drop:.3f} mV from the share against {match.group(1)} mV")
        drops[name[5:]] = (drop, match.group(2), float(match.group(3)), float(match.group(4)))
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise ValueError(f"{path}: no drop item for {net}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the run before the ECO")
    parser.add_argument("--after", required=True, help="report.json of the run after the ECO")
    parser.add_argument("--cut", type=float, default=0.25, help="share of each net's worst drop to remove")
    parser.add_argument("--hot-spot", action="append", default=[], metavar="NET:X0:Y0:X1:Y1",
                        help="a region that the net's worst place must leave")
    parser.add_argument("--open", action="append", default=[], metavar="NET:REASON",
                        help="a net whose hot-spot rule stands open with a reason: a miss of that rule "
                             "alone is reported OPEN and does not fail")
    args = parser.parse_args()

    try:
        before = worst_drops(args.before)
        after = worst_drops(args.after)
        open_rules = {}
        for spec in args.open:
            net, _, reason = spec.partition(":")
            if net not in ("VDD", "VSS") or not reason.strip():
                raise ValueError(f"--open {spec!r}: give NET:REASON")
            open_rules[net] = reason.strip()
        regions = []
        for spec in args.hot_spot:
            net, *box = spec.split(":")
            regions.append((net, *map(float, box)))
    except (OSError, KeyError, ValueError) as error:
        print(f"ECO-TARGETS FAIL: {error}")
        return 2

    misses = 0
    opened = 0
    for net in ("VDD", "VSS"):
        limit = before[net][0] * (1 - args.cut)
        drop, place, x, y = after[net]
        verdict = "met" if drop <= limit else "MISSED"
        misses += verdict != "met"
        print(f"{net} worst drop {drop:.2f} mV <= {limit:.2f} mV (before {before[net][0]:.2f} mV) {verdict}")
        inside = [box for box in regions if box[0] == net and box[1] <= x <= box[3] and box[2] <= y <= box[4]]
        verdict = "MISSED" if inside else "met"
        if inside and net in open_rules:
            verdict = f"OPEN ({open_rules[net]})"
            opened += 1
        elif not inside and net in open_rules:
            verdict = "met, though listed open: take it off the open list"
        misses += verdict == "MISSED"
        print(f"{net} worst place {place} ({x}, {y}) outside the hot spots before the ECO {verdict}")

    if misses:
        print(f"ECO-TARGETS FAIL: {misses} missed, {opened} open")
    elif opened:
        print(f"ECO-TARGETS OPEN: {opened} open with their reasons, none else missed")
    else:
        print("ECO-TARGETS PASS: 0 missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
