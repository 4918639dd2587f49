#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch_bad.py : netlist pair that random simulation calls equal
# ------------------------------------------------------------------------------

import os
import re
import subprocess
import sys

WIDTH = 14
LIBRARY = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"),
                       "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


class Module:
    def __init__(self):
        self.lines = []
        self.wires = []
        self.count = 0

    def gate(self, master, pins, output="X"):
        self.count += 1
        net = f"n{self.count}"
        self.wires.append(net)
        connections = ", ".join(f".{pin}({value})" for pin, value in pins.items())
        self.lines.append(f"  {master} g{self.count} ({connections}, .{output}({net}));")
        return net

    def flop(self, name, data):
        self.lines.append(f"  sg13g2_dfrbpq_1 {name} (.CLK(clk), .RESET_B(rst_n), .D({data}), .Q({name}_q));")


# ==============================================================================
# Product bit by rows and by columns
# ==============================================================================
def full_adder(module, a, b, c):
    half = module.gate("sg13g2_xor2_1", {"A": a, "B": b})
    total = module.gate("sg13g2_xor2_1", {"A": half, "B": c})
    carry = module.gate("sg13g2_or2_1", {"A": module.gate("sg13g2_and2_1", {"A": a, "B": b}),
                                         "B": module.gate("sg13g2_and2_1", {"A": half, "B": c})})
    return total, carry


def add_bits(module, bits):
    if len(bits) == 1:
        return bits[0], None
    if len(bits) == 2:
        return (module.gate("sg13g2_xor2_1", {"A": bits[0], "B": bits[1]}),
                module.gate("sg13g2_and2_1", {"A": bits[0], "B": bits[1]}))
    return full_adder(module, *bits)


def product_by_rows(module, a, b, position):
    total = [None] * (2 * WIDTH)
    for i in range(WIDTH):
        carry = None
        row = [None] * (2 * WIDTH)
        for j in range(WIDTH):
            row[i + j] = module.gate("sg13g2_and2_1", {"A": a[i], "B": b[j]})
        for k in range(2 * WIDTH):
            bits = [bit for bit in (total[k], row[k], carry) if bit]
            total[k], carry = add_bits(module, bits) if bits else (None, None)
    return total[position]


def product_by_columns(module, a, b, position):
    columns = [[] for _ in range(2 * WIDTH + 1)]
    for i in range(WIDTH):
        for j in range(WIDTH):
            columns[i + j].append(module.gate("sg13g2_and2_1", {"A": b[j], "B": a[i]}))
    for k in range(position + 1):
        while len(columns[k]) > 1:
            taken = [columns[k].pop() for _ in range(min(3, len(columns[k])))]
            total, carry = add_bits(module, taken)
            columns[k].insert(0, total)
            columns[k + 1].append(carry)
    return columns[position][0]


# ==============================================================================
# Old and new netlists
# ==============================================================================
# Three endpoints and two scan outputs. same_q takes a three-input AND built two ways and must be
# proved equal. hidden_q gains a term that is true only when 24 registers are
# all high, which 8,192 random patterns do not find. product_q takes a middle
# bit of a 14 x 14 product by rows in the old netlist and by columns in the
# new, equal but beyond dcec, so it must come out undecided.
def netlist(new):
    module = Module()
    inputs = [f"r{i}_q" for i in range(2 * WIDTH)]
    a, b = inputs[:WIDTH], inputs[WIDTH:]
    for name in inputs:
        module.flop(name[:-2], name)

    if new:
        same = module.gate("sg13g2_and2_1", {"A": module.gate("sg13g2_and2_1", {"A": a[2], "B": a[0]}), "B": a[1]})
    else:
        same = module.gate("sg13g2_and3_1", {"A": a[0], "B": a[1], "C": a[2]})
    module.flop("same", same)

    hidden = a[3]
    if new:
        groups = [module.gate("sg13g2_and4_1", {"A": inputs[k], "B": inputs[k + 1], "C": inputs[k + 2],
                                                "D": inputs[k + 3]}) for k in range(0, 24, 4)]
        match = module.gate("sg13g2_and3_1", {"A": module.gate("sg13g2_and3_1", dict(zip("ABC", groups[:3]))),
                                              "B": module.gate("sg13g2_and3_1", dict(zip("ABC", groups[3:]))),
                                              "C": "1'b1"})
        hidden = module.gate("sg13g2_xor2_1", {"A": a[3], "B": match})
    module.flop("hidden", module.gate("sg13g2_buf_1", {"A": hidden}))

    product = (product_by_columns if new else product_by_rows)(module, a, b, WIDTH - 1)
    module.flop("product", product)

    # The scan outputs: the old netlist, like a stitched database, drives
    # them from the ends of its chains, and the new one, like a synthesis of
    # the RTL, ties them low. The patch must leave them as they are.
    if new:
        module.lines.append("  assign scan_out = 2'b00;")
    else:
        module.lines.append("  assign scan_out = {r1_q, same_q};")

    wires = [f"{name}_q" for name in ["same", "hidden", "product"]] + inputs + module.wires
    return "\n".join(["module mcd (clk, rst_n, scan_out);", "  input clk;", "  input rst_n;",
                      "  output [1:0] scan_out;"]
                     + [f"  wire {wire};" for wire in wires] + module.lines + ["endmodule", ""])


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else "eco_patch_bad"
    os.makedirs(work, exist_ok=True)
    paths = {}
    for side in ("old", "new"):
        paths[side] = os.path.join(work, f"{side}.v")
        with open(paths[side], "w") as file:
            file.write(netlist(side == "new"))
    cells = os.path.join(work, "cells.txt")
    with open(cells, "w") as file:
        for master, name in re.findall(r"^\s+(sg13g2_\w+) (\w+) \(", open(paths["old"]).read(), re.M):
            file.write(f"{name} {master}\n")

    chains = os.path.join(work, "chains.txt")
    with open(chains, "w") as file:
        file.write("chain 0 domain clk scan_in scan_in[0] scan_out scan_out[0] flops 1\n  same\n")
        file.write("chain 1 domain clk scan_in scan_in[1] scan_out scan_out[1] flops 1\n  r1\n")

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts", "eco_patch.py")
    result = subprocess.run([sys.executable, script, "--old", paths["old"], "--new", paths["new"], "--cells", cells,
                             "--chains", chains, "--libraries", LIBRARY, "--work", os.path.join(work, "patch"),
                             "--tag", "bad",
                             "--out", os.path.join(work, "bad.patch")], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    if result.returncode != 0:
        print("eco_patch_bad: eco_patch.py stopped")
        return 1

    expected = [
        r"^eco_patch: hidden/D equal in simulation, different by proof$",
        r"^eco_patch: product/D equal in simulation, undecided by proof$",
        r"^eco_patch: 2 endpoints changed \(0 by simulation, 1 by proof, 1 undecided, 0 on new registers\); "
        r"\d+ proved equal",
    ]
    output = result.stdout + result.stderr
    missing = [pattern for pattern in expected if not re.search(pattern, output, re.M)]
    patch = open(os.path.join(work, "bad.patch")).read()
    for endpoint in ("hidden", "product"):
        if not re.search(rf"^endpoint {endpoint} D ", patch, re.M):
            missing.append(f"a redrive of {endpoint}/D in the patch")
    if re.search(r"^port scan_out", patch, re.M):
        missing.append("the scan outputs left as the old netlist drives them")
    if re.search(r"^endpoint same D ", patch, re.M):
        missing.append("same/D left alone")
    if missing:
        print("eco_patch_bad: the bad pairing was not caught, missing " + "; ".join(missing))
        return 1
    print("eco_patch_bad: the hidden change was found by proof and the undecided endpoint was patched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
