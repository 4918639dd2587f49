#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_screen.py : workload power of a placed or routed database
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(PROJECT, "flow", "scripts", "power_screen.tcl")
SDC = os.path.join(PROJECT, "flow", "constraints", "mcd_func.sdc")
PLATFORM_DIR = "/opt/orfs/flow/platforms/ihp-sg13g2"
CELL_LIBERTY = os.path.join(PLATFORM_DIR, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_CORNER = "typ_1p20V_25C"

BENCH_TOP = "power_bench"
SCOPE = "power_bench/tb/dut"
UNANNOTATED_LIMIT = 0.01
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]


class ScreenError(Exception):
    pass


def log(text):
    print(f"power_screen: {text}", flush=True)


def run(command, log_path, timeout, cwd=PROJECT, env=None):
    """Run one tool with its output in a log, return that output."""
    started = time.time()
    with open(log_path, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScreenError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            raise ScreenError(f"{command[0]} cannot run: {error}")
    with open(log_path, errors="replace") as output:
        text = output.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise ScreenError(f"{os.path.basename(command[0])} exited with status {result.returncode}, "
                          f"see {log_path}\n{tail}")
    log(f"{os.path.basename(log_path)} took {time.time() - started:.0f} s")
    return text


def openroad(step, arguments, log_path, timeout, extra):
    env = dict(os.environ)
    env.update({"POWER_STEP": step, "POWER_DB": os.path.abspath(arguments.database),
                "POWER_OUT": os.path.abspath(arguments.out), "POWER_THREADS": str(arguments.threads),
                "PLATFORM_DIR": PLATFORM_DIR})
    env.update(extra)
    text = run(["openroad", "-no_init", "-no_splash", "-exit", TCL], log_path, timeout, env=env)
    if f"POWER step {step} done" not in text:
        raise ScreenError(f"the {step} step did not end, see {log_path}")
    return text


# ==============================================================================
# Inputs
# ==============================================================================
def design():
    with open(os.path.join(PROJECT, "design.json")) as source:
        config = json.load(source)
    bench = config["bench"]
    if not bench["plusargs"]:
        raise ScreenError("design.json names no bench run")
    workload = bench["plusargs"][0].split()
    if "+test=workload" not in workload:
        raise ScreenError(f"the first bench run is {' '.join(workload)}, not the workload")
    periods = {clock["port"]: clock["period_ns"] for clock in config["clocks"]}
    if "clk" not in periods:
        raise ScreenError("design.json gives no period for clk")
    plusargs = workload + [f"+period_ns={periods['clk']}"]
    if "reg_clk" in periods:
        plusargs.append(f"+reg_period_ns={periods['reg_clk']}")
    files = [os.path.join(PROJECT, name) for name in bench["files"]]
    return bench["top"], files, plusargs, config["macros"]


def kit_paths(macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ScreenError("PDK_ROOT is not set")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    models = [os.path.join(sram, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram, "verilog", f"{macro}.v") for macro in macros]

    # The platform's copy of an SRAM Liberty file where it has one, else the kit's
    libraries = [CELL_LIBERTY]
    for macro in macros:
        name = f"{macro}_{SRAM_CORNER}.lib"
        platform = os.path.join(PLATFORM_DIR, "lib", name)
        libraries.append(platform if os.path.isfile(platform) else os.path.join(sram, "lib", name))
    for path in models + libraries:
        if not os.path.isfile(path):
            raise ScreenError(f"no kit file {path}")
    return models, libraries


def check_inputs(arguments):
    for tool in ("openroad", "yosys", "verilator", "make"):
        if not shutil.which(tool):
            raise ScreenError(f"{tool} is not on the path")
    for path in (arguments.database, TCL, SDC):
        if not os.path.isfile(path):
            raise ScreenError(f"no file {path}")
    if arguments.spef and not os.path.isfile(arguments.spef):
        raise ScreenError(f"no SPEF {arguments.spef}")
    if arguments.saif and not os.path.isfile(arguments.saif):
        raise ScreenError(f"no activity file {arguments.saif}")


# ==============================================================================
# Cell models
# ==============================================================================
# Yosys leaves out cells whose function is a statetable, the clock gates among
# them, so these two are written here.
CLOCK_GATES = """\
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
    reg enable;
    always_latch
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
    reg enable;
    always_latch
        if (!CLK)
            enable = GATE;
    assign GCLK = CLK & enable;
endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^module\s+([A-Za-z_][\w$]*)")


def netlist_cells(path):
    cells = {}
    top = None
    with open(path) as source:
        for line in source:
            module = MODULE.match(line)
            if module:
                if top is not None:
                    raise ScreenError(f"{path} holds more than one module")
                top = module.group(1)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if top != "mcd":
        raise ScreenError(f"{path} has no module mcd")
    if not cells:
        raise ScreenError(f"{path} has no cells")
    return cells


def write_models(sim, cells, macros):
    models = os.path.join(sim, "cell_models.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; opt_clean; "
         f"write_verilog -noattr {models}"], os.path.join(sim, "yosys.log"), 600)
    with open(models) as source:
        defined = {match.group(1) for match in map(MODULE.match, source) if match}
    gates = os.path.join(sim, "clock_gates.v")
    with open(gates, "w") as target:
        target.write(CLOCK_GATES)
    defined |= {"sg13g2_slgcp_1", "sg13g2_lgcp_1"} | set(macros)
    unmodelled = sorted(set(cells) - defined)
    if unmodelled:
        raise ScreenError("cells without a simulation model: " + " ".join(unmodelled))
    return [models, gates]


# ==============================================================================
# Simulation
# ==============================================================================
# The bench is wrapped, so that the activity window opens when both resets
# have been asserted and released, and ends with the bench. The resets are
# first awaited high, because two-state variables start low before the
# bench's first assignment.
WRAPPER = """\
module power_bench;
    import "DPI-C" function void power_window_open();

    mcd_tb tb ();

    initial begin
        wait (tb.rst_n === 1'b1 && tb.reg_rst_n === 1'b1);
        wait (tb.rst_n === 1'b0 && tb.reg_rst_n === 1'b0);
        wait (tb.rst_n === 1'b1 && tb.reg_rst_n === 1'b1);
        power_window_open();
    end
endmodule
"""

# Verilator 5.046 stops with an internal error in V3Localize when the bench's
# clock is traced. Making that one variable public keeps it out of the pass.
VERILATOR_CONFIG = """\
`verilator_config
public_flat_rd -module "mcd_tb" -var "clk"
"""

# The SAIF writer counts a toggle for every net that is high when its file
# opens, and counts time from zero. A second file written at the opening
# alone holds exactly those toggles, so that they can be taken out.
MAIN = """\
#include <cstdio>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_bench.h"

static bool window_opened = false;
extern "C" void power_window_open() { window_opened = true; }

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vpower_bench>(context.get(), "");
    const std::string opening_path = plusarg(context.get(), "power_opening=");
    const std::string window_path = plusarg(context.get(), "power_window=");

    VerilatedSaifC opening, window;
    top->trace(&opening, 99);
    top->trace(&window, 99);
    bool open = false;
    uint64_t opened = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (window_opened && !open) {
            opened = context->time();
            opening.open(opening_path.c_str());
            opening.dump(opened);
            opening.close();
            window.open(window_path.c_str());
            open = true;
        }
        if (open) window.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    const uint64_t closed = context->time();
    const bool finished = context->gotFinish();
    top->final();
    if (open) window.close();
    if (!open) {
        std::printf("POWER window never opened\\n");
        return 2;
    }
    if (!finished) {
        std::printf("POWER bench stopped without $finish\\n");
        return 2;
    }
    std::printf("POWER window %llu %llu\\n", (unsigned long long)opened, (unsigned long long)closed);
    return 0;
}
"""

def simulate(sim, bench_files, models, kit_models, plusargs, threads, timeout):
    netlist = os.path.join(sim, "netlist.v")
    wrapper = os.path.join(sim, "power_bench.sv")
    main = os.path.join(sim, "power_main.cpp")
    config = os.path.join(sim, "bench.vlt")
    with open(wrapper, "w") as target:
        target.write(WRAPPER)
    with open(main, "w") as target:
        target.write(MAIN)
    with open(config, "w") as target:
        target.write(VERILATOR_CONFIG)

    build = os.path.join(sim, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(threads), "--timing", "--trace-saif",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--top-module", BENCH_TOP, "--Mdir", build, "-o", "bench",
               "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               config, main, wrapper, netlist] + models + kit_models + bench_files
    run(command, os.path.join(sim, "verilator.log"), timeout)

    opening = os.path.join(sim, "opening.saif")
    window = os.path.join(sim, "window.saif")
    output = run([os.path.join(build, "bench")] + plusargs +
                 [f"+power_opening={opening}", f"+power_window={window}"],
                 os.path.join(sim, "bench.log"), timeout, cwd=PROJECT)
    if "BENCH PASS" not in output:
        raise ScreenError(f"the workload did not pass on the netlist, see {sim}/bench.log")
    found = re.search(r"^POWER window (\d+) (\d+)$", output, re.M)
    if not found:
        raise ScreenError("the bench gave no activity window")
    return opening, window, int(found.group(1)), int(found.group(2))


# ==============================================================================
# Activity
# ==============================================================================
SAIF_NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) (\(TZ \d+\) \(TX \d+\) \(TB \d+\)) \(TC (\d+)\)\)$")


# Names of the flat netlist hold the SAIF divider, which must be escaped
def escape_divider(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def saif_name(line, name):
    return line.replace(name, escape_divider(name), 1)


def correct_saif(opening, window, target, opened, closed):
    """Window activity of the design's scope, with the opening's toggles and time taken out."""
    duration = closed - opened
    nets = 0
    scopes = []
    kept = []
    header = True
    with open(opening) as first, open(window) as second, open(target, "w") as output:
        for number, (start, line) in enumerate(zip(first, second), 1):
            text = line.strip()
            if header:
                if text.startswith("(DURATION "):
                    if int(text.split()[1].rstrip(")")) != closed:
                        raise ScreenError(f"{window}: {text} against a close at {closed}")
                    line = f"(DURATION {duration})\n"
                    header = False
                elif line != start:
                    raise ScreenError(f"{window}:{number}: differs from the opening file: {text}")
                output.write(line)
                continue

            # Scopes above the design are kept as a path, those beside it left out
            if text.startswith("(INSTANCE ") or text == "(NET":
                scopes.append(text.split()[1] if text != "(NET" else "")
                path = "/".join(name for name in scopes if name)
                keep = SCOPE.startswith(path + "/") or path == SCOPE or path.startswith(SCOPE + "/")
                if text == "(NET":
                    keep = path == SCOPE or path.startswith(SCOPE + "/")
                kept.append(keep)
                if line != start:
                    raise ScreenError(f"{window}:{number}: differs from the opening file: {text}")
                if keep:
                    output.write(saif_name(line, text.split()[-1]) if text != "(NET" else line)
                continue
            if text == ")":
                if scopes:
                    scopes.pop()
                    if kept.pop():
                        output.write(line)
                else:
                    output.write(line)
                continue

            net = SAIF_NET.match(line.rstrip("\n"))
            first_net = SAIF_NET.match(start.rstrip("\n"))
            if not net or not first_net or first_net.group(2) != net.group(2):
                raise ScreenError(f"{window}:{number}: unparsed or not the opening file's: {text}")
            if not kept[-1]:
                continue
            high = int(net.group(4))
            toggles = int(net.group(6)) - int(first_net.group(6))
            if toggles < 0 or high > duration:
                raise ScreenError(f"{window}:{number}: activity out of range: {text}")
            output.write(f"{net.group(1)}{escape_divider(net.group(2))} (T0 {duration - high}) (T1 {high}) {net.group(5)} "
                         f"(TC {toggles}))\n")
            nets += 1
        if first.readline() or second.readline():
            raise ScreenError(f"{window} and {opening} differ in length")
    if scopes:
        raise ScreenError(f"{window} does not close its scopes")
    if nets == 0:
        raise ScreenError(f"{window} holds no nets of {SCOPE}")
    return nets


# OpenSTA's SAIF reader takes no '/' in a name, and every cell of the flat
# netlist has one, so the activity goes to OpenROAD as a table of cell pins.
TIMESCALE = re.compile(r"^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_table(saif, target):
    """Toggle density (per second) and duty of every pin of the cells directly under the design's scope."""
    design = SCOPE.split("/")
    scale = duration = None
    scopes = []
    rows = 0
    cells = set()
    with open(saif) as source, open(target, "w") as output:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if duration is None:
                timescale = TIMESCALE.match(text)
                if timescale:
                    scale = int(timescale.group(1)) * UNITS[timescale.group(2)]
                elif text.startswith("(DURATION "):
                    duration = float(text.split()[1].rstrip(")"))
                    if scale is None or duration <= 0:
                        raise ScreenError(f"{saif}:{number}: no time scale, or no duration")
                    output.write(f"# duration_s {duration * scale}\n")
                continue

            if text.startswith("(INSTANCE "):
                scopes.append(unescape(text.split()[1]))
            elif text == "(NET":
                scopes.append(None)
            elif text == ")":
                if scopes:
                    scopes.pop()
            else:
                net = SAIF_NET.match(line.rstrip("\n"))
                if not net:
                    raise ScreenError(f"{saif}:{number}: unparsed line: {text}")
                if len(scopes) != len(design) + 2 or scopes[:-2] != design:
                    continue
                cell = scopes[-2]
                density = int(net.group(6)) / (duration * scale)
                duty = int(net.group(4)) / duration
                output.write(f"{cell}\t{unescape(net.group(2))}\t{density:.6e}\t{duty:.6f}\n")
                rows += 1
                cells.add(cell)
    if duration is None or rows == 0:
        raise ScreenError(f"{saif} holds no cell pins under {SCOPE}")
    return rows, len(cells), duration * scale


# ==============================================================================
# Report
# ==============================================================================
def parse_report(path):
    """Group rows and the total of report_power, in watts."""
    rows = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            name = fields[0].lower()
            if name in GROUPS + ["total"] and len(fields) >= 5:
                try:
                    rows[name] = [float(value) for value in fields[1:5]]
                except ValueError:
                    raise ScreenError(f"{path}: unparsed row: {line.strip()}")
    missing = [name for name in GROUPS + ["total"] if name not in rows]
    if missing:
        raise ScreenError(f"{path} has no row for {', '.join(missing)}")
    return rows


def instance_total(path):
    """Sum of the per-instance table, which must agree with the report's total."""
    total = 0.0
    count = 0
    with open(path) as source:
        if source.readline().split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                             "total_w\n"]:
            raise ScreenError(f"{path} has no header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                total += float(fields[5])
            except (IndexError, ValueError):
                raise ScreenError(f"{path}:{number}: unparsed row")
            count += 1
    return total, count


def figure(text, name):
    found = re.search(rf"^POWER {name} (\d+)$", text, re.M)
    if not found:
        raise ScreenError(f"the power step gave no {name} count")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Screen the workload power of a placed, clock-tree or routed "
                                                 "database.")
    parser.add_argument("database")
    parser.add_argument("--spef", default="", help="typical-corner SPEF; without it, parasitics are estimated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--saif", default="", help="activity of an earlier screen of the same database")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()

    started = time.time()
    try:
        check_inputs(arguments)
        os.makedirs(arguments.out, exist_ok=True)
        sim = os.path.join(arguments.out, "sim")
        os.makedirs(sim, exist_ok=True)
        bench_top, bench_files, plusargs, macros = design()
        if bench_top != "mcd_tb":
            raise ScreenError(f"the bench top is {bench_top}, the wrapper expects mcd_tb")
        kit_models, libraries = kit_paths(macros)

        # Netlist and activity
        activity = os.path.join(arguments.out, "activity.saif")
        window_ns = None
        if arguments.saif:
            activity = os.path.abspath(arguments.saif)
            log(f"activity from {activity}, not simulated")
        else:
            openroad("netlist", arguments, os.path.join(arguments.out, "netlist.log"), arguments.timeout, {})
            os.replace(os.path.join(arguments.out, "netlist.v"), os.path.join(sim, "netlist.v"))
            cells = netlist_cells(os.path.join(sim, "netlist.v"))
            log(f"netlist: {sum(cells.values())} instances of {len(cells)} cells")
            models = write_models(sim, cells, macros)
            opening, window, opened, closed = simulate(sim, bench_files, models, kit_models, plusargs,
                                                       arguments.threads, arguments.timeout)
            nets = correct_saif(opening, window, activity, opened, closed)
            window_ns = (closed - opened) / 1000.0
            log(f"workload window {opened / 1000.0:.3f} to {closed / 1000.0:.3f} ns, {window_ns:.3f} ns, "
                f"{nets} traced bits")

        # Power
        table = os.path.join(arguments.out, "activity.tsv")
        rows, cells, seconds = pin_table(activity, table)
        log(f"activity of {rows} pins of {cells} cells over {seconds * 1e9:.3f} ns")
        extra = {"POWER_LIBS": " ".join(libraries), "POWER_SDC": SDC,
                 "POWER_SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
                 "POWER_ACTIVITY": os.path.abspath(table)}
        text = openroad("power", arguments, os.path.join(arguments.out, "power.log"), arguments.timeout, extra)
        rows = parse_report(os.path.join(arguments.out, "power.rpt"))
        pins = figure(text, "pins")
        unannotated = figure(text, "unannotated")
        if pins == 0:
            raise ScreenError("no cell pins were found")
        share = unannotated / pins
        parasitics = f"SPEF {arguments.spef}" if arguments.spef else "estimated from placement"

        total = rows["total"]
        table_total, instances = instance_total(os.path.join(arguments.out, "instances.tsv"))
        if abs(table_total - total[3]) > 1e-3 * total[3]:
            raise ScreenError(f"instances.tsv sums to {table_total:.6e} W against a total of {total[3]:.6e} W")
        summary = {"database": os.path.abspath(arguments.database), "parasitics": parasitics,
                   "workload_ns": window_ns, "instances": instances, "pins": pins, "unannotated_pins": unannotated,
                   "power_mw": total[3] * 1e3, "internal_mw": total[0] * 1e3, "switching_mw": total[1] * 1e3,
                   "leakage_mw": total[2] * 1e3}
        for group in GROUPS:
            summary[f"{group}_mw"] = rows[group][3] * 1e3
        with open(os.path.join(arguments.out, "summary.json"), "w") as target:
            json.dump(summary, target, indent=2)

        print(f"database      {summary['database']}")
        print(f"parasitics    {parasitics}")
        print(f"workload      {window_ns:.3f} ns" if window_ns else f"workload      from {activity}")
        print(f"annotated     {pins - unannotated} of {pins} pins, {unannotated} without activity "
              f"({100 * share:.3f} %)")
        for key in ["power", "internal", "switching", "leakage"] + GROUPS:
            print(f"{key:<13} {summary[key + '_mw']:10.3f} mW")
        log(f"run time {time.time() - started:.0f} s, peak memory of a tool "
            f"{resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024:.0f} MB")
        if share > UNANNOTATED_LIMIT:
            raise ScreenError(f"{unannotated} of {pins} pins ({100 * share:.2f} %) have no simulated activity, "
                              f"more than {100 * UNANNOTATED_LIMIT:.0f} %; see {arguments.out}/unannotated.txt")
    except ScreenError as error:
        print(f"power_screen: FAIL {error}")
        return 1
    print("power_screen: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
