#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown_bad.py : power tables with a wrong total and a cut line
# ------------------------------------------------------------------------------

import sys

source, folder = sys.argv[1:]
with open(source) as handle:
    lines = handle.readlines()
if len(lines) < 3 or not lines[0].startswith("instance\t"):
    sys.exit(f"power_breakdown_bad: {source} is no instances.tsv")

# Largest instance at twice its power
values = [(float(line.split("\t")[5]), index) for index, line in enumerate(lines[1:], 1)]
_, largest = max(values)
fields = lines[largest].rstrip("\n").split("\t")
fields[2:] = [repr(2 * float(field)) for field in fields[2:]]
with open(f"{folder}/power_breakdown_total.tsv", "w") as handle:
    handle.writelines(lines[:largest] + ["\t".join(fields) + "\n"] + lines[largest + 1:])
print(f"power_breakdown_bad: {fields[0]} doubled to {float(fields[5]) * 1e3:.3f} mW")

# Cut in the middle of the line after the first half
middle = len(lines) // 2
with open(f"{folder}/power_breakdown_cut.tsv", "w") as handle:
    handle.writelines(lines[:middle])
    handle.write(lines[middle][:len(lines[middle]) // 2])
print(f"power_breakdown_bad: cut at line {middle + 1} of {len(lines)}")
