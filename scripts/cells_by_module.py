#!/usr/bin/env python3
# ============================================================================
# cells_by_module.py  --  cell counts of a netlist by function
# ============================================================================
"""Counts the cells of a flat salu_unit or salu netlist by the function they serve."""

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import textwrap

# no byte-code cache beside count_cells.py
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_cells import kind, lef_sizes  # noqa: E402

# Both levels' netlists are flat. Registers, clock gates and macros keep their
# RTL instance names and are placed by them. Logic cells and nets are
# anonymous, so a logic cell is placed by the registers around it, in this
# order: a compare signature, the one function that its fan-out reaches, the
# one function that feeds it, and last the nearest register downstream.

# ----------------------------------------------------------------------------
# Functions of salu_unit
# ----------------------------------------------------------------------------

UNIT = {
    "rows": [
        ("reset", "Reset capture", "core and ring reset registers of the unit and the reset fan-out"),
        ("pipe", "Pipe registers", "input, operand, index and instruction registers of cycles 2 to 7, "
                                   "stage valids, instruction-word select, clock-gate enables"),
        ("fold", "Index fold", "XOR fold of the 32-bit index to 10 bits, into the folded-index registers"),
        ("hazard", "Hazard compare", "folded index against the four stages ahead, into the hz_match register"),
        ("condition", "Condition compare", "operand A against the old low word, commit condition"),
        ("result", "Result and write-back", "result select and result registers, write data and enable registers"),
        ("lane_low_multiply", "Lane low, 16x16 multiply",
         "scaling product of the low word: two 16x8 partial products, their sum, the shift"),
        ("lane_low_alu", "Lane low, add and select",
         "add, subtract, min/max compare, set and keep of the low word, output select"),
        ("lane_high_multiply", "Lane high, 16x16 multiply",
         "scaling product of the high word: two 16x8 partial products, their sum, the shift"),
        ("lane_high_alu", "Lane high, add and select",
         "add, subtract, min/max compare, set and keep of the high word, output select"),
        ("bank_port", "Bank port select", "pipe or BIST row, enables and write data into the eight banks"),
        ("bank_mux", "Bank read mux", "8-to-1 select of the banks' read data into the read-data register"),
        ("bank_ties", "Bank write-mask ties", "tie cells holding the banks' write-mask pins high"),
        ("bist", "BIST", "March C- controller and the read check of the eight banks"),
        ("registers", "Configuration registers", "FOLD, BIST and instruction registers, decode, read-back"),
        ("ring", "Ring node", "frame capture and forwarding, core-side request and response, "
                              "four synchronizers"),
    ],
    "groups": [
        (r"(core|ring)_reset_n\$", "reset"),
        (r"u_pipe\.u_lane_(low|high)\.(product_\w+|shift_q|scale_q)", "lane_{0}_multiply"),
        (r"u_pipe\.u_lane_(low|high)\.simple_q", "lane_{0}_alu"),
        (r"u_pipe\.match_q", "hazard"),
        (r"u_pipe\.stage6_(pass|result_new)\$", "condition"),
        (r"u_pipe\.(result_data|result_valid|write_enable_q|write_data_q|u_result_gate)", "result"),
        (r"u_pipe\.(stage3_index|index_port)\[", "pipe:folded"),
        (r"u_pipe\.stage5_old\[", "pipe:read"),
        (r"u_pipe\.", "pipe"),
        (r"u_bist\.", "bist"),
        (r"u_registers\.", "registers"),
        (r"u_ring_node\.response_\w+", "ring:response"),
        (r"u_ring_node\.", "ring"),
        (r"u_banks\.g_bank\[\d\]\.u_bank\.u_macro$", "banks"),
    ],
    # The logic in front of these data pins is another function's output.
    # Cells that also see the listed groups (the register's own value, so its
    # hold path) stay with the register.
    "overrides": [
        (r"u_pipe\.(stage3_index|index_port)\[", "D", "fold", {"pipe:folded"}),
        (r"u_pipe\.stage5_old\[", "D", "bank_mux", {"pipe:read"}),
        (r"u_pipe\.write_data_q\[([0-9]|[12][0-9]|3[01])\]", "D", "lane_low_alu", {"result"}),
        (r"u_pipe\.write_data_q\[(3[2-9]|[4-6][0-9])\]", "D", "lane_high_alu", {"result"}),
        (r"u_ring_node\.response_(data|refuse)", "D", "registers", {"ring:response"}),
    ],
    "macro_pins": {
        "fakeregfile_128x64": [
            (r"[rw]clk", None),
            (r"wmask_in", "bank_ties"),
            (r"rdata_out", "banks:read"),
            (r".*", "bank_port"),
        ],
    },
    "macro_rows": {"fakeregfile_128x64": ("Register-file banks", "the eight 128x64 banks")},
    "served_labels": {"banks": "Bank read data"},
    "ports": [
        (r"(core|ring)_clk", None),
        (r"(core|ring)_rst_n", "reset"),
        (r"scan_\w+|test_mode", "scan"),
        (r"(xb|cm)_\w+|hz_index", "pipe"),
        (r"ctl_idle", "registers"),
        (r"ring_\w+", "ring"),
        (r"hz_match", "hazard"),
        (r"res_\w+", "result"),
        (r"ctl_bist_busy", "bist"),
    ],
    "neutral": {"banks:read"},
    "signatures": [],
}

# ----------------------------------------------------------------------------
# Functions of salu
# ----------------------------------------------------------------------------

def bundle_field(bit):
    """Field of a header pipe bundle bit: replay, timestamp, tag, unit enables."""
    bit = int(bit)
    if bit == 56:
        return "replay"
    if bit >= 24:
        return "stamp"
    if bit >= 8:
        return "tag"
    return "enable"


TOP = {
    "rows": [
        ("resets", "Resets and synchronizers", "reset synchronizers, distribution registers, "
                                                "the units' reset copy, the reset fan-out"),
        ("header", "Header register and pipe", "header register of cycle 0 and the header pipe of cycles 1 to 4"),
        ("crossbar", "Operand crossbars", "select-word lookup, index and operand muxes and crossbar "
                                          "registers, eight copies"),
        ("entries", "Table entries", "timestamp, tag, indices, unit mask, valid and age of the 16 entries"),
        ("entry_stamp", "Entry timestamp compare", "lookup stamp and tag against each entry: "
                                                   "before, level, own entry"),
        ("entry_key", "Entry key compare", "each unit's hz_index against each entry's index"),
        ("order", "Allocation order", "16x16 older-than matrix of the entries"),
        ("lookup", "Lookup and hazard qualification", "order hits, lookup register, hazard qualification"),
        ("records", "Decisions ahead", "commit, defer, stamp and entry of the three slots ahead"),
        ("ahead_stamp", "Ahead timestamp compare", "lookup stamp against the four packets ahead"),
        ("decision", "Decision and commit", "blocked per unit, table update, dec_* and cm_* registers"),
        ("counters", "Error counters", "ORDER_ERRORS and AGE_ERRORS with their event registers"),
        ("result", "Tag pipe and result", "tag and valid of cycles 6 and 7, res_valid, res_tag, res_unit_valid"),
        ("lanes", "Result lanes", "64-bit result register of each unit"),
        ("idle", "Stage idle", "quiet counter and ctl_idle registers"),
        ("config", "Configuration registers", "CTRL, MAX_AGE and the 32 XSEL words, decode, read-back"),
        ("ring", "Ring node", "top ring node with its four synchronizers, ring output register"),
        ("unit_address", "Unit ring addresses", "tie cells on the units' ring_address ports"),
    ],
    "groups": [
        (r"u_(core|ring)_reset_sync\.", "resets"),
        (r"(core|ring|unit)_reset_n\$", "resets"),
        (r"g_header_stage\[3\]\.bundle\[(\d+)\]", lambda match: "header:lookup_" + bundle_field(match.group(1))),
        (r"g_header_stage\[4\]\.bundle\[(\d+)\]", lambda match: "header:decide_" + bundle_field(match.group(1))),
        (r"g_header_stage\[3\]\.valid\$", "header:lookup_valid"),
        (r"(header_\w+|g_header_stage|u_header_gate)", "header"),
        (r"g_unit\[\d\]\.u_crossbar\.", "crossbar"),
        (r"g_unit\[\d\]\.(lane_data|lane_loaded|u_lane_gate)", "lanes"),
        (r"u_decision\.g_entry\[\d+\]\.u_entry\.timestamp_q", "entries:stamp"),
        (r"u_decision\.g_entry\[\d+\]\.u_entry\.tag_q", "entries:tag"),
        (r"u_decision\.g_entry\[\d+\]\.u_entry\.index_q", "entries:index"),
        (r"u_decision\.g_entry\[\d+\]\.u_entry\.mask_q", "entries:mask"),
        (r"u_decision\.g_entry\[\d+\]\.u_entry\.valid_q", "entries:valid"),
        (r"u_decision\.g_entry\[\d+\]\.u_entry\.", "entries"),
        (r"u_decision\.older_than", "order"),
        (r"u_decision\.g_record\[\d\]\.stamp", "records:stamp"),
        (r"u_decision\.g_record", "records"),
        (r"u_decision\.(index_q|own_q|own_found_q|order_q|hazard_qualify|u_lookup_gate)", "lookup"),
        (r"u_decision\.(expire_q|overflow_q|order_errors_q|age_errors_q)", "counters"),
        (r"(dec_\w+|cm_valid|cm_commit|u_decision_gate)", "decision"),
        (r"(stage[67]_\w+|res_valid|res_unit_valid|res_tag_q|u_result_gate|u_stage[67]_gate)", "result"),
        (r"(quiet_cycles|ctl_idle)", "idle"),
        (r"u_config\.", "config"),
        (r"u_ring_node\.response_\w+", "ring:response"),
        (r"(u_ring_node\.|ring_out_)", "ring"),
        (r"g_unit\[\d\]\.u_unit$", "units"),
    ],
    "overrides": [
        (r"u_ring_node\.response_(data|refuse)", "D", "config", {"ring:response"}),
    ],
    "macro_pins": {
        "salu_unit": [
            (r"(core|ring)_clk", None),
            (r"xb_\w+", "crossbar"),
            (r"cm_\w+", "decision"),
            (r"ctl_idle", "idle"),
            (r"ring_address", "unit_address"),
            (r"ring_in_\w+", "ring"),
            (r"(core|ring)_rst_n", "resets"),
            (r"scan_\w+|test_mode", "scan"),
            (r"hz_index", "units:hz_index"),
            (r".*", "units:out"),
        ],
    },
    "macro_rows": {"salu_unit": ("Units", "the eight salu_unit partitions")},
    "served_labels": {"units": "Unit output ports"},
    "absent": {"bank_clock"},
    "ports": [
        (r"(core|ring)_clk", None),
        (r"(core|ring)_rst_n", "resets"),
        (r"scan_\w+|test_mode", "scan"),
        (r"hdr_\w+", "header"),
        (r"dec_\w+", "decision"),
        (r"res_data", "lanes"),
        (r"res_\w+", "result"),
        (r"ring_\w+", "ring"),
    ],
    "neutral": {"units:hz_index", "units:out"},
    # A compare holds the cells that combine both of its operands and see
    # nothing else, so the operand registers' output inverters stay with them.
    "signatures": [
        ("entry_stamp",
         {"entries:stamp", "entries:tag", "entries:valid", "header:lookup_stamp", "header:lookup_tag",
          "header:lookup_replay", "header:lookup_valid"},
         [{"entries:stamp", "entries:tag"}, {"header:lookup_stamp", "header:lookup_tag"}]),
        ("entry_key",
         {"entries:index", "entries:mask", "entries:valid", "units:hz_index"},
         [{"entries:index"}, {"units:hz_index"}]),
        ("ahead_stamp",
         {"header:lookup_stamp", "header:decide_stamp", "records:stamp"},
         [{"header:lookup_stamp"}, {"header:decide_stamp", "records:stamp"}]),
    ],
}

DESIGNS = {"salu_unit": UNIT, "salu": TOP}

# ----------------------------------------------------------------------------
# Rows of both levels
# ----------------------------------------------------------------------------

FLOW_ROWS = [
    ("clock_gates", "Clock gates", "ICG cells, whose enable logic counts with the function they gate"),
    ("scan", "Scan", "scan-out drivers, buffers of scan_en and the scan ports, hold and repair buffers "
                     "on shift paths, and in area the scan flops' extra over plain flops"),
    ("clock_tree", "Clock tree", "buffers of the tree builder on core_clk and ring_clk"),
    ("bank_clock", "Bank clock buffers", "one buffer a bank, fed from the tree's root"),
    ("port_buffers", "Port buffers", "one buffer on each switching port"),
    ("repair", "Repair buffers", "buffers for slew, capacitance, wire length and setup"),
    ("hold", "Hold buffers", "delay buffers of the hold repair"),
]

# Spare cells are counted apart from the function, including those an ECO has
# connected, because they are placed and sized before any function uses them.
SPARES = ("spares", "Spares", "spare gates, flops and ties placed for metal-only ECOs")

PHYSICAL_ROWS = [
    ("taps", "Taps and endcaps", r"TAPCELL"),
    ("fill", "Fill", r"FILLER"),
    ("decaps", "Decaps", r"DECAP"),
]

# Cells that the layout flow inserts carry names of their own.
FLOW_NAMES = [
    (r"clkbuf_macro_\d+", "bank_clock"),
    (r"clk(buf|inv)_\w+", "clock_tree"),
    (r"scan_out_\d+_driver", "scan"),
    (r"(input|output)\d+", "port_buffers"),
    (r"(rebuffer|load_slew|max_length|split|wire|fanout|gain)\d+", "repair"),
    (r"hold\d+", "hold"),
]
BUFFER_ROWS = ("port_buffers", "repair", "hold")

SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|HB)")
SCAN_PINS = {"SE", "SI"}


def fail(message):
    sys.exit(f"cells_by_module: {message}")


def lef_pins(paths):
    """Direction of each pin of each macro, bus pins by their base name, and the clock pins."""
    pins = collections.defaultdict(dict)
    clocks = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif macro and pin and words[0] == "USE" and words[1] == "CLOCK":
                    clocks[macro].add(pin)
    return pins, clocks


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


class Netlist:
    """One flat structural module: ports, net widths and named-pin instances."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            fail("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            fail(f"expected '{token}', found '{found}' at token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse(self):
        while self.peek() is not None:
            word = self.next()
            if word == "module":
                if self.module is not None:
                    fail("more than one module: only flat netlists are read")
                self.module = self.next()
                while self.next() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(word)
            elif word == "endmodule":
                continue
            elif word in ("assign", "always", "initial", "generate", "parameter", "localparam", "defparam"):
                fail(f"unsupported statement '{word}'")
            else:
                self.instance(word)
        if self.module is None:
            fail("no module found")

    def declaration(self, word):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.name(self.next())
            self.widths[name] = width
            if word in ("input", "output", "inout"):
                self.ports[name] = word
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                fail(f"unexpected '{separator}' in the declaration of {name}")

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"unexpected '{separator}' in a concatenation")
        if token == ")":
            self.position -= 1
            return []
        if re.match(r"\d+'", token):
            return ["'const"] * int(token.split("'")[0])
        name = self.name(token)
        if self.peek() != "[":
            return self.bits(name)
        self.next()
        msb = int(self.next())
        lsb = msb
        if self.peek() == ":":
            self.next()
            lsb = int(self.next())
        self.expect("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def instance(self, master):
        if self.peek() == "#":
            self.next()
            depth = 0
            while True:
                token = self.next()
                depth += (token == "(") - (token == ")")
                if depth == 0:
                    break
        name = self.name(self.next())
        self.expect("(")
        pins = []
        if self.peek() == ")":
            self.next()
        else:
            while True:
                if self.next() != ".":
                    fail(f"instance {name}: only named connections are read")
                pin = self.next()
                self.expect("(")
                bits = self.expression()
                self.expect(")")
                pins.append((pin, bits))
                separator = self.next()
                if separator == ")":
                    break
                if separator != ",":
                    fail(f"instance {name}: unexpected '{separator}'")
        self.expect(";")
        self.instances.append((master, name, pins))


# ----------------------------------------------------------------------------
# Function tables
# ----------------------------------------------------------------------------

class Design:
    """A level's function table, with bit masks for start groups and end tokens."""

    def __init__(self, table):
        self.table = table
        self.groups = [(re.compile(pattern), target) for pattern, target in table["groups"]]
        self.overrides = [(re.compile(pattern), pin, target, excluded)
                          for pattern, pin, target, excluded in table["overrides"]]
        self.ports = [(re.compile(pattern + "$"), target) for pattern, target in table["ports"]]
        self.macro_pins = {master: [(re.compile(pattern + "$"), target) for pattern, target in rules]
                           for master, rules in table["macro_pins"].items()}
        self.row_keys = [key for key, _, _ in table["rows"] + FLOW_ROWS]
        self.group_ids = {}
        self.tokens = []
        self.token_ids = {}

    def group(self, name):
        for pattern, target in self.groups:
            match = pattern.match(name)
            if match:
                return target(match) if callable(target) else target.format(*match.groups())
        return None

    @staticmethod
    def function(group):
        return group.split(":")[0] if group else None

    def group_bit(self, group):
        if group is None:
            return 0
        if group not in self.group_ids:
            self.group_ids[group] = len(self.group_ids)
        return 1 << self.group_ids[group]

    def group_set(self, mask):
        names = {position: name for name, position in self.group_ids.items()}
        return {names[position] for position in range(mask.bit_length()) if mask >> position & 1}

    # An end token is a function, or for an override the pair of functions
    # with the groups that decide between them.
    def token(self, plain, override=None, excluded=()):
        if plain is None:
            return 0
        key = (plain, override, frozenset(excluded))
        if key not in self.token_ids:
            self.token_ids[key] = len(self.tokens)
            self.tokens.append(key)
        return 1 << self.token_ids[key]

    def resolve(self, mask, start_groups):
        functions = []
        for position in range(mask.bit_length()):
            if mask >> position & 1:
                plain, override, excluded = self.tokens[position]
                functions.append(override if override and not start_groups & excluded else plain)
        return functions

    def port_function(self, port):
        base = re.sub(r"\[\d+\]$", "", port)
        for pattern, target in self.ports:
            if pattern.match(base):
                return target
        fail(f"port {base} matches no function")

    def macro_pin(self, master, pin):
        for pattern, target in self.macro_pins.get(master, []):
            if pattern.match(pin):
                return target
        fail(f"macro {master} pin {pin} matches no function")

    def endpoint(self, name, group, pin):
        for pattern, override_pin, target, excluded in self.overrides:
            if pin == override_pin and pattern.match(name):
                return self.token(self.function(group), target, excluded)
        return self.token(self.function(group))

    def order(self, function):
        return self.row_keys.index(function) if function in self.row_keys else len(self.row_keys)


# ----------------------------------------------------------------------------
# Placement of every cell
# ----------------------------------------------------------------------------

class Placement:
    def __init__(self, netlist, pins, clock_pins, design):
        self.netlist = netlist
        self.design = design
        self.clock_pins = clock_pins
        self.masters = [master for master, _, _ in netlist.instances]
        self.names = [name for _, name, _ in netlist.instances]
        self.kinds = [kind(master, (), name) for master, name in zip(self.masters, self.names)]
        count = len(self.masters)
        self.rows = [None] * count
        self.rules = [None] * count
        self.groups = [None] * count
        self.sequential = [False] * count
        self.reasons = {}
        self.served = {}
        self.connect(pins)
        self.place_by_name()
        self.propagate()
        self.place_logic()
        self.place_buffers()

    def connect(self, pins):
        count = len(self.masters)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = [[] for _ in range(count)]
        self.outputs = [[] for _ in range(count)]
        for index, (master, name, connections) in enumerate(self.netlist.instances):
            if self.kinds[index] == "physical":
                continue
            if master not in pins:
                fail(f"{name}: no LEF pins for {master}")
            for pin, bits in connections:
                direction = pins[master].get(pin)
                if direction is None:
                    fail(f"{name}: {master} has no pin {pin}")
                for bit in bits:
                    if bit == "'const":
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            fail(f"net {bit} has two drivers")
                        self.drivers[bit] = (index, pin)
                        self.outputs[index].append(bit)
                    elif direction == "input":
                        self.loads[bit].append((index, pin))
                        self.inputs[index].append(bit)
        for port, direction in self.netlist.ports.items():
            for bit in self.netlist.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                elif direction == "output":
                    self.loads[bit].append(("port", bit))

    def place_by_name(self):
        for index, master in enumerate(self.masters):
            if self.kinds[index] == "physical":
                for key, _, prefix in PHYSICAL_ROWS:
                    if master.startswith(prefix):
                        self.rows[index], self.rules[index] = key, "physical"
                if self.rows[index] is None:
                    fail(f"{self.names[index]}: physical cell {master} has no row")
                continue
            if self.kinds[index] == "spare":
                self.rows[index], self.rules[index] = SPARES[0], "spare"
                self.sequential[index] = bool(SEQUENTIAL.match(master))
                continue
            if self.kinds[index] != "macro" and not SEQUENTIAL.match(master):
                continue
            group = self.design.group(self.names[index])
            if group is None:
                fail(f"{self.names[index]} ({master}) matches no function")
            self.sequential[index] = True
            self.groups[index] = group
            if self.kinds[index] == "macro":
                self.rows[index] = "macro:" + master
            elif master.startswith("ICG"):
                self.rows[index] = "clock_gates"
            else:
                self.rows[index] = self.design.function(group)
            self.rules[index] = "name"
        self.logic = [index for index, row in enumerate(self.rows) if row is None]

    # Start groups of a net: None where a logic cell drives it.
    def source(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            return 0
        if driver[0] == "port":
            return self.design.group_bit(self.design.port_function(driver[1]))
        index, pin = driver
        if self.kinds[index] == "macro":
            return self.design.group_bit(self.design.macro_pin(self.masters[index], pin))
        if self.sequential[index]:
            return 0 if pin == "GCLK" else self.design.group_bit(self.groups[index])
        return None

    # End tokens of a load pin: None where the load is a logic cell.
    def sink(self, load, pin):
        design = self.design
        if load == "port":
            return design.token(design.port_function(pin))
        if self.kinds[load] == "macro":
            return design.token(design.macro_pin(self.masters[load], pin))
        if self.sequential[load]:
            if pin == "CLK" or pin in self.clock_pins.get(self.masters[load], ()):
                return 0
            if pin in SCAN_PINS:
                return design.token("scan")
            return design.endpoint(self.names[load], self.groups[load], pin)
        return None

    # A connected spare gate passes groups through like a logic cell. A spare
    # flop has no group, so it starts nothing and ends nothing but scan.
    def propagate(self):
        gates = [index for index in range(len(self.masters))
                 if self.kinds[index] == "spare" and not self.sequential[index]]
        nodes = self.logic + gates
        members = set(nodes)
        pending = {}
        followers = collections.defaultdict(list)
        for index in nodes:
            pending[index] = 0
            for bit in self.inputs[index]:
                driver = self.drivers.get(bit)
                if driver and driver[0] in members:
                    followers[driver[0]].append(index)
                    pending[index] += 1
        ready = [index for index in nodes if pending[index] == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for follower in followers[index]:
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(nodes):
            fail(f"{len(nodes) - len(order)} logic cells lie on combinational loops")

        self.starts = {}
        for index in order:
            mask = 0
            for bit in self.inputs[index]:
                groups = self.source(bit)
                mask |= self.starts[self.drivers[bit][0]] if groups is None else groups
            self.starts[index] = mask

        self.ends = {}
        for index in reversed(order):
            mask = 0
            for bit in self.outputs[index]:
                for load, pin in self.loads.get(bit, []):
                    tokens = self.sink(load, pin)
                    mask |= self.ends[load] if tokens is None else tokens
            self.ends[index] = mask

    def nearest(self, index, start_groups):
        seen = {index}
        frontier = [index]
        while frontier:
            found = collections.Counter()
            following = []
            for cell in frontier:
                for bit in self.outputs[cell]:
                    for load, pin in self.loads.get(bit, []):
                        tokens = self.sink(load, pin)
                        if tokens is not None:
                            found.update(self.design.resolve(tokens, start_groups))
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if found:
                best = max(found.values())
                return min((function for function, number in found.items() if number == best),
                           key=self.design.order)
            frontier = following
        return None

    def scan_buffer(self, index):
        """A buffer fed by a scan port, or one whose loads are all scan pins."""
        cell = index
        for _ in range(256):
            driver = self.drivers.get(self.inputs[cell][0]) if len(self.inputs[cell]) == 1 else None
            if driver is None:
                break
            if driver[0] == "port":
                if self.design.port_function(driver[1]) == "scan":
                    return True
                break
            if self.sequential[driver[0]] or not BUFFER.match(self.masters[driver[0]]):
                break
            cell = driver[0]

        scan = self.design.token("scan")
        frontier = [index]
        reached = 0
        while frontier:
            cell = frontier.pop()
            for bit in self.outputs[cell]:
                for load, pin in self.loads.get(bit, []):
                    tokens = self.sink(load, pin)
                    if tokens is None:
                        if not BUFFER.match(self.masters[load]):
                            return False
                        frontier.append(load)
                    elif tokens != scan:
                        return False
                    else:
                        reached += 1
        return reached > 0

    def place_logic(self):
        design = self.design
        table = design.table
        for index in self.logic:
            start_groups = design.group_set(self.starts[index])
            functions = set(design.resolve(self.ends[index], start_groups))
            self.reasons[index] = (" ".join(sorted(start_groups)), " ".join(sorted(functions)))

            row = next((row for pattern, row in FLOW_NAMES if re.fullmatch(pattern, self.names[index])), None)
            if row in BUFFER_ROWS and self.scan_buffer(index):
                row = "scan"
            if row:
                self.rows[index], self.rules[index] = row, "flow name"
                continue

            for function, allowed, required in table["signatures"]:
                if start_groups and start_groups <= allowed and all(start_groups & need for need in required):
                    self.rows[index], self.rules[index] = function, "compare"
                    break
            if self.rows[index]:
                continue

            if len(functions) == 1:
                self.rows[index], self.rules[index] = functions.pop(), "fan-out"
                continue
            sources = {design.function(group) for group in start_groups if group not in table["neutral"]}
            if len(sources) == 1:
                self.rows[index], self.rules[index] = sources.pop(), "fan-in"
                continue
            function = self.nearest(index, start_groups)
            if function is None:
                fail(f"{self.names[index]} ({self.masters[index]}) reaches no register and has no single source")
            self.rows[index], self.rules[index] = function, "nearest register"

    # A port or repair buffer serves the function that drives its net, a hold
    # buffer the registers it delays.
    def place_buffers(self):
        design = self.design
        for index in self.logic:
            row = self.rows[index]
            if row not in BUFFER_ROWS:
                continue
            if row == "hold":
                found = collections.Counter()
                frontier = [index]
                start_groups = design.group_set(self.starts[index])
                while frontier:
                    cell = frontier.pop()
                    for bit in self.outputs[cell]:
                        for load, pin in self.loads.get(bit, []):
                            tokens = self.sink(load, pin)
                            if tokens is not None:
                                found.update(design.resolve(tokens, start_groups))
                            elif self.rows[load] in BUFFER_ROWS + ("scan",):
                                frontier.append(load)
                            else:
                                found[self.rows[load]] += 1
                if not found:
                    fail(f"hold buffer {self.names[index]} reaches no register")
                self.served[index] = found.most_common(1)[0][0]
                continue
            cell = index
            target = None
            while target is None:
                driver = self.drivers.get(self.inputs[cell][0]) if self.inputs[cell] else None
                if driver is None:
                    break
                if driver[0] == "port":
                    target = design.port_function(driver[1])
                elif self.kinds[driver[0]] == "macro":
                    target = design.function(design.macro_pin(self.masters[driver[0]], driver[1]))
                elif self.kinds[driver[0]] == "spare":
                    target = SPARES[0]
                elif self.sequential[driver[0]]:
                    target = design.function(self.groups[driver[0]])
                elif self.rows[driver[0]] not in BUFFER_ROWS:
                    target = self.rows[driver[0]]
                else:
                    cell = driver[0]
            if target is None:
                fail(f"buffer {self.names[index]} has no driver with a function")
            self.served[index] = target


# ----------------------------------------------------------------------------
# Sums and the check against count_cells.py
# ----------------------------------------------------------------------------

def plain_flop(master):
    match = re.match(r"SDFHx(\d)_(ASAP7_75t_\w+)$", master)
    return f"DFFHQNx{match.group(1)}_{match.group(2)}" if match else None


def tally(netlist, placement, sizes, macro_sizes):
    """Cells, flops and area by row, scan flops at the area of plain flops and their extra in the scan row."""
    sums = {"cells": collections.Counter(), "flops": collections.Counter(),
            "area": collections.defaultdict(float), "kinds": collections.Counter(),
            "kind_area": collections.defaultdict(float), "scan_flops": 0, "spares_driving": 0}
    for index, (master, name, _) in enumerate(netlist.instances):
        row = placement.rows[index]
        cell_kind = placement.kinds[index]
        if cell_kind != "macro" and master not in sizes:
            fail(f"{name}: no LEF size for {master}")
        size = sizes.get(master, macro_sizes.get(master, 0.0))
        sums["kinds"][cell_kind] += 1
        sums["kind_area"][cell_kind] += sizes.get(master, 0.0)
        sums["cells"][row] += 1
        if cell_kind == "spare":
            sums["flops"][row] += kind(master, ()) == "flop"
            sums["area"][row] += size
            sums["spares_driving"] += bool(placement.outputs[index]) and not master.startswith("TIE")
            continue
        if cell_kind == "flop":
            sums["flops"][row] += 1
        plain = plain_flop(master) if cell_kind == "flop" else None
        if plain:
            if plain not in sizes:
                fail(f"no LEF size for {plain}, the plain twin of {master}")
            sums["scan_flops"] += 1
            sums["area"][row] += sizes[plain]
            sums["area"]["scan"] += size - sizes[plain]
        else:
            sums["area"][row] += size
    return sums


def count_cells_totals(netlist_path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "count_cells.py")
    with tempfile.TemporaryDirectory() as folder:
        report = os.path.join(folder, "cells.json")
        result = subprocess.run([sys.executable, script, netlist_path, "--json", report, "--max-slvt", "1.0"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(report):
            fail(f"count_cells.py failed on {netlist_path}: {(result.stderr or result.stdout).strip()}")
        with open(report) as source:
            return json.load(source)


def check_totals(netlist_path, sums, reference, function_rows, physical_rows):
    """The rows must hold exactly the cells and area that count_cells.py finds, kind by kind."""
    problems = []
    kinds = sums["kinds"]
    for name in sorted(set(kinds) | set(reference["by_kind"])):
        if kinds.get(name, 0) != reference["by_kind"].get(name, 0):
            problems.append(f"{name} {kinds.get(name, 0)} against {reference['by_kind'].get(name, 0)}")
        if abs(sums["kind_area"].get(name, 0.0) - reference["area_um2"].get(name, 0.0)) > 0.01:
            problems.append(f"{name} area {sums['kind_area'].get(name, 0.0):.3f} against "
                            f"{reference['area_um2'].get(name, 0.0):.3f}")
    cells = sum(sums["cells"][row] for row in function_rows + physical_rows)
    if cells != reference["cells"]:
        problems.append(f"rows hold {cells} cells against {reference['cells']}")
    area = sum(sums["area"][row] for row in function_rows + physical_rows)
    reference_area = sum(value for name, value in reference["area_um2"].items() if name != "macro")
    if abs(area - reference_area) > 0.01:
        problems.append(f"rows hold {area:.3f} um2 against {reference_area:.3f} um2")
    stray = {row for row in sums["cells"] if row not in function_rows + physical_rows
             and not row.startswith("macro:")}
    if stray:
        problems.append(f"cells in no row: {sorted(stray)}")
    if problems:
        fail(f"{netlist_path}: the rows do not add up to count_cells.py: " + "; ".join(problems))
    return cells, area


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:,}"


def um2(value):
    return f"{value:,.1f}"


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def table_head(widths, headers):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    return lines + table_row(headers)


def table_row(cells):
    return [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]


def render(netlist_path, title, design, placement, sums, reference, totals, sizes, macro_sizes):
    table = design.table
    cells, flops, areas = sums["cells"], sums["flops"], sums["area"]
    function_rows = design.row_keys
    physical_rows = [key for key, _, _ in PHYSICAL_ROWS]
    logic_cells = sum(cells[row] for row in function_rows)
    all_cells, all_area = totals
    spare_key, spare_label, spare_serves = SPARES
    spares = cells[spare_key]

    lines = [f".. Generated by scripts/cells_by_module.py from {netlist_path}. Do not edit.", "",
             title, "=" * len(title), ""]
    introduction = (f"The table below counts the cells of ``{netlist_path}`` by the function they serve. "
                    "Flops are counted with their function, at the area of a plain flop.")
    if spares:
        introduction += (" Spare cells are counted apart at their own area, also those that an ECO has "
                         "connected into the logic.")
    lines += paragraph(introduction)
    lines += table_head("22 48 8 10 12", ["Function", "Serves", "Flops", "Cells", "Area (um2)"])
    for key, label, serves in table["rows"] + FLOW_ROWS:
        if key in table.get("absent", ()) and not cells[key]:
            continue
        if key == "scan" and sums["scan_flops"]:
            serves += f" ({number(sums['scan_flops'])} scan flops)"
        lines += table_row([label, serves, number(flops[key]), number(cells[key]), um2(areas[key])])
    flop_total = number(sum(flops.values()))
    subtotal = "**Cells without spares, taps and fill**" if spares else "**Cells without taps and fill**"
    lines += table_row([subtotal, "", f"**{number(sum(flops.values()) - flops[spare_key])}**",
                        f"**{number(logic_cells)}**", f"**{um2(sum(areas[row] for row in function_rows))}**"])
    if spares:
        driving = sums["spares_driving"]
        lines += table_row([spare_label, f"{spare_serves} ({number(driving)} "
                            f"{'drives' if driving == 1 else 'drive'} a net)",
                            number(flops[spare_key]), number(spares), um2(areas[spare_key])])
    for key, label, _ in PHYSICAL_ROWS:
        lines += table_row([label, "physical cells", "0", number(cells[key]), um2(areas[key])])
    lines += table_row(["**All cells**", "", f"**{flop_total}**", f"**{number(all_cells)}**",
                        f"**{um2(all_area)}**"])
    for row in sorted(row for row in cells if row.startswith("macro:")):
        master = row.split(":", 1)[1]
        label, serves = table["macro_rows"].get(master, (master, "hard macros"))
        size = sizes.get(master, macro_sizes.get(master, 0.0))
        lines += table_row([f"{label} (``{master}``)", serves + ", hard macros outside the cell count",
                            "0", number(cells[row]), um2(size * cells[row])])
    lines.append("")

    kinds = ", ".join(f"{number(reference['by_kind'][name])} {name}" for name in sorted(reference["by_kind"]))
    rules = collections.Counter(rule for rule, row in zip(placement.rules, placement.rows)
                                if not row.startswith("macro:"))
    lines += paragraph(
        f"``scripts/count_cells.py`` counts {number(reference['cells'])} cells in the same netlist ({kinds}) "
        f"and {um2(all_area)} um2 of cell area. The rows hold exactly these totals, kind by kind.")
    by_name = f"{number(rules['name'] + rules['physical'])} registers, clock gates and physical cells"
    if spares:
        by_name += f", {number(rules['spare'])} spare cells"
    lines += paragraph(
        f"Placed by name: {by_name} and {number(rules['flow name'])} cells of the layout flow. "
        f"Placed by the registers around "
        f"them: {number(rules['compare'])} as a compare, {number(rules['fan-out'])} by fan-out, "
        f"{number(rules['fan-in'])} by fan-in and {number(rules['nearest register'])} by the nearest register.")

    if placement.served:
        labels = {key: label for key, label, _ in table["rows"] + FLOW_ROWS + [SPARES]}
        labels.update(table["served_labels"])
        counts = collections.defaultdict(collections.Counter)
        for index, function in placement.served.items():
            counts[function][placement.rows[index]] += 1
        lines += paragraph("The port, repair and hold buffers serve the functions below. A port or repair "
                           "buffer is counted with the function that drives its net, a hold buffer with the "
                           "registers it delays.")
        lines += table_head("40 15 15 15 15", ["Function", "Port buffers", "Repair buffers", "Hold buffers", "All"])
        for function in sorted(counts, key=design.order):
            found = counts[function]
            lines += table_row([labels.get(function, function)] + [number(found[row]) for row in BUFFER_ROWS]
                               + [number(sum(found.values()))])
        totals_by_row = collections.Counter()
        for found in counts.values():
            totals_by_row.update(found)
        lines += table_row(["**All**"] + [f"**{number(totals_by_row[row])}**" for row in BUFFER_ROWS]
                           + [f"**{number(sum(totals_by_row.values()))}**"])
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--title", help="section title, by default the module and the netlist")
    parser.add_argument("--macro-lef", nargs="*", default=[],
                        help="LEF views of hard macros that the kit does not hold, such as salu_unit")
    parser.add_argument("--json", help="counts by function as JSON")
    parser.add_argument("--cells", help="every instance with its row and the rule that placed it, as TSV")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not kit_lefs:
        fail(f"no ASAP7 LEF under {flow_home}/platforms/asap7/lef")
    for path in args.macro_lef:
        if not os.path.exists(path):
            fail(f"no macro view {path}")
    sizes = lef_sizes(kit_lefs)
    macro_sizes = lef_sizes(args.macro_lef)
    pins, clock_pins = lef_pins(kit_lefs + args.macro_lef)

    netlist = Netlist(args.netlist)
    if netlist.module not in DESIGNS:
        fail(f"module {netlist.module} is neither of {sorted(DESIGNS)}")
    design = Design(DESIGNS[netlist.module])
    placement = Placement(netlist, pins, clock_pins, design)
    sums = tally(netlist, placement, sizes, macro_sizes)

    reference = count_cells_totals(args.netlist)
    physical_rows = [key for key, _, _ in PHYSICAL_ROWS]
    spare_rows = [SPARES[0]] if sums["cells"][SPARES[0]] else []
    totals = check_totals(args.netlist, sums, reference, design.row_keys + spare_rows, physical_rows)

    title = args.title or f"{netlist.module}, {args.netlist}"
    lines = render(args.netlist, title, design, placement, sums, reference, totals, sizes, macro_sizes)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    if args.json:
        os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
        keys = design.row_keys + spare_rows + physical_rows
        report = {"netlist": args.netlist,
                  "cells": {key: sums["cells"][key] for key in keys},
                  "flops": {key: sums["flops"][key] for key in design.row_keys + spare_rows},
                  "area_um2": {key: round(sums["area"][key], 3) for key in keys},
                  "macros": {row: number for row, number in sums["cells"].items() if row.startswith("macro:")},
                  "rules": dict(collections.Counter(placement.rules)),
                  "count_cells": reference}
        if spare_rows:
            report["spares_driving"] = sums["spares_driving"]
        with open(args.json, "w") as out:
            json.dump(report, out, indent=2)

    if args.cells:
        os.makedirs(os.path.dirname(args.cells) or ".", exist_ok=True)
        with open(args.cells, "w") as out:
            out.write("instance\tmaster\trow\trule\tserves\tfed by\treaches\n")
            for index, (master, name, _) in enumerate(netlist.instances):
                fed_by, reaches = placement.reasons.get(index, ("", ""))
                out.write(f"{name}\t{master}\t{placement.rows[index]}\t{placement.rules[index]}\t"
                          f"{placement.served.get(index) or ''}\t{fed_by}\t{reaches}\n")

    logic_cells = sum(sums["cells"][row] for row in design.row_keys)
    spare_note = f", {number(sums['cells'][SPARES[0]])} spares" if spare_rows else ""
    print(f"{args.netlist}: {number(logic_cells)} cells without taps and fill{spare_note}, "
          f"{number(totals[0])} in all, {um2(totals[1])} um2, equal to count_cells.py")


if __name__ == "__main__":
    main()
