#!/usr/bin/env python3
# ============================================================================
# spare_map.py  --  picture of a placed level with its spare cells marked
# ============================================================================
"""Draws a placed DEF: cells grey, macros outlined, spare gates red, spare
flops dark red, tie cells orange, and with --used the spares that a
revision took in blue.

    spare_map.py DEF PNG [--lef LEF ...] [--used NAME ...] [--scale PX_PER_UM]

Exit 0 when the picture is written, 2 when an input can't be read or the
layout holds no spare cell.
"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes  # noqa: E402
from ir_map import write_png  # noqa: E402

WHITE, GREY, DARK, RED, DARK_RED, ORANGE, BLUE, BLACK = range(8)
COLOURS = [(255, 255, 255), (200, 200, 200), (110, 110, 110), (230, 30, 30),
           (130, 0, 0), (255, 150, 0), (30, 80, 230), (0, 0, 0)]


def read_placement(path):
    text_def = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text_def).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text_def).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text_def, re.S | re.M).group(1)
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
        cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", nargs="*", default=[], help="spare cells that a revision took")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        die, cells = read_placement(args.def_path)
    except (OSError, AttributeError, ValueError) as error:
        print(f"spare_map: cannot read the inputs: {error}")
        return 2
    spares = [cell for cell in cells if cell[0].startswith("spare_")]
    if not spares:
        print("spare_map: the layout holds no spare cell")
        return 2

    margin = 0
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = np.full((height + margin, width), WHITE, dtype=np.uint8)

    def box(x, y, w, h, colour, outline=False):
        x0 = int((x - die[0]) * args.scale)
        x1 = max(x0 + 1, int((x + w - die[0]) * args.scale))
        y1 = height - int((y - die[1]) * args.scale)
        y0 = min(y1 - 1, height - int((y + h - die[1]) * args.scale))
        if outline:
            image[max(y0, 0), x0:x1] = colour
            image[min(y1, height) - 1, x0:x1] = colour
            image[max(y0, 0):y1, x0] = colour
            image[max(y0, 0):y1, x1 - 1] = colour
        else:
            image[max(y0, 0):y1, x0:x1] = colour

    used = set(args.used)
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or name.startswith("spare_"):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box(x, y, w, h, DARK if w > 5 and h > 5 else GREY, outline=w > 5 and h > 5)
    for name, master, x, y, orient in spares:
        w, h = sizes.get(master, (0.0, 0.0))
        if name in used:
            colour = BLUE
        elif master.startswith("TIE"):
            colour = ORANGE
        elif master.startswith("SDF"):
            colour = DARK_RED
        else:
            colour = RED
        box(x - 0.3, y - 0.15, w + 0.6, h + 0.3, colour)

    groups = len({name.split("_")[1] for name, *_ in spares})
    ties = sum(master.startswith("TIE") for _, master, *_ in spares)
    write_png(args.png, image, COLOURS)
    print(f"spare_map: {len(spares) - ties} spare cells and {ties} tie cells in {groups} groups, "
          f"{len(used)} taken, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
