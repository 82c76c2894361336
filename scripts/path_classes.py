#!/usr/bin/env python3
# ============================================================================
# path_classes.py  --  failing endpoints by class at a trial period
# ============================================================================
"""Times a layout (the unit alone, or the top with its eight units linked in)
at a trial period, one timer session a mode, corner and side, and sorts every
endpoint whose worst slack lies below a margin into the classes of the
timing budgets document: each class's count, worst slack and what its worst
path is made of (logic cells, repeaters, wire, clock arrival at each end).

The constraints are run-time copies of a folder of mode constraints with the
core clock's period replaced, so that a released layout is timed with its own
settings at the trial period.

Exit 0 when the report is written (whatever the slack), 2 when a run or an
input can't be read, or a path falls in no class.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import CORNERS, Unreadable, liberty_copies, need  # noqa: E402

SESSION_TIMEOUT_S = 3600
PERIOD_LINE = re.compile(r"^set core_period \d+(\.\d+)?$", re.M)

# Classes, first match wins; each is (name, start pattern, end pattern), with
# start and end the full pin names of the path. A unit's pins carry its
# instance path at the top and none alone.
UNIT = r"(?:g_unit\[\d\]\.u_unit/)?"
CLASSES = [
    ("crossing", None, None),  # start clock differs from end clock
    ("bist_march", UNIT + r"u_bist\.", UNIT + r"u_banks\..*fakeregfile|" + UNIT + r".*g_bank.*/(?!CLK)"),
    ("bist_fail", UNIT + r".*(g_bank|u_banks).*", UNIT + r"u_bist\.(bank_fail|fail_mask_q)"),
    ("stage1", UNIT + r"u_pipe\.stage5_", UNIT + r"u_pipe\.u_lane_(low|high)\.simple_q"),
    ("multiply", None, UNIT + r"u_pipe\.u_lane_(low|high)\.product_(low|high)_q"),
    ("hazard_compare", None, UNIT + r"u_pipe\.match_q"),
    ("hz_match_port", None, r"hz_match"),
    ("decision", UNIT + r"u_pipe\.match_q|g_unit\[\d\]\.u_unit/", r"u_decision\.|dec_"),
    ("result_port", None, r"^res_"),
    ("deferred_table", r"u_decision\.", r"u_decision\."),
    ("crossbar", None, r"g_unit\[\d\]\.u_crossbar\.|^g_unit\[\d\]\.u_unit/.*stage2_|^u_pipe\.stage2_|lane_data"),
    ("bank_read", UNIT + r".*(g_bank|u_banks).*", None),
    ("bank_input", None, UNIT + r".*(g_bank|u_banks).*"),
    ("unit_pipe", UNIT + r"u_pipe\.", UNIT + r"u_pipe\."),
    ("unit_other", UNIT + r"u_(registers|ring_node|bist)\.", None),
    ("top_other", r"^(?!g_unit\[\d\]\.u_unit/)", r"^(?!g_unit\[\d\]\.u_unit/)"),
    ("into_unit", None, r"g_unit\[\d\]\.u_unit/"),
]


def classify(start, end, start_clock, end_clock):
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        return "crossing"
    for name, start_pattern, end_pattern in CLASSES[1:]:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return None


def constraint_copies(source, folder, period):
    os.makedirs(folder, exist_ok=True)
    replaced = 0
    for name in sorted(os.listdir(source)):
        if not name.endswith(".sdc"):
            continue
        text = open(os.path.join(source, name)).read()
        text, count = PERIOD_LINE.subn(f"set core_period {period:g}", text)
        # The shift modes keep their own slow clock.
        if count and "set salu_mode   shift" in text:
            text = open(os.path.join(source, name)).read()
            count = 0
        replaced += count
        with open(os.path.join(folder, name), "w") as target:
            target.write(text)
    if replaced == 0:
        raise Unreadable(f"no core_period line found in {source}")
    return folder


def run_session(options, mode, corner, side, libraries, constraints):
    folder = os.path.join(options.work, f"{mode}_{corner}_{side}")
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.tsv")
    if os.path.exists(result):
        os.remove(result)
    spefs = []
    name = CORNERS[corner]
    if options.top_parasitics:
        spefs += ["-", need(os.path.join(options.top_parasitics, f"{name}.spef"))]
    if options.unit_parasitics and options.top != "salu_unit":
        for index in range(8):
            spefs += [f"g_unit[{index}].u_unit", need(os.path.join(options.unit_parasitics, f"{name}.spef"))]
    environment = dict(os.environ,
                       CLASS_TOP=options.top, CLASS_MODE=mode, CLASS_CORNER=corner, CLASS_SIDE=side,
                       CLASS_SDC=need(os.path.join(constraints, f"{options.top}_{mode}.sdc")),
                       CLASS_MACRO="fakeregfile_128x64", CLASS_MARGIN_NS=str(options.margin),
                       CLASS_LIMIT=str(options.limit), CLASS_LIBS=" ".join(libraries),
                       CLASS_NETLISTS=" ".join(need(path) for path in options.netlists),
                       CLASS_SPEFS=" ".join(spefs), CLASS_ROOT=os.getcwd(),
                       CLASS_HOLD_BIST="1" if options.top != "salu_unit" else "0",
                       CLASS_THROUGH=options.through or "",
                       CLASS_THROUGH_REPORT=os.path.abspath(os.path.join(folder, "through.rpt")),
                       CLASS_RESULT=os.path.abspath(result))
    command = [options.sta, "-threads", str(options.threads), "-no_init", "-no_splash", "-exit",
               os.path.abspath(options.session)]
    start = time.time()
    with open(os.path.join(folder, "sta.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{mode} {corner} {side}: timed out after {SESSION_TIMEOUT_S} s")
    log_text = open(os.path.join(folder, "sta.log")).read()
    if status != 0 or "CLASS:" in log_text or re.search(r"^Error", log_text, re.M):
        lines = [line for line in log_text.splitlines() if "Error" in line or "CLASS:" in line]
        raise Unreadable(f"{mode} {corner} {side}: session failed (exit {status}): {' | '.join(lines[-3:])}")
    if re.search(r"^Warning.*\.spef.* not found", log_text, re.M):
        raise Unreadable(f"{mode} {corner} {side}: parasitic names not found in the netlist")
    return parse(result, f"{mode} {corner} {side}"), time.time() - start


def parse(path, what):
    rows = [line.split("\t") for line in open(need(path)).read().splitlines()]
    if not rows or rows[-1] != ["done"]:
        raise Unreadable(f"{what}: result file ends early")
    figures = {"paths": []}
    for row in rows[:-1]:
        try:
            if row[0] in ("worst", "tns") and len(row) == 2:
                figures[row[0]] = float(row[1])
            elif row[0] == "count" and len(row) == 2:
                figures["count"] = int(row[1])
            elif row[0] == "path" and len(row) == 16:
                end, start, slack, start_clock, end_clock, launch, first, arrival, capture = row[1:10]
                logic, repeat, wire = (float(value) for value in row[10:13])
                cells, repeaters, slvt = (int(value) for value in row[13:16])
                figures["paths"].append({
                    "end": end, "start": start, "slack": float(slack), "start_clock": start_clock,
                    "end_clock": end_clock, "launch_ns": float(launch) if launch else None,
                    "start_ns": float(first), "arrival_ns": float(arrival),
                    "capture_ns": float(capture) if capture else None, "logic_ns": logic,
                    "repeater_ns": repeat, "wire_ns": wire, "cells": cells, "repeaters": repeaters,
                    "slvt_cells": slvt})
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{what}: unread line in {path}: {chr(9).join(row)[:120]}")
    for key in ("worst", "tns", "count"):
        if key not in figures:
            raise Unreadable(f"{what}: {key} missing from {path}")
    if figures["count"] != len(figures["paths"]):
        raise Unreadable(f"{what}: {figures['count']} paths counted, {len(figures['paths'])} listed")
    return figures


def summarise(figures, what):
    classes = {}
    for path in figures["paths"]:
        name = classify(path["start"], path["end"], path["start_clock"], path["end_clock"])
        if name is None:
            raise Unreadable(f"{what}: path {path['start']} -> {path['end']} falls in no class")
        entry = classes.setdefault(name, {"endpoints": 0, "failing": 0, "worst": None})
        entry["endpoints"] += 1
        entry["failing"] += path["slack"] < 0
        if entry["worst"] is None or path["slack"] < entry["worst"]["slack"]:
            entry["worst"] = path
    return classes


def report_lines(run):
    lines = [f"{run['mode']} {run['corner']} {run['side']}: worst {run['worst_ns']:+.4f} ns, "
             f"TNS {run['tns_ns']:.4f} ns, {run['endpoints']} endpoints below the margin"]
    lines.append(f"  {'class':<15} {'fail':>5} {'near':>5} {'worst ps':>9} {'cells':>5} {'logic':>6} "
                 f"{'rep':>4} {'rep ps':>6} {'wire ps':>7} {'launch':>7} {'capture':>7}  worst path")
    for name, entry in sorted(run["classes"].items(), key=lambda item: item[1]["worst"]["slack"]):
        worst = entry["worst"]
        launch = f"{worst['launch_ns'] * 1000:7.1f}" if worst["launch_ns"] is not None else f"{'port':>7}"
        capture = f"{worst['capture_ns'] * 1000:7.1f}" if worst["capture_ns"] is not None else f"{'port':>7}"
        lines.append(f"  {name:<15} {entry['failing']:>5} {entry['endpoints'] - entry['failing']:>5} "
                     f"{worst['slack'] * 1000:>+9.1f} {worst['cells']:>5} {worst['logic_ns'] * 1000:>6.1f} "
                     f"{worst['repeaters']:>4} {worst['repeater_ns'] * 1000:>6.1f} {worst['wire_ns'] * 1000:>7.1f} "
                     f"{launch} {capture}  {worst['start']} -> {worst['end']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", choices=("salu", "salu_unit"), required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="unit netlist first, then the top's")
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's (or the unit's) CORNER.spef")
    parser.add_argument("--unit-parasitics", help="folder of the unit's CORNER.spef, for a top")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--constraints", default="constraints", help="folder of TOP_MODE.sdc")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ps")
    parser.add_argument("--margin", type=float, default=0.0, help="slack margin in ns")
    parser.add_argument("--limit", type=int, default=200000, help="endpoints a session lists at most")
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    parser.add_argument("--through", help="pins whose worst path each session also reports in full")
    parser.add_argument("--session", default="scripts/path_classes.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    if options.top == "salu" and not options.unit_parasitics:
        parser.error("a top needs --unit-parasitics")

    for path in (options.json, options.report):
        if os.path.exists(path):
            os.remove(path)
    try:
        shutil.rmtree(options.work, ignore_errors=True)
        constraints = constraint_copies(options.constraints, os.path.join(options.work, "constraints"),
                                        options.period)
        libraries = {
            corner: liberty_copies(paths + [options.macro_lib], os.path.join(options.work, "liberty", corner))
            for corner, paths in (("slow", options.slow_libs), ("fast", options.fast_libs))
        }
        sessions = [(mode, "slow", "setup") for mode in options.modes] + \
                   [(mode, "fast", "hold") for mode in options.modes]
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            outcomes = [pool.submit(run_session, options, mode, corner, side, libraries[corner], constraints)
                        for mode, corner, side in sessions]
            outcomes = [outcome.result() for outcome in outcomes]
        runs = []
        for (mode, corner, side), (figures, seconds) in zip(sessions, outcomes):
            what = f"{mode} {corner} {side}"
            runs.append({"mode": mode, "corner": corner, "side": side, "seconds": round(seconds, 1),
                         "worst_ns": figures["worst"], "tns_ns": figures["tns"],
                         "endpoints": figures["count"], "classes": summarise(figures, what)})
    except (Unreadable, OSError) as error:
        print(f"path classes: ERROR: {error}", file=sys.stderr)
        return 2

    summary = {"top": options.top, "period_ps": options.period, "margin_ns": options.margin,
               "netlists": options.netlists, "top_parasitics": options.top_parasitics,
               "unit_parasitics": options.unit_parasitics, "constraints": options.constraints, "runs": runs}
    os.makedirs(os.path.dirname(os.path.abspath(options.json)), exist_ok=True)
    with open(options.json, "w") as target:
        json.dump(summary, target, indent=1)
    lines = [f"Endpoints by class: {options.top} at {options.period:g} ps, margin {options.margin * 1000:g} ps",
             f"netlists {' '.join(options.netlists)}",
             f"parasitics {options.top_parasitics}" + (f", units {options.unit_parasitics}"
                                                        if options.unit_parasitics else ""),
             f"constraints: run-time copies of {options.constraints} with core_period {options.period:g}",
             "columns: endpoints failing and within the margin; the class's worst path: slack, logic cells and "
             "their delay (the launching register's clock-to-output not included), repeaters and their delay, "
             "wire delay, clock arrival at the launching and the capturing register (port: none)", ""]
    for run in runs:
        lines += report_lines(run) + [""]
    with open(options.report, "w") as target:
        target.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
