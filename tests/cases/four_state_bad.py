#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# four_state_bad.py : netlist with the tx_valid[0] logic left unreset
# ------------------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
RESET = re.compile(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = ("Q", "X", "Y")
PORT = "tx_valid[0]"

source, target = sys.argv[1:3]
statements = open(source).read().split(";")

# Cell and driver of every net
cells = {}
drivers = {}
for number, statement in enumerate(statements):
    instance = INSTANCE.match(statement)
    if not instance:
        continue
    pins = dict((pin, net.strip()) for pin, net in PIN.findall(statement))
    cells[number] = (instance.group(1), instance.group(2).strip(), pins)
    for pin in OUTPUTS:
        if pin in pins:
            drivers[pins[pin]] = number

# Back from the port through buffers to its flop
net = PORT
while net in drivers and cells[drivers[net]][0].startswith("sg13g2_buf"):
    net = cells[drivers[net]][2]["A"]
if net not in drivers or "RESET_B" not in cells[drivers[net]][2]:
    sys.exit(f"four_state_bad: {PORT} is not driven by a reset flop")
port_flop = drivers[net]

# A flop with D known in reset recovers at the next edge, so the reset goes
# from the flops that feed its D as well
unreset = {port_flop}
pending = [cells[port_flop][2]["D"]]
visited = set()
while pending:
    net = pending.pop()
    if net in visited or net not in drivers:
        continue
    visited.add(net)
    cell, name, pins = cells[drivers[net]]
    if "RESET_B" in pins:
        unreset.add(drivers[net])
    elif "CLK" not in pins:
        pending += [value for pin, value in pins.items() if pin not in OUTPUTS]

for number in unreset:
    statements[number] = RESET.sub(".RESET_B(1'b1)", statements[number])
open(target, "w").write(";".join(statements))
print(f"four_state_bad: reset tied high on {cells[port_flop][1]} and {len(unreset) - 1} flops feeding it")
