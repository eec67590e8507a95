#!/usr/bin/env python3
"""Every functional output port of the final netlist is driven by one buffer from a flip-flop, with no logic between.
Scan outputs are listed, not held to it, since a chain ends on a functional flop whose own loads may be buffered."""
import argparse
import collections
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="charlock_cpe")
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
if not module:
    print(f"FAIL port-path: no module {args.top} in {args.netlist}")
    sys.exit(1)
body = module.group(1)

# Ports
ports = []
for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", body, re.M):
    if high:
        ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    else:
        ports.append(name)
if not ports:
    print("FAIL port-path: no output ports read")
    sys.exit(1)

# Drivers of each net
drivers = {}
instances = {}
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
    if cell in ("input", "output", "wire", "module", "assign"):
        continue
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    instances[name] = (cell, connections)
    for pin, net in connections.items():
        if pin in OUTPUT_PINS and net:
            drivers[net] = name

# Walk back from each pin
failures = 0
kinds = collections.Counter()
for port in ports:
    net = port
    path = []
    while net in drivers and len(path) < 4:
        cell, connections = instances[drivers[net]]
        path.append((drivers[net], cell))
        if not BUFFER.match(cell):
            break
        net = connections.get("A", "")
    cells = [cell for _, cell in path]
    kinds[" <- ".join(cells)] += 1
    if len(cells) == 2 and BUFFER.match(cells[0]) and FLOP.match(cells[1]):
        continue
    if port.startswith("scan_out"):
        print(f"scan path {port}: " + " <- ".join(f"{cell} {name}" for name, cell in path))
        continue
    failures += 1
    print(f"wrong path {port}: " + " <- ".join(f"{cell} {name}" for name, cell in path))

for kind, count in sorted(kinds.items()):
    print(f"ports {count:4d}: pin <- {kind}")
if failures:
    print(f"FAIL port-path: {failures} of {len(ports)} output ports have more than one buffer or logic before their flop")
    sys.exit(1)
print(f"PASS port-path: each functional output port is one buffer from its flip-flop ({len(ports)} ports read)")
