#!/usr/bin/env python3
# ============================================================================
# gate_runs.py  --  directed testbench runs on the final netlists
# ============================================================================
"""Runs directed tests of the top-level testbench with the unit netlist in
the top's RTL, or in the top's netlist. Every run must end in BENCH PASS."""

import argparse
import os
import re

import simulation
from simulation import CheckFailed

RESULT = r"^BENCH (PASS|FAIL)(.*)$"
FIGURE = r"^FIGURE (\w+) (\S+)$"
CELL = re.compile(r"^\s*\w+_ASAP7_75t_(?:L|SL|R)\s+\S+\s*\(", re.M)
TESTBENCH = ["build/func/src/tb/salu_ref_model.sv", "build/func/src/tb/salu_tb.sv"]


def defining(sources, module):
    """The source that defines module, and whether it holds kit cells."""
    pattern = re.compile(rf"^\s*module\s+{module}\s*[(#;]", re.M)
    found = [path for path in sources if pattern.search(open(path).read())]
    if len(found) != 1:
        raise CheckFailed(f"module {module} defined in {len(found)} sources, expected 1")
    return found[0], CELL.search(open(found[0]).read()) is not None


def run_name(words):
    return "_".join(word.lstrip("+").replace("=", "") for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", action="append", required=True,
                        help='test name and its plusargs, e.g. "sub_floor +seed=9"')
    parser.add_argument("--source", action="append", required=True, help="top RTL or netlist, and the unit's netlist")
    parser.add_argument("--top-netlist", action="store_true", help="the top is a netlist too")
    parser.add_argument("--cells", required=True, help="cell model list")
    parser.add_argument("--macro", required=True, help="register-file model")
    parser.add_argument("--testbench", action="append", help=f"default {' '.join(TESTBENCH)}")
    parser.add_argument("--mode", choices=["two-state", "four-state"], default="four-state")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # the levels must be what the caller says
    simulation.require_files(args.source)
    top_file, top_cells = defining(args.source, "salu")
    unit_file, unit_cells = defining(args.source, "salu_unit")
    if args.top_netlist and not top_cells:
        raise CheckFailed(f"--top-netlist given, but {top_file} holds no cells")
    if not args.top_netlist and top_cells:
        raise CheckFailed(f"{top_file} is a netlist: give --top-netlist")
    print(f"top  {'netlist' if top_cells else 'RTL':<7}  {top_file}")
    print(f"unit {'netlist' if unit_cells else 'RTL':<7}  {unit_file}")

    os.makedirs(args.work, exist_ok=True)
    listing = os.path.join(args.work, "files.f")
    simulation.write_list(listing, simulation.cell_files(args.cells) + [args.macro] + args.source
                          + (args.testbench or TESTBENCH))

    failures = []
    rows = []
    for test in args.test:
        words = test.split()
        if not words or words[0].startswith("+"):
            raise CheckFailed(f"--test '{test}' does not start with a test name")
        plusargs = [f"+test={words[0]}"] + words[1:]
        name = run_name(words)
        work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        lines, code, seconds = simulation.run(args.mode, work, "salu_tb", listing, plusargs)

        results = simulation.parse(lines, "BENCH", RESULT)
        cycles = dict(simulation.parse(lines, "FIGURE", FIGURE)).get("cycles", "-")
        errors = [line for line in lines if line.startswith("ERROR")]
        if not results:
            verdict = "NONE"
            failures.append(f"{name}: no BENCH line, exit {code}")
        elif any(result[0] == "FAIL" for result in results) or results[-1][0] != "PASS":
            verdict = "FAIL"
            failures.append(f"{name}: BENCH FAIL{results[-1][1]}")
        elif code != 0:
            verdict = "FAIL"
            failures.append(f"{name}: simulator exit {code}")
        else:
            verdict = "PASS"
        if verdict != "PASS":
            print("\n".join((errors or lines)[-20:]))
        rows.append((name, cycles, seconds, code, len(errors), verdict))

    print(f"{'run':<24}  {'cycles':>8}  {'seconds':>7}  {'exit':>4}  {'errors':>6}  result")
    for name, cycles, seconds, code, errors, verdict in rows:
        print(f"{name:<24}  {cycles:>8}  {seconds:>7.0f}  {code:>4}  {errors:>6}  {verdict}")
    print(f"logs {args.work}/RUN/sim.log")
    return simulation.finish("GATE-RUNS", failures, [], 0)


if __name__ == "__main__":
    simulation.main_guard(main)
