#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py : netlist patch from two syntheses of the design
# ------------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# ==============================================================================
# Cell kinds of the kit
# ==============================================================================
KINDS = [
    ("register", re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp)_\d+$")),
    ("register", re.compile(r"sg13g2_dl(hq|hr|hrq|lr|lrq)_\d+$")),
    ("register", re.compile(r"sg13g2_s?lgcp_\d+$")),
    ("register", re.compile(r"RM_IHPSG13_\w+$")),
    ("tie",      re.compile(r"sg13g2_tie(hi|lo)$")),
    ("buffer",   re.compile(r"sg13g2_(buf_\d+|dlygate4sd[123]_\d+)$")),
    ("logic",    re.compile(r"sg13g2_(inv|a21oi?|a221oi|a22oi|and[234]|mux[24]|nand[234]b?|nor[234]b?|o21ai"
                            r"|or[234]|xnor2|xor2)_\d+$")),
]

# Inputs that may be exchanged without changing the function
SYMMETRIC = re.compile(r"sg13g2_(and|nand|or|nor|xor|xnor)\d_\d+$")

# Gate functions for simulation, all patterns of a bit in one integer
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {
    "inv":    lambda p: ~p["A"],
    "and2":   lambda p: p["A"] & p["B"],
    "and3":   lambda p: p["A"] & p["B"] & p["C"],
    "and4":   lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "or2":    lambda p: p["A"] | p["B"],
    "or3":    lambda p: p["A"] | p["B"] | p["C"],
    "or4":    lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "nand2":  lambda p: ~(p["A"] & p["B"]),
    "nand3":  lambda p: ~(p["A"] & p["B"] & p["C"]),
    "nand4":  lambda p: ~(p["A"] & p["B"] & p["C"] & p["D"]),
    "nor2":   lambda p: ~(p["A"] | p["B"]),
    "nor3":   lambda p: ~(p["A"] | p["B"] | p["C"]),
    "nor4":   lambda p: ~(p["A"] | p["B"] | p["C"] | p["D"]),
    "nand2b": lambda p: ~(~p["A_N"] & p["B"]),
    "nand3b": lambda p: ~(~p["A_N"] & p["B"] & p["C"]),
    "nand4b": lambda p: ~(~p["A_N"] & p["B"] & p["C"] & p["D"]),
    "nor2b":  lambda p: ~(p["A"] | ~p["B_N"]),
    "nor3b":  lambda p: ~(p["A"] | p["B"] | ~p["C_N"]),
    "nor4b":  lambda p: ~(p["A"] | p["B"] | p["C"] | ~p["D_N"]),
    "xor2":   lambda p: p["A"] ^ p["B"],
    "xnor2":  lambda p: ~(p["A"] ^ p["B"]),
    "a21o":   lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi":  lambda p: ~((p["A1"] & p["A2"]) | p["B1"]),
    "a22oi":  lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "o21ai":  lambda p: ~((p["A1"] | p["A2"]) & p["B1"]),
    "mux2":   lambda p: (p["A0"] & ~p["S"]) | (p["A1"] & p["S"]),
    "mux4":   lambda p: (p["A0"] & ~p["S0"] & ~p["S1"]) | (p["A1"] & p["S0"] & ~p["S1"])
                        | (p["A2"] & ~p["S0"] & p["S1"]) | (p["A3"] & p["S0"] & p["S1"]),
}


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    raise PatchError(f"cell {master} is of no known kind")


def function_of(master):
    name = re.sub(r"^sg13g2_|_\d+$", "", master)
    if name not in FUNCTIONS:
        raise PatchError(f"no function known for {master}")
    return name, FUNCTIONS[name]


# ==============================================================================
# Flat netlist
# ==============================================================================
# Yosys flattens the synthesis netlist with the separator that the database
# uses, so that register and gate names match the database's.
class Netlist:
    def __init__(self, path, libraries, json_path, top):
        if not os.path.isfile(path):
            raise PatchError(f"no netlist {path}")
        script = "".join(f"read_liberty -lib {lib}; " for lib in libraries)
        script += (f"read_verilog {path}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; "
                   f"flatten -noscopeinfo -separator /; write_json {json_path}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise PatchError(f"yosys could not flatten {path}: {result.stderr.strip()[-400:]}")
        with open(json_path) as file:
            design = json.load(file)
        if top not in design["modules"]:
            raise PatchError(f"{path} has no module {top}")
        module = design["modules"][top]

        self.cells = {}
        self.driver = {}
        self.inputs = {}
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if not directions:
                raise PatchError(f"{path}: cell {name} ({cell['type']}) has no pin directions")
            pins = {}
            pin_directions = {}
            for bus, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin = f"{bus}[{index}]" if len(bits) > 1 else bus
                    pins[pin] = bit
                    pin_directions[pin] = directions[bus]
                    if directions[bus] == "output":
                        self.driver[bit] = (name, pin)
            self.cells[name] = (cell["type"], kind_of(cell["type"]), pins, pin_directions)

        self.ports = {}
        self.outputs = []
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                full = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    self.driver[bit] = ("port", full)
                else:
                    self.outputs.append((full, bit))

        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name

    def registers(self):
        return {name for name, cell in self.cells.items() if cell[1] == "register"}

    # Bit seen through buffers
    def source(self, bit):
        for _ in range(1000):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                return bit
            cell = self.cells[driver[0]]
            if cell[1] != "buffer":
                return bit
            bit = cell[2]["A"]
        raise PatchError(f"buffer loop at bit {bit}")


# ==============================================================================
# Structural signatures
# ==============================================================================
# A bit's signature is its gate and the signatures of the gate's inputs, down
# to registers, macros, ports and constants. Buffers are transparent. Equal
# signatures in both netlists mean equal logic.
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def compute(self, netlist):
        memo = {}
        active = set()

        def leaf(bit):
            if not isinstance(bit, int):
                return self.intern(("const", bit))
            driver = netlist.driver.get(bit)
            if driver is None:
                return self.intern(("undriven", id(netlist), bit))
            if driver[0] == "port":
                return self.intern(("port", driver[1]))
            master, kind, pins, _ = netlist.cells[driver[0]]
            if kind == "register":
                return self.intern(("register", driver[0], driver[1]))
            if kind == "tie":
                return self.intern(("const", "1" if "hi" in master else "0"))
            return None

        def signature(start):
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                value = leaf(bit)
                if value is not None:
                    memo[bit] = value
                    stack.pop()
                    continue
                name, pin = netlist.driver[bit]
                master, kind, pins, directions = netlist.cells[name]
                inputs = [(p, b) for p, b in sorted(pins.items()) if directions[p] == "input"]
                waiting = [b for _, b in inputs if b not in memo]
                if waiting:
                    if bit in active:
                        memo[bit] = self.intern(("loop", id(netlist), bit))
                        stack.pop()
                        continue
                    active.add(bit)
                    stack.extend(waiting)
                    continue
                active.discard(bit)
                if kind == "buffer":
                    memo[bit] = memo[pins["A"]]
                else:
                    values = [memo[b] for _, b in inputs]
                    if SYMMETRIC.match(master):
                        values.sort()
                    elif re.match(r"sg13g2_(a21oi?|a22oi|a221oi|o21ai)_", master):
                        groups = defaultdict(list)
                        for (p, _), value in zip(inputs, values):
                            groups[p[0]].append(value)
                        values = [tuple(sorted(groups[g])) for g in sorted(groups)]
                    memo[bit] = self.intern((function_of(master)[0], pin, tuple(values)))
                stack.pop()
            return memo[start]

        return signature, memo


# ==============================================================================
# Simulation
# ==============================================================================
# Bits whose structure differs are compared by random simulation over the
# registers, ports and macro outputs that both cones read.
class Simulator:
    def __init__(self, netlist, pattern):
        self.netlist = netlist
        self.pattern = pattern
        self.memo = {}

    def leaf_key(self, bit):
        if not isinstance(bit, int):
            return ("const", bit)
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return ("undriven", id(self.netlist), bit)
        if driver[0] == "port":
            return ("port", driver[1])
        master, kind, pins, _ = self.netlist.cells[driver[0]]
        if kind == "register":
            return ("register", driver[0], driver[1])
        if kind == "tie":
            return ("const", "1" if "hi" in master else "0")
        return None

    def value(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            key = self.leaf_key(bit)
            if key is not None:
                if key[0] == "const":
                    self.memo[bit] = MASK if key[1] == "1" else 0
                else:
                    self.memo[bit] = self.pattern(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[bit]
            master, kind, pins, directions = self.netlist.cells[name]
            inputs = {p: b for p, b in pins.items() if directions[p] == "input"}
            waiting = [b for b in inputs.values() if b not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            if kind == "buffer":
                self.memo[bit] = self.memo[pins["A"]]
            else:
                function = function_of(master)[1]
                self.memo[bit] = function({p: self.memo[b] for p, b in inputs.items()}) & MASK
            stack.pop()
        return self.memo[start]


# ==============================================================================
# Patch
# ==============================================================================
def load_database_cells(path):
    cells = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 2:
                raise PatchError(f"{path}: cannot read '{line.strip()}'")
            cells[fields[0].replace("\\", "")] = fields[0]
    if not cells:
        raise PatchError(f"{path} lists no cells")
    return cells


def scope_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def build_patch(old, new, database, tag):
    signatures = Signatures()
    old_signature, old_memo = signatures.compute(old)
    new_signature, _ = signatures.compute(new)

    # Database reference of an old bit, or None
    def old_reference(bit):
        bit = old.source(bit)
        if not isinstance(bit, int):
            return ("const", bit)
        driver = old.driver.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        master, kind, pins, _ = old.cells[driver[0]]
        if kind == "tie":
            return ("const", "1" if "hi" in master else "0")
        if driver[0] in database:
            return ("pin", driver[0], driver[1])
        return None

    # Old bits by signature and by simulated value, for reuse of logic that
    # is unchanged or that synthesis merely built anew
    patterns = {}

    def pattern(key):
        if key not in patterns:
            patterns[key] = random.Random(repr(key)).getrandbits(PATTERNS)
        return patterns[key]

    old_simulator = Simulator(old, pattern)
    new_simulator = Simulator(new, pattern)
    by_signature = {}
    by_value = {}
    for bit in sorted(b for b in old.driver if isinstance(b, int)):
        reference = old_reference(bit)
        if reference is None:
            continue
        by_signature.setdefault(old_signature(bit), reference)
        by_value.setdefault(old_simulator.value(bit), reference)

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(r for r in old_registers - new_registers if r in database)
    for name in added:
        if new.cells[name][0].startswith("RM_") or "lgcp" in new.cells[name][0]:
            raise PatchError(f"the new netlist adds {name} ({new.cells[name][0]}), which an ECO cannot place")

    # Changed endpoints: register and macro inputs, and output ports
    endpoints = []
    for name in sorted(new_registers):
        master, kind, pins, directions = new.cells[name]
        for pin, bit in sorted(pins.items()):
            if directions[pin] != "input" or pin in ("CLK", "A_CLK", "B_CLK"):
                continue
            endpoints.append(((name, pin), bit))
    for port, bit in new.outputs:
        endpoints.append((("port", port), bit))

    old_endpoint = {}
    for name in old_registers:
        for pin, bit in old.cells[name][2].items():
            old_endpoint[(name, pin)] = bit
    for port, bit in old.outputs:
        old_endpoint[("port", port)] = bit

    changed = []
    by_simulation = 0
    for key, bit in endpoints:
        if key[0] in added:
            changed.append((key, bit))
            continue
        if key not in old_endpoint:
            raise PatchError(f"{key[0]}/{key[1]} has no counterpart in the old netlist")
        if new_signature(bit) == old_signature(old_endpoint[key]):
            continue
        if new_simulator.value(bit) == old_simulator.value(old_endpoint[key]):
            by_simulation += 1
            continue
        changed.append((key, bit))

    # Clock of each new register: a port through buffers only
    clocks = {}
    for name in added:
        bit = new.source(new.cells[name][2]["CLK"])
        driver = new.driver.get(bit)
        if driver is None or driver[0] != "port":
            raise PatchError(f"new register {name} is not clocked straight from a clock port")
        clocks[name] = driver[1]

    # Cones of the changed endpoints. A bit that the old netlist has, by
    # structure or by value, is taken from the database; an inverted one
    # costs an inverter.
    cells = []
    nets = {}
    references = {}
    count = {"structure": 0, "value": 0, "inverted": 0}

    def new_cell(scope, master, hint, output, inputs):
        name = f"{scope}/{tag}_{len(cells) + 1}".lstrip("/")
        net = f"{name}_{output}"
        nets[net] = 1
        inputs.insert(0, (output, ("net", net)))
        cells.append([name, master, hint, inputs])
        return ("net", net)

    def reference(bit, hint):
        bit = new.source(bit)
        if not isinstance(bit, int):
            return ("const", bit)
        if bit in references:
            return references[bit]
        driver = new.driver.get(bit)
        if driver is None:
            raise PatchError(f"bit {bit} of the new netlist has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        master, kind, pins, directions = new.cells[driver[0]]
        if kind == "tie":
            return ("const", "1" if "hi" in master else "0")
        if kind == "register":
            references[bit] = ("pin", driver[0], driver[1])
            return references[bit]
        value = new_simulator.value(bit)
        if new_signature(bit) in by_signature:
            count["structure"] += 1
            result = by_signature[new_signature(bit)]
        elif value in by_value:
            count["value"] += 1
            result = by_value[value]
        elif value ^ MASK in by_value:
            count["inverted"] += 1
            result = new_cell(scope_of(driver[0]), "sg13g2_inv_1", hint, "Y", [("A", by_value[value ^ MASK])])
        else:
            inputs = []
            result = new_cell(scope_of(driver[0]), master, hint, driver[1], inputs)
            references[bit] = result
            for pin, input_bit in sorted(pins.items()):
                if directions[pin] == "input":
                    inputs.append((pin, reference(input_bit, hint)))
        references[bit] = result
        return result

    # A new register's hint is an old register of its own scope
    old_by_scope = defaultdict(list)
    for name in old_registers:
        if name in database:
            old_by_scope[scope_of(name)].append(name)

    def hint_of(name):
        scope = scope_of(name)
        while True:
            if old_by_scope.get(scope):
                return sorted(old_by_scope[scope])[0]
            if not scope:
                raise PatchError(f"no old register near {name}")
            scope = scope_of(scope)

    sys.setrecursionlimit(100000)
    new_flops = []
    for name in added:
        pins = new.cells[name][2]
        q_net = new.names.get(pins["Q"], f"{name}_Q")
        references[new.source(pins["Q"])] = ("net", q_net)
        nets[q_net] = 1
        new_flops.append((name, new.cells[name][0], hint_of(name), q_net))

    redriven = []
    for key, bit in changed:
        if key[0] == "port":
            hint = ""
        else:
            hint = key[0] if key[0] in database else hint_of(key[0])
        redriven.append((key, reference(bit, hint)))

    statistics = {
        "changed": len(changed),
        "by_simulation": by_simulation,
        "added": len(added),
        "removed": len(removed),
        "cells": len(cells),
        "structure": count["structure"],
        "value": count["value"],
        "inverted": count["inverted"],
    }
    return new_flops, removed, clocks, nets, cells, redriven, statistics


def main():
    parser = argparse.ArgumentParser(description="netlist patch from two syntheses")
    parser.add_argument("--old", required=True, help="synthesis netlist of the database")
    parser.add_argument("--new", required=True, help="synthesis netlist of the revision")
    parser.add_argument("--cells", required=True, help="database cells, name and master a line")
    parser.add_argument("--libraries", required=True, help="Liberty files, space separated")
    parser.add_argument("--work", required=True, help="folder for the flat netlists")
    parser.add_argument("--tag", required=True, help="prefix of new cell names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mcd")
    arguments = parser.parse_args()

    try:
        libraries = list(dict.fromkeys(arguments.libraries.split()))
        os.makedirs(arguments.work, exist_ok=True)
        old = Netlist(arguments.old, libraries, os.path.join(arguments.work, "old.json"), arguments.top)
        new = Netlist(arguments.new, libraries, os.path.join(arguments.work, "new.json"), arguments.top)
        database = load_database_cells(arguments.cells)
        missing = [name for name in old.registers() if name not in database]
        if len(missing) > len(old.registers()) // 100:
            raise PatchError(f"{len(missing)} registers of the old netlist are not in the database, "
                             f"for example {missing[0]}: the database was not made from it")
        flops, removed, clocks, nets, cells, redriven, statistics = build_patch(
            old, new, database, arguments.tag)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    # The database escapes the brackets of hierarchical names
    def name_of(name):
        return database.get(name, name.replace("[", "\\[").replace("]", "\\]"))

    def format_reference(reference):
        if reference[0] in ("pin", "net"):
            return " ".join([reference[0], name_of(reference[1])] + list(reference[2:]))
        return " ".join(reference)

    with open(arguments.out, "w") as file:
        file.write(f"# Generated by flow/scripts/eco_patch.py from {arguments.old} and {arguments.new}\n")
        for name in sorted(nets):
            file.write(f"net {name_of(name)}\n")
        for name, master, hint, q_net in flops:
            file.write(f"flop {name_of(name)} {master} {name_of(hint)} {clocks[name]}\n")
            file.write(f"connect {name_of(name)} Q net {name_of(q_net)}\n")
        for name, master, hint, connections in cells:
            file.write(f"cell {name_of(name)} {master} {name_of(hint)}\n")
            for pin, reference in connections:
                file.write(f"connect {name_of(name)} {pin} {format_reference(reference)}\n")
        for key, reference in redriven:
            if key[0] == "port":
                file.write(f"port {key[1]} {format_reference(reference)}\n")
            else:
                file.write(f"endpoint {name_of(key[0])} {key[1]} {format_reference(reference)}\n")
        for name in removed:
            file.write(f"remove {name_of(name)}\n")
        file.write("end\n")

    print("eco_patch: {changed} endpoints changed, {by_simulation} more equal by simulation only; "
          "{added} registers added, {removed} removed; {cells} gates new; signals reused by structure "
          "{structure}, by value {value}, inverted {inverted}".format(**statistics))
    return 0


if __name__ == "__main__":
    sys.exit(main())
