# ============================================================================
# simulation.py  --  shared steps of the simulation checks
# ============================================================================
"""File lists, simulator runs and result lines for the scan, reset and BIST
checks. The simulator command comes from SIM, which tools/sim.mk sets."""

import os
import re
import shlex
import subprocess
import sys
import time


class CheckFailed(Exception):
    pass


def require_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailed(f"no file {path}")


def cell_files(listing):
    """The cell models named by a list that scripts/cell_models.py wrote."""
    require_files([listing])
    files = open(listing).read().split()
    if not files:
        raise CheckFailed(f"{listing} lists no cell models")
    require_files(files)
    return files


def write_defines(path, defines):
    with open(path, "w") as out:
        out.write("// generated defines\n")
        for name in defines:
            out.write(f"`define {name}\n")


def write_list(path, files):
    require_files(files)
    with open(path, "w") as out:
        for name in files:
            out.write(os.path.abspath(name) + "\n")


def run(mode, work, top, listing, plusargs=()):
    """Runs a testbench; returns its output lines, exit code and seconds."""
    simulator = os.environ.get("SIM")
    if not simulator:
        raise CheckFailed("SIM is not set (tools/sim.mk sets it)")
    start = time.time()
    command = shlex.split(simulator) + [mode, work, top, listing] + list(plusargs)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.time() - start
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(result.stdout)
    return result.stdout.splitlines(), result.returncode, seconds


def parse(lines, keyword, pattern):
    """Result lines that start with keyword, each matched by pattern."""
    found = []
    for line in lines:
        line = line.strip()
        if line.startswith(keyword + " "):
            match = re.match(pattern, line)
            if not match:
                raise CheckFailed(f"unparsed line: {line}")
            found.append(match.groups())
    return found


def finish(name, failures, lines, code):
    """Prints the verdict and returns the exit code of the check."""
    if code != 0:
        print("\n".join(lines[-20:]))
        failures = failures + [f"simulator exit {code}"]
    if failures:
        for failure in failures:
            print(f"{name} FAIL: {failure}")
        return 1
    print(f"{name} PASS")
    return 0


def main_guard(function):
    try:
        sys.exit(function())
    except CheckFailed as error:
        print(f"FAIL: {error}")
        sys.exit(1)
