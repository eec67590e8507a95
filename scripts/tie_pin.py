#!/usr/bin/env python3
"""Copy a flat netlist with one pin of one instance tied to a constant."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("instance", help="instance name, or a pattern with '*', that matches exactly one instance")
parser.add_argument("pin")
parser.add_argument("value", choices=["0", "1"])
args = parser.parse_args()

text = open(args.netlist).read()
name = args.instance.replace("\\[", "[").replace("\\]", "]")
wanted = re.compile(".*".join(re.escape(part) for part in name.split("*")) + r"\Z")
headers = [match for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", text, re.M) if wanted.match(match.group(1))]
if len(headers) != 1:
    sys.exit(f"{len(headers)} instances match {name} in {args.netlist}")
header = headers[0]

# The instance's connections run to the first ');' after its header
end = text.index(");", header.end())
body = text[header.end():end]
connection = re.search(r"\." + re.escape(args.pin) + r"\((.*?)\)(?=\s*[,)]|\s*$)", body, re.S)
if not connection:
    sys.exit(f"pin {args.pin} not found on {header.group(1)}")
body = body[:connection.start()] + f".{args.pin}(1'b{args.value})" + body[connection.end():]

with open(args.output, "w") as out:
    out.write(text[:header.end()] + body + text[end:])
print(f"{header.group(1)}/{args.pin} was {connection.group(1).strip()}, now 1'b{args.value}")
