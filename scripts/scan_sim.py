#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  --  scan flush of a placed or final netlist
# ============================================================================
"""Shifts a pattern through every scan chain of a netlist and checks that it
comes out after the chain's length, as read from the stitch report, and that
the netlist links each chain's flops in the report's order."""

import argparse
import json
import os
import re

import simulation
from simulation import CheckFailed

UNIT_CHAINS = 4
UNIT_CLOCKS = ["core_clk", "core_clk", "core_clk", "ring_clk"]
TOP_OWN = {32: "core_clk", 33: "core_clk", 34: "core_clk", 35: "ring_clk"}
PATTERN = r"^CHAIN (\d+) clock (\w+) length (\d+) measured (\d+) invert ([01]) result (PASS|FAIL)$"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_chains(path, expected):
    """Chain number -> (clock, length, inversion) from a stitch report."""
    if not os.path.isfile(path):
        raise CheckFailed(f"no chain report {path}")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise CheckFailed(f"{path}: {error}")
    chains = {}
    for number, clock in expected.items():
        entry = report.get(str(number))
        if entry is None:
            raise CheckFailed(f"{path} has no chain {number}")
        for key in ("clock", "length", "inverting_end", "flops"):
            if key not in entry:
                raise CheckFailed(f"{path}: chain {number} has no '{key}'")
        if entry["clock"] != clock:
            raise CheckFailed(f"{path}: chain {number} is on {entry['clock']}, expected {clock}")
        if entry["length"] != len(entry["flops"]) or entry["length"] < 1:
            raise CheckFailed(f"{path}: chain {number} length {entry['length']} against {len(entry['flops'])} flops listed")
        # Each SDFH inverts through QN, and an odd chain ends in an inverter.
        # An ECO that splices a flop in behind an inverter lists the
        # inverter under link_inverters.
        invert = (entry["length"] + entry["inverting_end"] + entry.get("link_inverters", 0)) % 2
        chains[number] = (clock, entry["length"], invert)
    extra = sorted(set(report) - {str(n) for n in expected})
    if extra:
        raise CheckFailed(f"{path} has chains that are not expected: {extra}")
    return chains


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A flush sees only a chain's length, so two flops swapped in the netlist
# still pass it. The order is traced here through buffers and inverters.
def read_cells(path):
    """Instance -> (master, pin -> net) of every cell, and the assigned nets."""
    if not os.path.isfile(path):
        raise CheckFailed(f"no netlist {path}")
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body)})
    assigned = {target.lstrip("\\"): source.lstrip("\\") for target, source in ASSIGN.findall(text)}
    return cells, assigned


def order_failures(report, netlist, numbers):
    """Chains whose flops the netlist does not link in the report's order."""
    cells, assigned = read_cells(netlist)
    drivers = {pins[pin]: name for name, (_, pins) in cells.items() for pin in ("Y", "QN") if pin in pins}

    def source(net):
        for _ in range(64):
            net = assigned.get(net, net)
            name = drivers.get(net)
            if name is None or not REPEATER.match(cells[name][0]):
                break
            net = cells[name][1].get("A")
        return net

    failures = []
    entries = json.load(open(report))
    for number in numbers:
        previous, broken = f"scan_in[{number}]", []
        for flop in (name.replace("\\", "") for name in entries[str(number)]["flops"]):
            if flop not in cells or "SI" not in cells[flop][1]:
                broken.append(f"{flop} not in {netlist}")
                continue
            if source(cells[flop][1]["SI"]) != previous:
                broken.append(flop)
            previous = cells[flop][1].get("QN")
        if source(f"scan_out[{number}]") != previous:
            broken.append(f"scan_out[{number}]")
        if broken:
            failures.append(f"chain {number}: links out of the stitch order at {len(broken)} places, "
                            f"first at {broken[0]}")
    return failures


def write_package(path, chains, top):
    numbers = sorted(chains)
    if numbers != list(range(len(numbers))):
        raise CheckFailed(f"chains are not numbered 0 to {len(numbers) - 1}")
    lengths = ", ".join(str(chains[n][1]) for n in numbers)
    rings = ", ".join("1'b1" if chains[n][0] == "ring_clk" else "1'b0" for n in numbers)
    inverts = ", ".join(f"1'b{chains[n][2]}" for n in numbers)
    with open(path, "w") as out:
        out.write("// generated by scripts/scan_sim.py\n`timescale 1ns/1ps\n")
        if top:
            out.write("`define SCAN_TOP\n")
        out.write("package scan_chains_pkg;\n")
        out.write(f"    localparam int CHAINS = {len(numbers)};\n")
        out.write(f"    localparam int MAX_LENGTH = {max(c[1] for c in chains.values())};\n")
        out.write(f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"    localparam bit RING [CHAINS] = '{{{rings}}};\n")
        out.write(f"    localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        out.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["unit", "top"], required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists of the level, unit first")
    parser.add_argument("--unit-chains", required=True, help="the unit's chains.json")
    parser.add_argument("--top-chains", help="the top's chains.json")
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--macro", required=True, help="register-file model")
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--mode", choices=["two-state", "four-state"], default="four-state")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    unit = read_chains(args.unit_chains, dict(enumerate(UNIT_CLOCKS)))
    if args.level == "unit":
        chains = unit
    else:
        if not args.top_chains:
            raise CheckFailed("the top needs --top-chains")
        chains = read_chains(args.top_chains, TOP_OWN)
        for copy in range(8):
            for number, entry in unit.items():
                chains[4 * copy + number] = entry

    failures = order_failures(args.unit_chains, args.netlist[0], range(UNIT_CHAINS))
    if args.level == "top":
        failures += order_failures(args.top_chains, args.netlist[-1], sorted(TOP_OWN))

    os.makedirs(args.work, exist_ok=True)
    package = os.path.join(args.work, "scan_chains_pkg.sv")
    write_package(package, chains, args.level == "top")
    listing = os.path.join(args.work, "files.f")
    simulation.write_list(listing, [package] + simulation.cell_files(args.cells) + [args.macro] + args.netlist
                          + [args.testbench])
    lines, code, seconds = simulation.run(args.mode, args.work, "scan_shift_tb", listing)
    results = {int(g[0]): g for g in simulation.parse(lines, "CHAIN", PATTERN)}

    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  {'measured':>8}  {'invert':>6}  result")
    for number in sorted(chains):
        clock, length, invert = chains[number]
        if number not in results:
            print(f"{number:>5}  {clock:<8}  {length:>6}  {'-':>8}  {'-':>6}  MISSING")
            failures.append(f"chain {number}: no result")
            continue
        _, seen_clock, seen_length, measured, seen_invert, verdict = results[number]
        ok = (verdict == "PASS" and seen_clock == clock and int(seen_length) == length
              and int(measured) == length and int(seen_invert) == invert)
        print(f"{number:>5}  {clock:<8}  {length:>6}  {measured:>8}  {seen_invert:>6}  {'PASS' if ok else 'FAIL'}")
        if not ok:
            failures.append(f"chain {number}: length {length}, measured {measured}, inversion {seen_invert}")
    if not any(line.startswith("SCAN PASS") for line in lines):
        failures.append("no SCAN PASS line")
    print(f"simulation {seconds:.0f} s, exit {code}, log {args.work}/sim.log")
    return simulation.finish(f"SCAN-SIM {args.level}", failures, lines, code)


if __name__ == "__main__":
    simulation.main_guard(main)
