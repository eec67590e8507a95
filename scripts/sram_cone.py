#!/usr/bin/env python3
"""Flops that drive the template SRAMs' inputs, and the flops one register level behind them, must not use an
asynchronous reset, but for the exceptions that --allow names."""

import argparse
import fnmatch
import os
import re
import sys
from collections import deque

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
parser.add_argument("--pins", default="", help="input pins to start from; every input but the clocks if not given")
parser.add_argument("--allow", action="append", default=[],
                    help="FLOPS=VIAS: flops matching FLOPS may use an asynchronous reset where they reach the SRAMs only "
                         "through pin registers matching VIAS (shell patterns on instance names, each list split by |)")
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
        self.inputs = set()
        self.clocks = set()
        self.functions = {}
        self.kind = "logic"
        self.asynchronous = {}
        self.next_state = set()
        self.clocked_on = set()
        self.scan = set()
        self.gate_enable = set()
        self.gate_clock = set()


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
            in_test_cell = any(group == "test_cell" for group, _ in stack)
            if key == "direction" and value == "output" and pin and not in_test_cell:
                cell.outputs.add(re.sub(r"\[.*", "", pin))
            elif key == "direction" and value == "input" and pin and not in_test_cell:
                cell.inputs.add(re.sub(r"\[.*", "", pin))
            elif key == "clock" and value == "true" and pin and not in_test_cell:
                cell.clocks.add(re.sub(r"\[.*", "", pin))
            elif key == "signal_type" and pin and value in ("test_scan_in", "test_scan_enable",
                                                              "test_scan_enable_inverted"):
                cell.scan.add(pin)
            elif key == "clock_gate_enable_pin" and value == "true" and pin:
                cell.gate_enable.add(pin)
            elif key == "clock_gate_clock_pin" and value == "true" and pin:
                cell.gate_clock.add(pin)
            elif key == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif key == "next_state" and stack and stack[-1][0] in ("ff", "ff_bank"):
                cell.next_state.update(re.findall(r"[A-Za-z_]\w*", value))
            elif key == "clocked_on" and stack and stack[-1][0] in ("ff", "ff_bank"):
                cell.clocked_on.update(re.findall(r"[A-Za-z_]\w*", value))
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


# Backward cones, cut at flops, clock gates, latches, macros and ports
def cone(start, notes):
    queue = deque(bit for bit in start if bit not in ("1'b0", "1'b1"))
    seen = set(queue)
    flops = set()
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
            if kind in ("latch", "macro", "gate"):
                notes.append(f"cone stops at {cell_name} {driver[0]}")
                continue
            next_bits = [b for pin, bits in connections.items() if pin not in cells[cell_name].outputs for b in bits]
        for next_bit in next_bits:
            if next_bit not in seen and next_bit not in ("1'b0", "1'b1"):
                seen.add(next_bit)
                queue.append(next_bit)
    return flops, len(seen)


def pin_bits(instance, pins):
    cell_name, connections = by_name[instance]
    return [bit for pin in sorted(pins) for bit in connections.get(pin, [])]


def clock_gates(instance):
    """Clock gates on the way from a flop's clock pin to the clock port, through buffers and inverters."""
    cell_name, connections = by_name[instance]
    queue = deque(pin_bits(instance, cells[cell_name].clocked_on))
    seen = set(queue)
    gates = set()
    while queue:
        bit = queue.popleft()
        driver = drivers.get(bit)
        if driver is None:
            continue
        if driver[0] == "assign":
            next_bits = [driver[1]]
        else:
            cell_name, connections = by_name[driver[0]]
            cell = cells[cell_name]
            if cell.kind == "gate":
                gates.add(driver[0])
                next_bits = pin_bits(driver[0], cell.gate_clock)
            elif cell.kind == "logic":
                next_bits = [b for pin, bits in connections.items() if pin not in cell.outputs for b in bits]
            else:
                continue
        for next_bit in next_bits:
            if next_bit not in seen and next_bit not in ("1'b0", "1'b1"):
                seen.add(next_bit)
                queue.append(next_bit)
    return gates


def asynchronous_in_use(flop):
    cell_name, connections = by_name[flop]
    found = []
    for pin, inactive in cells[cell_name].asynchronous.items():
        bits = connections.get(pin, [])
        if len(bits) != 1:
            found.append(f"{pin} is not connected")
        elif constant_of(bits[0]) != inactive:
            found.append(f"{pin} driven by {source_of(bits[0])}")
    return found


macros = [(name, connections) for cell_name, name, connections in instances if cell_name == args.macro]
if not macros:
    fail(f"no instance of {args.macro} in {args.netlist}")
macro_cell = cells[args.macro]
if args.pins:
    wanted = args.pins.split(",")
else:
    wanted = sorted(macro_cell.inputs - macro_cell.clocks)
    if not wanted:
        fail(f"{args.macro} has no input pins in the Liberty files")
start = []
for name, connections in macros:
    for pin in wanted:
        if pin not in connections:
            fail(f"{name} has no connection on {pin}")
        start += connections[pin]

allowed = []
for rule in args.allow:
    if "=" not in rule:
        fail(f"--allow {rule} is not FLOPS=VIAS")
    flop_patterns, via_patterns = rule.split("=", 1)
    allowed.append((rule, flop_patterns.split("|"), via_patterns.split("|")))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

# Pin registers, then the flops behind each: its data inputs with the scan pins at their functional values, and
# the enables of the clock gates on its clock path
notes = []
pin_registers, pin_nets = cone(start, notes)
behind = {}
gate_count = set()
for register in sorted(pin_registers):
    cell_name, _ = by_name[register]
    cell = cells[cell_name]
    data_pins = cell.next_state - cell.scan - cell.clocked_on
    if not data_pins:
        fail(f"{register} ({cell_name}) has no data pin in its Liberty next_state")
    gates = clock_gates(register)
    gate_count |= gates
    bits = pin_bits(register, data_pins)
    for gate in gates:
        bits += pin_bits(gate, cells[by_name[gate][0]].gate_enable)
    flops, _ = cone(bits, notes)
    for flop in flops:
        behind.setdefault(flop, set()).add(register)
second_level = set(behind) - pin_registers

violations = []
exceptions = []
for flop in sorted(pin_registers):
    for found in asynchronous_in_use(flop):
        violations.append(f"{flop} ({by_name[flop][0]}), pin register: {found}")
for flop in sorted(second_level):
    found = asynchronous_in_use(flop)
    if not found:
        continue
    vias = sorted(behind[flop])
    rule = next((r for r in allowed if matches(flop, r[1]) and all(matches(via, r[2]) for via in vias)), None)
    if rule:
        exceptions.append((flop, rule[0], len(vias)))
        continue
    outside = [via for via in vias if not any(matches(flop, r[1]) and matches(via, r[2]) for r in allowed)]
    violations.append(f"{flop} ({by_name[flop][0]}), behind {', '.join(outside[:3])}"
                      f"{' and more' if len(outside) > 3 else ''}: {'; '.join(found)}")

for note in sorted(set(notes)):
    print(f"note: {note}")
print(f"{len(macros)} instances of {args.macro}, pins {', '.join(wanted)}: {pin_nets} nets and {len(pin_registers)} "
      f"pin registers; behind them {len(second_level)} flops and {len(gate_count)} clock gates")
for flop, rule, count in exceptions:
    print(f"allowed asynchronous reset: {flop} behind {count} pin registers, all of them in the exception")
for rule in allowed:
    if not any(e[1] == rule[0] for e in exceptions):
        violations.append(f"--allow {rule[0]} matches no flop with an asynchronous reset")
if not pin_registers:
    fail("no flop found in the cone")
if not second_level:
    fail("no flop found behind the pin registers")
if violations:
    for violation in violations:
        print(f"asynchronous reset in use: {violation}")
    fail(f"{len(violations)} asynchronous resets in use in the cone")
print(f"PASS SRAM pin cone: {len(pin_registers)} pin registers and {len(second_level)} flops behind them at "
      f"{len(macros)} template SRAMs, none with an asynchronous reset in use"
      f"{f' but {len(exceptions)} allowed' if exceptions else ''}")
