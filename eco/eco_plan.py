#!/usr/bin/env python3
"""Plan of a functional change on the routed database.

Simulates the synthesized netlists before and after the change, and the routed netlist, on the same random vectors,
with registers, clock gates, macros and ports as inputs. A register of the new netlist whose name differs from the
old one's only in the suffix that synthesis gives its kind (a reset taken off turns `$_DFF_PN0_` into `$_DFF_P_`) is
the same register, renamed in the routed database. Every register, gate and macro input or output port whose function
changed gets the fan-in cone of the new netlist, copied bottom up into the routed netlist; wherever a routed net
already has a cone net's function, that net is taken instead of a copy. Equal values on the vectors are only a
first sieve: an unchanged endpoint whose cones differ in structure, and every routed net taken, are decided by a
SAT proof on the cones. Cells that then drive nothing are removed.
New flip-flops become scan flops, spliced as segments into the nearest chain, and take their clock, reset and scan
enable from the nearest net of the right tree with a free load. The final netlist is proved by the sign-off run, not
here.

usage: eco_plan.py OLD_SYNTH NEW_SYNTH ROUTED_V ROUTED_DEF LIBERTY OUT_TCL OUT_JSON LEF... [-v] [--no-reuse]

-v lists the changed endpoints; --no-reuse copies every cone whole, to count what taking routed nets saves.
"""

import json
import math
import random
import re
import sys
from collections import defaultdict

MAX_FANOUT = 8
GATE_FANOUT = 3
SEGMENT_REACH = 300.0
FAR_LOAD = 400.0
CLOCK_SINKS_ADDED = 2
VECTORS = 1 << 15
ROUNDS = 8
PREFIX = "change_"
TIE_REACH = 30.0
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
TIE = {"hi": ("sg13g2_tiehi", "L_HI"), "lo": ("sg13g2_tielo", "L_LO")}
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

def function(master):
    return re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", master))


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_gate(master):
    return "lgcp" in master


def is_tie(master):
    return master.startswith("sg13g2_tie")


def is_macro(master):
    return master.startswith("RM_IHPSG13")


def is_diode(master):
    return master == "sg13g2_antennanp"


# Library pin directions
def read_lefs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.output_ports = []
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                ports = self.declared(words[1])
                (self.inputs if words[0] == "input" else self.output_ports).extend(ports)
                continue
            if words[0] == "wire":
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_plan: cannot read statement: {statement[:120]}")
            master = match.group(1)
            name = self.name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", match.group(3)):
                if net.startswith("{"):
                    bits = [self.name(b) for b in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    pins[pin] = self.name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("PORT", port)
        for port in self.output_ports:
            self.loads[port].append(("PORT", port))

    @staticmethod
    def statements(body):
        statement = []
        for token in re.split(r"(;)", body):
            if token == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    @staticmethod
    def declared(text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = [n.strip() for n in (match.group(3) if match else text).split(",") if n.strip()]
        if not match:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        step = 1 if high >= low else -1
        return [f"{n}[{b}]" for n in names for b in range(low, high + step, step)]


def read_functions(path):
    """Output functions of the library's cells, as Python expressions over their input pins."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Each net's values over the same random vectors, with registers, clock gates, macros and ports as inputs."""

    def __init__(self, netlist, outputs, functions, width, seed=1):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.seed = seed
        order = []
        state = {}
        for net in list(netlist.drivers):
            if net in state:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if state.get(current) == 2:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                inputs = []
                if driver and driver[0] != "PORT":
                    master, pins = netlist.cells[driver[0]]
                    if not (is_flop(master) or is_gate(master) or is_macro(master) or is_tie(master)):
                        inputs = [n for p, n in pins.items() if p not in outputs[master]]
                pending = [n for n in inputs if state.get(n) != 2]
                if pending and state.get(current) != 1:
                    state[current] = 1
                    stack.extend(n for n in pending if state.get(n) != 1)
                    continue
                state[current] = 2
                order.append(current)
                stack.pop()
        for net in order:
            driver = netlist.drivers.get(net)
            if driver is None:
                self.values[net] = 0
                continue
            inst, pin = driver
            if inst == "PORT":
                self.values[net] = self.leaf(("port", pin))
                continue
            master, pins = netlist.cells[inst]
            if is_tie(master):
                self.values[net] = self.mask if "hi" in master else 0
            elif is_flop(master) or is_gate(master) or is_macro(master):
                self.values[net] = self.leaf((inst, pin))
            else:
                env = {p: self.values.get(n, 0) for p, n in pins.items() if p not in outputs[master]}
                self.values[net] = eval(functions[master][pin], {}, env) & self.mask

    def leaf(self, name):
        generator = random.Random(f"{self.seed}:{name[0]}:{name[1]}")
        return generator.getrandbits(self.width)


def endpoints(netlist, outputs):
    """Every register, clock-gate and macro input pin, and every output port, with its net."""
    points = {}
    for inst, (master, pins) in netlist.cells.items():
        if is_flop(master) or is_gate(master) or is_macro(master):
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    points[(inst, pin)] = net
    for port in netlist.output_ports:
        points[("PORT", port)] = port
    return points


class Cones:
    """Combinational cones of two netlists over shared leaves (registers, clock gates, macros and ports by name). Each
    net has a structural key, the same in both netlists for the same cell over the same inputs, and each key is one
    variable of a SAT solver, given by its cell's truth table over its inputs' variables. A proof that two nets have
    the same function then works only on the parts of their cones whose structure differs."""

    CONFLICTS = 200000

    def __init__(self, first, second, outputs, functions):
        from pysat.solvers import Solver
        self.netlists = (first, second)
        self.outputs = outputs
        self.functions = functions
        self.keys = ({}, {})
        self.interned = {}
        self.tables = {}
        self.encoded = set()
        self.solver = Solver(name="cd19")
        self.differences = 0

    def source(self, side, net):
        netlist = self.netlists[side]
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net), None
        inst, pin = driver
        if inst == "PORT":
            return ("port", pin), None
        master, pins = netlist.cells[inst]
        if is_tie(master):
            return ("tie", function(master)), None
        if is_flop(master) or is_gate(master) or is_macro(master):
            return ("leaf", inst, pin), None
        inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs[master])
        return ("cell", master, pin), inputs

    def key(self, side, net):
        keys = self.keys[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            head, inputs = self.source(side, current)
            if inputs is None:
                keys[current] = self.interned.setdefault(head, len(self.interned))
                stack.pop()
                continue
            pending = [n for _, n in inputs if n not in keys]
            if pending:
                stack.extend(pending)
                continue
            full = (head, tuple((p, keys[n]) for p, n in inputs))
            keys[current] = self.interned.setdefault(full, len(self.interned))
            stack.pop()
        return keys[net]

    def same_structure(self, first_net, second_net):
        return self.key(0, first_net) == self.key(1, second_net)

    def table(self, master, pin, names):
        if (master, pin, tuple(names)) not in self.tables:
            code = self.functions[master][pin]
            rows = []
            for row in range(1 << len(names)):
                env = {name: (row >> index) & 1 for index, name in enumerate(names)}
                rows.append(eval(code, {}, env) & 1)
            self.tables[(master, pin, tuple(names))] = rows
        return self.tables[(master, pin, tuple(names))]

    @staticmethod
    def variable(key):
        return 2 * key + 1

    def encode(self, side, net):
        stack = [net]
        while stack:
            current = stack.pop()
            key = self.key(side, current)
            if key in self.encoded:
                continue
            self.encoded.add(key)
            head, inputs = self.source(side, current)
            out = self.variable(key)
            if inputs is None:
                if head[0] == "tie":
                    self.solver.add_clause([out if head[1].endswith("hi") else -out])
                continue
            names = [p for p, _ in inputs]
            literals = [self.variable(self.key(side, n)) for _, n in inputs]
            for row, value in enumerate(self.table(head[1], head[2], names)):
                clause = [-lit if (row >> index) & 1 else lit for index, lit in enumerate(literals)]
                clause.append(out if value else -out)
                self.solver.add_clause(clause)
            stack.extend(n for _, n in inputs)

    def equal(self, first_net, second_net):
        """True or False, or None where the solver gave no answer within its budget."""
        first, second = self.key(0, first_net), self.key(1, second_net)
        if first == second:
            return True
        self.encode(0, first_net)
        self.encode(1, second_net)
        self.differences += 1
        difference = 2 * self.differences
        a, b = self.variable(first), self.variable(second)
        self.solver.add_clause([-difference, a, b])
        self.solver.add_clause([-difference, -a, -b])
        self.solver.conf_budget(self.CONFLICTS)
        found = self.solver.solve_limited(assumptions=[difference])
        if found is None:
            return None
        return not found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def rename(netlist, name, to):
    """A cell of a netlist takes another name."""
    netlist.cells[to] = netlist.cells.pop(name)
    for table in (netlist.drivers,):
        for net, (inst, pin) in list(table.items()):
            if inst == name:
                table[net] = (to, pin)
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [(to if inst == name else inst, pin) for inst, pin in loads]


def rename_registers(old, new):
    """Registers of the new netlist that are old ones under another kind suffix take the old name here; the
    routed database's cell takes the new name at the end of the edits. Returns (old name, new name) pairs."""
    old_by_base = defaultdict(list)
    for inst, (master, _) in old.cells.items():
        if (is_flop(master) or is_gate(master)) and inst not in new.cells:
            old_by_base[KIND_SUFFIX.sub("", inst)].append(inst)
    pairs = []
    for inst, (master, _) in sorted(new.cells.items()):
        if not (is_flop(master) or is_gate(master)) or inst in old.cells:
            continue
        matches = old_by_base.get(KIND_SUFFIX.sub("", inst), [])
        if len(matches) == 1 and old.cells[matches[0]][0] == master:
            pairs.append((matches[0], inst))
    for old_name, new_name in pairs:
        rename(new, new_name, old_name)
    return pairs


def main():
    old_path, new_path, routed_path, def_path, lib_path, out_tcl, out_json = sys.argv[1:8]
    outputs = read_lefs([a for a in sys.argv[8:] if not a.startswith("-")])
    functions = read_functions(lib_path)
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    routed = Netlist(routed_path, outputs)
    places = read_places(def_path)
    renames = rename_registers(old, new)
    # Values of every net over several rounds of random vectors, kept as one hash a round. The first round also
    # counts each routed net's ones.
    signatures = {name: defaultdict(list) for name in ("old", "new", "routed")}
    routed_ones = {}
    for seed in range(ROUNDS):
        for name, netlist in (("old", old), ("new", new), ("routed", routed)):
            values = Simulation(netlist, outputs, functions, VECTORS, seed).values
            for net, value in values.items():
                signatures[name][net].append(hash(value))
            if name == "routed" and seed == 0:
                routed_ones = {net: bin(value).count("1") for net, value in values.items()}
            del values
    old_signature = {net: tuple(v) for net, v in signatures["old"].items()}
    new_signature = {net: tuple(v) for net, v in signatures["new"].items()}
    routed_signature = {net: tuple(v) for net, v in signatures["routed"].items()}
    del signatures

    # Endpoints whose cone changed, and new registers and gates. Different values on the vectors show a change; equal
    # values prove nothing where the difference is rare (a register write decodes a dozen address bits), so an
    # endpoint whose cone differs in structure is decided by a proof on both cones.
    old_points = endpoints(old, outputs)
    new_points = endpoints(new, outputs)
    changed = []
    proofs = Cones(old, new, outputs, functions)
    proved = 0
    for point, net in sorted(new_points.items()):
        if point in old_points and old_signature.get(old_points[point]) == new_signature.get(net):
            if proofs.same_structure(old_points[point], net):
                continue
            proved += 1
            verdict = proofs.equal(old_points[point], net)
            if verdict is None:
                raise SystemExit(f"eco_plan: no proof within {Cones.CONFLICTS} conflicts for {point[0]}/{point[1]}")
            if verdict:
                continue
        changed.append(point)
    print(f"eco_plan: {proved} endpoints with equal values and cones of different structure decided by proof")
    if "-v" in sys.argv:
        for point in changed:
            print("changed", *point)
    removed_points = sorted(p for p in old_points if p not in new_points)
    new_regs = sorted(i for i, (m, _) in new.cells.items()
                      if (is_flop(m) or is_gate(m)) and i not in old.cells)
    gone_regs = sorted(i for i, (m, _) in old.cells.items()
                       if (is_flop(m) or is_gate(m) or is_macro(m)) and i not in new.cells)
    if gone_regs:
        raise SystemExit(f"eco_plan: registers removed by the change are not handled: {gone_regs[:5]}")
    for inst in new_regs:
        if inst in routed.cells:
            raise SystemExit(f"eco_plan: new register {inst} already exists in the routed netlist")

    # Routed netlist: logical source of each net through buffers, and an index of its logic cells
    def routed_source(net):
        seen = 0
        while True:
            driver = routed.drivers.get(net)
            if driver is None:
                return ("undriven", net)
            inst, pin = driver
            if inst == "PORT":
                return ("port", pin)
            master, pins = routed.cells[inst]
            if is_buffer(master) and seen < 64:
                net = pins["A"]
                seen += 1
                continue
            if is_tie(master):
                return ("tie", function(master))
            return ("inst", inst, pin)

    def tree_nets(source):
        """Nets of the buffer tree that carries a source, root first."""
        if source[0] == "inst":
            root = routed.cells[source[1]][1][source[2]]
        elif source[0] == "port":
            root = source[1]
        else:
            return []
        nets = [root]
        index = 0
        while index < len(nets):
            for inst, pin in routed.loads.get(nets[index], []):
                if inst == "PORT":
                    continue
                master, pins = routed.cells[inst]
                if is_buffer(master):
                    for out_pin in outputs[master]:
                        if out_pin in pins:
                            nets.append(pins[out_pin])
            index += 1
        return nets

    # Routed nets by their values. A net whose function is nearly constant, such as a wide compare, is never
    # taken by value, since a few thousand vectors would not tell it from another.
    routed_by_value = {}
    for net, value in routed_signature.items():
        ones = routed_ones.get(net, 0)
        if VECTORS // 512 < ones < VECTORS - VECTORS // 512:
            source = routed_source(net)
            if source[0] == "inst" and not is_diode(routed.cells[source[1]][0]):
                routed_by_value.setdefault(value, source)

    # A routed net is taken for a cone net only where a proof shows the same function; equal values alone do not.
    reuse_proofs = Cones(routed, new, outputs, functions)
    refused_reuse = set()

    # Copy of the changed cones, bottom up. A source is ("inst", name, pin) in the routed netlist, ("new", name,
    # pin) for a copied cell, ("port", name) or ("tie", function).
    new_cells = {}
    new_names = {}
    reused = set()
    mapped = {}
    copied_index = {}

    def add_cell(synth_name, master):
        if synth_name in new_regs:
            name = synth_name
        else:
            name = f"{PREFIX}{len(new_names)}"
        new_names[synth_name] = name
        new_cells[name] = {"master": master, "pins": {}, "synth": synth_name}
        return name

    def map_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if driver is None:
                raise SystemExit(f"eco_plan: net {current} of the new netlist has no driver")
            inst, pin = driver
            if inst == "PORT":
                mapped[current] = ("port", pin)
                stack.pop()
                continue
            master, pins = new.cells[inst]
            if is_tie(master):
                mapped[current] = ("tie", function(master))
                stack.pop()
                continue
            if is_flop(master) or is_gate(master) or is_macro(master):
                if inst in routed.cells:
                    mapped[current] = ("inst", inst, pin)
                else:
                    if inst not in new_names:
                        add_cell(inst, master)
                    mapped[current] = ("new", new_names[inst], pin)
                stack.pop()
                continue
            value = new_signature[current]
            if value in routed_by_value and "--no-reuse" not in sys.argv:
                source = routed_by_value[value]
                routed_net = routed.cells[source[1]][1][source[2]]
                if reuse_proofs.equal(routed_net, current) is True:
                    mapped[current] = source
                    reused.add(current)
                    stack.pop()
                    continue
                refused_reuse.add(current)
            inputs = {p: n for p, n in pins.items() if p not in outputs[master]}
            pending = [n for n in inputs.values() if n not in mapped]
            if pending:
                stack.extend(pending)
                continue
            if is_buffer(master):
                mapped[current] = mapped[inputs["A"]]
                stack.pop()
                continue
            key = (master, tuple(sorted((p, mapped[n]) for p, n in inputs.items())))
            if key in copied_index:
                mapped[current] = copied_index[key]
            else:
                name = add_cell(inst, master)
                for p, n in inputs.items():
                    new_cells[name]["pins"][p] = mapped[n]
                mapped[current] = ("new", name, pin)
                copied_index[key] = mapped[current]
            stack.pop()
        return mapped[net]

    # Endpoint connections to make: (instance, pin) -> source
    connect = {}
    for inst, pin in changed:
        if inst == "PORT":
            raise SystemExit(f"eco_plan: output port {pin} changed, which the frozen ports do not allow")
        net = new_points[(inst, pin)]
        if inst in routed.cells or inst in new_regs:
            master = new.cells[inst][0]
            if pin == "CLK" and (is_flop(master) or is_gate(master)):
                continue
            source = map_net(net)
            if inst in routed.cells:
                connect[(inst, pin)] = source
            else:
                if inst not in new_names:
                    add_cell(inst, master)
                new_cells[inst]["pins"][pin] = source
        else:
            raise SystemExit(f"eco_plan: endpoint {inst}/{pin} is in neither netlist")
    for inst in new_regs:
        if inst not in new_names:
            add_cell(inst, new.cells[inst][0])
        master, pins = new.cells[inst]
        for pin, net in pins.items():
            if pin in outputs[master] or pin == "CLK" or pin in new_cells[inst]["pins"]:
                continue
            new_cells[inst]["pins"][pin] = map_net(net)

    if "--no-reuse" in sys.argv:
        copied = [n for n in new_cells if n not in new_regs]
        print(f"eco_plan: without routed nets taken, {len(copied)} cells would be copied")
        return

    # Clocks of the new registers: a port clock from the nearest leaf of its ungated tree, a new gate's clock
    # from the gate, through buffers of its own where it has more than eight loads
    clock_of = {}
    for inst in new_regs:
        net = new.cells[inst][1]["CLK"]
        driver = new.drivers[net]
        if driver[0] == "PORT":
            clock_of[inst] = ("port", driver[1])
        elif driver[0] in new_regs:
            clock_of[inst] = ("gate", driver[0])
        elif driver[0] in routed.cells:
            raise SystemExit(f"eco_plan: {inst} is clocked from the existing gate {driver[0]}")
        else:
            raise SystemExit(f"eco_plan: clock of {inst} comes from {driver}")

    # Places. New registers and gates go to the mean of the existing cells and ports that their data and enable
    # come from, so that the line statistics sit beside the result port; new logic goes to the mean of its loads.
    # Every routed cell stays where it is.
    def source_place(source):
        if source[0] == "inst":
            return places.get(source[1])
        if source[0] == "new":
            return new_cells[source[1]].get("place")
        if source[0] == "port":
            for inst, pin in routed.loads.get(source[1], []):
                if inst != "PORT" and inst in places:
                    return places[inst]
        return None

    def mean(points):
        points = [p for p in points if p]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def leaves(name, seen):
        """Existing sources reached from a new cell's inputs through new logic."""
        found = []
        cell = new_cells[name]
        sequential_cell = is_flop(cell["master"]) or is_gate(cell["master"])
        for pin, source in cell["pins"].items():
            if sequential_cell and pin not in ("D", "GATE"):
                continue
            if source[0] == "new" and source[1] in new_cells and not (is_flop(new_cells[source[1]]["master"])
                                                                    or is_gate(new_cells[source[1]]["master"])):
                if source[1] not in seen:
                    seen.add(source[1])
                    found.extend(leaves(source[1], seen))
            elif source[0] != "new":
                found.append(source)
        return found

    sinks_of = defaultdict(list)
    for name, cell in new_cells.items():
        for pin, source in cell["pins"].items():
            if source[0] == "new":
                sinks_of[source[1]].append(name)
    for (inst, pin), source in connect.items():
        if source[0] == "new":
            sinks_of[source[1]].append(inst)
    sequential = [n for n in new_cells if is_flop(new_cells[n]["master"]) or is_gate(new_cells[n]["master"])]
    for name in sequential:
        new_cells[name]["place"] = mean(source_place(s) for s in leaves(name, set()))
    for _ in range(4):
        for name in sequential:
            found = mean(source_place(s) for s in leaves(name, set()))
            points = [found] + [source_place(s) for p, s in new_cells[name]["pins"].items()
                                if p in ("D", "GATE") and s[0] == "new" and s[1] in sequential and s[1] != name]
            new_cells[name]["place"] = mean(points) or found
    for name in sequential:
        if new_cells[name]["place"] is None:
            unit = name.split(".")[0]
            new_cells[name]["place"] = mean(new_cells[n]["place"] for n in sequential
                                            if n.split(".")[0] == unit and new_cells[n]["place"])
    for _ in range(12):
        for name, cell in new_cells.items():
            if name in sequential:
                continue
            cell["place"] = mean(places.get(s) or new_cells.get(s, {}).get("place") for s in sinks_of[name]) \
                or cell.get("place")
    for name, cell in new_cells.items():
        if "place" not in cell:
            raise SystemExit(f"eco_plan: no place for {name}")

    # Physical nets: a new net for each new cell output, and for an existing source the nearest net of its tree
    # that still takes a load
    load_count = {net: len([l for l in loads if l[0] == "PORT" or not is_diode(routed.cells[l[0]][0])])
                  for net, loads in routed.loads.items()}
    new_nets = {}
    edits_connect = []
    tie_cells = []
    clones = []
    load_buffers = []
    clone_inputs = []
    far_buffers = {}
    far_list = []
    clock_added = defaultdict(int)

    def is_leaf_net(net):
        loads = routed.loads.get(net, [])
        return (all(l[0] != "PORT" and not is_buffer(routed.cells[l[0]][0]) for l in loads)
                and any(l[1] == "CLK" and is_flop(routed.cells[l[0]][0]) for l in loads))

    def is_parent_net(net):
        for inst, pin in routed.loads.get(net, []):
            if inst != "PORT" and is_buffer(routed.cells[inst][0]) and is_leaf_net(routed.cells[inst][1].get("X")):
                return True
        return False

    def net_for(source, place, clock_leaf=False, clock_parent=False):
        if source[0] == "new":
            name, pin = source[1], source[2]
            key = (name, pin)
            if key not in new_nets:
                new_nets[key] = f"{PREFIX}net_{len(new_nets)}"
            return new_nets[key]
        if source[0] == "tie":
            master, pin = TIE[source[1][-2:]]
            for tie in tie_cells:
                tie_net = net_for(("new", tie, TIE[new_cells[tie]["master"][-2:]][1]), place)
                if (new_cells[tie]["master"] == master and load_count.get(tie_net, 0) < MAX_FANOUT
                        and distance(new_cells[tie]["place"], place) < TIE_REACH):
                    load_count[tie_net] = load_count.get(tie_net, 0) + 1
                    return tie_net
            tie = f"{PREFIX}tie_{len(tie_cells)}"
            tie_cells.append(tie)
            new_cells[tie] = {"master": master, "pins": {}, "synth": None, "place": place}
            tie_net = net_for(("new", tie, pin), place)
            load_count[tie_net] = 1
            return tie_net
        candidates = tree_nets(source)
        if source[0] == "port":
            candidates = candidates[1:]
        if clock_leaf:
            candidates = [n for n in candidates if is_leaf_net(n)]
        if clock_parent:
            candidates = [n for n in candidates if is_parent_net(n)]
        best = None
        for net in candidates:
            if load_count.get(net, 0) >= MAX_FANOUT:
                continue
            if (clock_leaf or clock_parent) and clock_added[net] >= CLOCK_SINKS_ADDED:
                continue
            points = [places.get(l[0]) for l in routed.loads.get(net, []) if l[0] != "PORT"]
            driver = routed.drivers.get(net)
            if driver and driver[0] != "PORT":
                points.append(places.get(driver[0]))
            points = [p for p in points if p]
            if not points:
                continue
            span, point = min((abs(p[0] - place[0]) + abs(p[1] - place[1]), p) for p in points)
            if best is None or span < best[0]:
                best = (span, net, point)
        if best is None and source[0] == "inst" and not clock_leaf and not clock_parent:
            return relieve(source, place)
        if best is None:
            raise SystemExit(f"eco_plan: no net of {source} takes another load")
        if best[0] > FAR_LOAD and not (clock_leaf or clock_parent):
            return far_net(source, best[1], best[2])
        load_count[best[1]] = load_count.get(best[1], 0) + 1
        if clock_leaf or clock_parent:
            clock_added[best[1]] += 1
        return best[1]

    def far_net(source, net, point):
        """A load far from every net of an existing source hangs on a buffer beside that net, so that the source's
        own wires keep their length."""
        for buffer, buffer_net in far_buffers.get(source, []):
            if load_count[buffer_net] < MAX_FANOUT:
                load_count[buffer_net] += 1
                return buffer_net
        buffer = f"{PREFIX}far_{len(far_list)}"
        far_list.append(buffer)
        new_cells[buffer] = {"master": "sg13g2_buf_2", "pins": {}, "synth": None, "place": point}
        load_count[net] = load_count.get(net, 0) + 1
        clone_inputs.append((buffer, "A", net))
        buffer_net = f"{PREFIX}far_net_{len(far_list) - 1}"
        new_nets[(buffer, "X")] = buffer_net
        clone_inputs.append((buffer, "X", buffer_net))
        load_count[buffer_net] = 1
        far_buffers.setdefault(source, []).append((buffer, buffer_net))
        if "-v" in sys.argv:
            print("far", source, net)
        return buffer_net

    def relieve(source, place):
        """A source whose every net has eight loads: a logic cell is cloned, and a register or macro output gets
        a buffer that takes over one load of its root net."""
        inst, pin = source[1], source[2]
        master, pins = routed.cells[inst]
        if not (is_flop(master) or is_gate(master) or is_macro(master)):
            clone = f"{PREFIX}clone_{len(clones)}"
            clones.append(clone)
            new_cells[clone] = {"master": master, "pins": {}, "synth": None, "place": places[inst]}
            for in_pin, in_net in pins.items():
                if in_pin not in outputs[master]:
                    clone_inputs.append((clone, in_pin, net_for(routed_source(in_net), places[inst])))
            return net_for(("new", clone, pin), place)
        root = pins[pin]
        movable = [l for l in routed.loads[root] if l[0] != "PORT" and l[1] not in ("CLK", "SCD")]
        if not movable:
            raise SystemExit(f"eco_plan: no net of {source} takes another load")
        origin = places[inst]
        moved = max(movable, key=lambda l: abs(places[l[0]][0] - origin[0]) + abs(places[l[0]][1] - origin[1]))
        buffer = f"{PREFIX}buf_{len(load_buffers)}"
        load_buffers.append(buffer)
        new_cells[buffer] = {"master": "sg13g2_buf_1", "pins": {}, "synth": None, "place": origin}
        clone_inputs.append((buffer, "A", root))
        buffer_net = net_for(("new", buffer, "X"), place)
        clone_inputs.append((moved[0], moved[1], buffer_net))
        load_count[buffer_net] = load_count.get(buffer_net, 0) + 2
        routed.loads[root].remove(moved)
        return buffer_net

    # Resets of the new flops come through buffers of their own, one load on the reset tree for each eight flops,
    # so that the reset nets of the existing flops keep their load
    reset_groups = defaultdict(list)
    for name in list(new_cells):
        cell = new_cells[name]
        for pin, source in list(cell["pins"].items()):
            if pin == "RESET_B" and source[0] == "inst" and is_flop(cell["master"]):
                reset_groups[source].append(name)
                continue
            edits_connect.append((name, pin, net_for(source, cell["place"])))
    reset_buffers = []
    for source, members in sorted(reset_groups.items()):
        ordered = sorted(members, key=lambda m: (new_cells[m]["place"][0], new_cells[m]["place"][1]))
        groups = math.ceil(len(ordered) / MAX_FANOUT)
        size = math.ceil(len(ordered) / groups)
        for index in range(groups):
            group = ordered[index * size:(index + 1) * size]
            place = mean(new_cells[m]["place"] for m in group)
            buffer = f"{PREFIX}reset_buf_{len(reset_buffers)}"
            reset_buffers.append(buffer)
            new_cells[buffer] = {"master": "sg13g2_buf_2", "pins": {}, "synth": None, "place": place}
            edits_connect.append((buffer, "A", net_for(source, place)))
            buffer_net = f"{PREFIX}reset_{len(reset_buffers) - 1}"
            new_nets[(buffer, "X")] = buffer_net
            edits_connect.append((buffer, "X", buffer_net))
            for member in group:
                edits_connect.append((member, "RESET_B", buffer_net))
    for (inst, pin), source in sorted(connect.items()):
        edits_connect.append((inst, pin, net_for(source, places[inst])))

    # Clock connections. New flops on clk take a leaf of its tree, like the result-port registers, at most two on
    # a leaf, so that no leaf's arrival moves much. A new gate drives at most three flops, with copies for more,
    # since the kit's only gate with a test enable is a weak cell (four gave 154 ps of clock slew), and it takes the
    # net one level above the leaves, so that its delay stands in for a leaf buffer's. Gates on leaves clocked their
    # flops 0.4 to 0.6 ns late, and gates two levels up or on distant nets moved existing leaves by up to 0.3 ns.
    gate_sinks = defaultdict(list)
    for inst in new_regs:
        kind, origin = clock_of[inst]
        if kind == "gate":
            gate_sinks[origin].append(inst)
        elif origin != "clk":
            raise SystemExit(f"eco_plan: {inst} is clocked from port {origin}")
        elif not is_gate(new_cells[inst]["master"]):
            edits_connect.append((inst, "CLK", net_for(("port", "clk"), new_cells[inst]["place"], clock_leaf=True)))
    gate_copies = []
    for gate, sinks in sorted(gate_sinks.items()):
        ordered = sorted(sinks, key=lambda s: (new_cells[s]["place"][1], new_cells[s]["place"][0]))
        groups = math.ceil(len(ordered) / GATE_FANOUT)
        size = math.ceil(len(ordered) / groups)
        gate_pins = [(pin, net) for inst, pin, net in edits_connect if inst == gate]
        for index in range(groups):
            members = ordered[index * size:(index + 1) * size]
            place = mean(new_cells[m]["place"] for m in members)
            if index == 0:
                copy = gate
                new_cells[gate]["place"] = place
            else:
                copy = f"{gate}_{index}"
                gate_copies.append(copy)
                new_cells[copy] = {"master": new_cells[gate]["master"], "pins": {}, "synth": None, "place": place}
                for pin, net in gate_pins:
                    edits_connect.append((copy, pin, net))
            edits_connect.append((copy, "CLK", net_for(("port", "clk"), place, clock_parent=True)))
            gate_net = f"{PREFIX}gclk_{copy.replace('.', '_')}"
            new_nets[(copy, "GCLK")] = gate_net
            edits_connect.append((copy, "GCLK", gate_net))
            for member in members:
                edits_connect.append((member, "CLK", gate_net))
    for gate in [i for i in new_regs if is_gate(new_cells[i]["master"])]:
        if gate not in gate_sinks:
            raise SystemExit(f"eco_plan: gate {gate} drives no new flop")

    edits_connect.extend(clone_inputs)
    clone_inputs.clear()

    # Outputs of new cells onto their nets
    for (name, pin), net in new_nets.items():
        if not any(e[0] == name and e[1] == pin for e in edits_connect):
            edits_connect.append((name, pin, net))

    # Scan: the new flops become scan flops. Flops that lie together form one segment, ordered by location, which
    # goes into the clk chain that passes nearest, after an existing flop there. Only that flop's scan link is cut,
    # and the new scan wires stay short, so no long wire hangs on an existing flop's output.
    scan_next = {}
    for inst, (master, pins) in routed.cells.items():
        if "SCD" in pins:
            source = routed_source(pins["SCD"])
            if source[0] == "inst":
                scan_next[source[1]] = (inst, pins["SCD"])

    def clock_port(inst):
        if "CLK" not in routed.cells[inst][1]:
            return None
        net = routed.cells[inst][1]["CLK"]
        for _ in range(64):
            driver = routed.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PORT":
                return driver[1]
            master, pins = routed.cells[driver[0]]
            net = pins["A"] if is_buffer(master) else pins.get("CLK")
        return None

    flops = [i for i in new_regs if is_flop(new_cells[i]["master"])]
    for inst in flops:
        new_cells[inst]["master"] = SCAN_TWIN[new_cells[inst]["master"]]
    segments = []
    for inst in sorted(flops, key=lambda i: new_cells[i]["place"]):
        place = new_cells[inst]["place"]
        for segment in segments:
            if distance(mean(new_cells[m]["place"] for m in segment), place) < SEGMENT_REACH:
                segment.append(inst)
                break
        else:
            segments.append([inst])
    taken = set()
    scan_edits = []
    for segment in segments:
        centre = mean(new_cells[m]["place"] for m in segment)
        best = None
        for previous, (following, feed_net) in scan_next.items():
            if previous in taken or previous not in places or "stage" in previous:
                continue
            if clock_port(previous) != "clk":
                continue
            span = distance(places[previous], centre)
            if best is None or span < best[0]:
                best = (span, previous, following, feed_net)
        _, previous, following, feed_net = best
        taken.add(previous)
        order = []
        left = list(segment)
        here = places[previous]
        while left:
            nearest = min(left, key=lambda m: distance(new_cells[m]["place"], here))
            order.append(nearest)
            left.remove(nearest)
            here = new_cells[nearest]["place"]
        feed = feed_net
        for inst in order:
            q_net = new_nets.get((inst, "Q"))
            if q_net is None:
                q_net = f"{PREFIX}net_{len(new_nets)}"
                new_nets[(inst, "Q")] = q_net
                edits_connect.append((inst, "Q", q_net))
            scan_edits.append((inst, "SCD", feed))
            scan_edits.append((inst, "SCE", net_for(("port", "scan_en"), new_cells[inst]["place"])))
            feed = q_net
        scan_edits.append((following, "SCD", feed))
    scan_edits.extend(clone_inputs)
    clone_inputs.clear()
    new_gates = [i for i in new_regs if is_gate(new_cells[i]["master"])]
    for gate in new_gates:
        if "SCE" not in new_cells[gate]["pins"]:
            scan_edits.append((gate, "SCE", net_for(("port", "scan_en"), new_cells[gate]["place"])))

    # Cells that the edits leave without a load, from the drivers of the nets that lost one. Cells that had no load
    # before, such as the spare cells, stay. Their diodes go with them.
    connected_routed = {(i, p): n for i, (m, pins) in routed.cells.items() for p, n in pins.items()}
    loads = {net: set(l for l in ls) for net, ls in routed.loads.items()}
    queue = []
    for inst, pin, net in edits_connect + scan_edits:
        old_net = connected_routed.get((inst, pin))
        if old_net is not None and old_net != net:
            loads[old_net].discard((inst, pin))
            driver = routed.drivers.get(old_net)
            if driver and driver[0] != "PORT":
                queue.append(driver[0])
        master = new_cells[inst]["master"] if inst in new_cells else routed.cells[inst][0]
        if pin not in outputs[master] and net in routed.loads:
            loads[net].add((inst, pin))
    removed = set()
    while queue:
        inst = queue.pop()
        if inst in removed:
            continue
        master, pins = routed.cells[inst]
        if is_flop(master) or is_gate(master) or is_macro(master) or is_diode(master):
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        out_nets = [n for p, n in pins.items() if p in outputs[master]]
        if not out_nets:
            continue
        live = any(l[0] == "PORT" or l[0] not in routed.cells
                   or (l[0] not in removed and not is_diode(routed.cells[l[0]][0]))
                   for n in out_nets for l in loads.get(n, ()))
        if live:
            continue
        removed.add(inst)
        for p, n in pins.items():
            if p not in outputs[master]:
                loads[n].discard((inst, p))
                driver = routed.drivers.get(n)
                if driver and driver[0] != "PORT":
                    queue.append(driver[0])
    used_nets = set(n for _, _, n in edits_connect + scan_edits)
    for inst, (master, pins) in routed.cells.items():
        if is_diode(master):
            net = pins.get("A")
            driver = routed.drivers.get(net)
            alive = any(l[0] == "PORT" or l[0] not in routed.cells
                        or (l[0] not in removed and not is_diode(routed.cells[l[0]][0]))
                        for l in loads.get(net, ())) or net in used_nets
            if driver and driver[0] in removed and not alive:
                removed.add(inst)

    # Tcl edits for the database
    with open(out_tcl, "w") as out:
        out.write("# Generated by eco/eco_plan.py from the synthesized netlists and the routed netlist\n")
        for inst in sorted(removed):
            out.write(f"eco_remove {{{inst}}}\n")
        for name, cell in new_cells.items():
            x, y = cell["place"]
            out.write(f"eco_add {{{name}}} {cell['master']} {x:.3f} {y:.3f}\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"eco_net {{{net}}}\n")
        for inst, pin, net in edits_connect + scan_edits:
            out.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        for old_name, new_name in renames:
            out.write(f"eco_rename {{{old_name}}} {{{new_name}}}\n")

    flops = [i for i in new_regs if is_flop(new.cells[i][0])]
    summary = {
        "synth_cells_new": len(new.cells),
        "synth_cells_old": len(old.cells),
        "synth_flops_new": sum(1 for m, _ in new.cells.values() if is_flop(m)),
        "synth_flops_old": sum(1 for m, _ in old.cells.values() if is_flop(m)),
        "changed_endpoints": [f"{i}/{p}" for i, p in changed],
        "new_registers": new_regs,
        "new_flops": flops,
        "new_gates": new_gates,
        "gate_copies": gate_copies,
        "reset_buffers": reset_buffers,
        "cells_copied": len([n for n in new_cells if n not in new_regs and n not in gate_copies
                             and n not in tie_cells and n not in clones and n not in load_buffers
                             and n not in reset_buffers and n not in far_list]),
        "cells_taken_from_database": len(reused),
        "tie_cells": tie_cells,
        "clones": clones,
        "load_buffers": load_buffers,
        "far_buffers": far_list,
        "cells_removed": sorted(removed),
        "cells_added": sorted(new_cells),
        "registers_renamed": [f"{a} -> {b}" for a, b in renames],
    }
    json.dump(summary, open(out_json, "w"), indent=1)
    print(f"eco_plan: {len(changed)} changed endpoints, {len(new_regs)} new registers, "
          f"{summary['cells_copied']} cells copied, {len(reused)} taken from the database, "
          f"{len(gate_copies)} gate copies, {len(clones)} clones, {len(load_buffers)} load buffers, "
          f"{len(far_list)} buffers for far loads, "
          f"{len(tie_cells)} ties, {len(removed)} cells removed, {len(renames)} registers renamed, "
          f"{len(refused_reuse)} routed nets of equal values not taken for want of a proof")


if __name__ == "__main__":
    main()
