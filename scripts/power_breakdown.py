#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py : power by unit and by cell class
# ------------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_classes
from size_classes import SizeError

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
TOLERANCE = 0.001
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$|.*tap")

# Figures of the report, and the power groups that sign-off's tool reports
REPORT_FIGURES = ["power_mw", "workload_ns", "workload_energy_nj"]
PART_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
GROUP_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise SizeError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise SizeError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise SizeError(f"{path}: no figures")
    found = {}
    for name in REPORT_FIGURES + PART_FIGURES + GROUP_FIGURES:
        value = figures.get(name)
        if value is None and name in REPORT_FIGURES:
            raise SizeError(f"{path}: no figure {name}")
        if value is not None:
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                raise SizeError(f"{path}: figure {name} is {value!r}")
            found[name] = float(value)
    return found


def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SizeError(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SizeError(f"{path} line 1: header {header!r} is not {COLUMNS!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                raise SizeError(f"{path} line {number} unparsed: {line.strip()[:80]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SizeError(f"{path} line {number} unparsed: {line.strip()[:80]!r}")
            if not all(math.isfinite(value) for value in values):
                raise SizeError(f"{path} line {number}: power {fields[2:]} is not finite")
            # Internal power can be negative, so the sum is compared at the
            # scale of its largest part
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(value) for value in values):
                raise SizeError(f"{path} line {number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise SizeError(f"{path} line {number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise SizeError(f"{path}: no instance")
    return rows


# Sign-off's tool names an instance without the database's escapes
def match_rows(cells, rows):
    names = {}
    for cell in cells:
        key = cell.name.replace("\\", "")
        if key in names:
            raise SizeError(f"{cell.name} and {names[key].name} have the same name without escapes")
        names[key] = cell
    missing = [name for name in rows if name not in names]
    if missing:
        raise SizeError(f"{len(missing)} instances of the TSV are not in the database: {', '.join(missing[:4])}")
    problems = []
    joined = []
    for key, cell in names.items():
        if key not in rows:
            if not PHYSICAL.match(cell.master):
                problems.append(f"{cell.name} ({cell.master}) has no row in the TSV")
            continue
        master, values = rows[key]
        if master != cell.master:
            problems.append(f"{cell.name} is {cell.master} in the database and {master} in the TSV")
        elif PHYSICAL.match(master) and values[3] != 0:
            problems.append(f"{cell.name} ({master}) draws {values[3]:.3g} W")
        joined.append((cell, values))
    if problems:
        raise SizeError(f"{len(problems)} instances do not match: {'; '.join(problems[:4])}")
    return joined


def add(entry, values):
    entry[0] += 1
    for index, value in enumerate(values):
        entry[index + 1] += value * 1e3


# A sum of tiny negative internal powers would print as -0.000
def milliwatts(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def print_rows(title, rows, total):
    label_width = 34
    print(title.ljust(label_width) + "cells".rjust(9) + "".join(part.rjust(11) for part in PARTS) + "share".rjust(8))
    print("-" * (label_width + 9 + 11 * len(PARTS) + 8))
    for label, entry in rows:
        if entry is None:
            print()
            continue
        share = 100.0 * entry[4] / total if total else 0.0
        print(label.ljust(label_width) + f"{int(entry[0]):,}".rjust(9)
              + "".join(milliwatts(value).rjust(11) for value in entry[1:]) + f"{share:.1f}%".rjust(8))


def main():
    parser = argparse.ArgumentParser(description="Power of a database's cells by unit and by class.")
    parser.add_argument("database", help="OpenROAD database (.odb) that the power check read")
    parser.add_argument("--netlist", help="synthesized netlist that gives the database its hierarchy "
                                          "(default: 1_synth.v beside the database)")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    arguments = parser.parse_args()

    netlist = arguments.netlist or os.path.join(os.path.dirname(arguments.database), "1_synth.v")
    try:
        for path in (arguments.database, netlist, arguments.instances, arguments.report):
            if not os.path.isfile(path):
                raise SizeError(f"no file {path}")
        figures = read_report(arguments.report)
        rows = read_instances(arguments.instances)
        try:
            units = size_classes.Netlist(netlist, arguments.top).units
        except SizeError as error:
            raise SizeError(f"hierarchy from {netlist}: {error}")
        cells, _ = size_classes.read_database(arguments.database)
        joined = match_rows(cells, rows)

        by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        by_group = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        overall = [0, 0.0, 0.0, 0.0, 0.0]
        idle = [0, 0.0, 0.0, 0.0, 0.0]
        unknown = set()
        for cell, values in joined:
            if size_classes.idle(cell):
                add(idle, values)
            found = size_classes.cell_class(cell, units)
            if found is None:
                unknown.add(cell.master)
                continue
            unit, key = found
            add(by_class[key], values)
            add(by_group[key[0]], values)
            add(overall, values)
            if unit is not None:
                add(by_unit[unit], values)
        if unknown:
            raise SizeError(f"cells of no known class: {', '.join(sorted(unknown)[:5])}")
    except SizeError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1

    total = overall[4]
    print(f"power_breakdown: database  {arguments.database}")
    print(f"power_breakdown: instances {arguments.instances}")
    print(f"power_breakdown: report    {arguments.report}")
    print()

    # By unit
    units_shown = sorted(by_unit, key=size_classes.unit_rank)
    print_rows("Power by unit (mW)", [(unit, by_unit[unit]) for unit in units_shown], total)
    print()

    # By class, groups first
    lines = []
    group = None
    for key in size_classes.row_order(set(by_class)):
        if key[0] != group:
            group = key[0]
            lines.append((group, by_group[group]))
        lines.append(("  " + key[1], by_class[key]))
    if ("aside", "fill and decap") in by_class:
        lines.append(("fill and decap", by_class[("aside", "fill and decap")]))
    lines.append(("all cells", overall))
    lines.append((None, None))
    lines.append(("clock-tree buffers without load", idle))
    print_rows("Power by class (mW)", lines, total)
    print()

    # Sign-off's groups beside the classes
    clock = by_group.get("clock tree", [0] * 5)[4] + by_group.get("clock gates", [0] * 5)[4]
    print("Sign-off groups (mW)")
    for name in GROUP_FIGURES:
        if name in figures:
            print(f"  {name:<30} {figures[name]:10.3f}")
    print(f"  {'clock tree and clock gates':<30} {clock:10.3f}")
    print()

    # Checks against the report
    failed = 0
    checks = [("total", total, figures["power_mw"])]
    for index, name in enumerate(PART_FIGURES):
        if name in figures:
            checks.append((PARTS[index], overall[index + 1], figures[name]))
    for label, mine, theirs in checks:
        deviation = abs(mine - theirs) / theirs if theirs else (0.0 if mine == 0 else math.inf)
        verdict = "PASS" if deviation <= TOLERANCE else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {label} power: {mine:.3f} mW in the TSV, {theirs:.3f} mW in the report "
              f"({100 * deviation:.4f}%, at most {100 * TOLERANCE:.1f}%)")
    print(f"workload_ns        {figures['workload_ns']:.3f}")
    print(f"workload_energy_nj {figures['workload_energy_nj']:.3f}")
    print(f"power_breakdown: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
