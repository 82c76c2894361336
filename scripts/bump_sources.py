#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  --  bump feed points of salu for sign-off
# ============================================================================
"""Writes the [power] sources of the top: each bump a 16 um pad on its M9 strap.

The M9 straps are read from the top's DEF and the bump grid from the power
stage's settings. Every strap must carry one net and lie on a bump column,
and columns must alternate between VDD and VSS.
"""

import argparse
import json
import re
import sys

POINT_STEP_UM = 2.0


def m9_straps(def_text):
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not body:
        raise ValueError("no SPECIALNETS section")
    straps = []
    for net_text in body.group(1).split("\n    - ")[1:]:
        net = net_text.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", net_text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                raise ValueError(f"M9 strap of {net} is not vertical")
            straps.append({"net": net, "x": int(x0) / dbu, "width": int(width) / dbu,
                           "y0": min(int(y0), int(y1)) / dbu, "y1": max(int(y0), int(y1)) / dbu})
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("settings")
    parser.add_argument("output")
    args = parser.parse_args()

    straps = m9_straps(open(args.def_path).read())
    grid = json.load(open(args.settings))
    pitch, pad = grid["bump_pitch_um"], grid["pad_um"]
    columns = [grid["bump_x0_um"] + pitch * k for k in range(grid["columns"])]
    rows = [grid["bump_y0_um"] + pitch * j for j in range(grid["rows"])]

    problems = []
    nets_by_column = []
    for index, x in enumerate(columns):
        here = [s for s in straps if abs(s["x"] - x) < 1e-3]
        nets = sorted({s["net"] for s in here})
        if len(nets) != 1:
            problems.append(f"column {index} at x {x:.2f} um has straps of {nets or 'no net'}")
            continue
        nets_by_column.append(nets[0])
        for y in rows:
            if not any(s["y0"] <= y - pad / 2 and y + pad / 2 <= s["y1"] for s in here):
                problems.append(f"bump at ({x:.2f}, {y:.2f}) um is not on its strap for the whole pad")
    expected = [("VDD", "VSS")[k % 2] if grid["first_column"] == "VDD" else ("VSS", "VDD")[k % 2]
                for k in range(len(columns))]
    if nets_by_column != expected:
        problems.append(f"columns carry {nets_by_column}, expected alternating {expected}")
    if problems:
        for problem in problems:
            print(f"bump_sources: {problem}")
        return 1

    steps = int(round(pad / POINT_STEP_UM))
    sources = {"VDD": [], "VSS": []}
    for net, x in zip(nets_by_column, columns):
        for y in rows:
            for step in range(steps + 1):
                sources[net].append((x, y - pad / 2 + step * POINT_STEP_UM))

    with open(args.output, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write(f"# bumps.toml  --  feed points of salu's bumps, from {args.def_path}\n")
        out.write("# " + "=" * 76 + "\n")
        out.write(f"# {len(columns)} columns by {len(rows)} rows at {pitch:g} um, each bump a {pad:g} um pad\n")
        out.write(f"# on its M9 strap, fed at points {POINT_STEP_UM:g} um apart along the strap.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            out.write(f"sources.{net} = [{points}]\n")
    print(f"{args.output}: {sum(len(v) for v in sources.values())} feed points, "
          f"{len(rows) * nets_by_column.count('VDD')} VDD and {len(rows) * nets_by_column.count('VSS')} VSS bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
