#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# buffer_origins.py : stage and reason of every buffer of a database
# ------------------------------------------------------------------------------

import argparse
import os
import sys
import tempfile
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_classes
from power_breakdown import milliwatts, read_instances
from size_classes import SizeError

NAMES = """\
read_db {{{database}}}
set out [open {{{dump}}} w]
foreach inst [[ord::get_db_block] getInsts] {{
    puts $out [$inst getName]
}}
close $out
"""

REASON_ROWS = ["synthesis", "port buffers", "global placement repair", "design repair", "clock tree",
               "setup repair", "hold repair", "ECO patch", size_classes.OTHER_NAMES]


def stage_names(path):
    if not os.path.isfile(path):
        raise SizeError(f"no database {path}")
    with tempfile.TemporaryDirectory(prefix="buffer_origins_") as folder:
        dump = os.path.join(folder, "names.txt")
        size_classes.run_openroad(NAMES.format(database=os.path.abspath(path), dump=dump), folder)
        if not os.path.isfile(dump):
            raise SizeError(f"openroad wrote no names for {path}")
        with open(dump) as handle:
            names = {line.rstrip("\n") for line in handle}
    if not names:
        raise SizeError(f"{path} holds no instance")
    return names


def reason_of(cell):
    if cell.role and cell.role != "clock gate":
        return "clock tree"
    return size_classes.reason_of(cell.leaf)


def print_table(title, stages, table, text):
    rows = [reason for reason in REASON_ROWS if any((reason, stage) in table for stage in stages)]
    widths = [max(9, len(stage) + 2) for stage in stages + ["all"]]
    print(title.ljust(26) + "".join(stage.rjust(width) for stage, width in zip(stages + ["all"], widths)))
    print("-" * (26 + sum(widths)))
    for reason in rows + ["all"]:
        values = []
        for stage in stages + ["all"]:
            values.append(sum(value for (found_reason, found_stage), value in table.items()
                              if reason in ("all", found_reason) and stage in ("all", found_stage)))
        print(reason.ljust(26) + "".join(text(value).rjust(width) for value, width in zip(values, widths)))


def main():
    parser = argparse.ArgumentParser(description="Stage of insertion and reason of every buffer, inverter "
                                                 "and delay cell of a database.")
    parser.add_argument("stages", nargs="+", help="stage databases in flow order")
    parser.add_argument("--final", help="database whose buffers are traced (default: the last stage)")
    parser.add_argument("--instances", help="instances.tsv of a power check on the final database")
    arguments = parser.parse_args()

    final = arguments.final or arguments.stages[-1]
    try:
        cells, _ = size_classes.read_database(final)
        buffers = [cell for cell in cells if size_classes.kind_of(cell.master) in ("buffer", "delay")]
        if not buffers:
            raise SizeError(f"{final} holds no buffer")
        rows = read_instances(arguments.instances) if arguments.instances else None

        labels = []
        origin = {}
        for path in arguments.stages:
            label = os.path.basename(path).removesuffix(".odb")
            if label in labels:
                raise SizeError(f"stage {label} is given twice")
            labels.append(label)
            names = stage_names(path)
            for cell in buffers:
                if cell.name not in origin and cell.name in names:
                    origin[cell.name] = label
    except SizeError as error:
        print(f"buffer_origins: FAIL {error}", file=sys.stderr)
        return 1

    missing = "in no stage"
    counts = Counter()
    power = defaultdict(float)
    problems = []
    for cell in buffers:
        key = (reason_of(cell), origin.get(cell.name, missing))
        counts[key] += 1
        if rows is None:
            continue
        row = rows.get(cell.name.replace("\\", ""))
        if row is None or row[0] != cell.master:
            problems.append(cell.name)
            continue
        power[key] += row[1][3] * 1e3
    if problems:
        print(f"buffer_origins: FAIL {len(problems)} buffers of {final} have no row of their cell in "
              f"{arguments.instances}: {', '.join(problems[:4])}", file=sys.stderr)
        return 1
    if any(key[1] == missing for key in counts):
        labels.append(missing)

    print(f"buffer_origins: final {final}, {len(buffers):,} buffers, inverters and delay cells")
    print()
    print_table("Cells by reason", labels, counts, lambda value: f"{value:,}")
    if rows is not None:
        print()
        print_table("Power by reason (mW)", labels, power, milliwatts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
