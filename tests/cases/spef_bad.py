#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spef_bad.py : SPEF with one net's parasitics left out
# ------------------------------------------------------------------------------

import re
import sys

source, target, net = sys.argv[1:4]

# Name map key of the net, compared without escapes
ENTRY = re.compile(r"^\*(\d+) (\S+)$")
key = None
with open(source) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            break
    for line in spef:
        if re.match(r"^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)", line):
            break
        entry = ENTRY.match(line)
        if entry and re.sub(r"\\(.)", r"\1", entry.group(2)) == net:
            key = entry.group(1)
            break
if key is None:
    sys.exit(f"spef_bad: {net} is not in the name map of {source}")

# Every line from the net's *D_NET to its *END
start = f"*D_NET *{key} "
removed = 0
with open(source) as spef, open(target, "w") as output:
    inside = False
    for line in spef:
        if line.startswith(start):
            inside = True
        if inside:
            removed += 1
            if line.startswith("*END"):
                inside = False
            continue
        output.write(line)
if not removed:
    sys.exit(f"spef_bad: {source} has no *D_NET for {net}")
print(f"spef_bad: {net} (*{key}) left out of {target}, {removed} lines")
