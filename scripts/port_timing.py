#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_timing.py : port setup, hold and clock-to-output from Liberty
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from bisect import bisect_right
from collections import namedtuple


class PortError(Exception):
    pass


# ==============================================================================
# Port groups of the integration notes
# ==============================================================================
# A member without bits takes every bit of its bus, or the port if it is a bit
Member = namedtuple("Member", "port bits")
PortGroup = namedtuple("PortGroup", "label clock members")

INPUTS = [
    PortGroup("rx_data, rx_valid, rx_sof, rx_eof", "clk",
              [Member("rx_data", None), Member("rx_valid", None), Member("rx_sof", None), Member("rx_eof", None)]),
    PortGroup("tx_ready", "clk", [Member("tx_ready", None)]),
    PortGroup("xbus_in", "clk", [Member("xbus_in", None)]),
    PortGroup("reg_req, reg_we, reg_addr, reg_wdata", "reg_clk",
              [Member("reg_req", None), Member("reg_we", None), Member("reg_addr", None), Member("reg_wdata", None)]),
    PortGroup("scan_in[6:0]", "clk", [Member("scan_in", range(7))]),
    PortGroup("scan_in[7]", "reg_clk", [Member("scan_in", [7])]),
]

OUTPUTS = [
    PortGroup("rx_ready", "clk", [Member("rx_ready", None)]),
    PortGroup("tx_data, tx_valid, tx_sof, tx_eof", "clk",
              [Member("tx_data", None), Member("tx_valid", None), Member("tx_sof", None), Member("tx_eof", None)]),
    PortGroup("xbus_out", "clk", [Member("xbus_out", None)]),
    PortGroup("reg_ack, reg_rdata", "reg_clk", [Member("reg_ack", None), Member("reg_rdata", None)]),
    PortGroup("scan_out[6:0]", "clk", [Member("scan_out", range(7))]),
    PortGroup("scan_out[7]", "reg_clk", [Member("scan_out", [7])]),
]

CHECKS = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
EDGES = ("rising_edge", "falling_edge")
LOAD_VARIABLE = "total_output_net_capacitance"

TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
CAPACITANCE_UNITS = {"ff": 0.001, "pf": 1.0}

# Column widths of the tables in doc/integration.rst section 5
LABEL_WIDTH = 34
CLOCK_WIDTH = 7
CHECK_WIDTHS = [10, 9, 10, 9]
RANGE_WIDTH = 15


# ==============================================================================
# Liberty reader
# ==============================================================================
Group = namedtuple("Group", "kind args attributes children line")

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise PortError(f"line {line}: cannot parse {text[position:position + 20]!r}")
        value = match.group()
        if not (value[0].isspace() or value.startswith("/*") or value == "\\\n"):
            tokens.append((value[1:-1] if value.startswith('"') else value, line, value.startswith('"')))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_group(tokens, position, kind, args, line):
    group = Group(kind, args, {}, [], line)
    while True:
        if position >= len(tokens):
            raise PortError(f"line {line}: the file ends inside this {kind} group")
        name, name_line, quoted = tokens[position]
        if name == "}" and not quoted:
            return group, position + 1
        if name == ";" and not quoted:
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise PortError(f"line {name_line}: unexpected end of file after '{name}'")
        mark = tokens[position + 1][0]

        # Simple attribute
        # OpenSTA writes the cell's area without a semicolon, so a simple
        # attribute also ends with its line.
        if mark == ":":
            position += 2
            values = []
            while position < len(tokens) and tokens[position][0] != ";" and tokens[position][1] == name_line:
                if tokens[position][0] in ("{", "}") and not tokens[position][2]:
                    raise PortError(f"line {name_line}: cannot parse attribute {name}")
                values.append(tokens[position][0])
                position += 1
            if len(values) != 1:
                raise PortError(f"line {name_line}: attribute {name} has {len(values)} values")
            group.attributes[name] = values[0]
            continue

        # Complex attribute or group
        if mark != "(":
            raise PortError(f"line {name_line}: expected ':' or '(' after '{name}', found '{mark}'")
        position += 2
        values = []
        while position < len(tokens) and not (tokens[position][0] == ")" and not tokens[position][2]):
            if tokens[position][0] in ("(", "{", "}", ";") and not tokens[position][2]:
                raise PortError(f"line {name_line}: cannot parse the arguments of {name}")
            if tokens[position][0] != "," or tokens[position][2]:
                values.append(tokens[position][0])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position][0] == "{":
            child, position = parse_group(tokens, position + 1, name, values, name_line)
            group.children.append(child)
        else:
            group.attributes.setdefault(name, values)


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PortError(f"cannot read: {error.strerror}")
    tokens = tokenize(text)
    opening = [token[0] for token in tokens[:5]]
    if len(opening) < 5 or opening[:2] != ["library", "("] or opening[3:] != [")", "{"]:
        raise PortError("does not start with a library group")
    library, position = parse_group(tokens, 5, "library", [tokens[2][0]], tokens[0][1])
    if position != len(tokens):
        raise PortError(f"line {tokens[position][1]}: text after the end of the library")
    return library


def children(group, kind):
    return [child for child in group.children if child.kind == kind]


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise PortError(f"line {line}: '{text}' is not a number")


def numbers(text, line):
    return [number(item, line) for item in text.replace(",", " ").split()]


# ==============================================================================
# View of one corner
# ==============================================================================
class View:
    def __init__(self, path):
        self.name = os.path.basename(path)
        library = read_liberty(path)

        # Units
        time_unit = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
        if time_unit not in TIME_UNITS:
            raise PortError(f"time unit '{time_unit}' is not read")
        self.time_scale = TIME_UNITS[time_unit]
        load_unit = library.attributes.get("capacitive_load_unit")
        if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1].lower() not in CAPACITANCE_UNITS:
            raise PortError(f"capacitive_load_unit {load_unit} is not read")
        self.load_scale = number(load_unit[0], library.line) * CAPACITANCE_UNITS[load_unit[1].lower()] * 1000.0

        # Table templates and bus types
        self.templates = {}
        for template in children(library, "lu_table_template"):
            self.templates[template.args[0]] = template
        self.widths = {}
        for bus_type in children(library, "type"):
            try:
                first = int(bus_type.attributes["bit_from"])
                last = int(bus_type.attributes["bit_to"])
            except (KeyError, ValueError):
                raise PortError(f"line {bus_type.line}: type {bus_type.args[0]} has no bit range")
            self.widths[bus_type.args[0]] = range(min(first, last), max(first, last) + 1)

        cells = [cell for cell in children(library, "cell") if cell.args == ["mcd"]]
        if len(cells) != 1:
            raise PortError(f"{len(cells)} cells named mcd")

        # Pins by name, each with its timing groups. A bus's own timing
        # groups hold for each of its bits.
        self.pins = {}
        self.buses = {}
        for pin in children(cells[0], "pin"):
            self.add_pin(pin, [])
        for bus in children(cells[0], "bus"):
            port = bus.args[0]
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in self.widths:
                raise PortError(f"line {bus.line}: bus {port} has no type with a bit range")
            self.buses[port] = self.widths[bus_type]
            for pin in children(bus, "pin"):
                if not re.fullmatch(re.escape(port) + r"\[\d+\]", pin.args[0]):
                    raise PortError(f"line {pin.line}: pin {pin.args[0]} in bus {port}")
                self.add_pin(pin, children(bus, "timing"))
            for bit in self.buses[port]:
                name = f"{port}[{bit}]"
                if name not in self.pins and children(bus, "timing"):
                    self.pins[name] = (bus.attributes.get("direction"), children(bus, "timing"))

    def add_pin(self, pin, shared):
        for name in pin.args:
            if name in self.pins:
                raise PortError(f"line {pin.line}: pin {name} given twice")
            self.pins[name] = (pin.attributes.get("direction"), shared + children(pin, "timing"))

    def member_pins(self, member, direction):
        if member.port in self.buses:
            bits = member.bits if member.bits is not None else self.buses[member.port]
            names = [f"{member.port}[{bit}]" for bit in bits]
        elif member.bits is None:
            names = [member.port]
        else:
            raise PortError(f"{member.port} is not a bus")
        for name in names:
            if name not in self.pins:
                raise PortError(f"no pin {name}")
            if self.pins[name][0] != direction:
                raise PortError(f"pin {name} is not an {direction}")
        return names

    def arcs(self, name, clock, kinds):
        found = []
        for timing in self.pins[name][1]:
            if clock in timing.attributes.get("related_pin", "").split() and timing.attributes.get("timing_type") in kinds:
                found.append(timing)
        return found

    # Tables
    # write_timing_model times the block at the transitions of the model SDC,
    # so its constraints are scalar and its delays are indexed by load alone.
    # A table indexed by a transition is refused rather than read at a guess.
    def table(self, group, load=None):
        template_name = group.args[0] if group.args else ""
        if template_name == "scalar":
            variables = []
        elif template_name in self.templates:
            template = self.templates[template_name]
            variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in template.attributes]
        else:
            raise PortError(f"line {group.line}: {group.kind} uses unknown template '{template_name}'")
        values = group.attributes.get("values")
        if not isinstance(values, list) or not values:
            raise PortError(f"line {group.line}: {group.kind} has no values")

        if not variables:
            table = [numbers(row, group.line) for row in values]
            if len(table) != 1 or len(table[0]) != 1:
                raise PortError(f"line {group.line}: scalar {group.kind} holds more than one value")
            return table[0][0] * self.time_scale

        if variables != [LOAD_VARIABLE] or load is None:
            raise PortError(f"line {group.line}: {group.kind} is indexed by {', '.join(variables)}, not read")
        index = group.attributes.get("index_1", self.templates[template_name].attributes.get("index_1"))
        if not isinstance(index, list) or len(index) != 1:
            raise PortError(f"line {group.line}: {group.kind} has no index")
        loads = [value * self.load_scale for value in numbers(index[0], group.line)]
        row = numbers(values[0], group.line) if len(values) == 1 else None
        if row is None or len(row) != len(loads) or len(loads) < 2 or loads != sorted(loads):
            raise PortError(f"line {group.line}: {group.kind} values do not fit its index")
        if not loads[0] <= load <= loads[-1]:
            raise PortError(f"line {group.line}: {load:g} fF is outside the {group.kind} index, "
                            f"{loads[0]:g} to {loads[-1]:g} fF")
        upper = min(bisect_right(loads, load), len(loads) - 1)
        lower = upper - 1
        fraction = (load - loads[lower]) / (loads[upper] - loads[lower])
        return (row[lower] + fraction * (row[upper] - row[lower])) * self.time_scale

    def worst(self, timing, kinds, name, load=None):
        values = [self.table(table, load) for table in timing.children if table.kind in kinds]
        if not values:
            raise PortError(f"line {timing.line}: {timing.attributes.get('timing_type')} arc of {name} has no "
                            f"{' or '.join(kinds)} table")
        return max(values)

    # Input and output figures of a group
    def checks(self, group):
        largest = {}
        found = []
        for member in group.members:
            for name in self.member_pins(member, "input"):
                found.append(name)
                for check, kinds in CHECKS.items():
                    arcs = self.arcs(name, group.clock, kinds)
                    if not arcs:
                        raise PortError(f"{name} has no {check} arc to {group.clock}")
                    value = max(self.worst(arc, ("rise_constraint", "fall_constraint"), name) for arc in arcs)
                    largest[check] = max(largest.get(check, value), value)
        if not found:
            raise PortError(f"no pins in group {group.label}")
        return largest["setup"], largest["hold"]

    def delays(self, group, load):
        delays = []
        for member in group.members:
            for name in self.member_pins(member, "output"):
                arcs = self.arcs(name, group.clock, EDGES)
                if not arcs:
                    raise PortError(f"{name} has no clock-to-output arc from {group.clock}")
                delays.append(max(self.worst(arc, ("cell_rise", "cell_fall"), name, load) for arc in arcs))
        if not delays:
            raise PortError(f"no pins in group {group.label}")
        return min(delays), max(delays)


# ==============================================================================
# Tables
# ==============================================================================
def rule(widths):
    return "  ".join("=" * width for width in widths)


def rows(label, cells, widths):
    lines = textwrap.wrap(label, widths[0])
    text = ["  ".join(cell.ljust(width) for cell, width in zip([lines[0]] + cells, widths)).rstrip()]
    return text + lines[1:]


def print_tables(views, results, load):
    slow, fast = views
    widths = [LABEL_WIDTH, CLOCK_WIDTH] + CHECK_WIDTHS
    print(f"Setup and hold in ns from the clock pin, largest over the pins of each group "
          f"({slow.name}, {fast.name})")
    print()
    print(rule(widths))
    print("  ".join(title.ljust(width) for title, width in
                    zip(["Inputs", "Clock", "Setup slow", "Hold slow", "Setup fast", "Hold fast"], widths)).rstrip())
    print(rule(widths))
    for group, (slow_checks, fast_checks) in zip(INPUTS, results["inputs"]):
        figures = [f"{value:.3f}" for value in slow_checks + fast_checks]
        print("\n".join(rows(group.label, [group.clock] + figures, widths)))
    print(rule(widths))

    widths = [LABEL_WIDTH, CLOCK_WIDTH, RANGE_WIDTH, RANGE_WIDTH]
    print()
    print(f"Clock-to-output in ns at {load:g} fF, range over the pins of each group")
    print()
    print(rule(widths))
    print("  ".join(title.ljust(width) for title, width in zip(["Outputs", "Clock", "Slow", "Fast"], widths)).rstrip())
    print(rule(widths))
    for group, ranges in zip(OUTPUTS, results["outputs"]):
        figures = [f"{low:.3f} to {high:.3f}" for low, high in ranges]
        print("\n".join(rows(group.label, [group.clock] + figures, widths)))
    print(rule(widths))


def main():
    parser = argparse.ArgumentParser(description="Print the port timing of the slow and fast Liberty views.")
    parser.add_argument("slow", help="Liberty view of the slow corner")
    parser.add_argument("fast", help="Liberty view of the fast corner")
    parser.add_argument("--load", type=float, default=20.0, help="output load in fF (default 20)")
    arguments = parser.parse_args()

    views = []
    results = {"inputs": [[] for _ in INPUTS], "outputs": [[] for _ in OUTPUTS]}
    for path in (arguments.slow, arguments.fast):
        try:
            view = View(path)
            for index, group in enumerate(INPUTS):
                try:
                    results["inputs"][index].append(view.checks(group))
                except PortError as error:
                    raise PortError(f"inputs {group.label}: {error}")
            for index, group in enumerate(OUTPUTS):
                try:
                    results["outputs"][index].append(view.delays(group, arguments.load))
                except PortError as error:
                    raise PortError(f"outputs {group.label}: {error}")
        except PortError as error:
            print(f"port_timing: FAIL {path}: {error}", file=sys.stderr)
            return 1
        views.append(view)

    print_tables(views, results, arguments.load)
    return 0


if __name__ == "__main__":
    sys.exit(main())
