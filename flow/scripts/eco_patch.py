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
    ("physical", re.compile(r"sg13g2_(antennanp|fill_\d+|decap_\d+)$")),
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


def function_name(master):
    return re.sub(r"^sg13g2_|_\d+$", "", master)


def function_of(master):
    name = function_name(master)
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

    def rename(self, name, new_name):
        self.cells[new_name] = self.cells.pop(name)
        for bit, driver in self.driver.items():
            if driver[0] == name:
                self.driver[bit] = (new_name, driver[1])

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

# Register, port, macro output or constant that ends a cone, or None for a gate
def leaf_key(netlist, bit):
    if not isinstance(bit, int):
        return ("const", bit)
    driver = netlist.driver.get(bit)
    if driver is None:
        return ("undriven", id(netlist), bit)
    if driver[0] == "port":
        return ("port", driver[1])
    master, kind, pins, _ = netlist.cells[driver[0]]
    if kind == "register":
        return ("register", driver[0], driver[1])
    if kind == "tie":
        return ("const", "1" if "hi" in master else "0")
    return None


class Simulator:
    def __init__(self, netlist, pattern):
        self.netlist = netlist
        self.pattern = pattern
        self.memo = {}

    def value(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            key = leaf_key(self.netlist, bit)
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
# Proof
# ==============================================================================
# Pairs of an old and a new bit that simulation found equal are proved with
# ABC's dcec. Both cones go into one miter over the shared registers, ports
# and macro outputs, one output a pair, and each output is checked on its own
# cone. A pair that dcec neither proves nor refutes is undecided, and the
# caller treats it as different.
PROVED, DIFFERENT, UNDECIDED = "proved", "different", "undecided"


def verdict_of(line):
    if line.startswith("Networks are equivalent"):
        return PROVED
    if line.startswith("Networks are NOT EQUIVALENT"):
        return DIFFERENT
    if line.startswith("Networks are UNDECIDED"):
        return UNDECIDED
    return None


def truth_table(master, inputs):
    function = function_of(master)[1]
    rows = []
    for row in range(1 << len(inputs)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
        if function(values) & 1:
            rows.append("".join(str(values[pin]) for pin in inputs) + " 1")
    return rows


class Prover:
    def __init__(self, old, new, work, conflicts, seconds, batch=250):
        self.sides = (("o", old), ("n", new))
        self.work = work
        self.conflicts = conflicts
        self.seconds = seconds
        self.batch = batch
        self.runs = 0

    def miter(self, pairs, path):
        leaves = {}
        lines = []
        done = set()

        def net(side, netlist, bit):
            key = leaf_key(netlist, bit)
            if key is None:
                return f"{side}{bit}"
            if key[0] == "const":
                return "c1" if key[1] == "1" else "c0"
            return leaves.setdefault(key, f"l{len(leaves)}")

        for side, netlist in self.sides:
            stack = [bit for pair in pairs for bit in ([pair[0]] if side == "o" else [pair[1]])]
            while stack:
                bit = netlist.source(stack.pop())
                if (side, bit) in done or not net(side, netlist, bit).startswith(side):
                    continue
                done.add((side, bit))
                name, pin = netlist.driver[bit]
                master, kind, pins, directions = netlist.cells[name]
                inputs = sorted(p for p in pins if directions[p] == "input")
                sources = [netlist.source(pins[p]) for p in inputs]
                lines.append(".names " + " ".join(net(side, netlist, b) for b in sources) + f" {side}{bit}")
                lines.extend(truth_table(master, inputs))
                stack.extend(sources)

        outputs = []
        for index, (old_bit, new_bit, inverted) in enumerate(pairs):
            old_net = net("o", self.sides[0][1], self.sides[0][1].source(old_bit))
            new_net = net("n", self.sides[1][1], self.sides[1][1].source(new_bit))
            outputs.append(f"m{index}")
            lines.append(f".names {old_net} {new_net} m{index}")
            lines.extend(["11 1", "00 1"] if inverted else ["10 1", "01 1"])

        with open(path, "w") as file:
            file.write(".model miter\n")
            file.write(".inputs " + " ".join(sorted(leaves.values(), key=lambda n: int(n[1:]))) + "\n")
            file.write(".outputs " + " ".join(outputs) + "\n")
            file.write(".names c0\n.names c1\n1\n")
            file.write("\n".join(lines) + "\n.end\n")

    # Verdict of each pair: old bit, new bit and whether the new is inverted
    def prove(self, pairs):
        pairs = list(pairs)
        verdicts = {}
        for first in range(0, len(pairs), self.batch):
            group = pairs[first:first + self.batch]
            self.runs += 1
            stem = os.path.join(self.work, f"miter_{self.runs}")
            self.miter(group, stem + ".blif")
            script = [f"read_blif {stem}.blif", "strash", f"write_aiger {stem}.aig"]
            for index in range(len(group)):
                script += [f"read_aiger {stem}.aig", f"cone -O {index}",
                           f"dcec -m -C {self.conflicts} -T {self.seconds}"]
            with open(stem + ".abc", "w") as file:
                file.write("\n".join(script) + "\n")
            try:
                result = subprocess.run(["yosys-abc", "-f", stem + ".abc"], capture_output=True, text=True,
                                        timeout=60 + 4 * self.seconds * len(group))
            except subprocess.TimeoutExpired:
                for pair in group:
                    verdicts[pair] = UNDECIDED
                continue
            except OSError as error:
                raise PatchError(f"cannot run yosys-abc: {error}")
            found = []
            for line in result.stdout.splitlines():
                if "rror" in line:
                    raise PatchError(f"yosys-abc on {stem}.blif: {line.strip()}")
                verdict = verdict_of(line.strip())
                if verdict:
                    found.append(verdict)
            if result.returncode != 0 or len(found) != len(group):
                raise PatchError(f"yosys-abc gave {len(found)} verdicts for the {len(group)} outputs of "
                                 f"{stem}.blif (exit {result.returncode})")
            verdicts.update(zip(group, found))
        return verdicts


# ==============================================================================
# Patch
# ==============================================================================
# Gates between each bit and the registers, ports and constants behind it
def logic_depth(netlist):
    depth = {}
    for start in netlist.driver:
        if not isinstance(start, int) or start in depth:
            continue
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in depth:
                stack.pop()
                continue
            if leaf_key(netlist, bit) is not None:
                depth[bit] = 0
                stack.pop()
                continue
            name, _ = netlist.driver[bit]
            master, kind, pins, directions = netlist.cells[name]
            inputs = [b for p, b in pins.items() if directions[p] == "input" and isinstance(b, int)]
            waiting = [b for b in inputs if b not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            step = 0 if kind == "buffer" else 1
            depth[bit] = step + max((depth[b] for b in inputs), default=0)
            stack.pop()
    return depth


# Scan output ports of the chain file's header lines
def read_scan_ports(path):
    if not os.path.isfile(path):
        raise PatchError(f"no scan chain file {path}")
    ports = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"^chain \d+ domain \S+ scan_in \S+ scan_out (\S+) flops \d+$", line.strip())
            if match:
                ports.add(match.group(1).replace("\\", ""))
    if not ports:
        raise PatchError(f"{path} names no scan output")
    return ports


def load_database_cells(path):
    cells = {}
    masters = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 2:
                raise PatchError(f"{path}: cannot read '{line.strip()}'")
            cells[fields[0].replace("\\", "")] = fields[0]
            masters[fields[0].replace("\\", "")] = fields[1]
    if not cells:
        raise PatchError(f"{path} lists no cells")
    return cells, masters


def scope_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def build_patch(old, new, database, masters, tag, prover, scan_ports):
    # Yosys numbers registers that have no name of their own, such as those
    # split from a memory, and the numbers move when a module changes. A new
    # register that drives a named net of an old register of the same master
    # is that register.
    old_by_output = {}
    for name in sorted(old.registers() - new.registers()):
        master, _, pins, _ = old.cells[name]
        if pins.get("Q") in old.names:
            old_by_output[(master, old.names[pins["Q"]])] = name
    for name in sorted(new.registers() - old.registers()):
        master, _, pins, _ = new.cells[name]
        match = old_by_output.pop((master, new.names.get(pins.get("Q"))), None)
        if match:
            if match in new.cells:
                new.rename(match, match + "$moved")
            new.rename(name, match)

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
        # A gate is taken only where the database has one of the same function
        # under its name, since repair resizes gates but a database made from
        # another netlist can use the name for other logic
        if driver[0] not in database:
            return None
        if kind == "register" or function_name(masters[driver[0]]) == function_name(master):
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
    depth = logic_depth(old)
    for bit in sorted(b for b in old.driver if isinstance(b, int)):
        reference = old_reference(bit)
        if reference is None:
            continue
        by_signature.setdefault(old_signature(bit), reference)

        # Of the old bits with one value, the one with fewest gates behind it
        # is reused. The first in order had taken a net deep in the buffer
        # manager's next free count for the count itself (run eco2-01).
        value = old_simulator.value(bit)
        if value not in by_value or depth[bit] < depth[by_value[value][0]]:
            by_value[value] = (bit, reference)

    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    # A clock gate that the start's timing repair cloned is in the start's
    # netlist only, and the tree stays as it is, so no clock gate is removed
    removed = sorted(r for r in old_registers - new_registers
                     if r in database and "lgcp" not in old.cells[r][0])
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
    # The scan stitch drives the scan outputs in the database; the RTL ties
    # them low and no synthesis netlist has the chains. They keep the
    # database's drivers (run eco2-03 had tied them low and broken all chains).
    kept = 0
    for port, bit in new.outputs:
        if port in scan_ports:
            source = new.source(bit)
            driver = new.driver.get(source) if isinstance(source, int) else None
            if isinstance(source, int) and (driver is None or driver[0] == "port" or new.cells[driver[0]][1] != "tie"):
                raise PatchError(f"scan output {port} is driven by logic in the new netlist, not a constant")
            kept += 1
            continue
        endpoints.append((("port", port), bit))
    if kept != len(scan_ports):
        raise PatchError(f"{len(scan_ports)} scan outputs in the chain file, {kept} in the new netlist")

    old_endpoint = {}
    for name in old_registers:
        for pin, bit in old.cells[name][2].items():
            old_endpoint[(name, pin)] = bit
    for port, bit in old.outputs:
        old_endpoint[("port", port)] = bit

    # Simulation tells endpoints that differ. Those it finds equal must be
    # proved equal, and an undecided proof leaves the endpoint changed.
    tally = defaultdict(int)
    changed = []
    candidates = []
    for key, bit in endpoints:
        if key[0] in added:
            tally["new register"] += 1
            changed.append((key, bit))
            continue
        if key not in old_endpoint:
            raise PatchError(f"{key[0]}/{key[1]} has no counterpart in the old netlist")
        if new_signature(bit) == old_signature(old_endpoint[key]):
            tally["same structure"] += 1
            continue
        if new_simulator.value(bit) == old_simulator.value(old_endpoint[key]):
            candidates.append((key, bit))
            continue
        tally["simulation"] += 1
        changed.append((key, bit))

    verdicts = prover.prove(sorted({(old_endpoint[key], bit, False) for key, bit in candidates}, key=repr))
    for key, bit in candidates:
        verdict = verdicts[(old_endpoint[key], bit, False)]
        tally[verdict] += 1
        if verdict != PROVED:
            changed.append((key, bit))
            print(f"eco_patch: {key[0]}/{key[1]} equal in simulation, {verdict} by proof", file=sys.stderr)
    changed.sort(key=lambda item: item[0])

    # Clock of each new register: a port through buffers only
    clocks = {}
    for name in added:
        bit = new.source(new.cells[name][2]["CLK"])
        driver = new.driver.get(bit)
        if driver is None or driver[0] != "port":
            raise PatchError(f"new register {name} is not clocked straight from a clock port")
        clocks[name] = driver[1]

    # Cones of the changed endpoints. A bit that the old netlist has, by
    # structure or by value, is taken from the database, and an inverted one
    # costs an inverter. A reuse by value must be proved, so the cones are
    # built again until every such reuse has its verdict, and a bit whose
    # reuse is not proved is built from its gate.
    reuse = {}

    def reused(bit, old_bit, inverted, pending):
        pair = (old_bit, new.source(bit), inverted)
        if pair not in reuse:
            pending.add(pair)
            return True
        return reuse[pair] == PROVED

    def assemble(pending):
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
            elif value in by_value and reused(bit, by_value[value][0], False, pending):
                count["value"] += 1
                result = by_value[value][1]
            elif value ^ MASK in by_value and reused(bit, by_value[value ^ MASK][0], True, pending):
                count["inverted"] += 1
                result = new_cell(scope_of(driver[0]), "sg13g2_inv_1", hint, "Y",
                                  [("A", by_value[value ^ MASK][1])])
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
        return cells, nets, new_flops, redriven, count

    while True:
        pending = set()
        cells, nets, new_flops, redriven, count = assemble(pending)
        if not pending:
            break
        reuse.update(prover.prove(sorted(pending, key=repr)))

    statistics = dict(tally)
    statistics.update(count)
    statistics.update(changed=len(changed), added=len(added), removed=len(removed), cells=len(cells))
    for verdict in (PROVED, DIFFERENT, UNDECIDED, "simulation", "new register", "same structure"):
        statistics.setdefault(verdict, 0)
    for verdict in (PROVED, DIFFERENT, UNDECIDED):
        statistics[f"reuse {verdict}"] = sum(1 for v in reuse.values() if v == verdict)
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
    parser.add_argument("--chains", required=True, help="scan chain file of the database")
    parser.add_argument("--top", default="mcd")
    parser.add_argument("--conflicts", type=int, default=100000, help="conflict limit of each proof")
    parser.add_argument("--seconds", type=int, default=20, help="time limit of each proof")
    arguments = parser.parse_args()

    try:
        libraries = list(dict.fromkeys(arguments.libraries.split()))
        os.makedirs(arguments.work, exist_ok=True)
        old = Netlist(arguments.old, libraries, os.path.join(arguments.work, "old.json"), arguments.top)
        new = Netlist(arguments.new, libraries, os.path.join(arguments.work, "new.json"), arguments.top)
        database, masters = load_database_cells(arguments.cells)
        missing = [name for name in old.registers() if name not in database]
        if len(missing) > len(old.registers()) // 100:
            raise PatchError(f"{len(missing)} registers of the old netlist are not in the database, "
                             f"for example {missing[0]}: the database was not made from it")
        scan_ports = read_scan_ports(arguments.chains)
        prover = Prover(old, new, arguments.work, arguments.conflicts, arguments.seconds)
        flops, removed, clocks, nets, cells, redriven, statistics = build_patch(
            old, new, database, masters, arguments.tag, prover, scan_ports)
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

    print("eco_patch: {changed} endpoints changed ({simulation} by simulation, {different} by proof, "
          "{undecided} undecided, {new register} on new registers); {proved} proved equal, "
          "{same structure} equal in structure".format(**statistics))
    print("eco_patch: {added} registers added, {removed} removed; {cells} gates new; signals reused by "
          "structure {structure}, by value {value}, inverted {inverted}; reuses by value proved "
          "{reuse proved}, refused {reuse different}, undecided {reuse undecided}".format(**statistics))
    return 0


if __name__ == "__main__":
    sys.exit(main())
