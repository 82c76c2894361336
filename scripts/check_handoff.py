#!/usr/bin/env python3
# ============================================================================
# check_handoff.py  --  checks of the views handed to chip integration
# ============================================================================
"""Checks the hand-off views of the top: that its stand-alone constraints
time every port (constraints), that its Liberty views agree with flat timing
of the netlists and parasitics on every port path (timing), and that the
LEF's pins match the GDS's pin shapes and labels (pins). With --block-count
0, the timing check compares a block's own views with its netlist and
parasitics alone; an input may then have arcs to more than one clock.

Exit 0 when the check passes, 1 when it finds a miss, 2 when a run or an
input can't be read.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import Unreadable, liberty_copies, need  # noqa: E402

# The tolerance is a third of the 30 ps setup uncertainty that the block's
# constraints carry, and about 1% of the core period. A larger error would
# spend a visible share of the uncertainty that the chip's timing relies on.
TOLERANCE_PS = 10.0

# Point at which the views are read: the port and clock transition and the
# output load of the constraints.
SLEW_PS = 20.0
LOAD_FF = 5.0

CORNERS = {"slow": "SS", "fast": "FF"}
RUN_TIMEOUT_S = 3600
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def first(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse_liberty(path):
    with open(need(path)) as source:
        tokens = tokens_of(source.read())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token)
        take(")")
        return values

    def body(group):
        take("{")
        while tokens[position] != "}":
            key = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes.setdefault(key, []).append(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(key, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(key, []).extend(values)
            else:
                raise Unreadable(f"{path}: unread statement at '{key}'")
        take("}")

    kind = take()
    library = Group(kind, arguments())
    body(library)
    if library.kind != "library":
        raise Unreadable(f"{path}: no library group")
    return library


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, position):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < position:
        upper += 1
    lower = upper - 1
    return lower, upper, (position - axis[lower]) / (axis[upper] - axis[lower])


# Linear in each variable between the index points, and extrapolated from
# the last two points outside them, as the timer reads a table.
def table_value(table, templates, point):
    template = templates.get(table.name())
    variables, axes = [], []
    for number in (1, 2):
        variable = template.first(f"variable_{number}") if template else None
        index = table.first(f"index_{number}") or (template.first(f"index_{number}") if template else None)
        if variable is None:
            break
        if variable not in point:
            raise Unreadable(f"table variable {variable} has no value")
        variables.append(variable)
        axes.append(numbers(index))
    rows = [numbers(row) for row in table.attributes.get("values", [])]
    if not rows:
        raise Unreadable(f"table {table.kind} has no values")
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        lower, upper, fraction = interpolate(axes[0], point[variables[0]])
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[lower] + fraction * (line[upper] - line[lower])
    row_lower, row_upper, row_fraction = interpolate(axes[0], point[variables[0]])
    column_lower, column_upper, column_fraction = interpolate(axes[1], point[variables[1]])

    def along(row):
        return rows[row][column_lower] + column_fraction * (rows[row][column_upper] - rows[row][column_lower])

    return along(row_lower) + row_fraction * (along(row_upper) - along(row_lower))


def pins_of(group, direction=None):
    for child in group.groups:
        if child.kind == "bus":
            yield from pins_of(child, child.first("direction", direction))
        elif child.kind == "pin":
            yield child, child.first("direction", direction)


# {(port, clock, kind, edge): ps} of the view at the chosen point, and each
# port's direction and clock.
def view_arcs(path):
    library = parse_liberty(path)
    if library.first("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit", [None])[:2] != ["1", "fF"]:
        raise Unreadable(f"{path}: units are not ps and fF")
    templates = {group.name(): group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    point = {"related_pin_transition": SLEW_PS, "constrained_pin_transition": SLEW_PS,
             "input_net_transition": SLEW_PS, "total_output_net_capacitance": LOAD_FF}
    arcs, ports = {}, {}
    for pin, direction in pins_of(cells[0]):
        name = pin.name()
        for timing in (group for group in pin.groups if group.kind == "timing"):
            clock = timing.first("related_pin")
            timing_type = timing.first("timing_type")
            if timing_type in CLOCK_PIN_ARCS:
                continue
            if timing_type not in KINDS:
                raise Unreadable(f"{path}: {name} has a {timing_type} arc, which is not compared")
            kind = KINDS[timing_type]
            if timing_type == "rising_edge" and "sdf_cond" in timing.attributes:
                kind = "early"
            entry = ports.setdefault(name, (direction, []))
            if entry[0] != direction:
                raise Unreadable(f"{path}: {name} has arcs of two directions")
            if clock not in entry[1]:
                entry[1].append(clock)
            tables = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
            for table in timing.groups:
                if table.kind in tables:
                    arcs[(name, clock, kind, tables[table.kind])] = table_value(table, templates, point)
    if not arcs:
        raise Unreadable(f"{path}: no port arcs")
    return arcs, ports


# ----------------------------------------------------------------------------
# Timer runs
# ----------------------------------------------------------------------------

def run_timer(options, name, folder, environment, threads=None):
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, HANDOFF_RESULT=os.path.abspath(result), **environment)
    command = [options.sta, "-threads", str(threads or options.threads), "-no_init", "-no_splash", "-exit",
               os.path.abspath(options.script)]
    log_path = os.path.join(folder, "sta.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{name}: timed out after {RUN_TIMEOUT_S} s")
    log_text = open(log_path).read()
    if status != 0 or "HANDOFF:" in log_text or re.search(r"^Error", log_text, re.M):
        lines = [line for line in log_text.splitlines() if "Error" in line or "HANDOFF:" in line]
        raise Unreadable(f"{name}: timer run failed (exit {status}): {' | '.join(lines[-3:])}")
    boxes = [module for module in re.findall(r"^Warning \d+: .* module (\S+) not found", log_text, re.M)
             if not re.match(r"(TAPCELL|FILLER|DECAP)", module)]
    if boxes:
        raise Unreadable(f"{name}: {len(boxes)} instances of unknown cells, e.g. {boxes[0]}")
    spef_misses = len(re.findall(r"^Warning.*\.spef.* not found", log_text, re.M))
    if spef_misses:
        raise Unreadable(f"{name}: {spef_misses} parasitic names not found in the netlist")
    rows = [line.split("\t") for line in open(need(result)).read().splitlines()]
    if not rows or rows[-1] != ["done"]:
        raise Unreadable(f"{name}: result file ends early")
    return rows[:-1], time.time() - start


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A netlist of one instance of the view, whose ports carry the view's names,
# so that the constraints can be read as the chip will read them.
def shell_netlist(view, path):
    cells = [group for group in parse_liberty(view).groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{view}: {len(cells)} cells, one expected")
    buses, order = {}, []
    for pin, direction in pins_of(cells[0]):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name()) or re.fullmatch(r"(\w+)()", pin.name())
        if match is None or direction not in ("input", "output"):
            raise Unreadable(f"{view}: pin {pin.name()} can't be written as a port")
        name = match.group(1)
        if name not in buses:
            order.append(name)
            buses[name] = (direction, [])
        if match.group(2):
            buses[name][1].append(int(match.group(2)))
    lines = [f"module {cells[0].name()}_shell ({', '.join(order)});"]
    for name in order:
        direction, bits = buses[name]
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in order)
    lines += [f"  {cells[0].name()} u_view ({connections});", "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))
    return f"{cells[0].name()}_shell"


def check_constraints(options):
    libraries = liberty_copies(options.libs, os.path.join(options.work, "liberty")) + options.views
    netlists, top = [need(netlist) for netlist in options.netlist], options.top
    if options.shell_of:
        os.makedirs(options.work, exist_ok=True)
        netlists = [os.path.join(options.work, "shell.v")]
        top = shell_netlist(need(options.shell_of), netlists[0])
        libraries.append(options.shell_of)
    misses = []
    for sdc in options.sdc:
        name = os.path.basename(sdc)
        environment = {"HANDOFF_JOB": "constraints", "HANDOFF_TOP": top, "HANDOFF_SDC": need(sdc),
                       "HANDOFF_LIBS": " ".join(libraries), "HANDOFF_NETLISTS": " ".join(netlists)}
        rows, seconds = run_timer(options, name, os.path.join(options.work, name.removesuffix(".sdc")), environment)
        inputs = outputs = clocks = None
        bounded, findings, spares = [], [], 0
        for row in rows:
            if row[0] == "ports" and len(row) == 4:
                inputs, outputs, clocks = (int(value) for value in row[1:])
            elif row[0] == "finding" and len(row) == 3:
                continue
            elif row[0] == "item" and len(row) == 4:
                kind, port, slack = row[1:]
                # Spare flops have their clock pins tied until an ECO takes
                # them, so they are counted apart.
                if kind == "unclocked register/latch pins" and port.split("/")[-2].startswith("spare_"):
                    spares += 1
                elif slack and kind in ("input ports missing set_input_delay", "unconstrained endpoints"):
                    bounded.append(f"{port} ({float(slack):.1f} ps slack to its bound)")
                else:
                    findings.append(f"{kind}: {port}")
            else:
                raise Unreadable(f"{name}: unread result line {chr(9).join(row)[:120]}")
        if inputs is None:
            raise Unreadable(f"{name}: no port count")

        # An object that the constraints name and the design lacks is a miss
        # on the netlist. The view has no inner pins, so there it is a note.
        log_text = open(os.path.join(options.work, name.removesuffix(".sdc"), "sta.log")).read()
        for line in re.findall(r"^Warning \d+: \S+\.sdc line \d+, .* not found\.$", log_text, re.M):
            if options.shell_of:
                print(f"  note: {line}")
            else:
                findings.append(line)
        print(f"{name}: {inputs} inputs, {outputs} outputs, {clocks} clocks; "
              f"timed by a delay bound only: {', '.join(bounded) or 'none'}; "
              f"spare flops with tied clocks: {spares}; findings: {len(findings)} ({seconds:.0f} s)")
        for finding in findings[:10]:
            print(f"  {finding}")
        misses += [f"{name}: {finding}" for finding in findings]
        if clocks == 0:
            misses.append(f"{name}: no clock")
    return misses, {}


# ----------------------------------------------------------------------------
# Timing views against flat timing
# ----------------------------------------------------------------------------

def check_timing(options):
    views = {corner: view_arcs(getattr(options, f"{corner}_view")) for corner in CORNERS}
    ports = views["slow"][1]
    if {name: (direction, sorted(clocks)) for name, (direction, clocks) in views["fast"][1].items()} != \
            {name: (direction, sorted(clocks)) for name, (direction, clocks) in ports.items()}:
        raise Unreadable("the slow and fast views differ in their clocked ports")
    several = sorted(name for name, (direction, clocks) in ports.items() if direction != "input" and len(clocks) > 1)
    if several:
        raise Unreadable(f"outputs with arcs to more than one clock are not compared: {', '.join(several)}")
    port_list = os.path.join(options.work, "ports.txt")
    os.makedirs(options.work, exist_ok=True)
    with open(port_list, "w") as target:
        for name, (direction, clocks) in sorted(ports.items()):
            target.write(f"{direction} {{{name}}} {' '.join(sorted(clocks))}\n")

    # With the unit's views in place of its netlist, the run repeats the
    # conditions under which the top's views were written, which measures
    # the error of this procedure itself.
    def corner_run(corner):
        libraries = liberty_copies(getattr(options, f"{corner}_libs") + [options.macro_lib],
                                   os.path.join(options.work, "liberty", corner))
        if options.block_count == 0:
            netlists, unit_spef = [need(options.netlist[0])], ""
        elif options.unit_views:
            libraries.append(need(options.unit_views[list(CORNERS).index(corner)]))
            netlists, unit_spef = [need(options.netlist[0])], ""
        else:
            netlists, unit_spef = [need(options.unit_netlist), need(options.netlist[0])], need(options.unit_spef)
        top_spef = options.top_spef[list(CORNERS).index(corner) if len(options.top_spef) > 1 else 0]
        environment = {
            "HANDOFF_JOB": "ports", "HANDOFF_TOP": options.top, "HANDOFF_SDC": need(options.sdc[0]),
            "HANDOFF_LIBS": " ".join(libraries), "HANDOFF_NETLISTS": " ".join(netlists),
            "HANDOFF_BLOCK": options.block, "HANDOFF_BLOCK_COUNT": str(options.block_count),
            "HANDOFF_TOP_SPEF": need(top_spef), "HANDOFF_BLOCK_SPEF": unit_spef,
            "HANDOFF_SLEW": str(SLEW_PS), "HANDOFF_LOAD": str(LOAD_FF),
            "HANDOFF_PORTS": os.path.abspath(port_list), "HANDOFF_FREE": " ".join(options.free)}
        return run_timer(options, f"ports {corner}", os.path.join(options.work, corner), environment,
                           max(1, options.threads // len(CORNERS)))

    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        outcomes = dict(zip(CORNERS, pool.map(corner_run, CORNERS)))

    misses, figures = [], {}
    for corner, (rows, seconds) in outcomes.items():
        flat, unlisted = {}, []
        for row in rows:
            if row[0] == "unlisted" and len(row) == 3:
                unlisted.append(row[1])
                if int(row[2]):
                    misses.append(f"{corner}: {row[1]} has {row[2]} timed paths flat but no arc in the view")
                continue
            if row[0] != "arc" or len(row) != 6:
                raise Unreadable(f"{corner}: unread result line {chr(9).join(row)[:120]}")
            port, clock, kind, edge, value = row[1:]
            flat[(port, clock, kind, edge)] = float(value) if value else None
        arcs = views[corner][0]
        worst = {}
        for key in sorted(set(arcs) | {key for key, value in flat.items() if value is not None}):
            port, clock, kind, edge = key
            if key not in arcs:
                misses.append(f"{corner}: {port} {kind} {edge} to {clock} is timed flat but has no arc in the view")
                continue
            if flat.get(key) is None:
                misses.append(f"{corner}: {port} {kind} {edge} to {clock} has an arc in the view but no flat path")
                continue
            difference = arcs[key] - flat[key]
            entry = worst.setdefault(kind, {"arcs": 0, "difference_ps": 0.0})
            entry["arcs"] += 1
            if abs(difference) >= abs(entry["difference_ps"]):
                entry.update(difference_ps=round(difference, 2), port=port, edge=edge,
                             view_ps=round(arcs[key], 2), flat_ps=round(flat[key], 2))
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"{corner}: {port} {kind} {edge}: view {arcs[key]:.1f} ps, flat {flat[key]:.1f} ps, "
                              f"difference {difference:+.1f} ps")
        figures[corner] = worst
        for kind in ("setup", "hold", "late", "early"):
            if kind not in worst:
                raise Unreadable(f"{corner}: no {kind} arc compared")
            entry = worst[kind]
            print(f"{corner} {kind:<5} {entry['arcs']:>4} arcs, worst {entry['difference_ps']:+7.2f} ps "
                  f"({entry['port']} {entry['edge']}: view {entry['view_ps']:.2f}, flat {entry['flat_ps']:.2f})")
        print(f"{corner}: ports without arcs in the view, checked for timed paths: {', '.join(unlisted) or 'none'} "
              f"({seconds:.0f} s)")
    return misses, figures


# ----------------------------------------------------------------------------
# Pins of the LEF against the GDS
# ----------------------------------------------------------------------------

def lef_pins(path):
    pins, supplies, size = {}, {}, None
    name = use = layer = None
    with open(need(path)) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, use, layer = words[1], "SIGNAL", None
                shapes = []
            elif name is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise Unreadable(f"{path}: pin {name} has a rectangle before a layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] == "VIA" and use in ("POWER", "GROUND"):
                continue
            elif words[0] in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: pin {name} has a {words[0]}, which is not compared")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                (supplies if use in ("POWER", "GROUND") else pins)[name] = sorted(shapes)
                name = None
    if size is None or not pins:
        raise Unreadable(f"{path}: no macro size or no pins")
    return pins, supplies, size


def layer_numbers(path):
    text = open(need(path)).read()
    found = dict(re.findall(r"'(\w+(?:\.\w+)?) : (\d+/\d+)'", text))
    if not found:
        raise Unreadable(f"{path}: no layer map")
    return found


def check_pins(options):
    import klayout.db as db

    pins, supplies, size = lef_pins(options.lef)
    numbers_of = layer_numbers(options.layer_map)
    layout = db.Layout()
    layout.read(need(options.gds))
    top = layout.cell(options.top)
    if top is None:
        raise Unreadable(f"{options.gds}: no cell {options.top}")
    scale = layout.dbu

    def index(name):
        if name not in numbers_of:
            raise Unreadable(f"no GDS layer for {name}")
        number, datatype = (int(value) for value in numbers_of[name].split("/"))
        return layout.find_layer(number, datatype)

    drawn = {}
    layers = sorted({layer for shapes in list(pins.values()) + list(supplies.values()) for layer, _ in shapes})
    for layer in layers:
        pin_layer, label_layer = index(f"{layer}.PIN"), index(f"{layer}.LABEL")
        boxes = [] if pin_layer is None else [shape.bbox() for shape in top.shapes(pin_layer).each() if not shape.is_text()]
        labels = [] if label_layer is None else [shape for shape in top.shapes(label_layer).each() if shape.is_text()]
        for label in labels:
            if label.text.string in supplies:
                continue
            point = label.text.trans.disp
            inside = [box for box in boxes if box.contains(point)]
            if len(inside) != 1:
                raise Unreadable(f"label {label.text.string} on {layer} lies in {len(inside)} pin shapes")
            box = inside[0]
            rectangle = tuple(round(value * scale, 4) for value in (box.left, box.bottom, box.right, box.top))
            drawn.setdefault(label.text.string, []).append((layer, rectangle))

    misses = []
    for name in sorted(set(pins) | set(drawn)):
        if name not in drawn:
            misses.append(f"{name}: in the LEF, no pin in the GDS")
        elif name not in pins:
            misses.append(f"{name}: in the GDS, no pin in the LEF")
        elif sorted(drawn[name]) != pins[name]:
            misses.append(f"{name}: LEF {pins[name]} against GDS {sorted(drawn[name])}")

    # Supply nets have no pin shapes in the GDS, so each supply rectangle of
    # the LEF must lie on drawn metal of its layer.
    # The top cell's own wiring is tried first, since the whole hierarchy is
    # slow to merge, and the cells below only where that leaves a gap.
    for name, shapes in sorted(supplies.items()):
        for layer in sorted({layer for layer, _ in shapes}):
            boxes = db.Region()
            for _, rectangle in (shape for shape in shapes if shape[0] == layer):
                boxes.insert(db.Box(*(round(value / scale) for value in rectangle)))
            off = boxes - db.Region(top.shapes(index(layer)))
            if not off.is_empty():
                off -= db.Region(top.begin_shapes_rec_touching(index(layer), off.bbox()))
            if not off.is_empty():
                misses.append(f"{name}: {off.count()} pieces of its {layer} rectangles in the LEF are not on drawn metal")

    outline_layer = index("DIEAREA")
    outline = db.Region(top.shapes(outline_layer)).bbox() if outline_layer is not None else db.Box()
    width, height = round(outline.width() * scale, 4), round(outline.height() * scale, 4)
    if (outline.left, outline.bottom) != (0, 0) or (width, height) != size:
        misses.append(f"outline: LEF {size[0]} x {size[1]} um at 0 0, GDS {width} x {height} um at "
                      f"{outline.left * scale} {outline.bottom * scale}")
    print(f"pins: {len(pins)} signal pins in the LEF, {len(drawn)} labelled in the GDS, "
          f"{sum(len(shapes) for shapes in supplies.values())} supply rectangles of {', '.join(sorted(supplies)) or 'none'}")
    return misses, {"signal_pins": len(pins), "gds_pins": len(drawn)}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", choices=("constraints", "timing", "pins"))
    parser.add_argument("--top", default="salu")
    parser.add_argument("--block", default="salu_unit")
    parser.add_argument("--block-count", type=int, default=8)
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--netlist", nargs="+", default=[])
    parser.add_argument("--libs", nargs="+", default=[], help="cell libraries of the constraints check")
    parser.add_argument("--views", nargs="*", default=[], help="block views of the constraints check")
    parser.add_argument("--shell-of", help="read the constraints against this view alone, not a netlist")
    parser.add_argument("--slow-libs", nargs="+", default=[])
    parser.add_argument("--fast-libs", nargs="+", default=[])
    parser.add_argument("--macro-lib")
    parser.add_argument("--slow-view")
    parser.add_argument("--fast-view")
    parser.add_argument("--top-spef", nargs="+", default=[], help="one for both corners, or slow and fast")
    parser.add_argument("--unit-netlist")
    parser.add_argument("--unit-spef")
    parser.add_argument("--free", nargs="*", default=[],
                        help="ports whose case analysis the views were written without (timing)")
    parser.add_argument("--unit-views", nargs=2, help="slow and fast views that stand in for the unit's netlist")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--layer-map", help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--script", default="scripts/check_handoff.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, split between the corners' runs")
    parser.add_argument("--work", default="build/checks/handoff")
    parser.add_argument("--json")
    options = parser.parse_args()

    needed = {"constraints": ["sdc", "libs"],
              "timing": ["sdc", "netlist", "slow_libs", "fast_libs", "macro_lib", "slow_view", "fast_view", "top_spef"],
              "pins": ["lef", "gds", "layer_map"]}[options.check]
    if options.check == "constraints" and not options.shell_of:
        needed.append("netlist")
    if options.check == "timing" and not options.unit_views and options.block_count:
        needed += ["unit_netlist", "unit_spef"]
    missing = [f"--{name.replace('_', '-')}" for name in needed if not getattr(options, name)]
    if missing:
        print(f"check_handoff {options.check}: ERROR: missing {' '.join(missing)}", file=sys.stderr)
        return 2

    try:
        if options.check == "constraints":
            misses, figures = check_constraints(options)
        elif options.check == "timing":
            misses, figures = check_timing(options)
        else:
            misses, figures = check_pins(options)
    except (Unreadable, OSError) as error:
        print(f"check_handoff {options.check}: ERROR: {error}", file=sys.stderr)
        return 2

    for miss in misses[:20]:
        print(f"miss: {miss}")
    if len(misses) > 20:
        print(f"miss: {len(misses) - 20} more")
    verdict = "FAIL" if misses else "PASS"
    print(f"{options.check}: {verdict}" + (f" (tolerance {TOLERANCE_PS:.0f} ps)" if options.check == "timing" else ""))
    if options.json:
        with open(options.json, "w") as target:
            json.dump({"check": options.check, "verdict": verdict, "tolerance_ps": TOLERANCE_PS,
                       "slew_ps": SLEW_PS, "load_ff": LOAD_FF, "figures": figures, "misses": misses},
                      target, indent=2)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
