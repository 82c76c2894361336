#!/usr/bin/env python3
# ============================================================================
# ir_map.py  --  static drop map of a top sign-off run
# ============================================================================
"""Draws the VDD drop and the VSS rise of a sign-off run over the die and
names its hottest regions.

The per-pin voltages come from RUN/ir/VDD.voltage.csv and RUN/ir/VSS.voltage.csv,
the die and the units' outlines from the run's copy of the top's DEF. The
voltage files hold one node a unit, which the map draws as a marker, and
nothing else inside a unit.

Exit 0 when the map is written, 2 on a missing or unreadable input.
"""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

NETS = (("VDD", "drop"), ("VSS", "rise"))
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
PIXELS_PER_BIN = 3
HOT_REGIONS = 5
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAP|DECAP|PHY)")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or any(column not in header for column in COLUMNS):
                raise InputError(f"{path}: header {header} lacks one of {list(COLUMNS)}")
            index = [header.index(column) for column in COLUMNS]
            for number, row in enumerate(rows, start=2):
                try:
                    name, x, y, volt = (row[i] for i in index)
                    x, y, volt = float(x), float(y), float(volt)
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unreadable line {','.join(row)!r}")
                if not all(map(math.isfinite, (x, y, volt))):
                    raise InputError(f"{path}:{number}: value not finite")
                names.append(name.replace("\\", ""))
                xs.append(x)
                ys.append(y)
                volts.append(volt)
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if not names:
        raise InputError(f"{path}: no pins")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_block_sizes(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    sizes, macro, block = {}, None, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro, block = words[1], False
        elif macro and words[:2] == ["CLASS", "BLOCK"]:
            block = True
        elif macro and block and words[:1] == ["SIZE"] and len(words) >= 4:
            sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError(f"{path}: no block with a size")
    return sizes


def read_def(path, sizes):
    """Die box and the placed blocks, from the header and COMPONENTS only."""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    dbu, die, blocks = None, None, []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4] if len(numbers) == 4 else None
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    blocks.append({"name": name.replace("\\", ""),
                                   "x0": int(x), "y0": int(y), "width": width, "height": height})
    if dbu is None or die is None:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    if not blocks:
        raise InputError(f"{path}: no placed instance of {sorted(sizes)}")
    for block in blocks:
        block["x0"] /= dbu
        block["y0"] /= dbu
        block["x1"] = block["x0"] + block["width"]
        block["y1"] = block["y0"] + block["height"]
        number = re.search(r"\[(\d+)\]", block["name"])
        block["label"] = f"unit {number.group(1)}" if number else block["name"]
        block["short"] = f"u{number.group(1)}" if number else ""
    die = [value / dbu for value in die]
    return die, sorted(blocks, key=lambda block: -block["y1"])


def read_sources(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    try:
        sources = tomllib.load(open(path, "rb"))["power"]["sources"]
        return {net: np.array([[x, y] for _, x, y in sources[net]]) for net, _ in NETS}
    except (tomllib.TOMLDecodeError, KeyError, ValueError, TypeError) as error:
        raise InputError(f"{path}: no power.sources for VDD and VSS ({error})")


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def regions_of(xs, ys, blocks):
    """A region name for every pin: a unit, a channel, the spine or a margin."""
    west = min(block["x0"] for block in blocks)
    east = max(block["x1"] for block in blocks)
    names = ["north margin", "south margin", "east margin"]
    region = np.full(len(xs), -1)

    inside = np.zeros(len(xs), dtype=bool)
    for block in blocks:
        hit = (xs >= block["x0"]) & (xs <= block["x1"]) & (ys >= block["y0"]) & (ys <= block["y1"])
        region[hit & ~inside] = len(names)
        names.append(block["label"])
        inside |= hit

    bands = []
    for upper, lower in zip(blocks, blocks[1:]):
        bands.append((upper["y0"], upper["y1"], f"spine beside {upper['label']}"))
        pair = f"{upper['label'].split()[-1]}/{lower['label'].split()[-1]}"
        bands.append((lower["y1"], upper["y0"], f"channel {pair}"))
    bands.append((blocks[-1]["y0"], blocks[-1]["y1"], f"spine beside {blocks[-1]['label']}"))
    for low, high, name in bands:
        hit = (region < 0) & (ys >= low) & (ys <= high)
        # spine's share of a channel band
        if name.startswith("channel"):
            spine = hit & (xs < west)
            region[spine] = len(names)
            names.append(f"spine beside {name}")
            hit &= xs >= west
        region[hit & (xs <= east)] = len(names)
        names.append(name)

    top = max(block["y1"] for block in blocks)
    region[(region < 0) & (ys > top)] = 0
    region[(region < 0) & (ys < blocks[-1]["y0"])] = 1
    region[region < 0] = 2
    return region, names


def worst_of(drop, members, pins):
    """The worst pin, a logic cell's rather than a filler's where they tie."""
    tied = members[drop[members] >= drop[members].max() - 1e-9]
    return next((index for index in tied if not PHYSICAL_ONLY.match(pins[index])), tied[0])


def hottest(drop, region, names, pins, count):
    best = []
    for index, name in enumerate(names):
        members = np.flatnonzero(region == index)
        if len(members):
            worst = worst_of(drop, members, pins)
            best.append((drop[worst], name, worst))
    return sorted(best, key=lambda item: -item[0])[:count]


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

TURBO = [(0.00, (48, 18, 59)), (0.15, (65, 105, 225)), (0.30, (40, 190, 230)), (0.45, (60, 240, 140)),
         (0.60, (170, 250, 50)), (0.75, (250, 190, 40)), (0.90, (230, 80, 20)), (1.00, (122, 4, 3))]
LEVELS = 200
WHITE, BLACK, UNIT_GREY = LEVELS, LEVELS + 1, LEVELS + 2

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "d": "00001 00001 01101 10011 10001 10001 01111", "r": "00000 00000 10110 11001 10000 10000 10000",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "i": "00100 00000 01100 00100 00100 00100 01110", "s": "00000 00000 01110 10000 01110 00001 11110",
    "e": "00000 00000 01110 10001 11111 10000 01110", "u": "00000 00000 10001 10001 10001 10011 01101",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def palette():
    colours = []
    for level in range(LEVELS):
        value = level / (LEVELS - 1)
        for (low, first), (high, second) in zip(TURBO, TURBO[1:]):
            if value <= high:
                share = (value - low) / (high - low)
                colours.append(tuple(round(a + share * (b - a)) for a, b in zip(first, second)))
                break
    return colours + [(255, 255, 255), (0, 0, 0), (225, 225, 225)]


def text(image, x, y, string, scale=2, colour=BLACK):
    for char in string:
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale
    return x


def text_width(string, scale=2):
    return 6 * scale * len(string) - scale


def frame(image, x0, y0, x1, y1, colour=BLACK):
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def nice_step(top):
    raw = top / 5
    power = 10 ** math.floor(math.log10(raw))
    return next(step * power for step in (1, 2, 5, 10) if step * power >= raw)


def panel(drop, xs, ys, die, blocks, sources, unit_nodes, worst, vmax, bin_um):
    """One net's panel as palette indices, north up."""
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width_um / bin_um), math.ceil(height_um / bin_um)
    column = np.clip(((xs - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / bin_um).astype(int), 0, rows - 1)
    peak = np.full(rows * columns, -np.inf)
    np.maximum.at(peak, row * columns + column, drop)
    peak = peak.reshape(rows, columns)[::-1]

    bins = np.full((rows, columns), WHITE, dtype=np.uint8)
    centre_x = die[0] + (np.arange(columns) + 0.5) * bin_um
    centre_y = die[1] + (np.arange(rows)[::-1] + 0.5) * bin_um
    for block in blocks:
        inside = np.outer((centre_y >= block["y0"]) & (centre_y <= block["y1"]),
                          (centre_x >= block["x0"]) & (centre_x <= block["x1"]))
        bins[inside] = UNIT_GREY
    filled = np.isfinite(peak)
    bins[filled] = np.clip(np.round(peak[filled] / vmax * (LEVELS - 1)), 0, LEVELS - 1).astype(np.uint8)
    image = np.repeat(np.repeat(bins, PIXELS_PER_BIN, axis=0), PIXELS_PER_BIN, axis=1)

    scale = PIXELS_PER_BIN / bin_um
    height = image.shape[0]

    def pixel(x, y):
        return int((x - die[0]) * scale), min(height - 1, int(height - (y - die[1]) * scale))

    for x, y in sources:
        px, py = pixel(x, y)
        image[py, px] = WHITE
    for block in blocks:
        x0, y1 = pixel(block["x0"], block["y0"])
        x1, y0 = pixel(block["x1"], block["y1"])
        frame(image, x0, y0, x1, y1)
        text(image, x0 + 4, y0 + 4, block["short"])
    for index in unit_nodes:
        px, py = pixel(xs[index], ys[index])
        level = min(LEVELS - 1, round(drop[index] / vmax * (LEVELS - 1)))
        image[py - 7:py + 8, px - 7:px + 8] = level
        frame(image, px - 7, py - 7, px + 7, py + 7)
    px, py = pixel(xs[worst], ys[worst])
    frame(image, px - 12, py - 12, px + 12, py + 12)
    frame(image, px - 13, py - 13, px + 13, py + 13)
    frame(image, 0, 0, image.shape[1] - 1, image.shape[0] - 1)
    return image


def write_png(path, image, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(struct.pack("BBB", *colour) for colour in colours)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def compose(panels, titles, vmax, step):
    margin, title_height, gap, bar_width = 12, 26, 24, 16
    height, width = panels[0].shape
    ticks = [step * k for k in range(int(round(vmax / step)) + 1)]
    labels = [f"{tick:g}" for tick in ticks]
    label_width = max(text_width(label) for label in labels + ["mV"])
    total_width = margin + len(panels) * (width + gap) + bar_width + 6 + label_width + margin
    image = np.full((margin + title_height + height + margin, total_width), WHITE, dtype=np.uint8)

    top = margin + title_height
    x = margin
    for picture, title in zip(panels, titles):
        image[top:top + height, x:x + width] = picture
        text(image, x + (width - text_width(title)) // 2, margin, title)
        x += width + gap

    bar_height = height // 2
    bar_top = top + 24
    levels = np.linspace(LEVELS - 1, 0, bar_height).round().astype(np.uint8)
    image[bar_top:bar_top + bar_height, x:x + bar_width] = levels[:, None]
    frame(image, x, bar_top, x + bar_width - 1, bar_top + bar_height - 1)
    text(image, x, top, "mV")
    for tick, label in zip(ticks, labels):
        y = bar_top + bar_height - 1 - round(tick / vmax * (bar_height - 1))
        image[y, x + bar_width:x + bar_width + 4] = BLACK
        text(image, x + bar_width + 6, max(0, y - 7), label)
    return image


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="sign-off run folder of the top")
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_path", help="top DEF (default RUN/layout/final.def)")
    parser.add_argument("--unit-lef", required=True, help="LEF of the hardened unit")
    parser.add_argument("--sources", help="TOML with power.sources, drawn as dots")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale, so that maps compare")
    parser.add_argument("--clip", action="store_true",
                        help="with --scale-mv: draw drops above the scale in its top colour instead of failing")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.run):
            raise InputError(f"missing run folder {args.run}")
        nets = {net: read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv")) for net, _ in NETS}
        die, blocks = read_def(args.def_path or os.path.join(args.run, "layout", "final.def"),
                               read_block_sizes(args.unit_lef))
        sources = read_sources(args.sources) if args.sources else {net: [] for net, _ in NETS}
    except InputError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 2

    block_names = {block["name"] for block in blocks}
    unit_nodes = {}
    for net, _ in NETS:
        unit_nodes[net] = {name: index for index, name in enumerate(nets[net][0]) if name in block_names}
        if set(unit_nodes[net]) != block_names:
            print(f"ir_map: {net} has no node for {sorted(block_names - set(unit_nodes[net]))}", file=sys.stderr)
            return 2

    print(f"static drop of {args.run}, supply {args.supply:.3f} V, {args.bin:g} um bins")
    print(f"{'net':<5}{'worst of':<14}{'pins':>9}{'mV':>8}{'share':>9}  at")
    drops, found = {}, {}
    for net, word in NETS:
        names, xs, ys, volts = nets[net]
        drop = 1000 * ((args.supply - volts) if net == "VDD" else volts)
        if drop.min() < -0.5:
            print(f"ir_map: {net} has pins {-drop.min():.2f} mV beyond its supply of {args.supply} V; "
                  f"wrong --supply?", file=sys.stderr)
            return 2
        region, region_names = regions_of(xs, ys, blocks)
        worst = int(worst_of(drop, np.arange(len(drop)), names))
        drops[net] = drop
        found[net] = (names, xs, ys, region, region_names, worst)
        cells = np.array([name not in block_names for name in names])
        worst_cell = int(worst_of(drop, np.flatnonzero(cells), names))
        for label, count, index in (("all nodes", len(names), worst), ("top's cells", cells.sum(), worst_cell)):
            print(f"{net:<5}{label:<14}{count:>9,}{drop[index]:>8.2f}{100 * drop[index] / 1000 / args.supply:>8.3f}%  "
                  f"{names[index]} ({xs[index]:.3f}, {ys[index]:.3f}), {region_names[region[index]]}")

    for net, word in NETS:
        names, xs, ys, region, region_names, _ = found[net]
        print(f"\n{net} {word}, hottest regions")
        for value, name, index in hottest(drops[net], region, region_names, names, HOT_REGIONS):
            print(f"  {name:<32}{value:>6.2f} mV  at {names[index]} ({xs[index]:.3f}, {ys[index]:.3f})")

    print("\ntop's drop at each unit's node, mV")
    print(f"  {'unit':<20}{'VDD':>7}{'VSS':>7}")
    for block in blocks:
        values = [drops[net][unit_nodes[net][block['name']]] for net, _ in NETS]
        print(f"  {block['label']:<20}" + "".join(f"{value:>7.2f}" for value in values))

    top = max(drop.max() for drop in drops.values())
    if args.scale_mv:
        if top > args.scale_mv and not args.clip:
            print(f"ir_map: worst drop {top:.2f} mV lies above the scale of {args.scale_mv} mV")
            return 2
        if top > args.scale_mv:
            print(f"ir_map: worst drop {top:.2f} mV lies above the scale of {args.scale_mv} mV: "
                  f"drops above it take the scale's top colour")
        top = args.scale_mv
    step = nice_step(top)
    vmax = step * math.ceil(top / step)
    panels = []
    for net, _ in NETS:
        names, xs, ys, _, _, worst = found[net]
        panels.append(panel(drops[net], xs, ys, die, blocks, sources[net],
                            list(unit_nodes[net].values()), worst, vmax, args.bin))
    image = compose(panels, [f"{net} {word}" for net, word in NETS], vmax, step)
    os.makedirs(os.path.dirname(args.png) or ".", exist_ok=True)
    write_png(args.png, image, palette())
    print(f"\nwrote {args.png}, {image.shape[1]} x {image.shape[0]} px, {os.path.getsize(args.png):,} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
