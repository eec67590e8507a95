"""Gate-level model of a flat netlist for test generation.

The netlist's cells become primitive operations on numbered signals, in topological order. Every input pin of a
standard cell has a signal of its own, a buffer of its net, so that a fault can sit on the pin or on the net. Each
scan flip-flop has a state signal, which the capture reads as a pseudo input, and a next-state signal, which the
capture observes. Clock pins carry a clock pulse as a value: 1 where the pulse arrives in this cycle.
"""

import re
from collections import defaultdict

# Primitive operations
OP_CONST0, OP_CONST1, OP_CONSTX, OP_BUF, OP_NOT, OP_AND, OP_OR, OP_XOR = range(8)
OP_NAMES = ["const0", "const1", "constx", "buf", "not", "and", "or", "xor"]

FLOP_PINS = ("D", "SCD", "SCE", "RESET_B", "CLK")


def parse_liberty(path):
    """Pins, directions and functions of the library's cells."""
    text = open(path).read()
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin = match.group(1)
            rest = body[match.end():match.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("\n    pin")[0])
            pins[pin] = (direction.group(1) if direction else "internal", function.group(1) if function else None)
        cells[name] = pins
    return cells


class Expression:
    """A Liberty function as a tree: ('var', name), ('not', e), ('and', a, b), ('or', a, b), ('xor', a, b), ('const', v)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse the function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() is not None and (self.peek()[0].isalpha() or self.peek() in ("(", "!"))):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    a, b = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def parse_netlist(path):
    """Ports, assignments and cell instances of a flat structural Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction = match.group(1)
        for port in match.group(5).split(","):
            port = port.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    assigns = []
    for match in re.finditer(r"\bassign\s+(" + name + r"(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        assigns.append((normal(match.group(1)), normal(match.group(2))))
    instances = []
    for match in re.finditer(r"\b(\w+)\s+(" + name + r")\s*\((\s*\..*?)\)\s*;", body, re.S):
        cell, instance, connections = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            value = pin.group(2)
            if not value:
                pins[pin.group(1)] = None
            elif value.startswith("{"):
                # a bus of a macro, most significant bit first
                bits = [normal(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = normal(value)
        instances.append((cell, normal(instance), pins))
    return module.group(1), ports, assigns, instances


def normal(net):
    """A net's name without escapes or spaces, a bit as name[n]."""
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
        if " " in net:
            head, tail = net.split(" ", 1)
            net = head + tail.strip()
    return re.sub(r"\s+", "", net)


class Circuit:
    """Signals and operations of the capture and shift models."""

    CONST0, CONST1, CONSTX = 0, 1, 2

    def __init__(self, netlist, liberty, macro_cells):
        self.library = parse_liberty(liberty)
        self.top, self.ports, assigns, self.instances = parse_netlist(netlist)
        self.signal_names = ["1'b0", "1'b1", "x"]
        self.signal_index = {}
        self.ops = [(OP_CONST0, 0, -1, -1), (OP_CONST1, 1, -1, -1), (OP_CONSTX, 2, -1, -1)]
        self.pending = []
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.pin_signal = {}
        self.cell_output = {}
        self.flops = []
        self.faults = []
        self.macro_loads = set()
        self.macro_cells = set(macro_cells)
        self.functions = {}
        self.build()

    # Signals
    def net(self, name):
        if name is None:
            return None
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        if name in ("1'b0", "1'h0", "'0"):
            return self.CONST0
        if name in ("1'b1", "1'h1", "'1"):
            return self.CONST1
        if name not in self.signal_index:
            self.signal_index[name] = len(self.signal_names)
            self.signal_names.append(name)
        return self.signal_index[name]

    def new_signal(self, name):
        self.signal_names.append(name)
        return len(self.signal_names) - 1

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.library[cell][pin][1]
            self.functions[key] = Expression(text).tree
        return self.functions[key]

    # Model
    def build(self):
        driven = {}
        body = []
        self.inputs = []
        self.outputs = []
        for port, direction in self.ports.items():
            signal = self.net(port)
            if direction == "input":
                self.inputs.append(signal)
                driven[signal] = ("port", port)
            else:
                self.outputs.append(signal)
        for cell, instance, pins in self.instances:
            if cell in self.macro_cells:
                for pin, net in pins.items():
                    if net is None:
                        continue
                    signal = self.net(net)
                    if re.match(r"[AB]_DOUT", pin):
                        body.append(("macro", signal))
                        driven[signal] = ("macro", instance)
                    else:
                        self.macro_loads.add(signal)
                continue
            library = self.library.get(cell)
            if library is None:
                raise KeyError(f"cell {cell} of {instance} is not in the library")
            inputs = [pin for pin, (direction, _) in library.items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in library.items() if direction == "output"]
            if not inputs and not outputs:
                continue
            pin_signals = {}
            for pin in inputs:
                net = pins.get(pin)
                source = self.net(net) if net is not None else self.CONSTX
                pin_signal = self.new_signal(f"{instance}/{pin}")
                body.append(("pin", pin_signal, source))
                pin_signals[pin] = pin_signal
                self.pin_signal[(instance, pin)] = pin_signal
                self.faults.append((pin_signal, instance, pin))
            out_signals = {}
            for pin in outputs:
                net = pins.get(pin)
                signal = self.net(net) if net is not None else self.new_signal(f"{instance}/{pin}")
                out_signals[pin] = signal
                driven[signal] = ("cell", instance)
                self.cell_output[(instance, pin)] = signal
                self.faults.append((signal, instance, pin))
            if cell.startswith("sg13g2_sdfrbpq"):
                state = self.new_signal(f"{instance}/state")
                next_state = self.new_signal(f"{instance}/next")
                flop = {"instance": instance, "state": state, "next": next_state, "q": out_signals["Q"]}
                flop.update({pin: pin_signals[pin] for pin in FLOP_PINS})
                self.flops.append(flop)
                body.append(("flop", flop))
            elif cell.startswith("sg13g2_slgcp"):
                body.append(("gate", out_signals["GCLK"], pin_signals["CLK"], pin_signals["GATE"], pin_signals["SCE"]))
            elif cell.startswith("sg13g2_tiehi"):
                body.append(("tie", out_signals["L_HI"], 1))
            elif cell.startswith("sg13g2_tielo"):
                body.append(("tie", out_signals["L_LO"], 0))
            else:
                for pin, signal in out_signals.items():
                    body.append(("comb", signal, cell, pin, pin_signals))
        self.driven = driven
        self.order(body)

    def order(self, body):
        """Operations in topological order: a cell is emitted once all its inputs are."""
        ready = set([self.CONST0, self.CONST1, self.CONSTX]) | set(self.inputs)
        items = []
        needs = []
        for item in body:
            kind = item[0]
            if kind == "macro":
                items.append((item, [], [item[1]]))
            elif kind == "pin":
                items.append((item, [item[2]], [item[1]]))
            elif kind == "flop":
                flop = item[1]
                items.append((("flop_q", flop), [], [flop["q"]]))
                items.append((("flop_next", flop), [flop[p] for p in FLOP_PINS], [flop["next"]]))
            elif kind == "gate":
                items.append((item, list(item[2:5]), [item[1]]))
            elif kind == "tie":
                items.append((item, [], [item[1]]))
            else:
                items.append((item, list(item[4].values()), [item[1]]))
        waiting = defaultdict(list)
        count = []
        queue = []
        for index, (item, inputs, outputs) in enumerate(items):
            missing = [s for s in set(inputs) if s not in ready]
            count.append(len(missing))
            for s in missing:
                waiting[s].append(index)
            if not missing:
                queue.append(index)
        emitted = 0
        position = 0
        while position < len(queue):
            index = queue[position]
            position += 1
            item, _, outputs = items[index]
            self.emit(item)
            emitted += 1
            for s in outputs:
                if s in ready:
                    continue
                ready.add(s)
                for other in waiting.pop(s, []):
                    count[other] -= 1
                    if count[other] == 0:
                        queue.append(other)
        if emitted != len(items):
            stuck = [items[i][0] for i in range(len(items)) if count[i] > 0][:5]
            undriven = sorted(s for s in waiting if s not in ready)[:5]
            raise ValueError(f"combinational loop or undriven net: {len(items) - emitted} cells wait, such as "
                             f"{stuck}; nets {[self.signal_names[s] for s in undriven]}")

    def emit(self, item):
        kind = item[0]
        ops = self.ops
        if kind == "macro":
            ops.append((OP_CONSTX, item[1], -1, -1))
        elif kind == "pin":
            ops.append((OP_BUF, item[1], item[2], -1))
        elif kind == "tie":
            ops.append((OP_CONST1 if item[2] else OP_CONST0, item[1], -1, -1))
        elif kind == "flop_q":
            ops.append((OP_BUF, item[1]["q"], item[1]["state"], -1))
        elif kind == "flop_next":
            # next = CLK ? (RESET_B ? (SCE ? SCD : D) : 0) : state
            flop = item[1]
            t = [self.new_signal(f"{flop['instance']}/t{i}") for i in range(7)]
            ops.append((OP_NOT, t[0], flop["SCE"], -1))
            ops.append((OP_AND, t[1], flop["SCE"], flop["SCD"]))
            ops.append((OP_AND, t[2], t[0], flop["D"]))
            ops.append((OP_OR, t[3], t[1], t[2]))
            ops.append((OP_AND, t[4], t[3], flop["RESET_B"]))
            ops.append((OP_AND, t[5], t[4], flop["CLK"]))
            ops.append((OP_NOT, t[6], flop["CLK"], -1))
            hold = self.new_signal(f"{flop['instance']}/hold")
            ops.append((OP_AND, hold, t[6], flop["state"]))
            ops.append((OP_OR, flop["next"], t[5], hold))
        elif kind == "gate":
            # the gated clock pulses where its clock pulses and the latched enable or the test enable is high
            out, clock, gate, test = item[1:]
            enable = self.new_signal(f"{self.signal_names[out]}/enable")
            ops.append((OP_OR, enable, gate, test))
            ops.append((OP_AND, out, clock, enable))
        else:
            _, out, cell, pin, pin_signals = item
            self.compile(self.function(cell, pin), out, pin_signals)

    def compile(self, tree, out, pin_signals):
        kind = tree[0]
        if kind == "var":
            self.ops.append((OP_BUF, out, pin_signals[tree[1]], -1))
            return
        if kind == "const":
            self.ops.append((OP_CONST1 if tree[1] else OP_CONST0, out, -1, -1))
            return
        operands = []
        for child in tree[1:]:
            if child[0] == "var":
                operands.append(pin_signals[child[1]])
            else:
                temporary = self.new_signal(f"{self.signal_names[out]}/t")
                self.compile(child, temporary, pin_signals)
                operands.append(temporary)
        code = {"not": OP_NOT, "and": OP_AND, "or": OP_OR, "xor": OP_XOR}[kind]
        self.ops.append((code, out, operands[0], operands[1] if len(operands) > 1 else -1))
