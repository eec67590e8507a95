#!/usr/bin/env python3
"""Copy a netlist with two neighbouring flip-flops of a chain swapped in the chain's order, for the serial pattern
simulation's bad input: the scan data pins of the two flops and of the flop after them are rewired, so that the
chain runs ... P, B, A, N ... where it ran ... P, A, B, N ....

usage: swap_flops.py NETLIST PATTERNS_JSON CHAIN POSITION OUT
"""

import json
import re
import sys


def scd_net(text, instance):
    escaped = re.escape(instance)
    match = re.search(r"\\?" + escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"swap_flops: {instance} is not in the netlist")
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    return match, pin


def main():
    netlist, patterns, chain, position, out = sys.argv[1:6]
    chains = json.load(open(patterns))["chains"]
    flops = chains[int(chain)][int(position):int(position) + 3]
    if len(flops) != 3:
        raise SystemExit("swap_flops: the chain has no three flops at that position")
    text = open(netlist).read()
    nets = {}
    for flop in flops:
        _, pin = scd_net(text, flop)
        nets[flop] = pin.group(1)
    first, second, after = flops
    new = {second: nets[first], first: nets[after], after: nets[second]}
    for flop, net in new.items():
        match, pin = scd_net(text, flop)
        start = match.start(1) + pin.start(1)
        end = match.start(1) + pin.end(1)
        text = text[:start] + net + text[end:]
    open(out, "w").write(text)
    print(f"chain {chain}: {first} and {second} swapped")


if __name__ == "__main__":
    main()
