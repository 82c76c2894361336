#!/usr/bin/env python3
# ============================================================================
# reset_sim.py  --  four-state reset check of RTL or netlist
# ============================================================================
"""Runs the four-state reset testbench from an unknown start and checks that
every control output of the level is known after each reset."""

import argparse
import os

import simulation
from simulation import CheckFailed

OUTPUTS = {
    "unit": ["hz_match", "res_valid", "ctl_bist_busy", "ring_out_valid"],
    "top": ["dec_valid", "dec_recirc", "dec_unit_mask", "dec_stall", "res_valid", "res_unit_valid",
            "ring_out_valid", "cm_valid", "cm_commit"],
}
PHASES = {1: "power-up", 2: "core reset", 3: "ring reset", 4: "both resets"}
PATTERN = r"^OUTPUT (\w+) phase (\d) checked (\d+) unknown (\d+) first_known_edge (-?\d+) result (PASS|FAIL)$"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["unit", "top"], required=True)
    parser.add_argument("--netlist", action="store_true", help="the level's own module is a netlist")
    parser.add_argument("--source", action="append", required=True, help="RTL or netlist files")
    parser.add_argument("--cells", required=True, help="cell model list, which the RTL's clock gates need too")
    parser.add_argument("--macro", required=True, help="register-file model")
    parser.add_argument("--testbench", default="tb/reset_x_tb.sv")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    defines = os.path.join(args.work, "defines.vh")
    names = (["RESET_TOP"] if args.level == "top" else []) + (["RESET_NETLIST"] if args.netlist else [])
    simulation.write_defines(defines, names)

    listing = os.path.join(args.work, "files.f")
    simulation.write_list(listing, [defines] + simulation.cell_files(args.cells) + [args.macro] + args.source
                          + [args.testbench])

    lines, code, seconds = simulation.run("four-state", args.work, "reset_x_tb", listing)
    results = {}
    for name, phase, checked, unknown, first, verdict in simulation.parse(lines, "OUTPUT", PATTERN):
        results[(name, int(phase))] = (int(checked), int(unknown), int(first), verdict)

    failures = []
    print(f"{'output':<15}  {'phase':<12}  {'checked':>7}  {'unknown':>7}  {'first known':>11}  result")
    for name in OUTPUTS[args.level]:
        for phase, title in PHASES.items():
            if (name, phase) not in results:
                print(f"{name:<15}  {title:<12}  {'-':>7}  {'-':>7}  {'-':>11}  MISSING")
                failures.append(f"{name} {title}: no result")
                continue
            checked, unknown, first, verdict = results[(name, phase)]
            ok = verdict == "PASS" and checked > 0 and unknown == 0
            print(f"{name:<15}  {title:<12}  {checked:>7}  {unknown:>7}  {first:>11}  {'PASS' if ok else 'FAIL'}")
            if not ok:
                failures.append(f"{name} {title}: {unknown} of {checked} unknown")
    extra = sorted({name for name, _ in results} - set(OUTPUTS[args.level]))
    if extra:
        failures.append(f"outputs not expected: {extra}")
    if not any(line.startswith("RESET PASS") for line in lines):
        failures.append("no RESET PASS line")
    print(f"simulation {seconds:.0f} s, exit {code}, log {args.work}/sim.log")
    return simulation.finish(f"RESET-SIM {args.level}", failures, lines, code)


if __name__ == "__main__":
    simulation.main_guard(main)
