#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_bad.py : netlist with a skipped flop and a swapped pair
# ------------------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.S)
SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SKIPPED_CHAIN = 2
SWAPPED_CHAIN = 5

source, chain_file, target = sys.argv[1:4]

# Flops of every chain in shift order
chains = []
for line in open(chain_file):
    if line.startswith("chain "):
        chains.append([])
    elif line.strip():
        chains[-1].append(re.sub(r"\\(.)", r"\1", line.strip()))

# Statement and scan data net of every flop
statements = open(source).read().split(";")
flops = {}
for number, statement in enumerate(statements):
    instance = INSTANCE.match(statement)
    scan_data = SCAN_DATA.search(statement)
    if instance and scan_data:
        name = instance.group(2).strip()
        flops[name[1:] if name.startswith("\\") else name] = [number, scan_data.group(1)]


def connect(flop, net):
    number = flops[flop][0]
    statements[number] = SCAN_DATA.sub(lambda match: f".SCD({net})", statements[number])


# Chain 2 skips its middle flop
chain = chains[SKIPPED_CHAIN]
middle = len(chain) // 2
connect(chain[middle + 1], flops[chain[middle]][1])

# Chain 5 swaps its middle pair, same length but out of order
chain = chains[SWAPPED_CHAIN]
middle = len(chain) // 2
first, second, after = chain[middle], chain[middle + 1], chain[middle + 2]
connect(second, flops[first][1])
connect(first, flops[after][1])
connect(after, flops[second][1])

open(target, "w").write(";".join(statements))
print(f"scan_shift_bad: chain {SKIPPED_CHAIN} skips flop {len(chains[SKIPPED_CHAIN]) // 2}, "
      f"chain {SWAPPED_CHAIN} swaps flops {middle} and {middle + 1}")
