#!/usr/bin/env python3
# ============================================================================
# count_cells.py  --  cell counts and areas of a netlist
# ============================================================================
"""Counts the cells of a structural netlist by kind and threshold flavour."""

import argparse
import glob
import json
import os
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    text = open(netlist).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(",
                         re.M | re.S)
    skip = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter"}
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return [(cell, name.lstrip("\\")) for cell, name in pattern.findall(text)
            if cell not in skip and cell not in modules]


def kind(cell, macros, name=""):
    if cell in macros or not cell.endswith(("_L", "_SL", "_R")):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--json")
    parser.add_argument("--max-slvt", type=float, default=0.35)
    args = parser.parse_args()
    if args.json:
        os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef if args.lef is not None else sorted(glob.glob(os.path.join(platform, "*.lef")))
    sizes = lef_sizes(lefs)

    cells = instances(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cell instances found")
    counts, areas, missing = {}, {}, set()
    flavours = {"LVT": 0, "SLVT": 0, "RVT": 0}
    for cell, name in cells:
        group = kind(cell, (), name)
        counts[group] = counts.get(group, 0) + 1
        if cell not in sizes:
            missing.add(cell)
        areas[group] = areas.get(group, 0.0) + sizes.get(cell, 0.0)
        if group != "macro":
            flavours[{"_SL": "SLVT", "_R": "RVT"}.get(cell[cell.rfind("_"):], "LVT")] += 1

    standard = sum(n for group, n in counts.items() if group != "macro")
    slvt_share = flavours["SLVT"] / standard if standard else 0.0
    report = {
        "netlist": args.netlist,
        "cells": standard,
        "by_kind": counts,
        "area_um2": {group: round(area, 3) for group, area in areas.items()},
        "flavours": flavours,
        "slvt_share": round(slvt_share, 4),
        "without_size": sorted(missing),
    }
    print(f"{args.netlist}: {standard} cells "
          + ", ".join(f"{n} {group}" for group, n in sorted(counts.items()))
          + f"; cell area {sum(a for g, a in areas.items() if g != 'macro'):.1f} um2"
          + (f", spare area {areas['spare']:.1f} um2" if "spare" in counts else "")
          + f", macro area {areas.get('macro', 0.0):.1f} um2; SLVT {100 * slvt_share:.1f}%")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(report, out, indent=2)
    if missing - {c for c in missing if kind(c, ()) == "macro"}:
        sys.exit(f"cells without a LEF size: {sorted(missing)}")
    if slvt_share > args.max_slvt:
        sys.exit(f"SLVT share {100 * slvt_share:.1f}% over {100 * args.max_slvt:.0f}%")


if __name__ == "__main__":
    main()
