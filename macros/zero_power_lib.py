#!/usr/bin/env python3
# ============================================================================
# zero_power_lib.py  --  register-file Liberty copy without internal power
# ============================================================================
"""Write a run-time copy of the register-file Liberty with zero power.

Every value table inside an internal_power group is set to zero, and so are
cell_leakage_power and every leakage_power value, so that the macro's power
is the fixed figure that sign-off adds for it.

With --leakage-uw, cell_leakage_power carries that figure instead: the speed
grade's macro power estimate above the fixed figure that sign-off adds
(1.358 - 1.2 = 0.158 mW, the requirements' energy per access at 1.20 GHz).
"""

import argparse
import os
import re
import sys

MACRO = "fakeregfile_128x64"


def default_source():
    flow_home = os.environ.get("FLOW_HOME", "")
    return os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", MACRO + ".lib")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError("unbalanced braces after offset %d" % start)


def zero_values(group):
    """Set every number in the values(...) tables of a group to zero."""

    def zero_table(match):
        return re.sub(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", "0", match.group(0))

    return re.sub(r"values\s*\((?:[^()]|\\\n)*\)", zero_table, group)


def convert(text):
    pieces = []
    cursor = 0
    groups = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)", text):
        if match.start() < cursor:
            continue
        end = group_end(text, match.end())
        pieces.append(text[cursor:match.start()])
        pieces.append(zero_values(text[match.start():end]))
        cursor = end
        groups += 1
    pieces.append(text[cursor:])
    result = "".join(pieces)

    result, leakage = re.subn(r"(cell_leakage_power\s*:\s*)[^;]+;", r"\g<1>0;", result)
    result = re.sub(r"(leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*)[^;]+;", r"\g<1>0;", result)
    return result, groups, leakage


def check(text, leakage_uw=0.0):
    """Return the power values that are still non-zero, but for the leakage asked for."""
    left = []
    position = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)", text):
        if match.start() < position:
            continue
        position = group_end(text, match.end())
        group = text[match.start():position]
        for table in re.findall(r"values\s*\(([^()]*)\)", group):
            numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", table)
            left.extend(number for number in numbers if float(number) != 0.0)
    for value in re.findall(r"(?<![\w])cell_leakage_power\s*:\s*([^;]+);", text):
        if float(value) != leakage_uw:
            left.append(value.strip())
    return left


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output_dir", help="folder that receives %s.lib" % MACRO)
    parser.add_argument("--source", default=default_source(), help="the kit's Liberty")
    parser.add_argument("--leakage-uw", type=float, default=0.0,
                        help="cell_leakage_power to write, in the library's 1uW unit")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    result, groups, leakage = convert(text)
    if groups == 0 or leakage == 0:
        sys.exit("error: %s has %d internal_power groups and %d cell_leakage_power lines"
                 % (arguments.source, groups, leakage))
    if arguments.leakage_uw:
        if not re.search(r'leakage_power_unit\s*:\s*"1uW"\s*;', result):
            sys.exit("error: %s has no leakage_power_unit of 1uW" % arguments.source)
        result = re.sub(r"(?<![\w])(cell_leakage_power\s*:\s*)0;", r"\g<1>%g;" % arguments.leakage_uw, result)
    remaining = check(result, arguments.leakage_uw)
    if remaining:
        sys.exit("error: non-zero power values remain: %s" % ", ".join(remaining[:5]))

    os.makedirs(arguments.output_dir, exist_ok=True)
    target = os.path.join(arguments.output_dir, MACRO + ".lib")
    with open(target, "w") as handle:
        handle.write(result)
    print("%s: %d internal_power groups set to zero, leakage %g uW" % (target, groups, arguments.leakage_uw))


if __name__ == "__main__":
    main()
