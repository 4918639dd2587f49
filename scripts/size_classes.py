#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# size_classes.py : cell counts by class, netlist or database
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, namedtuple


class SizeError(Exception):
    pass


# ==============================================================================
# Cell kinds of the kit
# ==============================================================================
KINDS = [
    ("flop",    re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp)_\d+$")),
    ("flop",    re.compile(r"sg13g2_dl(hq|hr|hrq|lr|lrq)_\d+$")),
    ("gate",    re.compile(r"sg13g2_s?lgcp_\d+$")),
    ("tie",     re.compile(r"sg13g2_tie(hi|lo)$")),
    ("delay",   re.compile(r"sg13g2_dlygate4sd[123]_\d+$")),
    ("buffer",  re.compile(r"sg13g2_(buf|inv)_\d+$")),
    ("logic",   re.compile(r"sg13g2_(a21oi?|a221oi|a22oi|and[234]|mux[24]|nand[234]b?|nor[234]b?|o21ai"
                           r"|or[234]|xnor2|xor2|ebufn|einvn)_\d+$")),
    ("antenna", re.compile(r"sg13g2_antennanp$")),
    ("filler",  re.compile(r"sg13g2_(fill|decap)_\d+$")),
    ("macro",   re.compile(r"RM_IHPSG13_\w+$")),
]

TIE_OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}

# Wrappers count with the unit that instantiates them
WRAPPERS = {"clock_gate", "sync_cell"}
SRAM_WRAPPERS = {"sram_256x64", "sram_64x64", "sram_256x16"}

# Entry storage, by module and flop name
ENTRY_FLOPS = {
    "rx_writer":        ("cell-buffer entries",      re.compile(r"g_entry\[\d+\]\.(low|high)_half\[")),
    "transmit_buffer":  ("transmit entries",         re.compile(r"g_entry\[\d+\]\.(data|sof|eof|single)\b")),
    "descriptor_queue": ("descriptor-queue entries", re.compile(r"g_entry\[\d+\]\.entry\[")),
}

# Names given by the flow rather than by Yosys
CLOCK_TREE = re.compile(r"(clkbuf|clkload|delaybuf|clkskew)_?")
HOLD = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$|scan_out_buffer_\d+$")
YOSYS_NAME = re.compile(r"(_\d+_|.*\$.*)$")

# Buffers by the step that named them
REASONS = [
    ("global placement repair", re.compile(r"place\d+$")),
    ("design repair",           re.compile(r"(fanout|wire|max_cap|load_slew)\d+$")),
    ("setup repair",            re.compile(r"(rebuffer|split|clone)\d+$")),
    ("hold repair",             HOLD),
    ("port buffers",            PORT_BUFFER),
    ("synthesis",               YOSYS_NAME),
    ("ECO patch",               re.compile(r"eco\d+_\d+$")),
]
OTHER_NAMES = "other names"

# Clock-tree roles of scripts/clock_roles.tcl, leaves split by gating
CLOCK_ROWS = ["root and trunk", "branch", "leaf, ungated", "leaf, gated", "gate delay", "split",
              "SRAM advance", "channel root", "latency balance", "long wire", "dummy load",
              "useful skew", "buffers and loads"]

# Role is None for a netlist, "" for a database cell off the clock nets
Cell = namedtuple("Cell", "path leaf master name role gated sinks fanout")

UNIT_ORDER = [
    "rx_writer", "bank_select", "data_bank", "link_bank", "buffer_manager", "route_table",
    "tx_scheduler", "descriptor_queue", "transmit_buffer", "pacer", "reg_port", "xbus_pipe",
    "slot_counter", "reset_sync", "SRAM wrappers", "top level",
]


def unit_rank(unit):
    return (UNIT_ORDER.index(unit), "") if unit in UNIT_ORDER else (len(UNIT_ORDER), unit)


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


def reason_of(leaf):
    for reason, pattern in REASONS:
        if pattern.match(leaf):
            return reason
    return OTHER_NAMES


# ==============================================================================
# Verilog netlist
# ==============================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:#=])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision"}


class Module:
    def __init__(self, name):
        self.name = name
        self.base = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Tokens:
    def __init__(self, text):
        self.items = []
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise SizeError(f"line {line}: cannot parse {text[position:position + 20]!r}")
            position = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind in ("number", "name", "escaped", "symbol"):
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                self.items.append((kind, value, line))
            elif kind == "attribute":
                hdlname = re.match(r'\(\*\s*hdlname\s*=\s*"([^"]*)"', value)
                if hdlname:
                    self.items.append(("hdlname", hdlname.group(1), line))
            line += value.count("\n")
        if position != len(text):
            raise SizeError(f"line {line}: cannot parse {text[position:position + 20]!r}")
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", -1)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise SizeError("unexpected end of file")
        if expected is not None and item[1] != expected:
            raise SizeError(f"line {item[2]}: expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item

    def ahead(self, offset):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else ("end", "", -1)

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise SizeError(f"line {line}: expected a number, found '{value}'")
        return int(value)

    def name(self):
        kind, value, line = self.take()
        if kind != "name":
            raise SizeError(f"line {line}: expected a name, found '{value}'")
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return


def constant_bits(text, line):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)$", text)
    if not match:
        return [("const", bit) for bit in format(int(text), "032b")]
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base in "dD":
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base.lower()]
        bits = ""
        for digit in digits:
            bits += digit * step if digit in "xz?" else format(int(digit, 2 ** step), f"0{step}b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in bits]


def expression_bits(tokens, module):
    kind, value, line = tokens.peek()
    if value == "{":
        tokens.take()
        if tokens.peek()[0] == "number" and tokens.ahead(1)[1] == "{":
            count = tokens.number()
            inner = expression_bits(tokens, module)
            tokens.take("}")
            tokens.take("}")
            return inner * count
        bits = expression_bits(tokens, module)
        while tokens.peek()[1] == ",":
            tokens.take()
            bits += expression_bits(tokens, module)
        tokens.take("}")
        return bits
    if kind == "number":
        tokens.take()
        return constant_bits(value, line)
    if kind != "name":
        raise SizeError(f"line {line}: cannot parse connection at '{value}'")
    name = tokens.take()[1]
    if tokens.peek()[1] == "[":
        tokens.take()
        high = tokens.number()
        low = high
        if tokens.peek()[1] == ":":
            tokens.take()
            low = tokens.number()
        tokens.take("]")
    elif name in module.ranges:
        high, low = module.ranges[name]
    else:
        return [(name, None)]
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def parse_module(tokens, hdlname):
    tokens.take("module")
    module = Module(tokens.name())
    if hdlname:
        module.base = hdlname
    else:
        module.base = re.sub(r"^\$paramod(\$[0-9a-f]+)?\\([^\\]+).*$", r"\2", module.name)
    if tokens.peek()[1] == "#":
        tokens.take()
        tokens.skip_balanced("(", ")")
    if tokens.peek()[1] == "(":
        tokens.take()
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] in DECLARATIONS:
                raise SizeError(f"line {tokens.peek()[2]}: ANSI port lists are not read")
            module.ports.append(tokens.name())
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
    tokens.take(";")

    while True:
        kind, value, line = tokens.peek()
        if kind == "hdlname":
            tokens.take()
            continue
        if value == "endmodule":
            tokens.take()
            return module
        if kind != "name":
            raise SizeError(f"line {line}: unexpected '{value}' in module {module.name}")
        if value in DECLARATIONS:
            parse_declaration(tokens, module)
        elif value == "assign":
            tokens.take()
            while True:
                left = expression_bits(tokens, module)
                tokens.take("=")
                right = expression_bits(tokens, module)
                if len(left) != len(right):
                    raise SizeError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
                if tokens.peek()[1] != ",":
                    break
                tokens.take()
            tokens.take(";")
        elif value in SKIPPED:
            while tokens.take()[1] != ";":
                pass
        elif value in ("always", "initial", "function", "task", "generate", "begin"):
            raise SizeError(f"line {line}: '{value}' in module {module.name}, not a mapped netlist")
        else:
            parse_instance(tokens, module)


def parse_declaration(tokens, module):
    tokens.take()
    if tokens.peek()[1] == "signed":
        tokens.take()
    span = None
    if tokens.peek()[1] == "[":
        tokens.take()
        high = tokens.number()
        tokens.take(":")
        low = tokens.number()
        tokens.take("]")
        span = (high, low)
    while True:
        name = tokens.name()
        if span:
            module.ranges[name] = span
        if tokens.peek()[1] == "=":
            raise SizeError(f"line {tokens.peek()[2]}: net assignment in a declaration")
        if tokens.peek()[1] != ",":
            break
        tokens.take()
    tokens.take(";")


def parse_instance(tokens, module):
    line = tokens.peek()[2]
    master = tokens.name()
    if tokens.peek()[1] == "#":
        tokens.take()
        tokens.skip_balanced("(", ")")
    name = tokens.name()
    if tokens.peek()[1] == "[":
        raise SizeError(f"line {line}: instance arrays are not read")
    tokens.take("(")
    connections = {}
    position = 0
    while tokens.peek()[1] != ")":
        if tokens.peek()[1] == ".":
            tokens.take()
            pin = tokens.name()
            tokens.take("(")
            bits = [] if tokens.peek()[1] == ")" else expression_bits(tokens, module)
            tokens.take(")")
            connections[pin] = bits
        else:
            connections[position] = expression_bits(tokens, module)
        position += 1
        if tokens.peek()[1] == ",":
            tokens.take()
        elif tokens.peek()[1] != ")":
            raise SizeError(f"line {tokens.peek()[2]}: cannot parse pin list of {name}")
    tokens.take(")")
    tokens.take(";")
    module.instances.append((master, name, connections, line))


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise SizeError(f"cannot read: {error.strerror}")
    tokens = Tokens(text)
    modules = {}
    hdlname = None
    while tokens.peek()[0] != "end":
        kind, value, line = tokens.peek()
        if kind == "hdlname":
            hdlname = tokens.take()[1]
            continue
        if value != "module":
            raise SizeError(f"line {line}: expected 'module', found '{value}'")
        module = parse_module(tokens, hdlname)
        hdlname = None
        if module.name in modules:
            raise SizeError(f"module {module.name} defined twice")
        modules[module.name] = module
    if not modules:
        raise SizeError("no module found")
    return modules


def top_module(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise SizeError(f"no module {wanted}")
        return modules[wanted]
    used = {master for module in modules.values() for master, _, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SizeError(f"{len(tops)} top modules ({', '.join(tops[:4])}), name one with --top")
    return modules[tops[0]]


# Flattened: leaf cells, the module of each instance path, tied pins
class Netlist:
    def __init__(self, path, top):
        self.modules = read_netlist(path)
        self.top = top_module(self.modules, top)
        self.cells = []
        self.units = {(): "mcd"}
        self.parent = {}
        self.pins = []
        self.ties = []
        self.constants = []
        self.constant_pins = 0

        self.join_assigns(self.top, ())
        self.walk(self.top, ())
        for port in self.top.ports:
            for index in port_indices(self.top, port):
                self.pins.append(self.node((), (port, index)))

        pin_count = Counter(self.find(key) for key in self.pins)
        tie_count = Counter(self.find(key) for key in self.ties)
        tied_roots = set(tie_count) | {self.find(key) for key in self.constants}
        self.tied_pins = sum(pin_count[root] - tie_count[root] for root in tied_roots)
        self.tied_pins += self.constant_pins

    def node(self, path, bit):
        key = (path, bit)
        if key not in self.parent:
            self.parent[key] = key
        return key

    def find(self, key):
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def join_assigns(self, module, path):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if a[0] == "const" and b[0] == "const":
                    continue
                if a[0] == "const" or b[0] == "const":
                    self.constants.append(self.node(path, b if a[0] == "const" else a))
                else:
                    self.union(self.node(path, a), self.node(path, b))

    def walk(self, module, path):
        for master, name, connections, line in module.instances:
            if master not in self.modules:
                self.add_cell(path, name, master, connections)
                continue
            child = self.modules[master]
            child_path = path + (name,)
            self.units[child_path] = child.base
            self.join_assigns(child, child_path)
            for pin, bits in connections.items():
                if isinstance(pin, int):
                    if pin >= len(child.ports):
                        raise SizeError(f"line {line}: too many pins on {name}")
                    port = child.ports[pin]
                else:
                    port = pin
                if port not in child.ports:
                    raise SizeError(f"line {line}: {master} has no port {port}")
                indices = port_indices(child, port)
                if bits and len(indices) != len(bits):
                    raise SizeError(f"line {line}: {len(bits)} bits on port {port} of {len(indices)}")
                for bit, index in zip(bits, indices):
                    if bit[0] == "const":
                        self.constants.append(self.node(child_path, (port, index)))
                    else:
                        self.union(self.node(path, bit), self.node(child_path, (port, index)))
            self.walk(child, child_path)

    def add_cell(self, path, name, master, connections):
        self.cells.append(Cell(path, name, master, None, None, 0, 0, 0))
        output = TIE_OUTPUTS.get(master)
        for pin, bits in connections.items():
            for bit in bits:
                if bit[0] == "const":
                    self.constant_pins += 1
                    continue
                key = self.node(path, bit)
                self.pins.append(key)
                if pin == output:
                    self.ties.append(key)


def port_indices(module, port):
    if port not in module.ranges:
        return [None]
    high, low = module.ranges[port]
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# ==============================================================================
# OpenROAD database
# ==============================================================================
DUMP = """\
source {{{roles}}}
read_db {{{database}}}
set block [ord::get_db_block]
set roles [clock_roles::classify $block]
set out [open {{{dump}}} w]
foreach inst [$block getInsts] {{
    set master [[$inst getMaster] getName]
    set tied -
    if {{[string match sg13g2_tie* $master]}} {{
        set tied 0
        foreach iterm [$inst getITerms] {{
            set net [$iterm getNet]
            if {{[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"}} {{
                set tied [expr {{[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}}]
            }}
        }}
    }}
    set role {{- 0 0 0}}
    if {{[dict exists $roles [$inst getName]]}} {{
        set role [lreplace [dict get $roles [$inst getName]] 1 1]
    }}
    puts $out [join [list $master [$inst getName] $tied {{*}}$role] \\t]
}}
close $out
"""
ROLES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_roles.tcl")


def split_path(name):
    parts = re.split(r"(?<!\\)/", name)
    return [re.sub(r"\\(.)", r"\1", part) for part in parts]


def run_openroad(script_text, folder, timeout=1800):
    script = os.path.join(folder, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(script_text)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise SizeError("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise SizeError("openroad timed out reading the database")
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).strip().splitlines()
        errors = [line for line in lines if line.startswith("Error")] or lines[-3:]
        raise SizeError(f"openroad failed ({result.returncode}): {' / '.join(errors)}")


def read_database(path):
    if not os.path.isfile(path):
        raise SizeError("no such database")
    if not os.path.isfile(ROLES):
        raise SizeError(f"no {ROLES}")
    with tempfile.TemporaryDirectory(prefix="size_classes_") as folder:
        dump = os.path.join(folder, "cells.tsv")
        run_openroad(DUMP.format(roles=ROLES, database=os.path.abspath(path), dump=dump), folder)
        if not os.path.isfile(dump):
            raise SizeError("openroad wrote no dump")
        cells = []
        tied_pins = 0
        with open(dump) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or not all(field.isdigit() for field in fields[4:]):
                    raise SizeError(f"dump line {number} unparsed: {line.strip()!r}")
                master, raw, tied, role, gated, sinks, fanout = fields
                # Gates that timing repair clones carry a prefix before the path
                name = re.sub(r"^clone_\d+_", "", raw)
                parts = split_path(name)
                cells.append(Cell(tuple(parts[:-1]), parts[-1], master, raw,
                                  "" if role == "-" else role, int(gated), int(sinks), int(fanout)))
                if tied != "-":
                    tied_pins += int(tied)
    if not cells:
        raise SizeError("database holds no instance")
    return cells, tied_pins


# ==============================================================================
# Classes
# ==============================================================================
def unit_of(path, units):
    if path not in units:
        raise SizeError(f"instance path {'/'.join(path)} is not in the netlist's hierarchy")
    known = path
    while known and units[known] in WRAPPERS:
        known = known[:-1]
    unit = units[known]
    if unit in SRAM_WRAPPERS:
        return "SRAM wrappers"
    return "top level" if unit == "mcd" else unit


def clock_row(cell):
    if cell.role == "leaf":
        return "leaf, gated" if cell.gated else "leaf, ungated"
    return cell.role


def class_of(kind, unit, cell):
    path, leaf, master = cell.path, cell.leaf, cell.master
    if cell.role is None and CLOCK_TREE.match(leaf):
        return ("clock tree", "buffers and loads")
    if cell.role and cell.role != "clock gate":
        return ("clock tree", clock_row(cell))
    if kind == "delay" or (kind == "buffer" and HOLD.match(leaf)):
        return ("hold", "delay cells")
    if kind == "flop":
        group = ENTRY_FLOPS.get(unit)
        if group and group[1].match(leaf):
            return ("flops", group[0])
        return ("flops", f"{unit}, other" if group else unit)
    if kind == "logic":
        return ("logic", unit)
    if kind == "gate":
        if unit in ENTRY_FLOPS and path and path[-1].startswith("g_entry["):
            return ("clock gates", ENTRY_FLOPS[unit][0])
        return ("clock gates", "other")
    if kind == "tie":
        return ("ties", "tie cells")
    if kind == "buffer":
        if YOSYS_NAME.match(leaf):
            return ("buffers", "inverters, synthesis" if master.startswith("sg13g2_inv") else "buffers, synthesis")
        if PORT_BUFFER.match(leaf):
            return ("buffers", "port buffers")
        if cell.role is None:
            return ("buffers", "repair")
        return ("buffers", reason_of(leaf))
    if kind == "antenna":
        return ("antenna", "diodes")
    return ("macros", "SRAM")


# Unit and class of one cell. Fill and decap have no unit, and a master of no
# known kind gives None.
def cell_class(cell, units):
    kind = kind_of(cell.master)
    if kind is None:
        return None
    if kind == "filler":
        return None, ("aside", "fill and decap")
    unit = unit_of(cell.path, units)
    return unit, class_of(kind, unit, cell)


def classify(cells, units):
    counts = Counter()
    by_unit = Counter()
    unknown = Counter()
    for cell in cells:
        found = cell_class(cell, units)
        if found is None:
            unknown[cell.master] += 1
            continue
        unit, key = found
        counts[key] += 1
        if unit is None:
            continue
        by_unit[(unit, key[0])] += 1
        if cell.master.startswith("sg13g2_sdf"):
            counts[("aside", "scan flops")] += 1
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
        total = sum(unknown.values())
        raise SizeError(f"{total} cell{'s' if total > 1 else ''} of no known class: {listed}")
    return counts, by_unit


GROUPS = ["flops", "logic", "clock gates", "ties", "buffers", "hold", "clock tree", "antenna", "macros"]
FLOP_ROWS = [group[0] for group in ENTRY_FLOPS.values()]
GATE_ROWS = FLOP_ROWS + ["other"]
BUFFER_ROWS = ["inverters, synthesis", "buffers, synthesis", "port buffers", "repair",
               "global placement repair", "design repair", "setup repair", "ECO patch", OTHER_NAMES]


def row_order(keys):
    rank = {}
    for group_index, group in enumerate(GROUPS):
        for key in keys:
            if key[0] != group:
                continue
            name = key[1]
            if group == "flops" and name in FLOP_ROWS:
                order = (FLOP_ROWS.index(name), ())
            elif group == "flops":
                order = (10, unit_rank(name.split(",")[0]))
            elif group == "logic":
                order = (0, unit_rank(name))
            elif group == "clock gates":
                order = (GATE_ROWS.index(name), ())
            elif group == "buffers":
                order = (BUFFER_ROWS.index(name), ())
            elif group == "clock tree":
                order = (CLOCK_ROWS.index(name), ())
            else:
                order = (0, ())
            rank[key] = (group_index, order)
    return sorted(rank, key=rank.get)


def print_table(columns, results):
    keys = set()
    for counts, _, _ in results:
        keys |= set(counts)
    rows = row_order(keys)
    width = max(12, max(len(column) for column in columns) + 2)
    label_width = 34
    rule = "-" * (label_width + width * len(columns))

    def line(label, values):
        print(label.ljust(label_width) + "".join(value.rjust(width) for value in values))

    def total(counts, test):
        return f"{sum(count for key, count in counts.items() if test(key)):,}"

    line("Class", columns)
    print(rule)
    group = None
    for key in rows:
        if key[0] != group:
            group = key[0]
            line(group, [total(counts, lambda k: k[0] == group) for counts, _, _ in results])
        line("  " + key[1], [f"{counts.get(key, 0):,}" for counts, _, _ in results])
    print(rule)
    # Sign-off's size figure counts standard cells, so macros stay out of the total
    line("standard cells", [total(counts, lambda k: k[0] not in ("aside", "macros"))
                            for counts, _, _ in results])
    line("tied pins", [f"{tied:,}" for _, tied, _ in results])
    line("scan flops", [f"{counts.get(('aside', 'scan flops'), 0):,}" for counts, _, _ in results])
    line("fill and decap, not counted", [f"{counts.get(('aside', 'fill and decap'), 0):,}"
                                         for counts, _, _ in results])


def print_units(column, by_unit):
    groups = [group for group in GROUPS if any(key[1] == group for key in by_unit)]
    units = sorted({key[0] for key in by_unit}, key=unit_rank)
    width = max(len(group) for group in groups) + 2
    print()
    print(f"Units of {column}".ljust(18) + "".join(group.rjust(width) for group in groups))
    print("-" * (18 + width * len(groups)))
    for unit in units:
        print(unit.ljust(18) + "".join(f"{by_unit.get((unit, group), 0):,}".rjust(width) for group in groups))


# Tree buffers left without a load, dummy loads by name aside
def idle(cell):
    return cell.role not in (None, "", "clock gate") and cell.fanout == 0 and not cell.leaf.startswith("clkload")


def print_leaves(columns, databases):
    shown = [(column, cells) for column, cells in zip(columns, databases) if cells is not None]
    if not shown:
        return
    histograms = [Counter((cell.sinks, cell.gated) for cell in cells if cell.role == "leaf") for _, cells in shown]
    sinks = sorted({key[0] for histogram in histograms for key in histogram})
    width = max(12, max(len(column) for column, _ in shown) + 2)
    rule = "-" * (18 + 2 * width * len(shown))
    print()
    print("Leaves by sinks".ljust(18) + "".join((column + " ").rjust(2 * width) for column, _ in shown))
    print(" " * 18 + "".join("ungated".rjust(width) + "gated".rjust(width) for _ in shown))
    print(rule)
    for count in sinks + ["all"]:
        values = []
        for histogram in histograms:
            for gated in (0, 1):
                values.append(sum(number for (found, flag), number in histogram.items()
                                  if flag == gated and count in ("all", found)))
        print(str(count).ljust(18) + "".join(f"{value:,}".rjust(width) for value in values))
    print(rule)
    print("buffers, no load".ljust(18) + "".join(f"{sum(1 for cell in cells if idle(cell)):,}".rjust(2 * width)
                                                 for _, cells in shown))


def main():
    parser = argparse.ArgumentParser(description="Count the cells of netlists or databases by class.")
    parser.add_argument("inputs", nargs="+", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--netlist", help="synthesized netlist that gives a database its hierarchy "
                                          "(default: 1_synth.v beside the database)")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--units", action="store_true", help="also print each input's classes by unit")
    arguments = parser.parse_args()

    hierarchy = {}
    columns = []
    results = []
    databases = []
    for path in arguments.inputs:
        try:
            if path.endswith(".odb"):
                source = arguments.netlist or os.path.join(os.path.dirname(path), "1_synth.v")
                if source not in hierarchy:
                    try:
                        hierarchy[source] = Netlist(source, arguments.top).units
                    except SizeError as error:
                        raise SizeError(f"hierarchy from {source}: {error}")
                cells, tied_pins = read_database(path)
                units = hierarchy[source]
            else:
                netlist = Netlist(path, arguments.top)
                hierarchy[path] = netlist.units
                cells, tied_pins, units = netlist.cells, netlist.tied_pins, netlist.units
            counts, by_unit = classify(cells, units)
        except SizeError as error:
            print(f"size_classes: FAIL {path}: {error}", file=sys.stderr)
            return 1
        columns.append(re.sub(r"\.(v|odb)$", "", os.path.basename(path)))
        results.append((counts, tied_pins, by_unit))
        databases.append(cells if path.endswith(".odb") else None)

    print_table(columns, results)
    print_leaves(columns, databases)
    if arguments.units:
        for column, (_, _, by_unit) in zip(columns, results):
            print_units(column, by_unit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
