#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : scan shift simulation of the final netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCHES = os.path.join(PROJECT, "tb", "netlist")

SRAMS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]

# Flops that get an output delay for Icarus (see delayed_sdfrbpq_1.v)
DELAYED_FLOPS = {
    "sg13g2_sdfrbpq_1": "delayed_sdfrbpq_1",
    "sg13g2_sdfrbpq_2": "delayed_sdfrbpq_2",
}
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")

DOMAINS = {"clk": 0, "reg_clk": 1}
CHAINS = 8
MARGIN = 256

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
HEADER = re.compile(r"^chain (\d+) domain (\S+) scan_in (\S+) scan_out (\S+) flops (\d+)$")
PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# ==============================================================================
# Netlist
# ==============================================================================
def prepare_netlist(netlist, output):
    """Copy the netlist with the kit flops renamed to their delayed wrappers."""
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")

    cells = {}
    unwrapped = set()
    top_found = False
    with open(netlist) as source, open(output, "w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(2) == "module":
                top_found = top_found or match.group(4) == "mcd"
            elif match and match.group(2) not in KEYWORDS:
                cell = match.group(2)
                name = match.group(4).strip()
                cells[name[1:] if name.startswith("\\") else name] = cell
                if cell in DELAYED_FLOPS:
                    line = match.group(1) + DELAYED_FLOPS[cell] + line[match.end(2):]
                elif SEQUENTIAL.match(cell):
                    unwrapped.add(cell)
            target.write(line)

    if not top_found:
        raise CheckError(f"{netlist} has no module mcd")
    if unwrapped:
        raise CheckError("sequential cells without a delayed model: " + " ".join(sorted(unwrapped)))
    return cells


# ==============================================================================
# Simulation
# ==============================================================================
def kit_sources():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    memories = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = [os.path.join(cells, "sg13g2_stdcell.v"),
               os.path.join(cells, "sg13g2_udp.v"),
               os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += [os.path.join(memories, sram + ".v") for sram in SRAMS]
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"no kit model {source}")
    return sources


def simulate(name, testbench, netlist, build, timeout, include=None):
    """Compile and run one testbench, return the simulator output."""
    wrappers = [os.path.join(TESTBENCHES, f"{wrapper}.v") for wrapper in DELAYED_FLOPS.values()]
    executable = os.path.join(build, f"{name}.vvp")
    compile_log = os.path.join(build, f"{name}_compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", f"{name}_tb", "-o", executable]
    if include:
        command += ["-I", include]
    command += [os.path.join(TESTBENCHES, testbench), netlist] + wrappers
    for source in kit_sources():
        command += ["-l", source]

    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"compile time-out after {timeout} s")
    with open(compile_log, "w") as log:
        log.write(result.stdout)

    # The kit's conditional edge paths are dropped with a warning of their own
    problems = [line for line in result.stdout.splitlines()
                if ("error" in line or "sorry" in line) and "ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or problems:
        print("\n".join(problems[:20]))
        raise CheckError(f"iverilog failed, see {compile_log}")
    print(f"{name}: compiled in {time.time() - started:.0f} s")

    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", executable], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation time-out after {timeout} s")
    with open(os.path.join(build, f"{name}.log"), "w") as log:
        log.write(result.stdout)
    print(result.stdout, end="")
    print(f"{name}: simulated in {time.time() - started:.0f} s")
    if result.returncode != 0:
        raise CheckError(f"vvp exited with status {result.returncode}")
    return result.stdout


def verdict(name, output):
    lines = [line for line in output.splitlines() if line.startswith(f"{name}: PASS") or line.startswith(f"{name}: FAIL")]
    if len(lines) != 1:
        raise CheckError("the testbench gave no verdict")
    return lines[0].startswith(f"{name}: PASS")


# ==============================================================================
# Chains
# ==============================================================================
def read_chains(path, cells):
    if not os.path.isfile(path):
        raise CheckError(f"no chain file {path}")

    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            header = HEADER.match(line.strip())
            if header:
                index, clock, scan_in, scan_out, count = header.groups()
                ports = [PORT.match(unescape(port)) for port in (scan_in, scan_out)]
                if clock not in DOMAINS or not all(ports):
                    raise CheckError(f"{path}:{number}: unknown clock or port")
                chains.append({"index": int(index), "clock": clock, "count": int(count),
                               "scan_in": int(ports[0].group(2)), "scan_out": int(ports[1].group(2)),
                               "flops": []})
            elif line.strip() and line[0].isspace() and chains:
                chains[-1]["flops"].append(unescape(line.strip()))
            elif line.strip():
                raise CheckError(f"{path}:{number}: unparsed line")

    if len(chains) != CHAINS:
        raise CheckError(f"{path} has {len(chains)} chains, the block has {CHAINS}")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise CheckError(f"chain {chain['index']} lists {len(chain['flops'])} flops against a count of {chain['count']}")
        missing = [flop for flop in chain["flops"] if cells.get(flop) not in DELAYED_FLOPS]
        if missing:
            raise CheckError(f"chain {chain['index']}: {len(missing)} flops are not scan flops of the netlist, "
                             f"first {missing[0]}")
    return chains


def write_chain_include(chains, path):
    shifts = max(chain["count"] for chain in chains) + MARGIN
    with open(path, "w") as target:
        target.write(f"localparam CHAINS = {CHAINS};\n")
        target.write(f"localparam SHIFTS = {shifts};\n\n")

        target.write("task automatic describe_chains;\n")
        target.write("    begin\n")
        for chain in chains:
            index = chain["index"]
            target.write(f"        chain_count[{index}] = {chain['count']};\n")
            target.write(f"        chain_domain[{index}] = {DOMAINS[chain['clock']]};\n")
            target.write(f"        chain_input[{index}] = {chain['scan_in']};\n")
            target.write(f"        chain_output[{index}] = {chain['scan_out']};\n")
        target.write("    end\n")
        target.write("endtask\n\n")

        target.write("task automatic check_order;\n")
        target.write("    begin\n")
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                target.write(f"        order_bit({chain['index']}, {position}, dut.{verilog_name(flop)}.Q);\n")
        target.write("    end\n")
        target.write("endtask\n")


# ==============================================================================
# Main
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    try:
        netlist = os.path.join(arguments.build, "scan_shift_netlist.v")
        cells = prepare_netlist(arguments.netlist, netlist)
        chains = read_chains(arguments.chains, cells)
        write_chain_include(chains, os.path.join(arguments.build, "scan_chains.vh"))
        output = simulate("scan_shift", "scan_shift_tb.v", netlist, arguments.build, arguments.timeout,
                          include=arguments.build)
        passed = verdict("scan_shift", output)
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
