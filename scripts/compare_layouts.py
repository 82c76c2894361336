#!/usr/bin/env python3
# ============================================================================
# compare_layouts.py  --  a build's final layouts against recorded digests
# ============================================================================
"""Compares the final layouts of one outline with the digests of a release.

Each layout is a DEF, compared byte for byte, and a GDS, compared byte for
byte with the dates of its library and structure records set to zero (the
writer stamps the time of writing there, and nothing else differs between
two writes of the same DEF).

    compare_layouts.py --build build/base --digests runs/release_1.0_layouts.sha256
    compare_layouts.py --build BUILD --write FILE --release 1.1 --outline compact
                                                      (records a release's digests)
    compare_layouts.py --build build/spare --revision --digests runs/release_1.2_layouts.sha256

With --revision the layouts of a metal-only functional ECO join them: the
revised unit and the top's GDS merged with it. That top keeps the DEF of
the top after its IR ECO, which the list already holds.

Exit 0 when every digest matches, 1 when one differs or a layout is missing,
2 when an input can't be read.
"""

import argparse
import hashlib
import os
import struct
import sys

# The three final layouts of an outline: unit, top, top after its IR ECO.
LAYOUTS = [
    "salu_unit/final/salu_unit.def",
    "salu_unit/final/salu_unit.gds",
    "salu/final/salu.def",
    "salu/final/salu.gds",
    "salu_eco/final/salu.def",
    "salu_eco/final/salu.gds",
]

# The revised unit and the top with it (release 1.2, revision SUB_FLOOR).
REVISION_LAYOUTS = [
    "salu_unit_func/final/salu_unit.def",
    "salu_unit_func/final/salu_unit.gds",
    "salu_func/final/salu.gds",
]

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_without_dates(data):
    """The GDS stream with the 12 date words of BGNLIB and BGNSTR zeroed."""
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[offset:offset + 4])
        if length < 4:
            if length == 0 and all(b == 0 for b in out[offset:]):
                break
            raise ValueError(f"bad GDS record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of length {length} at byte {offset}")
            out[offset + 4:offset + 28] = bytes(24)
        offset += length
    if offset > len(out):
        raise ValueError("GDS stream ends inside a record")
    return bytes(out)


def digest(path):
    data = open(path, "rb").read()
    if path.endswith(".gds"):
        data = gds_without_dates(data)
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="the outline's build folder")
    parser.add_argument("--digests", help="recorded digests to compare with")
    parser.add_argument("--write", help="write the build's digests to this file")
    parser.add_argument("--note", default="", help="a line naming the build, written with the digests")
    parser.add_argument("--release", default="1.0", help="the release, for the digests' header")
    parser.add_argument("--outline", default="base", help="its outline, for the digests' header")
    parser.add_argument("--revision", action="store_true", help="add the functional ECO's layouts")
    args = parser.parse_args()
    if bool(args.digests) == bool(args.write):
        parser.error("give one of --digests and --write")
    layouts = LAYOUTS + (REVISION_LAYOUTS if args.revision else [])

    missing = [name for name in layouts if not os.path.isfile(os.path.join(args.build, name))]
    if missing:
        for name in missing:
            print(f"MISSING  {os.path.join(args.build, name)}")
        return 1
    try:
        found = {name: digest(os.path.join(args.build, name)) for name in layouts}
    except (OSError, ValueError) as error:
        print(f"compare_layouts: cannot read a layout: {error}")
        return 2

    if args.write:
        with open(args.write, "w") as out:
            out.write(f"# Digests of release {args.release}'s final layouts (outline {args.outline}): DEF bytes, and GDS bytes\n")
            out.write("# with the record dates zeroed. Written by scripts/compare_layouts.py --write.\n")
            if args.note:
                out.write(f"# {args.note}\n")
            for name in layouts:
                out.write(f"{found[name]}  {name}\n")
        print(f"wrote {len(layouts)} digests to {args.write}")
        return 0

    try:
        recorded = {}
        for line in open(args.digests):
            if not line.strip() or line.startswith("#"):
                continue
            value, name = line.split()
            recorded[name] = value
    except (OSError, ValueError) as error:
        print(f"compare_layouts: cannot read the digests: {error}")
        return 2
    if sorted(recorded) != sorted(layouts):
        print(f"compare_layouts: the digests name {sorted(recorded)}, expected {layouts}")
        return 2

    differ = 0
    for name in layouts:
        same = found[name] == recorded[name]
        differ += not same
        print(f"{'same   ' if same else 'DIFFERS'}  {name}  {found[name][:16]}")
    print(f"{len(layouts) - differ} of {len(layouts)} layouts equal the recorded ones")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
