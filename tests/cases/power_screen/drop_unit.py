#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_unit.py : workload activity with one unit's cells removed
# ------------------------------------------------------------------------------
# usage: drop_unit.py SOURCE PREFIX TARGET
# Every cell scope whose name starts with PREFIX is left out, as if the
# simulated netlist had lost those cells.

import sys

source, prefix, target = sys.argv[1:4]

dropped = 0
depth = 0
skip_from = None
with open(source) as saif, open(target, "w") as output:
    for line in saif:
        text = line.strip()
        if skip_from is None and text.startswith("(INSTANCE ") and text[len("(INSTANCE "):].startswith(prefix):
            skip_from = depth
            dropped += 1
        depth += text.count("(") - text.count(")")
        if skip_from is None:
            output.write(line)
        elif depth == skip_from:
            skip_from = None

if depth != 0 or skip_from is not None:
    sys.exit(f"drop_unit: {source} does not close its scopes")
if dropped == 0:
    sys.exit(f"drop_unit: no cell scope in {source} starts with {prefix}")
print(f"drop_unit: {dropped} cell scopes under {prefix} left out")
