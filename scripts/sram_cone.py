#!/usr/bin/env python3
"""Flops in the input cone of the template SRAMs' address, data and enable pins must not use an asynchronous reset."""

import argparse
import os
import re
import sys
from collections import deque

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
parser.add_argument("--pins", default="A_ADDR,A_DIN,A_MEN,A_WEN,A_REN")
args = parser.parse_args()


def fail(message):
    print(f"FAIL SRAM pin cone: {message}")
    sys.exit(1)


for path in [args.netlist] + args.liberty:
    if not os.path.isfile(path):
        fail(f"{path} is missing")


# Liberty: output pins, functions, and the asynchronous pins of flops
class Cell:
    def __init__(self):
        self.outputs = set()
        self.functions = {}
        self.kind = "logic"
        self.asynchronous = {}


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    stack = []
    cell = None
    for match in token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = cells.setdefault(name, Cell())
            elif cell is not None and group in ("ff", "ff_bank"):
                cell.kind = "flop"
            elif cell is not None and group in ("latch", "latch_bank", "statetable") and cell.kind == "logic":
                cell.kind = "latch"
            elif cell is not None and group == "memory":
                cell.kind = "macro"
        elif match.group(0) == "}":
            if not stack:
                raise SystemExit(f"FAIL SRAM pin cone: unbalanced braces in {path}")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
        elif cell is not None:
            key, value = match.group(3), match.group(4).strip().strip('"').strip()
            pin = next((name for group, name in reversed(stack) if group in ("pin", "bus")), None)
            if key == "direction" and value == "output" and pin:
                cell.outputs.add(re.sub(r"\[.*", "", pin))
            elif key == "function" and pin:
                cell.functions[pin] = value.replace(" ", "")
            elif key in ("clear", "preset") and stack and stack[-1][0] in ("ff", "ff_bank"):
                for term in re.findall(r"!?\w+'?", value):
                    negated = term.startswith("!") or term.endswith("'")
                    cell.asynchronous[term.strip("!'")] = 1 if negated else 0


cells = {}
for path in args.liberty:
    read_liberty(path, cells)
if args.macro not in cells:
    fail(f"{args.macro} is in none of the Liberty files")

# Netlist: one flat module of cells
source = open(args.netlist).read()
source = re.sub(r"\(\*.*?\*\)", " ", source, flags=re.S)
tokens = re.findall(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", source,
                    flags=re.S)
tokens = [t[1:] if t.startswith("\\") else t for t in tokens if not t.startswith(("//", "/*"))]

widths = {}
ports = {}
instances = []
assigns = []
position = 0


def take(expected=None):
    global position
    if position >= len(tokens):
        fail(f"{args.netlist} ends early")
    value = tokens[position]
    if expected is not None and value != expected:
        fail(f"{args.netlist}: expected '{expected}', found '{value}' at token {position}")
    position += 1
    return value


def peek():
    return tokens[position] if position < len(tokens) else None


def read_range():
    take("[")
    msb = int(take())
    take(":")
    lsb = int(take())
    take("]")
    return msb, lsb


def bits_of(name):
    if name not in widths or widths[name] is None:
        return [name]
    msb, lsb = widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_expression():
    """Bits of an expression, most significant first; a constant bit reads as '1'b0' or '1'b1'."""
    if peek() == "{":
        take("{")
        if peek().isdigit() and tokens[position + 1] == "{":
            count = int(take())
            take("{")
            bits = []
            while True:
                bits += read_expression()
                if take() == "}":
                    break
            take("}")
            return bits * count
        bits = []
        while True:
            bits += read_expression()
            if take() == "}":
                return bits
    word = take()
    if "'" in word:
        size, value = word.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base != "b":
            digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
        digits = digits.zfill(int(size)) if size else digits
        return [f"1'b{d}" for d in digits]
    if peek() == "[":
        take("[")
        first = int(take())
        if peek() == ":":
            take(":")
            second = int(take())
            take("]")
            step = -1 if first >= second else 1
            return [f"{word}[{i}]" for i in range(first, second + step, step)]
        take("]")
        return [f"{word}[{first}]"]
    return bits_of(word)


modules = 0
while position < len(tokens):
    word = take()
    if word == "module":
        modules += 1
        while take() != ";":
            pass
    elif word == "endmodule":
        continue
    elif word in ("input", "output", "inout", "wire"):
        bus = None
        if peek() == "[":
            bus = read_range()
        while True:
            name = take()
            widths[name] = bus
            if word != "wire":
                ports[name] = word
            if take() == ";":
                break
    elif word == "assign":
        target = read_expression()
        take("=")
        value = read_expression()
        take(";")
        if len(target) != len(value):
            fail(f"assign of {len(value)} bits to {len(target)}")
        assigns += list(zip(target, value))
    else:
        if word not in cells:
            fail(f"cell {word} of {args.netlist} is in none of the Liberty files")
        if peek() == "#":
            fail(f"parameters on cell {word} are not read")
        name = take()
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = read_expression() if peek() != ")" else []
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances.append((word, name, connections))
if modules != 1:
    fail(f"{args.netlist} holds {modules} modules, not one flat module")

# Drivers of every bit
drivers = {}
for cell_name, name, connections in instances:
    cell = cells[cell_name]
    for pin, bits in connections.items():
        if pin in cell.outputs:
            for bit in bits:
                drivers[bit] = (name, pin)
for target, value in assigns:
    drivers[target] = ("assign", value)
by_name = {name: (cell_name, connections) for cell_name, name, connections in instances}


def constant_of(bit, depth=0):
    """Constant reached from a bit through tie cells, buffers and inverters, or None."""
    if bit in ("1'b0", "1'b1"):
        return int(bit[-1])
    driver = drivers.get(bit)
    if driver is None or depth > 64:
        return None
    if driver[0] == "assign":
        return constant_of(driver[1], depth + 1)
    cell_name, connections = by_name[driver[0]]
    function = cells[cell_name].functions.get(driver[1], "")
    if function in ("0", "1"):
        return int(function)
    inputs = [pin for pin in connections if pin not in cells[cell_name].outputs]
    if len(inputs) == 1 and len(connections[inputs[0]]) == 1:
        value = constant_of(connections[inputs[0]][0], depth + 1)
        if value is None:
            return None
        pin = inputs[0]
        if function in (pin, f"({pin})"):
            return value
        if function in (f"!{pin}", f"!({pin})", f"{pin}'", f"({pin})'"):
            return 1 - value
    return None


def source_of(bit):
    driver = drivers.get(bit)
    if driver is None:
        return f"port {bit}" if re.sub(r"\[.*", "", bit) in ports else f"undriven net {bit}"
    return f"{driver[0]}/{driver[1]}" if driver[0] != "assign" else f"assign from {driver[1]}"


# Backward cone from the macro pins, cut at flops, latches, macros and ports
wanted = args.pins.split(",")
macros = [(name, connections) for cell_name, name, connections in instances if cell_name == args.macro]
if not macros:
    fail(f"no instance of {args.macro} in {args.netlist}")
queue = deque()
for name, connections in macros:
    for pin in wanted:
        if pin not in connections:
            fail(f"{name} has no connection on {pin}")
        queue.extend(bit for bit in connections[pin] if bit not in ("1'b0", "1'b1"))

seen = set(queue)
flops = set()
notes = []
while queue:
    bit = queue.popleft()
    driver = drivers.get(bit)
    if driver is None:
        notes.append(f"cone reaches {source_of(bit)}")
        continue
    if driver[0] == "assign":
        next_bits = [driver[1]]
    else:
        cell_name, connections = by_name[driver[0]]
        kind = cells[cell_name].kind
        if kind == "flop":
            flops.add(driver[0])
            continue
        if kind in ("latch", "macro"):
            notes.append(f"cone stops at {cell_name} {driver[0]}")
            continue
        next_bits = [b for pin, bits in connections.items() if pin not in cells[cell_name].outputs for b in bits]
    for next_bit in next_bits:
        if next_bit not in seen and next_bit not in ("1'b0", "1'b1"):
            seen.add(next_bit)
            queue.append(next_bit)

# Each flop's asynchronous pins must be tied inactive
violations = []
for flop in sorted(flops):
    cell_name, connections = by_name[flop]
    for pin, inactive in cells[cell_name].asynchronous.items():
        bits = connections.get(pin, [])
        if len(bits) != 1:
            violations.append(f"{flop} ({cell_name}): {pin} is not connected")
        elif constant_of(bits[0]) != inactive:
            violations.append(f"{flop} ({cell_name}): {pin} driven by {source_of(bits[0])}")

for note in sorted(set(notes)):
    print(f"note: {note}")
print(f"{len(macros)} instances of {args.macro}, pins {', '.join(wanted)}: {len(seen)} nets and {len(flops)} flops "
      f"in the cone")
if not flops:
    fail("no flop found in the cone")
if violations:
    for violation in violations:
        print(f"asynchronous reset in use: {violation}")
    fail(f"{len(violations)} of {len(flops)} flops in the cone use an asynchronous reset")
print(f"PASS SRAM pin cone: {len(flops)} flops in the cone of {len(macros)} template SRAMs, none with an asynchronous "
      f"reset in use")
