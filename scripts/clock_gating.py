#!/usr/bin/env python3
"""Register groups that hold their value through a multiplexer on their own output, and the share of flops behind a clock gate."""

import argparse
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--ungated", help="groups left on their multiplexers, one a line: name, then the reason")
parser.add_argument("--max-bits", type=int, default=4, help="largest group that may stay ungated without a reason")
parser.add_argument("--cone-inputs", type=int, default=14)
parser.add_argument("--cone-depth", type=int, default=8)
args = parser.parse_args()


def fail(message):
    print(f"FAIL clock gating: {message}")
    sys.exit(1)


for path in [args.netlist] + args.liberty + ([args.ungated] if args.ungated else []):
    if not os.path.isfile(path):
        fail(f"{path} is missing")


# Liberty: pin directions and functions, flops with their clock and next state, clock gate outputs
class Cell:
    def __init__(self):
        self.outputs = set()
        self.inputs = set()
        self.functions = {}
        self.kind = "logic"
        self.clock = None
        self.next_state = None
        self.gate_outputs = set()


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
            elif cell is not None and group in ("ff", "ff_bank") and "test_cell" not in [g for g, _ in stack]:
                cell.kind = "flop"
            elif cell is not None and group in ("latch", "latch_bank", "statetable") and cell.kind == "logic":
                cell.kind = "latch"
            elif cell is not None and group == "memory":
                cell.kind = "macro"
        elif match.group(0) == "}":
            if not stack:
                fail(f"unbalanced braces in {path}")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
        elif cell is not None and "test_cell" not in [g for g, _ in stack]:
            key, value = match.group(3), match.group(4).strip().strip('"').strip()
            pin = next((name for group, name in reversed(stack) if group in ("pin", "bus")), None)
            if key == "direction" and pin:
                base = re.sub(r"\[.*", "", pin)
                if value == "output":
                    cell.outputs.add(base)
                elif value == "input":
                    cell.inputs.add(base)
            elif key == "function" and pin:
                cell.functions[pin] = value
            elif key == "clock_gate_out_pin" and value == "true" and pin:
                cell.gate_outputs.add(pin)
            elif key == "clocked_on" and stack[-1][0] == "ff":
                cell.clock = value.strip("!' ")
            elif key == "next_state" and stack[-1][0] == "ff":
                cell.next_state = value


cells = {}
for path in args.liberty:
    read_liberty(path, cells)
for name, cell in cells.items():
    if cell.gate_outputs:
        cell.kind = "gate"


# Boolean functions of Liberty, evaluated on truth tables held as integers
def evaluate(expression, values, ones):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def step():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word = step()
        if word == "!":
            value = ones ^ primary()
        elif word == "(":
            value = disjunction()
            step()
        elif word in ("0", "1"):
            value = ones if word == "1" else 0
        else:
            value = values[word]
        while peek() == "'":
            step()
            value ^= ones
        return value

    # A space between two terms is an AND as well
    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                step()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            step()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            step()
            value |= exclusive()
        return value

    return disjunction()


# Netlist: one flat module of cells
source = open(args.netlist).read()
source = re.sub(r"\(\*.*?\*\)", " ", source, flags=re.S)
tokens = re.findall(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", source,
                    flags=re.S)
tokens = [t[1:] if t.startswith("\\") else t for t in tokens if not t.startswith(("//", "/*"))]

widths = {}
ports = {}
instances = {}
assigns = {}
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
    if widths.get(name) is None:
        return [name]
    msb, lsb = widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_expression():
    if peek() == "{":
        take("{")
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
        bus = read_range() if peek() == "[" else None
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
        assigns.update(zip(target, value))
    else:
        if word not in cells:
            fail(f"cell {word} of {args.netlist} is in none of the Liberty files")
        name = take()
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            bits = read_expression() if peek() != ")" else []
            take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances[name] = (word, connections)
if modules != 1:
    fail(f"{args.netlist} holds {modules} modules, not one flat module")


def resolve(bit):
    seen = 0
    while bit in assigns and seen < 64:
        bit = assigns[bit]
        seen += 1
    return bit


drivers = {}
for name, (cell_name, connections) in instances.items():
    for pin in cells[cell_name].outputs:
        if pin in connections:
            drivers[resolve(connections[pin])] = (name, pin)
for name in list(instances):
    cell_name, connections = instances[name]
    instances[name] = (cell_name, {pin: resolve(bit) for pin, bit in connections.items()})

flops = sorted(name for name, (cell_name, _) in instances.items() if cells[cell_name].kind == "flop")
if not flops:
    fail(f"no flop in {args.netlist}")

# Spare flops, found by connectivity: the output drives nothing, and the clock comes straight from a gate whose
# enables come from tie cells. A spare that a change takes is counted like any other flop.
loaded = {bit for cell_name, connections in instances.values()
          for pin, bit in connections.items() if pin not in cells[cell_name].outputs}
loaded |= {resolve(bit) for bit in assigns.values()}
loaded |= {name for name, way in ports.items() if way == "output"}


def tied(bit):
    driver = drivers.get(bit)
    return driver is not None and instances[driver[0]][0].startswith("sg13g2_tie")


def spare(name):
    cell_name, connections = instances[name]
    if any(connections.get(pin) in loaded for pin in cells[cell_name].outputs):
        return False
    driver = drivers.get(connections.get(cells[cell_name].clock))
    if driver is None or cells[instances[driver[0]][0]].kind != "gate":
        return False
    gate_pins = instances[driver[0]][1]
    return all(tied(gate_pins.get(pin)) for pin in ("GATE", "SCE"))


spares = [name for name in flops if spare(name)]
flops = [name for name in flops if name not in set(spares)]
print(f"spare flops left out: {len(spares)}")


# Backward cone of a flop's next state, cut at sequential cells, ports, the input limit and the depth limit
def cone_of(name):
    cell_name, connections = instances[name]
    cell = cells[cell_name]
    pins = re.findall(r"[A-Za-z_]\w*", cell.next_state)
    roots = {pin: connections.get(pin, "1'b0") for pin in pins}
    gates = []
    leaves = []
    depth = {bit: 0 for bit in roots.values()}
    queue = list(dict.fromkeys(roots.values()))
    for bit in queue:
        if bit in ("1'b0", "1'b1"):
            continue
        driver = drivers.get(bit)
        expandable = driver is not None and cells[instances[driver[0]][0]].kind == "logic"
        if expandable:
            driver_cell, driver_connections = instances[driver[0]]
            inputs = [driver_connections[pin] for pin in cells[driver_cell].inputs if pin in driver_connections]
            fresh = [b for b in dict.fromkeys(inputs) if b not in depth]
            open_leaves = len([b for b in queue if b not in gates and b not in leaves]) - 1
            if depth[bit] >= args.cone_depth or len(leaves) + open_leaves + len(fresh) > args.cone_inputs:
                expandable = False
        if not expandable:
            leaves.append(bit)
            continue
        gates.append(bit)
        for next_bit in fresh:
            depth[next_bit] = depth[bit] + 1
            queue.append(next_bit)
    return roots, gates, leaves


def net_value(bit, values, ones, memo):
    if bit == "1'b0":
        return 0
    if bit == "1'b1":
        return ones
    if bit in memo:
        return memo[bit]
    if bit in values:
        return values[bit]
    name, pin = drivers[bit]
    cell_name, connections = instances[name]
    cell = cells[cell_name]
    inputs = {p: net_value(connections.get(p, "1'b0"), values, ones, memo) for p in cell.inputs}
    memo[bit] = evaluate(cell.functions[pin], inputs, ones)
    return memo[bit]


def classify(name):
    """'hold' where the flop keeps Q under some condition and never inverts it, 'count' where it can also invert."""
    roots, gates, leaves = cone_of(name)
    output = instances[name][1].get("Q")
    if output not in leaves:
        return "none"
    others = [bit for bit in leaves if bit != output]
    ones = (1 << (1 << len(others))) - 1
    values = {}
    for index, bit in enumerate(others):
        pattern = 0
        block = 1 << index
        for start in range(block, 1 << len(others), 2 * block):
            pattern |= ((1 << block) - 1) << start
        values[bit] = pattern
    cofactors = []
    for q in (0, ones):
        values[output] = q
        memo = {}
        pins = {pin: net_value(bit, values, ones, memo) for pin, bit in roots.items()}
        cofactors.append(evaluate(cells[instances[name][0]].next_state, pins, ones))
    low, high = cofactors
    hold = ~low & high & ones
    invert = low & ~high & ones
    if not hold:
        return "none"
    return "count" if invert else "hold"


# Clock source of every flop through buffers and inverters
def clock_root(bit):
    for _ in range(256):
        driver = drivers.get(bit)
        if driver is None:
            return ("port", re.sub(r"\[.*", "", bit))
        cell_name, connections = instances[driver[0]]
        cell = cells[cell_name]
        if cell.kind == "gate":
            return ("gate", driver[0])
        single = [pin for pin in cell.inputs if pin in connections]
        function = cell.functions.get(driver[1], "").replace(" ", "").strip("()")
        if cell.kind == "logic" and len(single) == 1 and function.strip("!()") == single[0]:
            bit = connections[single[0]]
            continue
        return ("other", f"{driver[0]} ({cell_name})")
    return ("other", "loop")


def root_port(bit):
    kind, where = clock_root(bit)
    while kind == "gate":
        cell_name, connections = instances[where]
        clock_pin = next(pin for pin in ("CLK", "CK", "GCLK_IN") if pin in connections)
        kind, where = clock_root(connections[clock_pin])
    return where if kind == "port" else f"({where})"


# Groups are named within charlock_cpe's body, whatever macro holds it
PREFIX = os.environ.get("DESIGN_PREFIX", "")


def group_of(name):
    if PREFIX and name.startswith(PREFIX):
        name = name[len(PREFIX):]
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*", "", name))


groups = defaultdict(lambda: {"bits": 0, "hold": 0, "count": 0, "gated": 0, "domain": set()})
gated = 0
by_domain = defaultdict(lambda: [0, 0])
unresolved = []
for name in flops:
    cell_name, connections = instances[name]
    clock_bit = connections.get(cells[cell_name].clock)
    if clock_bit is None:
        fail(f"{name} has no clock connection")
    kind, where = clock_root(clock_bit)
    if kind == "other":
        unresolved.append(f"{name}: clock from {where}")
    domain = root_port(clock_bit)
    group = groups[group_of(name)]
    group["bits"] += 1
    group["domain"].add(domain)
    by_domain[domain][1] += 1
    if kind == "gate":
        gated += 1
        group["gated"] += 1
        by_domain[domain][0] += 1
    found = classify(name)
    if found != "none":
        group[found] += 1

# Groups left ungated on purpose
reasons = {}
if args.ungated:
    for line in open(args.ungated):
        line = line.strip()
        if line and not line.startswith("#"):
            parts = line.split(None, 1)
            if len(parts) != 2:
                fail(f"{args.ungated}: '{line}' gives no reason")
            reasons[parts[0]] = parts[1]

# Report
held = {name: group for name, group in groups.items() if group["hold"] or group["count"]}
print(f"register groups with a hold condition in {os.path.basename(args.netlist)}")
print(f"{'group':52} {'bits':>5} {'hold':>5} {'count':>5} {'gated':>5}  clock")
for name in sorted(held):
    group = held[name]
    print(f"{name:52} {group['bits']:5} {group['hold']:5} {group['count']:5} {group['gated']:5}  "
          f"{','.join(sorted(group['domain']))}")
print(f"{len(held)} groups, {sum(g['hold'] + g['count'] for g in held.values())} flops with a hold condition")
print()
for domain in sorted(by_domain):
    behind, total = by_domain[domain]
    print(f"clock {domain}: {behind} of {total} flops behind a clock gate")
share = 100.0 * gated / len(flops)
print(f"share: {gated} of {len(flops)} flops behind a clock gate ({share:.1f}%)")

problems = list(unresolved)
for name, group in sorted(held.items()):
    ungated = group["bits"] - group["gated"]
    wide = group["hold"] + group["count"] > args.max_bits
    if ungated and wide and name not in reasons:
        problems.append(f"ungated: {name}, {group['hold'] + group['count']} of {group['bits']} bits held on a "
                        f"multiplexer")
for name in sorted(reasons):
    if name not in held:
        problems.append(f"listed but not held: {name}")
    elif held[name]["gated"] == held[name]["bits"]:
        problems.append(f"listed but gated: {name}")
for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'}, see the lines above")
print(f"PASS clock gating: every group of more than {args.max_bits} held bits is gated or listed, "
      f"{share:.1f}% of flops behind a clock gate")
