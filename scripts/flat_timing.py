#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  --  flat timing of the top with its units
# ============================================================================
"""Times the top with every unit's netlist and parasitics linked in, in one
timer session a mode and corner (scripts/flat_timing.tcl), and writes the
slack, hold and clock skew of each to a JSON file and a short report.

Exit 0 when every figure is met, 1 when one is missed, 2 when a run or an
input can't be read.
"""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SKEW_LIMIT_NS = 0.100
CLOCKS = ("core_clk", "ring_clk")
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift", "bist")
ICG_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$', re.M)
SESSION_TIMEOUT_S = 3600


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    return path


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------------
# Run-time Liberty copies
# ----------------------------------------------------------------------------

# The kit's clock gate passes a clock edge only under its enable condition,
# so with the test enable held by case analysis the timer drops the gated
# registers. The copies leave the condition out of the gate's clock arcs.
def liberty_copies(libraries, folder):
    os.makedirs(folder, exist_ok=True)
    copies, removed = [], 0
    for library in libraries:
        with open_text(need(library)) as source:
            text = source.read()
        text, count = ICG_CONDITION.subn("", text)
        removed += count
        if count == 0:
            copies.append(library)
            continue
        copy = os.path.join(folder, os.path.basename(library).removesuffix(".gz"))
        with open(copy, "w") as target:
            target.write(text)
        copies.append(copy)
    if removed == 0:
        raise Unreadable("no clock-gate condition found in the Liberty files")
    return copies


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(options, mode, corner, libraries):
    folder = os.path.join(options.work, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.tsv")
    if os.path.exists(result):
        os.remove(result)
    top_spef = ""
    if options.top_parasitics:
        top_spef = need(os.path.join(options.top_parasitics, f"{CORNERS[corner]}.spef"))
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ROOT=os.getcwd(), FLAT_TOP=options.top,
                       FLAT_BLOCK=options.block, FLAT_BLOCK_COUNT=str(options.block_count),
                       FLAT_TOP_SPEF=top_spef,
                       FLAT_BLOCK_SPEF=need(os.path.join(options.unit_parasitics, f"{CORNERS[corner]}.spef")),
                       FLAT_SDC=need(os.path.join(options.constraints, f"{options.top}_{mode}.sdc")),
                       FLAT_MACRO=options.macro, FLAT_LIBS=" ".join(libraries),
                       FLAT_NETLISTS=" ".join([need(options.unit_netlist), need(options.top_netlist)]),
                       FLAT_REPORTS=os.path.abspath(folder), FLAT_RESULT=os.path.abspath(result))
    command = [options.sta, "-threads", str(options.threads), "-no_init", "-no_splash", "-exit",
               os.path.abspath(options.session)]
    start = time.time()
    with open(os.path.join(folder, "sta.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{mode} {corner}: timed out after {SESSION_TIMEOUT_S} s")
    seconds = time.time() - start
    log_text = open(os.path.join(folder, "sta.log")).read()
    if status != 0 or "FLAT:" in log_text or re.search(r"^Error", log_text, re.M):
        lines = [line for line in log_text.splitlines() if "Error" in line or "FLAT:" in line]
        raise Unreadable(f"{mode} {corner}: session failed (exit {status}): {' | '.join(lines[-3:])}")
    spef_misses = len(re.findall(r"^Warning.*\.spef.* not found", log_text, re.M))
    boxes = [module for module in re.findall(r"^Warning \d+: .* module (\S+) not found", log_text, re.M)
             if not re.match(r"(TAPCELL|FILLER|DECAP)", module)]
    if boxes:
        raise Unreadable(f"{mode} {corner}: {len(boxes)} instances of unknown cells, e.g. {boxes[0]}")
    figures = parse_result(result, mode, corner)
    figures["warnings"] = {}
    for number in re.findall(r"^Warning (\d+):", log_text, re.M):
        figures["warnings"][number] = figures["warnings"].get(number, 0) + 1
    return figures, seconds, spef_misses


def parse_result(path, mode, corner):
    rows = [line.split("\t") for line in open(need(path)).read().splitlines()]
    if not rows or rows[-1] != ["done"]:
        raise Unreadable(f"{mode} {corner}: result file ends early")
    figures = {"annotation": {}, "arrivals": []}
    for row in rows[:-1]:
        kind = row[0]
        try:
            if kind == "blocks":
                figures["blocks"] = row[1:]
            elif kind == "annotation" and len(row) == 3:
                figures["annotation"][row[1]] = int(row[2])
            elif kind in ("setup_worst", "setup_tns", "hold_worst", "hold_tns") and len(row) == 2:
                figures[kind] = float(row[1])
            elif kind in ("unit_setup", "unit_hold") and len(row) == 3:
                figures[kind] = {"ns": float(row[1]), "pin": row[2]}
            elif kind in ("setup_endpoint", "hold_endpoint") and len(row) == 3:
                figures[kind] = {"endpoint": row[1], "startpoint": row[2]}
            elif kind == "arrival" and len(row) == 5:
                early = float(row[3]) if row[3] else None
                late = float(row[4]) if row[4] else None
                figures["arrivals"].append((row[1], row[2], early, late))
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{mode} {corner}: unread line in {path}: {chr(9).join(row)[:120]}")
    for key in ("blocks", "setup_worst", "setup_tns", "hold_worst", "hold_tns", "setup_endpoint", "hold_endpoint",
                "unit_setup", "unit_hold"):
        if key not in figures:
            raise Unreadable(f"{mode} {corner}: {key} missing from {path}")
    if not {"unannotated", "partially_unannotated"} <= set(figures["annotation"]) or not figures["arrivals"]:
        raise Unreadable(f"{mode} {corner}: annotation or arrivals missing from {path}")
    return figures


# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

# Skew is the spread of each clock's arrival over its sinks, taken midway
# between early and late arrival so that the derates do not count twice.
def skew(figures, blocks):
    spread, unclocked, spares = {}, [], []
    for clocks, pin, early, late in figures["arrivals"]:
        if early is None or late is None or clocks == "":
            # Spare flops have their clock pins tied until an ECO takes them,
            # so they are counted apart.
            if pin.split("/")[-2].startswith("spare_"):
                spares.append(pin)
            else:
                unclocked.append(pin)
            continue
        if "," in clocks:
            raise Unreadable(f"{pin} is reached by {clocks}")
        level = next((name for name in blocks if pin.startswith(name + "/")), "top")
        time_ns = (early + late) / 2
        entry = spread.setdefault(clocks, {"sinks": 0, "levels": {}})
        entry["sinks"] += 1
        low, high = entry["levels"].get(level, (time_ns, time_ns))
        entry["levels"][level] = (min(low, time_ns), max(high, time_ns))
        if "earliest" not in entry or time_ns < entry["earliest"][0]:
            entry["earliest"] = (time_ns, pin)
        if "latest" not in entry or time_ns > entry["latest"][0]:
            entry["latest"] = (time_ns, pin)
    result = {}
    for clock in CLOCKS:
        if clock not in spread:
            raise Unreadable(f"no sink of {clock} has an arrival")
        entry = spread[clock]
        result[clock] = {
            "skew_ns": round(entry["latest"][0] - entry["earliest"][0], 6),
            "sinks": entry["sinks"],
            "earliest": {"ns": round(entry["earliest"][0], 6), "pin": entry["earliest"][1]},
            "latest": {"ns": round(entry["latest"][0], 6), "pin": entry["latest"][1]},
            "levels": {level: [round(low, 6), round(high, 6)] for level, (low, high) in sorted(entry["levels"].items())},
        }
    return result, unclocked, spares


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(path, summary):
    lines = ["Flat timing of salu with its units", ""]
    for note in summary["notes"]:
        lines.append(f"note: {note}")
    lines += ["", f"{'mode':<6} {'corner':<6} {'WNS ns':>9} {'TNS ns':>10} {'hold ns':>9} "
                  f"{'core skew':>10} {'ring skew':>10} {'unit WNS':>9} {'unit hold':>9}  unannotated"]
    for run in summary["runs"]:
        lines.append(f"{run['mode']:<6} {run['corner']:<6} {run['setup_worst_ns']:>9.4f} {run['setup_tns_ns']:>10.4f} "
                     f"{run['hold_worst_ns']:>9.4f} {run['skew']['core_clk']['skew_ns']:>10.4f} "
                     f"{run['skew']['ring_clk']['skew_ns']:>10.4f} {run['unit_setup_worst']['ns']:>9.4f} "
                     f"{run['unit_hold_worst']['ns']:>9.4f}  {run['unannotated_drivers']}"
                     f" ({run['unannotated_loaded_drivers'] if run['unannotated_loaded_drivers'] is not None else '-'} loaded)")
    lines += ["", f"clock skew {summary['clock_skew_ns']:.4f} ns (limit {SKEW_LIMIT_NS:.3f}), "
                  f"worst setup {summary['setup_worst_ns']:.4f} ns, worst hold {summary['hold_worst_ns']:.4f} ns",
              f"verdict: {summary['verdict']}"]
    for miss in summary["misses"]:
        lines.append(f"miss: {miss}")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--unit-netlist", required=True)
    parser.add_argument("--top-parasitics", help="folder of the top's CORNER.spef")
    parser.add_argument("--no-top-parasitics", action="store_true",
                        help="time the top's wires as ideal, for a top that is not routed yet")
    parser.add_argument("--unit-parasitics", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--top", default="salu")
    parser.add_argument("--block", default="salu_unit")
    parser.add_argument("--block-count", type=int, default=8)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--session", default="scripts/flat_timing.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--json", default="build/checks/flat_timing.json")
    parser.add_argument("--report", default="build/checks/flat_timing.txt")
    options = parser.parse_args()

    for path in (options.json, options.report):
        if os.path.exists(path):
            os.remove(path)
    try:
        if bool(options.top_parasitics) == options.no_top_parasitics:
            raise Unreadable("give either --top-parasitics or --no-top-parasitics")
        notes = []
        if options.no_top_parasitics:
            notes.append("preliminary: the top's wires carry no parasitics, so its nets are timed as ideal wires")
        notes.append(f"top netlist {options.top_netlist}, unit netlist {options.unit_netlist}")
        notes.append(f"parasitics: unit {options.unit_parasitics}, top "
                     f"{options.top_parasitics or 'none'}; slow reads SS.spef, fast FF.spef")
        notes.append("beside each mode's constraints: the register file's 10% derate, and in bist every unit's "
                     "BIST sequencer held active, both as in the unit's own constraints")
        notes.append("the clock gate's enable condition is left out of its clock arcs in run-time Liberty copies")
        libraries = {
            corner: liberty_copies(paths + [options.macro_lib], os.path.join(options.work, "liberty", corner))
            for corner, paths in (("slow", options.slow_libs), ("fast", options.fast_libs))
        }

        runs, misses = [], []
        sessions = [(mode, corner) for corner in CORNERS for mode in options.modes]
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            outcomes = [pool.submit(run_session, options, mode, corner, libraries[corner]) for mode, corner in sessions]
            outcomes = [outcome.result() for outcome in outcomes]
        for (mode, corner), (figures, seconds, spef_misses) in zip(sessions, outcomes):
            if spef_misses:
                raise Unreadable(f"{mode} {corner}: {spef_misses} parasitic names not found in the netlist")
            if len(figures["blocks"]) != options.block_count:
                raise Unreadable(f"{mode} {corner}: {len(figures['blocks'])} units linked")
            spread, unclocked, spares = skew(figures, figures["blocks"])
            run = {
                "mode": mode, "corner": corner, "seconds": round(seconds, 1),
                "setup_worst_ns": figures["setup_worst"], "setup_tns_ns": figures["setup_tns"],
                "hold_worst_ns": figures["hold_worst"], "hold_tns_ns": figures["hold_tns"],
                "setup_path": figures["setup_endpoint"], "hold_path": figures["hold_endpoint"],
                "unit_setup_worst": figures["unit_setup"], "unit_hold_worst": figures["unit_hold"],
                "unannotated_drivers": figures["annotation"]["unannotated"],
                "unannotated_loaded_drivers": figures["annotation"].get("unannotated_loaded"),
                "partially_unannotated_drivers": figures["annotation"]["partially_unannotated"],
                "unclocked_sinks": len(unclocked), "unclocked_spare_flops": len(spares),
                "warnings": figures["warnings"], "skew": spread,
            }
            runs.append(run)
            print(f"{mode} {corner}: setup {run['setup_worst_ns']:.4f} ns, tns {run['setup_tns_ns']:.4f}, "
                  f"hold {run['hold_worst_ns']:.4f}, skew core {spread['core_clk']['skew_ns']:.4f} "
                  f"ring {spread['ring_clk']['skew_ns']:.4f} ({seconds:.0f} s)", flush=True)
            if run["setup_worst_ns"] < 0:
                misses.append(f"{mode} {corner}: setup {run['setup_worst_ns']:.4f} ns")
            if run["hold_worst_ns"] < 0:
                misses.append(f"{mode} {corner}: hold {run['hold_worst_ns']:.4f} ns")
            if unclocked:
                misses.append(f"{mode} {corner}: {len(unclocked)} clock sinks without an arrival, e.g. {unclocked[0]}")
            for clock in CLOCKS:
                if spread[clock]["skew_ns"] > SKEW_LIMIT_NS:
                    misses.append(f"{mode} {corner}: {clock} skew {spread[clock]['skew_ns']:.4f} ns")
            if options.top_parasitics:
                if run["unannotated_loaded_drivers"] is None:
                    raise Unreadable(f"{mode} {corner}: no count of unannotated drivers with a load")
                if run["unannotated_loaded_drivers"] or run["partially_unannotated_drivers"]:
                    misses.append(f"{mode} {corner}: {run['unannotated_loaded_drivers']} unannotated and "
                                  f"{run['partially_unannotated_drivers']} partially unannotated drivers with loads")
    except (Unreadable, OSError) as error:
        print(f"flat timing: ERROR: {error}", file=sys.stderr)
        return 2

    summary = {
        "complete": not options.no_top_parasitics and set(options.modes) == set(MODES),
        "notes": notes,
        "threads": options.threads,
        "inputs": {"top_netlist": options.top_netlist, "unit_netlist": options.unit_netlist,
                   "top_parasitics": options.top_parasitics, "unit_parasitics": options.unit_parasitics},
        "skew_limit_ns": SKEW_LIMIT_NS,
        "clock_skew_ns": max(run["skew"][clock]["skew_ns"] for run in runs for clock in CLOCKS),
        "setup_worst_ns": min(run["setup_worst_ns"] for run in runs),
        "hold_worst_ns": min(run["hold_worst_ns"] for run in runs),
        "runs": runs,
        "misses": misses,
        "verdict": "FAIL" if misses else ("PRELIMINARY" if options.no_top_parasitics else "PASS"),
    }
    os.makedirs(os.path.dirname(options.json) or ".", exist_ok=True)
    with open(options.json, "w") as target:
        json.dump(summary, target, indent=2)
    print(write_report(options.report, summary))
    return 1 if misses or options.no_top_parasitics else 0


if __name__ == "__main__":
    sys.exit(main())
