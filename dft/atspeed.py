#!/usr/bin/env python3
"""Launch-on-capture transition-delay test generation for a full-scan netlist.

Faults are slow-to-rise and slow-to-fall on every pin of every standard cell, the stuck-at set's universe, collapsed
only through buffers, inverters and nets with one reader, where a transition stays the same transition. A pattern
loads the chains, lets scan_en settle low, and pulses one clock twice at its functional period: the launch pulse
takes each flip-flop of that clock to its functional response to the loaded state, and the capture pulse stores the
response to that. The generator models both frames: the launch frame from the loaded state and the inputs that the
pattern sets, the capture frame from the launch frame's next state with every functional input unknown (in the chip
they come from registers that take the launch pulse too), each SRAM's read data unknown in both, a clock gate passing
a pulse only where its enable is high in that frame, and a flip-flop whose clock does not pulse keeping its value.
A fault is detected where its site holds the initial value in the launch frame and the final one in the capture frame,
and the site held at the initial value through the capture frame changes a captured scan flip-flop. No output is
strobed.

Bits that a pattern leaves free take the block's quiet state: the state that the functional next-state function
reaches from all zeros with the inputs low, in which few flip-flops change at the launch edge. Patterns keep every
SRAM's memory enables low in the launch frame and not high in the capture frame where a pattern does not need them.

usage: atspeed.py NETLIST LIBERTY STUCK_AT_CLASSES OUT_DIR [--seed N] [--threads N]
"""

import argparse
import ctypes
import json
import multiprocessing
import random
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

import numpy as np
from pysat.solvers import Solver

sys.path.insert(0, str(Path(__file__).parent))
import atpg as stuck  # noqa: E402
from atpg import Atpg, CAPTURE_HOLD, CLOCKS, pointer  # noqa: E402
from circuit import OP_AND, OP_BUF, OP_CONST0, OP_CONST1, OP_CONSTX, OP_NOT, OP_OR  # noqa: E402
import patterns as vectors  # noqa: E402

CLASSES = ["detected", "chain", "clock", "held", "tied", "unused", "redundant", "blocked", "not_launchable",
           "aborted", "undetected"]
EXCLUDED = ["chain", "clock", "held", "tied", "unused", "redundant"]
CONFLICT_LIMIT = 20000
NEAREST_OBSERVED = 6
ROUND = 1024
# care bits of one pattern at most, inputs and scan bits, when cubes are merged
CARE_LIMIT = 1000
# faults that one worker builds patterns from at a time
COMPACTION_SHARE = 32
# The launch cycle's power, estimated while patterns are merged: mW per switching data net and per pulsing clock net
# and a base, a least-squares fit of the timer's report over R45's first set (3,938 launch cycles). That set's worst
# cycle measured 52.7 mW against the workload's worst of 51.1 mW, with all 834 clock nets pulsing; a fault joins a
# pattern only while the estimate stays within the budget, which leaves room for the fit's error at the top (the four
# highest cycles measured 3 to 7 mW over their estimates).
POWER_DATA_MW = 0.00189
POWER_CLOCK_MW = 0.03583
POWER_BASE_MW = 5.04
POWER_BUDGET_MW = 38.0
# SRAM pins whose high value starts an access at the clock edge
ENABLE_PINS = ("A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN")
# Rounds of each clock from all zeros that make the quiet state
QUIET_ROUNDS = 6

SHARED = None


def solve(job):
    fault, clocks, limit, mode = job
    results = []
    for clock in clocks:
        result = SHARED.sat_transition(fault, clock, limit, mode)
        results.append((clock, result))
        if isinstance(result, dict):
            break
    return fault, results


class AtSpeed(Atpg):
    """The stuck-at generator's circuit, chains and engine, with the faults, frames and classes of launch on
    capture."""

    def __init__(self, netlist, liberty, out, seed, threads, stuck_classes):
        self.stuck_classes = stuck_classes
        super().__init__(netlist, liberty, out, seed, threads)
        self.load_engine_atspeed()
        self.find_enables()
        self.quiet = {clock: self.quiet_state(clock) for clock in self.clocks}
        # the nets, by their drivers (inputs and cell outputs), and which of them carry a clock: the launch cycle's
        # power is estimated from how many switch
        c = self.circuit
        self.clock_sites = self.clock_network()
        nets = [s for s in c.inputs if c.signal_names[s] not in CLOCKS]
        nets += [s for (instance, pin), s in c.cell_output.items() if s not in (c.CONST0, c.CONST1)]
        self.net_array = np.array(sorted(set(nets)), dtype=np.int64)
        self.net_is_clock = np.array([s in self.clock_sites for s in self.net_array])

    # Faults
    def collapse(self):
        """Slow-to-rise (value 0, the initial value) and slow-to-fall (value 1) on every cell pin, merged through a net
        with one reader and that reader's pin, and through buffers (same transition) and inverters (opposite)."""
        c = self.circuit
        faults = []
        for signal, instance, pin in c.faults:
            faults.append((signal, 0, instance, pin))
            faults.append((signal, 1, instance, pin))
        self.all_faults = faults
        index = {(f[0], f[1]): i for i, f in enumerate(faults)}
        parent = list(range(len(faults)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def union(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[max(a, b)] = min(a, b)

        outputs = set(c.outputs)
        for net, pins in self.readers_of_net.items():
            if len(pins) == 1 and net not in outputs and net not in c.macro_loads and (net, 0) in index:
                for value in (0, 1):
                    union(index[(net, value)], index[(pins[0], value)])
        self.merged_through_cells = 0
        for pin, (cell, output, invert) in self.pin_owner.items():
            if output is None or (pin, 0) not in index or (output, 0) not in index:
                continue
            for value in (0, 1):
                union(index[(pin, value)], index[(output, value ^ int(invert))])
                self.merged_through_cells += 1
        classes = defaultdict(list)
        for i in range(len(faults)):
            classes[find(i)].append(i)
        self.representatives = sorted(classes)
        self.members = classes
        self.log(f"faults: {len(faults)} transition faults (slow-to-rise and slow-to-fall) on {len(c.faults)} cell "
                 f"pins, {len(self.representatives)} after collapsing through fan-out-free nets, buffers and "
                 "inverters")
        self.sites = np.array([faults[i][0] for i in self.representatives], dtype=np.int32)
        self.values = np.array([faults[i][1] for i in self.representatives], dtype=np.int32)
        self.status = ["undetected"] * len(self.representatives)
        self.detected = np.zeros(len(self.representatives), dtype=np.int32)

    # Engine: the capture observes the scan flip-flops only
    def load_engine_atspeed(self):
        c = self.circuit
        self.engine.fs_tfaults.restype = ctypes.c_uint64
        self.engine.fs_tfaults.argtypes = None
        self.observed = [f["next"] for f in c.flops if f["state"] in self.scan_flops]
        self.is_observed = set(self.observed)
        ops = np.array(c.ops, dtype=np.int32).reshape(-1)
        observed = np.array(self.observed, dtype=np.int32)
        states = np.array([f["state"] for f in c.flops], dtype=np.int32)
        nexts = np.array([f["next"] for f in c.flops], dtype=np.int32)
        self.model = ctypes.c_void_p(self.engine.fs_create(
            ctypes.c_int(len(c.signal_names)), ctypes.c_int(len(c.ops)), pointer(ops), ctypes.c_int(len(observed)),
            pointer(observed), ctypes.c_int(len(states)), pointer(states), pointer(nexts)))
        self.state_index = np.array([f["state"] for f in c.flops], dtype=np.int64)
        self.next_index = np.array([f["next"] for f in c.flops], dtype=np.int64)
        self.next_of_state = {f["state"]: f["next"] for f in c.flops}

    def find_enables(self):
        """Each SRAM's enable pins, by the net that drives them, and the clock of each SRAM."""
        c = self.circuit
        self.enables = []
        for cell, instance, pins in c.instances:
            if cell not in c.macro_cells:
                continue
            for pin, net in pins.items():
                if pin in ENABLE_PINS and net is not None:
                    signal = c.net(net)
                    if signal not in (c.CONST0, c.CONST1):
                        self.enables.append((instance, pin, signal))
        self.log(f"SRAM enables held low where a pattern does not need them: {len(self.enables)} pins")

    # Frames
    def frame_two_inputs(self, clock):
        """Input planes of the capture frame, but for the states: the held inputs and the clocks; the rest unknown."""
        c = self.circuit
        count = len(self.sim_inputs)
        one = np.zeros(count, dtype=np.uint64)
        zero = np.zeros(count, dtype=np.uint64)
        position = {s: i for i, s in enumerate(self.sim_inputs)}
        full = np.uint64((1 << 64) - 1)
        for name, value in CAPTURE_HOLD.items():
            if name in self.port:
                i = position[self.port[name]]
                one[i], zero[i] = (full, 0) if value else (0, full)
        for name in CLOCKS:
            if name in self.port:
                i = position[self.port[name]]
                one[i], zero[i] = (full, 0) if name == clock else (0, full)
        return one, zero

    def frames(self, clock, columns):
        """Both frames of up to 64 patterns. Returns the launch frame's planes; the capture frame's stay in
        good_one and good_zero."""
        self.good(clock, columns)
        one1, zero1 = self.good_one, self.good_zero
        one, zero = self.frame_two_inputs(clock)
        flops = len(self.circuit.flops)
        one[-flops:] = one1[self.next_index]
        zero[-flops:] = zero1[self.next_index]
        n = len(self.circuit.signal_names)
        self.good_one = np.zeros(n, dtype=np.uint64)
        self.good_zero = np.zeros(n, dtype=np.uint64)
        self.engine.fs_good(self.model, ctypes.c_int(len(self.sim_inputs)), pointer(self.sim_inputs), pointer(one),
                            pointer(zero), pointer(self.good_one), pointer(self.good_zero))
        return one1, zero1

    def fault_simulate(self, clock, columns, detected):
        one1, zero1 = self.frames(clock, columns)
        return self.engine.fs_tfaults(self.model, ctypes.c_int(len(self.sites)), pointer(self.sites),
                                      pointer(self.values), pointer(detected), pointer(one1), pointer(zero1))

    def quiet_state(self, clock):
        """The state that the next-state function reaches from all zeros with the free inputs low, pulsing each clock
        in turn: free bits take it, so that they change little at the launch edge."""
        column = {s: 0 for s in self.free_inputs}
        for state in self.scan_flops:
            column[state] = 0
        order = [k for k in self.clocks if k != clock] + [clock]
        for _ in range(QUIET_ROUNDS):
            for pulsed in order:
                self.good(pulsed, [column])
                for flop in self.circuit.flops:
                    if flop["state"] in self.scan_flops:
                        bit = int(self.good_one[flop["next"]]) & 1
                        column[flop["state"]] = bit
        # how many scan flip-flops still change at the launch edge of this clock from the quiet state
        self.good(clock, [column])
        launched = 0
        for flop in self.circuit.flops:
            if flop["state"] in self.scan_flops:
                next_one = int(self.good_one[flop["next"]]) & 1
                next_zero = int(self.good_zero[flop["next"]]) & 1
                if (next_one and not column[flop["state"]]) or (next_zero and column[flop["state"]]):
                    launched += 1
        enabled = [f"{i}/{p}" for i, p, s in self.enables if int(self.good_one[s]) & 1]
        self.log(f"quiet state for {clock}: {sum(column[s] for s in self.scan_flops)} of {len(self.scan_flops)} scan "
                 f"bits high, {launched} change at the launch edge; SRAM enables high: {enabled or 'none'}")
        return column

    def random_column(self, source=None):
        """A low-power random pattern: the quiet state with one run of scan flip-flops, in chain order, and the free
        inputs drawn at random."""
        source = source or self.random
        clock = getattr(self, "current_clock", self.clocks[0])
        column = dict(self.quiet[clock]) if hasattr(self, "quiet") else {s: 0 for s in self.free_inputs}
        if not hasattr(self, "flop_order"):
            self.flop_order = [f["state"] for chain in self.chains for f, _ in chain]
        for s in self.free_inputs:
            column[s] = source.getrandbits(1)
        length = max(1, int(len(self.flop_order) * self.window))
        start = source.randrange(len(self.flop_order))
        for k in range(length):
            column[self.flop_order[(start + k) % len(self.flop_order)]] = source.getrandbits(1)
        return column

    def random_phase(self, clock, batches):
        self.current_clock = clock
        kept = super().random_phase(clock, batches)
        return kept

    # Structure
    def clock_network(self):
        """Signals from each clock port to every clock pin: the nets, the buffers' and inverters' pins on the way, the
        clock gates' clock pins and outputs, and the clock pins of flip-flops and gates."""
        c = self.circuit
        cells = {instance: (cell, pins) for cell, instance, pins in c.instances}
        readers = defaultdict(list)
        for (instance, pin), signal in c.pin_signal.items():
            readers[c.net(cells[instance][1].get(pin))].append((instance, pin, signal))
        network = set()
        queue = deque(self.port[name] for name in CLOCKS if name in self.port)
        while queue:
            net = queue.popleft()
            if net in network:
                continue
            network.add(net)
            for instance, pin, signal in readers.get(net, []):
                cell = cells[instance][0]
                if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                    network.add(signal)
                    for out in ("X", "Y"):
                        if (instance, out) in c.cell_output:
                            queue.append(c.cell_output[(instance, out)])
                elif cell.startswith("sg13g2_slgcp") and pin == "CLK":
                    network.add(signal)
                    queue.append(c.cell_output[(instance, "GCLK")])
                elif pin == "CLK":
                    network.add(signal)
        return network

    def functional_cone(self):
        """Signals that reach a flip-flop's data, reset or clock pin, or a clock gate's enable, in the capture."""
        c = self.circuit
        roots = [f[p] for f in c.flops for p in ("D", "RESET_B", "CLK")]
        roots += [signal for (instance, pin), signal in c.pin_signal.items() if pin == "GATE"]
        cone = set()
        stack = list(roots)
        while stack:
            s = stack.pop()
            if s in cone:
                continue
            cone.add(s)
            d = self.driver.get(s)
            if d is not None:
                op = c.ops[d]
                for operand in (op[2], op[3]):
                    if operand >= 0 and operand not in cone:
                        stack.append(operand)
        return cone

    def constants(self, hold):
        """Signals constant whatever the flip-flops, the SRAMs and the free inputs hold, with the given inputs held."""
        c = self.circuit
        count = len(self.sim_inputs)
        one = np.zeros(count, dtype=np.uint64)
        zero = np.zeros(count, dtype=np.uint64)
        position = {s: i for i, s in enumerate(self.sim_inputs)}
        full = np.uint64((1 << 64) - 1)
        for name, value in hold.items():
            if name in self.port:
                i = position[self.port[name]]
                one[i], zero[i] = (full, 0) if value else (0, full)
        n = len(c.signal_names)
        good_one = np.zeros(n, dtype=np.uint64)
        good_zero = np.zeros(n, dtype=np.uint64)
        self.engine.fs_good(self.model, ctypes.c_int(count), pointer(self.sim_inputs), pointer(one), pointer(zero),
                            pointer(good_one), pointer(good_zero))
        return {s for s in range(n) if good_one[s] == full or good_zero[s] == full}

    def structural_classes(self):
        c = self.circuit
        clock_sites = self.clock_network()
        functional = self.functional_cone()
        shift = self.shift_cone()
        tied = self.constants({})
        held = self.constants(CAPTURE_HOLD) - tied
        # reach of each site: the scan flip-flops, or only the output ports
        outputs = set(c.outputs)
        self.output_only = 0
        for f in range(len(self.sites)):
            site = int(self.sites[f])
            if site in clock_sites:
                self.status[f] = "clock"
            elif site in shift and site not in functional:
                self.status[f] = "chain"
            elif site in tied:
                self.status[f] = "tied"
            elif site in held:
                self.status[f] = "held"
        for f in range(len(self.sites)):
            if self.status[f] != "undetected" or self.detected[f]:
                continue
            site = int(self.sites[f])
            ops, observed = self.cone(site, 1)
            if observed:
                continue
            touched = {site} | {c.ops[r][1] for r in ops}
            if touched & c.macro_loads:
                self.status[f] = "blocked"
            elif touched & outputs:
                self.status[f] = "undetected"
                self.output_only += 1
            else:
                self.status[f] = "unused"
        # faults of these classes are never simulated: a clock pin's "transition" in this model is a pulse that a
        # frame has or has not, not a delay on a data path
        for f in range(len(self.sites)):
            if self.status[f] != "undetected":
                self.detected[f] = -1
        counts = defaultdict(int)
        for status in self.status:
            counts[status] += 1
        self.log(f"structural classes: clock {counts['clock']}, chain {counts['chain']}, tied {counts['tied']}, "
                 f"held {counts['held']}, unused {counts['unused']}, blocked {counts['blocked']}; "
                 f"{self.output_only} reach only output ports, which the set does not strobe")
        # each fault's stuck-at twin: the stuck-at fault of its site at its initial value
        self.redundant_twins = set()
        for line in open(self.stuck_classes):
            status, where, value = line.split()
            if status == "redundant":
                instance, pin = where.rsplit("/", 1)
                self.redundant_twins.add((instance, pin, int(value)))

    # SAT on both frames
    def sat_transition(self, fault, clock, limit, mode, fixed=None):
        """A pattern that detects the fault by launch on capture of the given clock, None where none exists, or
        'abort'. mode: 'quiet' (SRAM enables held low), 'any', 'free' (the SRAMs' read data and the flip-flops off
        the chains free in both frames) or 'frame' (the capture frame alone, its scan state and inputs free)."""
        c = self.circuit
        site, value = int(self.sites[fault]), int(self.values[fault])
        _, observed = self.cone(site, limit)
        if not observed:
            return None
        faulty_signals = self.fanout_signals(site, observed)
        variables = [1]
        clauses = [[1]]
        true = 1

        def new():
            variables[0] += 1
            return variables[0]

        hold = {self.port[n]: v for n, v in CAPTURE_HOLD.items() if n in self.port}
        for name in CLOCKS:
            if name in self.port:
                hold[self.port[name]] = 1 if name == clock else 0
        scan = self.scan_flops
        free = set(self.free_inputs)
        x_free = mode == "free"

        def gate(code, a, b):
            if code == OP_AND:
                p, n = new(), new()
                clauses.extend([[-p, a[0]], [-p, b[0]], [p, -a[0], -b[0]], [n, -a[1]], [n, -b[1]], [-n, a[1], b[1]]])
                return (p, n)
            if code == OP_OR:
                p, n = new(), new()
                clauses.extend([[p, -a[0]], [p, -b[0]], [-p, a[0], b[0]], [-n, a[1]], [-n, b[1]], [n, -a[1], -b[1]]])
                return (p, n)
            p, n, t1, t2, t3, t4 = new(), new(), new(), new(), new(), new()
            clauses.extend([[-t1, a[0]], [-t1, b[1]], [t1, -a[0], -b[1]], [-t2, a[1]], [-t2, b[0]], [t2, -a[1], -b[0]],
                            [-t3, a[0]], [-t3, b[0]], [t3, -a[0], -b[0]], [-t4, a[1]], [-t4, b[1]], [t4, -a[1], -b[1]],
                            [p, -t1], [p, -t2], [-p, t1, t2], [n, -t3], [n, -t4], [-n, t3, t4]])
            return (p, n)

        def free_variable():
            p = new()
            return (p, -p)

        unknown = (-true, -true)

        def build(op, lookup):
            code, out, a, b = op
            if code == OP_CONST0:
                return (-true, true)
            if code == OP_CONST1:
                return (true, -true)
            if code == OP_CONSTX:
                return free_variable() if x_free else unknown
            if code == OP_BUF:
                return lookup(a)
            if code == OP_NOT:
                pa, na = lookup(a)
                return (na, pa)
            return gate(code, lookup(a), lookup(b))

        # launch frame, built on demand
        first = {}
        sources = []

        def first_source(s):
            if s in hold:
                return (true, -true) if hold[s] else (-true, true)
            if s in free or s in scan:
                # a bit that the pattern sets: 0, 1 or left unknown, so that the answer names only the bits that
                # the detection needs (three-valued logic is monotone: any value in place of an unknown keeps it)
                p, n = new(), new()
                clauses.append([-p, -n])
                sources.append((s, p, n))
                return (p, n)
            if x_free and s in self.state_signals:
                return free_variable()
            return unknown

        def first_value(s):
            if s in first:
                return first[s]
            stack = [s]
            while stack:
                t = stack[-1]
                if t in first:
                    stack.pop()
                    continue
                d = self.driver.get(t)
                if d is None:
                    first[t] = first_source(t)
                    stack.pop()
                    continue
                op = c.ops[d]
                pending = [o for o in (op[2], op[3]) if o >= 0 and o not in first]
                if pending:
                    stack.extend(pending)
                    continue
                first[t] = build(op, lambda o: first[o])
                stack.pop()
            return first[s]

        # capture frame
        second = {}

        def second_source(s):
            if s in hold:
                return (true, -true) if hold[s] else (-true, true)
            if s in self.state_signals:
                if mode == "frame":
                    return free_variable() if s in scan else unknown
                return first_value(self.next_of_state[s])
            if mode == "frame" and s in free:
                return free_variable()
            return unknown

        def second_value(s):
            if s in second:
                return second[s]
            stack = [s]
            while stack:
                t = stack[-1]
                if t in second:
                    stack.pop()
                    continue
                d = self.driver.get(t)
                if d is None:
                    second[t] = second_source(t)
                    stack.pop()
                    continue
                op = c.ops[d]
                pending = [o for o in (op[2], op[3]) if o >= 0 and o not in second]
                if pending:
                    stack.extend(pending)
                    continue
                second[t] = build(op, lambda o: second[o])
                stack.pop()
            return second[s]

        for s in observed + [site]:
            second_value(s)
        faulty = {site: (true, -true) if value else (-true, true)}

        def faulty_lookup(s):
            return faulty[s] if s in faulty else second_value(s)

        for index in sorted(self.driver[s] for s in faulty_signals if s != site and s in self.driver):
            op = c.ops[index]
            faulty[op[1]] = build(op, faulty_lookup)
        detect = []
        for s in observed:
            if s not in faulty:
                continue
            g, f = second_value(s), faulty[s]
            d1, d2 = new(), new()
            clauses.extend([[-d1, g[0]], [-d1, f[1]], [-d2, g[1]], [-d2, f[0]]])
            detect += [d1, d2]
        if not detect:
            return None
        clauses.append(detect)
        # the launch: the site holds the initial value in the launch frame
        if mode != "frame":
            p, n = first_value(site)
            clauses.append([p] if value else [n])
        if mode == "quiet" and clock == "clk":
            for instance, pin, signal in self.enables:
                p, n = first_value(signal)
                clauses.append([n])
                p, n = second_value(signal)
                clauses.append([-p])
        with Solver(name="cd19", bootstrap_with=clauses) as solver:
            # the solver tries the quiet state's values first, so that the care bits agree with it and with each
            # other where they can: fewer bits switch at the launch edge, and more cubes merge
            # the solver tries every bit unknown first, so that it sets only what the detection needs
            solver.set_phases([-literal for _, p, n in sources for literal in (p, n)])
            solver.conf_budget(CONFLICT_LIMIT)
            # a pattern under construction: its care bits hold, and the fault must be detected within them
            assumptions = []
            positions = {s: (p, n) for s, p, n in sources}
            for s, v in (fixed or {}).items():
                if s in positions:
                    assumptions.append(positions[s][0] if v else positions[s][1])
            result = solver.solve_limited(assumptions=assumptions)
            if result is None:
                return "abort"
            if not result:
                return None
            model = set(l for l in solver.get_model() if l > 0)
        if mode == "frame":
            return {}
        # the care bits: the inputs and scan bits that the answer sets; any value elsewhere keeps the detection
        cube = {}
        for s, p, n in sources:
            if p in model:
                cube[s] = 1
            elif n in model:
                cube[s] = 0
        return cube

    def sat_pattern(self, fault, clock, limit, x_free):
        result = self.sat_transition(fault, clock, limit, "quiet")
        if result is None:
            result = self.sat_transition(fault, clock, limit, "any")
        return result

    def launch_estimate(self, clock, cube):
        """The launch cycle's power of a pattern in mW, estimated from the nets that switch in it: a data net that
        has another or an unknown value in the capture frame, and a clock net that the launch pulse passes. The
        coefficients are a least-squares fit of the timer's power report over R45's first set (dft/test_power.py)."""
        one1, zero1 = self.frames(clock, [self.fill(clock, cube)])
        a1 = (one1[self.net_array] & np.uint64(1)) != 0
        a0 = (zero1[self.net_array] & np.uint64(1)) != 0
        b1 = (self.good_one[self.net_array] & np.uint64(1)) != 0
        b0 = (self.good_zero[self.net_array] & np.uint64(1)) != 0
        switching = ~((a1 | a0) & (b1 | b0)) | (a1 != b1)
        data = int(np.count_nonzero(switching & ~self.net_is_clock))
        pulsed = int(np.count_nonzero(a1 & self.net_is_clock))
        return POWER_DATA_MW * data + POWER_CLOCK_MW * pulsed + POWER_BASE_MW

    def fill(self, clock, cube):
        column = dict(self.quiet[clock])
        column.update(cube)
        return column

    def merge(self, clock, cubes):
        """Patterns from cubes that agree on their common bits, the largest first, each pattern up to CARE_LIMIT
        care bits, the rest of its bits from the quiet state."""
        bins = []
        for cube in sorted(cubes, key=lambda c: (-len(c), sorted(c.items())[:1])):
            for merged in bins:
                if len(merged) + len(cube) > self.care_limit:
                    continue
                if all(merged.get(s, v) == v for s, v in cube.items()):
                    joined = dict(merged)
                    joined.update(cube)
                    if self.launch_estimate(clock, joined) > POWER_BUDGET_MW:
                        continue
                    merged.update(cube)
                    break
            else:
                bins.append(dict(cube))
        return [self.fill(clock, merged) for merged in bins]

    def flush(self, clock, columns, patterns):
        used = self.fault_simulate(clock, columns, self.detected)
        patterns += [(clock, columns[b]) for b in range(len(columns)) if used >> b & 1]

    def sat_phase(self, patterns, time_limit):
        """Rounds of faults in a seeded random order. Each worker builds patterns from a share of a round's faults:
        the first fault's cube, then each further fault solved with the cube's bits held, which joins it where a
        pattern exists, up to the care limit (dynamic compaction). The patterns are fault simulated before the next
        round, which drops the faults that they detect by chance."""
        started = time.time()
        tried = 0
        tried_set = set()
        # in netlist order a round held the rise and fall faults of neighbouring pins, whose cubes conflict
        order = list(range(len(self.sites)))
        random.Random(self.seed).shuffle(order)
        while time.time() - started < time_limit:
            by_clock = defaultdict(list)
            count = 0
            for fault in order:
                if self.detected[fault] or self.status[fault] != "undetected" or fault in tried_set:
                    continue
                by_clock[self.clocks_for(int(self.sites[fault]), self.nearest)[0]].append(fault)
                count += 1
                if count == self.round_size:
                    break
            if not count:
                break
            jobs = []
            for clock in self.clocks:
                faults = by_clock.get(clock, [])
                tried_set.update(faults)
                for start in range(0, len(faults), self.share):
                    jobs.append((faults[start:start + self.share], clock, self.nearest, self.care_limit))
            tried += count
            found = {clock: [] for clock in self.clocks}
            joined = 0
            for clock, results in self.pool.imap(build_patterns, jobs, chunksize=1):
                for cube, members in results:
                    found[clock].append(cube)
                    joined += len(members)
            made = 0
            sizes = []
            for clock in self.clocks:
                columns = [self.fill(clock, cube) for cube in found[clock]]
                made += len(columns)
                sizes += [len(cube) for cube in found[clock]]
                for start in range(0, len(columns), 64):
                    self.flush(clock, columns[start:start + 64], patterns)
            self.log(f"SAT round: {tried} faults tried, {joined} solved into {made} patterns of "
                     f"{np.mean(sizes) if sizes else 0:.0f} care bits on average; {len(patterns)} patterns, "
                     f"{int(np.count_nonzero(self.detected > 0))} detected ({time.time() - started:.0f} s)")
        if time.time() - started >= time_limit:
            self.log("SAT patterns: time limit reached")

    def classify(self):
        started = time.time()
        left = [f for f in range(len(self.sites)) if not self.detected[f] and self.status[f] == "undetected"]
        self.log(f"classifying {len(left)} faults on their whole cones")
        results = {}
        jobs = [(f, self.clocks, 10 ** 9, "quiet") for f in left]
        cubes = {clock: [] for clock in self.clocks}
        for fault, found in self.pool.imap(solve_pair, jobs, chunksize=2):
            results[fault] = found
            for clock, result in found:
                if isinstance(result, dict):
                    cubes[clock].append(result)
        for clock in self.clocks:
            columns = self.merge(clock, cubes[clock])
            for start in range(0, len(columns), 64):
                self.flush(clock, columns[start:start + 64], self.extra_patterns)
        left = [f for f in left if not self.detected[f]]
        second = {}
        jobs = [(f, self.clocks, 10 ** 9, "free") for f in left
                if not any(isinstance(r, dict) for _, r in results[f])]
        for fault, found in self.pool.imap(solve, jobs, chunksize=2):
            second[fault] = [r for _, r in found]
        third = {}
        jobs = [(f, self.clocks, 10 ** 9, "frame") for f in left
                if f in second and not any(isinstance(r, dict) for r in second[f]) and "abort" not in second[f]]
        for fault, found in self.pool.imap(solve, jobs, chunksize=2):
            third[fault] = [r for _, r in found]
        odd = 0
        for f in left:
            first = [r for _, r in results[f]]
            site_fault = self.all_faults[self.representatives[f]]
            if any(isinstance(r, dict) for r in first):
                odd += 1
                self.status[f] = "aborted"
            elif "abort" in first or "abort" in second.get(f, []):
                self.status[f] = "aborted"
            elif any(isinstance(r, dict) for r in second.get(f, [])):
                self.status[f] = "blocked"
            elif any((self.all_faults[m][2], self.all_faults[m][3], self.all_faults[m][1]) in self.redundant_twins
                     for m in self.members[self.representatives[f]]):
                self.status[f] = "redundant"
            elif "abort" in third.get(f, []):
                self.status[f] = "aborted"
            elif any(isinstance(r, dict) for r in third.get(f, [])):
                self.status[f] = "not_launchable"
            else:
                self.status[f] = "undetected"
        for f in range(len(self.sites)):
            if self.detected[f] > 0:
                self.status[f] = "detected"
        self.log(f"classes of the faults left decided ({time.time() - started:.0f} s); {odd} patterns from the "
                 "solver failed in fault simulation")

    def run(self, random_batches, sat_seconds, window, round_size=ROUND, nearest=NEAREST_OBSERVED,
            care_limit=CARE_LIMIT, share=COMPACTION_SHARE):
        self.window = window
        self.share = share
        self.round_size = round_size
        self.nearest = nearest
        self.care_limit = care_limit
        patterns = []
        self.extra_patterns = []
        self.structural_classes()
        for clock in self.clocks:
            patterns += self.random_phase(clock, random_batches)
        global SHARED
        SHARED = self
        stuck.SHARED = self
        self.pool = multiprocessing.get_context("fork").Pool(self.threads)
        self.sat_phase(patterns, sat_seconds)
        self.classify()
        patterns += self.extra_patterns
        return self.compact(patterns)


def build_patterns(job):
    """Patterns from a share of faults of one clock, by dynamic compaction (see AtSpeed.sat_phase)."""
    faults, clock, limit, care_limit = job
    gen = SHARED
    results = []
    remaining = list(faults)
    while remaining:
        fault = remaining.pop(0)
        cube = gen.sat_transition(fault, clock, limit, "quiet")
        if cube is None:
            cube = gen.sat_transition(fault, clock, limit, "any")
        if not isinstance(cube, dict):
            continue
        cube = dict(cube)
        members = [fault]
        rest = []
        for other in remaining:
            if len(cube) >= care_limit:
                rest.append(other)
                continue
            result = gen.sat_transition(other, clock, limit, "quiet", fixed=cube)
            if isinstance(result, dict):
                merged = dict(cube)
                merged.update(result)
                # a fault joins only while the pattern's launch cycle stays within the power budget
                if gen.launch_estimate(clock, merged) <= POWER_BUDGET_MW:
                    cube = merged
                    members.append(other)
                else:
                    rest.append(other)
            else:
                rest.append(other)
        remaining = rest
        results.append((cube, members))
    return clock, results


def solve_pair(job):
    """The quiet pattern, else one that may enable an SRAM."""
    fault, clocks, limit, mode = job
    results = []
    for clock in clocks:
        result = SHARED.sat_transition(fault, clock, limit, "quiet")
        if result is None:
            result = SHARED.sat_transition(fault, clock, limit, "any")
        results.append((clock, result))
        if isinstance(result, dict):
            break
    return fault, results


def value_of(one, zero, signal, bit):
    if int(one[signal]) >> bit & 1:
        return "1"
    if int(zero[signal]) >> bit & 1:
        return "0"
    return "X"


def export(gen, patterns, forced_count, stuck_vectors, period_ns):
    """Pattern records, tester cycles, the STIL view of both sets, the testbench, the launch-frame activity of every
    pattern, and the forced faults with their cycles."""
    c = gen.circuit
    out = gen.out
    inputs, outputs = vectors.ports(c)
    cycles = vectors.Cycles(inputs, outputs, gen.chains)
    cycles.end_parity = gen.end_parity
    names = {s: c.signal_names[s] for s in c.inputs}
    scan_states = [f["state"] for f in c.flops if f["state"] in gen.scan_flops]
    records = []
    launches = []
    for start in range(0, len(patterns), 64):
        batch = patterns[start:start + 64]
        for clock in CLOCKS:
            group = [(k, p[1]) for k, p in enumerate(batch) if p[0] == clock]
            if not group:
                continue
            one1, zero1 = gen.frames(clock, [column for _, column in group])
            for bit, (k, column) in enumerate(group):
                record = {"index": start + k, "clock": clock,
                          "inputs": {names[s]: str(column[s]) for s in gen.free_inputs},
                          "load": ["".join(str(column[f["state"]]) for f, _ in chain) for chain in gen.chains],
                          "unload": ["".join(value_of(gen.good_one, gen.good_zero, f["next"], bit)
                                             for f, _ in chain) for chain in gen.chains]}
                # flip-flops that change at the launch edge
                changed = 0
                for state in scan_states:
                    before = column[state]
                    after = value_of(one1, zero1, gen.next_of_state[state], bit)
                    if after != "X" and int(after) != before:
                        changed += 1
                record["launch_changes"] = changed
                records.append(record)
    records.sort(key=lambda r: r["index"])
    previous = None
    for record in records:
        cycles.shift(record["load"], previous)
        cycles.launch_capture(record["clock"], record["inputs"])
        previous = record["unload"]
    cycles.shift(None, previous)
    vectors.write_vectors(cycles, out / "patterns.vec")
    stuck_rows = vectors.read_vectors(stuck_vectors)
    vectors.write_stil_sets(out / f"{c.top}.stil", inputs, outputs, gen.chains, gen.end_parity,
                            [("stuck_at", stuck_rows), ("at_speed", cycles.rows)], period_ns)
    (out / "patterns.json").write_text(json.dumps({"chains": [[f["instance"] for f, _ in chain]
                                                              for chain in gen.chains],
                                                   "end_parity": gen.end_parity, "patterns": records}))
    changes = [r["launch_changes"] for r in records]
    gen.log(f"scan flip-flops that change at the launch edge: mean {np.mean(changes):.1f}, most {max(changes)} of "
            f"{len(scan_states)}")

    # Forced faults: detected ones drawn at random, each with the first pattern that detects it
    pick = random.Random(7)
    detected = [f for f in range(len(gen.sites)) if gen.status[f] == "detected"]
    chosen = pick.sample(detected, min(forced_count, len(detected)))
    first = np.zeros(len(gen.sites), dtype=np.int32)
    keep = np.ones(len(gen.sites), dtype=np.int32)
    for f in chosen:
        keep[f] = 0
    for start in range(0, len(patterns), 64):
        batch = patterns[start:start + 64]
        for clock in CLOCKS:
            group = [(k, p[1]) for k, p in enumerate(batch) if p[0] == clock]
            if not group:
                continue
            found = keep.copy()
            gen.fault_simulate(clock, [column for _, column in group], found)
            for f in chosen:
                if keep[f] == 0 and found[f]:
                    first[f] = start + group[found[f] - 1][0] + 1
                    keep[f] = 1
    forces = []
    forced = vectors.Cycles(inputs, outputs, gen.chains)
    forced.end_parity = gen.end_parity
    rows = []
    for f in chosen:
        instance, pin = gen.all_faults[gen.representatives[f]][2:4]
        value = int(gen.values[f])
        target = "dut.\\" + instance + " ." + pin
        if not first[f]:
            gen.log(f"forced fault {instance}/{pin} slow-to-{'rise' if value == 0 else 'fall'}: no pattern of the "
                    "set detects it")
            continue
        record = records[first[f] - 1]
        forced.rows = []
        forced.shift(record["load"], None)
        forced.launch_capture(record["clock"], record["inputs"])
        forced.shift(None, record["unload"])
        rows.append(f"F {len(forces)}")
        rows += [f"{mode} {row} {expected}" for mode, row, expected in forced.rows]
        forces.append((target, value))
    (out / "forced.vec").write_text("\n".join(rows) + "\n")
    (out / "forced.txt").write_text("".join(f"{n} {t} slow-to-{'rise' if v == 0 else 'fall'}\n"
                                            for n, (t, v) in enumerate(forces)))
    vectors.write_testbench(cycles, out / "pattern_tb.sv", c.top, forces, late=True)
    cycles_count = len(cycles.rows)
    gen.log(f"patterns: {len(records)}, tester cycles {cycles_count}, test time at 25 MHz "
            f"{cycles_count * vectors.PERIOD_NS / 1000.0:.1f} us; {len(forces)} faults to force")
    return records, cycles_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("stuck_classes", help="the stuck-at run's undetected.txt")
    parser.add_argument("stuck_vectors", help="the stuck-at run's patterns.vec, for the STIL view of both sets")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--random-batches", type=int, default=300)
    # no time limit by default: a limit makes the set depend on the machine's speed and the worker count
    parser.add_argument("--sat-seconds", type=float, default=float("inf"))
    parser.add_argument("--window", type=float, default=0.1, help="share of the scan bits drawn in a random pattern")
    parser.add_argument("--round", type=int, default=ROUND, help="faults solved side by side before their cubes merge")
    parser.add_argument("--nearest", type=int, default=NEAREST_OBSERVED,
                        help="observed flip-flops nearest a fault that its first problem takes")
    parser.add_argument("--care-limit", type=int, default=CARE_LIMIT, help="care bits of a merged pattern at most")
    parser.add_argument("--share", type=int, default=COMPACTION_SHARE,
                        help="faults that one worker builds patterns from at a time")
    parser.add_argument("--forced", type=int, default=110)
    parser.add_argument("--period-ns", type=float, default=7.6)
    args = parser.parse_args()
    started = time.time()
    gen = AtSpeed(args.netlist, args.liberty, args.out, args.seed, args.threads, args.stuck_classes)
    patterns = gen.run(args.random_batches, args.sat_seconds, args.window, args.round, args.nearest, args.care_limit,
                       args.share)
    counts = defaultdict(int)
    for status in gen.status:
        counts[status] += 1
    total = len(gen.status)
    excluded = sum(counts[k] for k in EXCLUDED)
    gen.log("classes: " + ", ".join(f"{k} {counts[k]}" for k in CLASSES))
    records, cycles = export(gen, patterns, args.forced, args.stuck_vectors, args.period_ns)
    coverage = 100.0 * counts["detected"] / (total - excluded)
    fault_coverage = 100.0 * counts["detected"] / total
    gen.log(f"test coverage {coverage:.2f}%, fault coverage {fault_coverage:.2f}%, {len(records)} patterns "
            f"({time.time() - started:.0f} s)")
    changes = [r["launch_changes"] for r in records]
    summary = {"faults": len(gen.all_faults), "collapsed": total, "classes": dict(counts),
               "excluded": {k: counts[k] for k in EXCLUDED}, "output_only": gen.output_only,
               "test_coverage_pct": round(coverage, 3), "fault_coverage_pct": round(fault_coverage, 3),
               "patterns": len(records), "clk_patterns": sum(1 for r in records if r["clock"] == "clk"),
               "pclk_patterns": sum(1 for r in records if r["clock"] == "pclk"), "cycles": cycles,
               "test_time_us": cycles * vectors.PERIOD_NS / 1000.0,
               "launch_changes_max": max(changes), "launch_changes_mean": round(float(np.mean(changes)), 1),
               "scan_flops": len(gen.scan_flops), "seed": args.seed, "window": args.window}
    (gen.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    with open(gen.out / "undetected.txt", "w") as handle:
        for f, status in enumerate(gen.status):
            if status != "detected":
                for member in gen.members[gen.representatives[f]]:
                    fault = gen.all_faults[member]
                    kind = "rise" if fault[1] == 0 else "fall"
                    handle.write(f"{status} {fault[2]}/{fault[3]} {kind}\n")


if __name__ == "__main__":
    main()
