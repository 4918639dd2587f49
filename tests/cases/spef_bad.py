#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spef_bad.py : SPEF with one net's parasitics left out
# ------------------------------------------------------------------------------
# usage: spef_bad.py SOURCE TARGET NET_FILE
# The net is the first register output with exactly two loads, found in the
# SPEF itself, since a rebuilt base numbers its nets anew. Its name goes to
# NET_FILE for the checks that follow.

import re
import sys

source, target, net_file = sys.argv[1:4]

ENTRY = re.compile(r"^\*(\d+) (\S+)$")
PIN = re.compile(r"^\*I \S+ ([IOB]) \*D (\S+)")

# Name map
names = {}
with open(source) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            break
    for line in spef:
        if re.match(r"^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)", line):
            break
        entry = ENTRY.match(line)
        if entry:
            names[entry.group(1)] = re.sub(r"\\(.)", r"\1", entry.group(2))
if not names:
    sys.exit(f"spef_bad: {source} has no name map")

# First net driven by a register's Q with two loads and no port
key = None
with open(source) as spef:
    current = None
    pins = []
    ports = 0
    for line in spef:
        if line.startswith("*D_NET"):
            current = line.split()[1].lstrip("*")
            pins = []
            ports = 0
        elif line.startswith("*P "):
            ports += 1
        elif line.startswith("*I "):
            match = PIN.match(line)
            if not match:
                sys.exit(f"spef_bad: unparsed connection line {line.strip()!r}")
            pins.append((line.split()[1], match.group(1), match.group(2)))
        elif line.startswith("*CAP") and current is not None:
            drivers = [pin for pin in pins if pin[1] == "O"]
            loads = [pin for pin in pins if pin[1] == "I"]
            if (not ports and len(drivers) == 1 and len(loads) == 2 and drivers[0][0].endswith(":Q")
                    and drivers[0][2].startswith("sg13g2_sdfrbpq")):
                key = current
                break
            current = None
if key is None:
    sys.exit(f"spef_bad: {source} has no register output with two loads")
if key not in names:
    sys.exit(f"spef_bad: *{key} is not in the name map of {source}")
net = names[key]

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
with open(net_file, "w") as handle:
    handle.write(net + "\n")
print(f"spef_bad: {net} (*{key}) left out of {target}, {removed} lines")
