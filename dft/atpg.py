#!/usr/bin/env python3
"""Stuck-at test generation for a full-scan netlist.

Faults are stuck-at 0 and 1 on every pin of every standard cell, collapsed by equivalence. Random patterns come
first, each capture pulsing one clock; faults left over get a pattern from a SAT solver on their cone, in
three-valued logic so that no detection rests on an unknown value. A flush of every chain in shift mode is fault
simulated for the faults that the capture cannot see. The rest are classed, and the patterns are compacted by
fault simulation in reverse order.

usage: atpg.py NETLIST LIBERTY OUT_DIR [--seed N] [--threads N]
"""

import argparse
import ctypes
import json
import multiprocessing
import random
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

import numpy as np
from pysat.solvers import Solver

sys.path.insert(0, str(Path(__file__).parent))
from circuit import (Circuit, OP_AND, OP_BUF, OP_CONST0, OP_CONST1, OP_CONSTX, OP_NOT, OP_OR,  # noqa: E402
                     evaluate, variables)
import patterns as vectors  # noqa: E402

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CLOCKS = ["clk", "pclk"]
CAPTURE_HOLD = {"scan_en": 0, "test_mode": 1, "rst_n": 1, "presetn": 1}
SHIFT_HOLD = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
CONFLICT_LIMIT = 20000
NEAREST_OBSERVED = 6
ROUND = 256

# The generator, shared with the worker processes that fork from it
SHARED = None


def solve(job):
    fault, clocks, limit, x_free = job
    results = []
    for clock in clocks:
        result = SHARED.sat_pattern(fault, clock, limit, x_free)
        results.append((clock, result))
        if isinstance(result, dict):
            break
    return fault, results

CLASSES = ["detected", "chain", "tied", "unused", "redundant", "blocked", "aborted", "undetected"]


def load_engine(build):
    source = Path(__file__).with_name("faultsim.cpp")
    library = Path(build) / "faultsim.so"
    if not library.exists() or library.stat().st_mtime < source.stat().st_mtime:
        subprocess.run(["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-o", str(library), str(source)], check=True)
    engine = ctypes.CDLL(str(library))
    engine.fs_create.restype = ctypes.c_void_p
    engine.fs_faults.restype = ctypes.c_uint64
    for name in ("fs_good", "fs_faults", "fs_chain", "fs_destroy"):
        getattr(engine, name).argtypes = None
    return engine


def pointer(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Atpg:
    def __init__(self, netlist, liberty, out, seed, threads):
        self.threads = threads
        self.out = Path(out)
        self.out.mkdir(parents=True, exist_ok=True)
        self.random = random.Random(seed)
        self.seed = seed
        self.log_file = open(self.out / "atpg.log", "w")
        started = time.time()
        self.circuit = c = Circuit(netlist, liberty, MACROS)
        self.log(f"netlist {netlist}: {len(c.instances)} instances, {len(c.flops)} flip-flops, "
                 f"{len(c.signal_names)} signals, {len(c.ops)} operations ({time.time() - started:.1f} s)")
        self.port = {c.signal_names[s]: s for s in c.inputs + c.outputs}
        self.trace_chains()
        self.setup_engine()
        self.collapse()

    def log(self, text):
        print(text, flush=True)
        self.log_file.write(text + "\n")
        self.log_file.flush()

    # Structure
    def trace_chains(self):
        """Each chain from scan_in[i] to scan_out[i], through buffers and inverters, as (flop, inverted) pairs."""
        c = self.circuit
        pins = self.pin_names()
        readers = defaultdict(list)
        for op in c.ops:
            if op[0] == OP_BUF and op[1] in pins:
                readers[op[2]].append(op[1])
        self.readers_of_net = readers
        flop_by_scd = {f["SCD"]: f for f in c.flops}
        self.flop_by_state = {f["state"]: f for f in c.flops}
        outputs = {s: c.signal_names[s] for s in c.outputs}
        self.chains = []
        self.end_parity = []
        chain_count = sum(1 for name in self.port if name.startswith("scan_in["))
        for index in range(chain_count):
            net = self.port.get(f"scan_in[{index}]")
            chain = []
            inverted = False
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                # the next scan data pin, or the chain's output port, through buffers and inverters
                queue = deque([(net, False)])
                reached = set([net])
                following = None
                while queue and following is None:
                    current, parity = queue.popleft()
                    if outputs.get(current) == f"scan_out[{index}]":
                        following = ("out", current, parity)
                        break
                    for pin in readers[current]:
                        if pin in flop_by_scd:
                            following = ("flop", flop_by_scd[pin], parity)
                            break
                        cell, output, invert = self.pin_owner[pin]
                        if output is not None and output not in reached:
                            reached.add(output)
                            queue.append((output, parity ^ invert))
                if following is None:
                    net = None
                elif following[0] == "out":
                    net = following[1]
                    inverted ^= following[2]
                    break
                else:
                    inverted ^= following[2]
                    chain.append((following[1], inverted))
                    net = following[1]["q"]
            if net is None or outputs.get(net) != f"scan_out[{index}]":
                raise ValueError(f"chain {index} does not reach scan_out[{index}] ({len(chain)} flops traced)")
            self.chains.append(chain)
            self.end_parity.append(int(inverted))
        self.scan_flops = {flop["state"] for chain in self.chains for flop, _ in chain}
        lengths = [len(chain) for chain in self.chains]
        self.log(f"chains: {len(self.chains)}, lengths {lengths}, {len(c.flops) - len(self.scan_flops)} flip-flops "
                 "off the chains")
        # each flip-flop's clock, back from its clock pin through buffers and clock gates
        driver = {op[1]: op for op in c.ops}
        clock_ports = {self.port[name]: name for name in CLOCKS if name in self.port}
        self.clock_of = {}
        for flop in c.flops:
            signal = flop["CLK"]
            for _ in range(1000):
                if signal in clock_ports or signal not in driver:
                    break
                signal = driver[signal][2]
            self.clock_of[flop["state"]] = clock_ports.get(signal)

    def pin_names(self):
        if not hasattr(self, "_pins"):
            c = self.circuit
            self._pins = set(c.pin_signal.values())
            self.pin_owner = {}
            cells = {instance: cell for cell, instance, _ in c.instances}
            for (instance, pin), signal in c.pin_signal.items():
                cell = cells[instance]
                output = None
                invert = False
                if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate"):
                    output = c.cell_output.get((instance, "X"))
                elif cell.startswith("sg13g2_inv"):
                    output = c.cell_output.get((instance, "Y"))
                    invert = True
                self.pin_owner[signal] = (cell, output, invert)
        return self._pins

    def setup_engine(self):
        c = self.circuit
        self.engine = load_engine(self.out)
        ops = np.array(c.ops, dtype=np.int32).reshape(-1)
        self.observed = [f["next"] for f in c.flops if f["state"] in self.scan_flops] + list(c.outputs)
        observed = np.array(self.observed, dtype=np.int32)
        states = np.array([f["state"] for f in c.flops], dtype=np.int32)
        nexts = np.array([f["next"] for f in c.flops], dtype=np.int32)
        self.model = ctypes.c_void_p(self.engine.fs_create(ctypes.c_int(len(c.signal_names)), ctypes.c_int(len(c.ops)), pointer(ops),
                                           ctypes.c_int(len(observed)), pointer(observed), ctypes.c_int(len(states)),
                                           pointer(states), pointer(nexts)))
        self.sim_inputs = np.array(list(c.inputs) + [f["state"] for f in c.flops], dtype=np.int32)
        self.free_inputs = [s for s in c.inputs if c.signal_names[s] not in CAPTURE_HOLD
                            and c.signal_names[s] not in CLOCKS]
        self.driver = {}
        self.readers = defaultdict(list)
        for index, op in enumerate(c.ops):
            self.driver[op[1]] = index
            for operand in (op[2], op[3]):
                if operand >= 0:
                    self.readers[operand].append(index)
        self.is_observed = set(self.observed)
        self.clocks = [name for name in CLOCKS if name in self.port]
        self.state_of_next = {f["next"]: f["state"] for f in c.flops}
        self.state_signals = {f["state"] for f in c.flops}

    # Faults
    def collapse(self):
        """Stuck-at faults of every cell pin, merged where equivalent: a net with one reader and that reader's pin,
        and a pin's controlling value with the output value that it forces."""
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

        # a net read by one pin only, and not a port
        outputs = set(c.outputs)
        for net, pins in self.readers_of_net.items():
            if len(pins) == 1 and net not in outputs and net not in c.macro_loads and (net, 0) in index:
                for value in (0, 1):
                    union(index[(net, value)], index[(pins[0], value)])
        # controlling values of single-output combinational cells
        cells = {instance: cell for cell, instance, _ in c.instances}
        by_instance = defaultdict(list)
        for signal, instance, pin in c.faults:
            by_instance[instance].append((pin, signal))
        for instance, pins in by_instance.items():
            cell = cells[instance]
            library = c.library[cell]
            outs = [p for p, (d, f) in library.items() if d == "output" and f]
            if len(outs) != 1 or cell.startswith(("sg13g2_sdf", "sg13g2_slgcp", "sg13g2_tie")):
                continue
            tree = c.function(cell, outs[0])
            names = variables(tree)
            signal_of = dict(pins)
            for pin in names:
                for value in (0, 1):
                    results = set()
                    others = [n for n in names if n != pin]
                    for row in range(1 << len(others)):
                        values = {n: (row >> k) & 1 for k, n in enumerate(others)}
                        values[pin] = value
                        results.add(evaluate(tree, values))
                    if len(results) == 1:
                        forced = results.pop()
                        union(index[(signal_of[pin], value)], index[(signal_of[outs[0]], forced)])
        classes = defaultdict(list)
        for i in range(len(faults)):
            classes[find(i)].append(i)
        self.representatives = sorted(classes)
        self.members = classes
        self.log(f"faults: {len(faults)} stuck-at faults on {len(c.faults)} cell pins, {len(self.representatives)} "
                 "after collapsing")
        self.sites = np.array([faults[i][0] for i in self.representatives], dtype=np.int32)
        self.values = np.array([faults[i][1] for i in self.representatives], dtype=np.int32)
        self.status = ["undetected"] * len(self.representatives)
        self.detected = np.zeros(len(self.representatives), dtype=np.int32)

    # Simulation
    def inputs_for(self, clock, columns, hold=CAPTURE_HOLD):
        """Input planes for up to 64 patterns. columns: per pattern, {signal: value} for free inputs and scan states."""
        c = self.circuit
        count = len(self.sim_inputs)
        one = np.zeros(count, dtype=np.uint64)
        zero = np.zeros(count, dtype=np.uint64)
        position = {s: i for i, s in enumerate(self.sim_inputs)}
        full = np.uint64((1 << 64) - 1)
        for name, value in hold.items():
            if name not in self.port:
                continue
            i = position[self.port[name]]
            one[i], zero[i] = (full, 0) if value else (0, full)
        for name in CLOCKS:
            if name not in self.port:
                continue
            i = position[self.port[name]]
            one[i], zero[i] = (full, 0) if name == clock or clock == "both" else (0, full)
        for bit, column in enumerate(columns):
            mask = np.uint64(1 << bit)
            for signal, value in column.items():
                i = position[signal]
                if value:
                    one[i] |= mask
                else:
                    zero[i] |= mask
        return one, zero

    def random_column(self, source=None):
        source = source or self.random
        column = {s: source.getrandbits(1) for s in self.free_inputs}
        for state in self.scan_flops:
            column[state] = source.getrandbits(1)
        return column

    def good(self, clock, columns, hold=CAPTURE_HOLD):
        one, zero = self.inputs_for(clock, columns, hold)
        n = len(self.circuit.signal_names)
        self.good_one = np.zeros(n, dtype=np.uint64)
        self.good_zero = np.zeros(n, dtype=np.uint64)
        self.engine.fs_good(self.model, ctypes.c_int(len(self.sim_inputs)), pointer(self.sim_inputs), pointer(one),
                            pointer(zero), pointer(self.good_one), pointer(self.good_zero))

    def fault_simulate(self, clock, columns, detected):
        self.good(clock, columns)
        return self.engine.fs_faults(self.model, ctypes.c_int(len(self.sites)), pointer(self.sites),
                                     pointer(self.values), pointer(detected))

    # Random patterns
    def random_phase(self, clock, batches):
        kept = []
        quiet = 0
        for batch in range(batches):
            columns = [self.random_column() for _ in range(64)]
            before = int(np.count_nonzero(self.detected))
            used = self.fault_simulate(clock, columns, self.detected)
            gained = int(np.count_nonzero(self.detected)) - before
            kept += [(clock, columns[b]) for b in range(64) if used >> b & 1]
            quiet = quiet + 1 if gained < 2 else 0
            if quiet == 3:
                break
        self.log(f"random patterns, {clock} capture: {len(kept)} kept, {int(np.count_nonzero(self.detected))} "
                 "faults detected")
        return kept

    # SAT
    def cone(self, site, limit):
        """Fan-out of a fault site: the operations and the observed signals that it reaches."""
        ops = set()
        observed = []
        queue = deque([site])
        seen = {site}
        while queue:
            s = queue.popleft()
            if s in self.is_observed:
                observed.append(s)
                if len(observed) >= limit:
                    break
            for r in self.readers[s]:
                if r not in ops:
                    ops.add(r)
                    out = self.circuit.ops[r][1]
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return ops, observed

    def fanin(self, signals):
        needed = set()
        stack = list(signals)
        while stack:
            s = stack.pop()
            if s in needed:
                continue
            needed.add(s)
            d = self.driver.get(s)
            if d is not None:
                op = self.circuit.ops[d]
                for operand in (op[2], op[3]):
                    if operand >= 0 and operand not in needed:
                        stack.append(operand)
        return needed

    def sat_pattern(self, fault, clock, limit, x_free):
        """A capture pattern that detects the fault, None if none exists in the cone, or 'abort'."""
        c = self.circuit
        site, value = int(self.sites[fault]), int(self.values[fault])
        _, observed = self.cone(site, limit)
        if not observed:
            return None
        faulty_signals = self.fanout_signals(site, observed)
        good_signals = self.fanin(observed + [site])
        order = sorted(self.driver[s] for s in good_signals if s in self.driver)
        variables = [1]
        clauses = [[1]]
        true = 1

        def new():
            variables[0] += 1
            return variables[0]

        good = {}
        hold = {self.port[n]: v for n, v in CAPTURE_HOLD.items() if n in self.port}
        for name in CLOCKS:
            if name in self.port:
                hold[self.port[name]] = 1 if name == clock else 0
        scan = self.scan_flops
        states = {f["state"] for f in c.flops}
        free = set(self.free_inputs)

        def source(s):
            if s in hold:
                return (true, -true) if hold[s] else (-true, true)
            if s in free or s in scan or (x_free and s in states):
                p = new()
                return (p, -p)
            return (-true, -true)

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

        def build(op, lookup):
            code, out, a, b = op
            if code == OP_CONST0:
                return (-true, true)
            if code == OP_CONST1:
                return (true, -true)
            if code == OP_CONSTX:
                if x_free:
                    p = new()
                    return (p, -p)
                return (-true, -true)
            if code == OP_BUF:
                return lookup(a)
            if code == OP_NOT:
                pa, na = lookup(a)
                return (na, pa)
            return gate(code, lookup(a), lookup(b))

        def good_lookup(s):
            if s not in good:
                good[s] = source(s)
            return good[s]

        for index in order:
            op = c.ops[index]
            good[op[1]] = build(op, good_lookup)
        faulty = {site: (true, -true) if value else (-true, true)}

        def faulty_lookup(s):
            return faulty[s] if s in faulty else good_lookup(s)

        for index in sorted(self.driver[s] for s in faulty_signals if s != site and s in self.driver):
            op = c.ops[index]
            faulty[op[1]] = build(op, faulty_lookup)
        detect = []
        for s in observed:
            if s not in faulty:
                continue
            g, f = good_lookup(s), faulty[s]
            d1, d2 = new(), new()
            clauses.extend([[-d1, g[0]], [-d1, f[1]], [-d2, g[1]], [-d2, f[0]]])
            detect += [d1, d2]
        if not detect:
            return None
        clauses.append(detect)
        with Solver(name="cd19", bootstrap_with=clauses) as solver:
            solver.conf_budget(CONFLICT_LIMIT)
            result = solver.solve_limited()
            if result is None:
                return "abort"
            if not result:
                return None
            model = set(l for l in solver.get_model() if l > 0)
        # the unassigned bits from a source of this fault's own, so a pattern does not depend on which worker made it
        column = self.random_column(random.Random((self.seed * 1000003 + fault) * 4 + self.clocks.index(clock)))
        for s in list(free) + list(scan):
            if s in good:
                column[s] = 1 if good[s][0] in model else 0
        return column

    def fanout_signals(self, site, observed):
        """Signals between the site and the given observed signals."""
        forward = {site}
        queue = deque([site])
        while queue:
            s = queue.popleft()
            for r in self.readers[s]:
                out = self.circuit.ops[r][1]
                if out not in forward:
                    forward.add(out)
                    queue.append(out)
        backward = self.fanin(observed)
        return forward & backward

    def clocks_for(self, site, limit):
        """The capture clocks that can observe a site: those of the flip-flops in its near fan-out."""
        _, observed = self.cone(site, limit)
        found = [self.clock_of.get(self.state_of_next.get(s)) for s in observed]
        return [clock for clock in self.clocks if clock in found] or self.clocks[:1]

    def sat_phase(self, patterns, time_limit):
        """Rounds of faults solved side by side on their nearest observed signals; each round's patterns are fault
        simulated before the next, which drops the faults that they detect by chance."""
        started = time.time()
        tried = 0
        tried_set = set()
        while time.time() - started < time_limit:
            jobs = []
            for fault in range(len(self.sites)):
                if self.detected[fault] or self.status[fault] != "undetected" or fault in tried_set:
                    continue
                jobs.append((fault, self.clocks_for(int(self.sites[fault]), NEAREST_OBSERVED), NEAREST_OBSERVED,
                             False))
                if len(jobs) == ROUND:
                    break
            if not jobs:
                break
            tried_set.update(job[0] for job in jobs)
            tried += len(jobs)
            found = {clock: [] for clock in self.clocks}
            for fault, results in self.pool.imap(solve, jobs, chunksize=4):
                for clock, result in results:
                    if isinstance(result, dict):
                        found[clock].append(result)
            for clock in self.clocks:
                for start in range(0, len(found[clock]), 64):
                    self.flush(clock, found[clock][start:start + 64], patterns)
            self.log(f"SAT round: {tried} faults tried, {len(patterns)} patterns, "
                     f"{int(np.count_nonzero(self.detected))} detected ({time.time() - started:.0f} s)")
        if time.time() - started >= time_limit:
            self.log("SAT patterns: time limit reached")

    def flush(self, clock, columns, patterns):
        used = self.fault_simulate(clock, columns, self.detected)
        patterns += [(clock, columns[b]) for b in range(len(columns)) if used >> b & 1]

    # Chain test
    def chain_test(self):
        c = self.circuit
        length = max(len(chain) for chain in self.chains)
        cycles = length + 8
        inputs = list(c.inputs)
        stimulus = np.zeros((cycles, len(inputs)), dtype=np.uint8)
        for i, s in enumerate(inputs):
            name = c.signal_names[s]
            if name in SHIFT_HOLD:
                stimulus[:, i] = SHIFT_HOLD[name]
                # the first cycle resets every flip-flop whose reset is not tied off, so the flush starts known
                if name in ("rst_n", "presetn"):
                    stimulus[0, i] = 0
            elif name in CLOCKS:
                stimulus[:, i] = 1
            elif name.startswith("scan_in["):
                stimulus[:, i] = [(k // 2) % 2 for k in range(cycles)]
            else:
                stimulus[:, i] = 0
        self.flush_cycles = cycles
        self.flush_expected = self.flush_outputs(inputs, stimulus)
        watch = np.array([self.port[f"scan_out[{i}]"] for i in range(len(self.chains))], dtype=np.int32)
        shift_cone = self.shift_cone()
        candidates = [f for f in range(len(self.sites)) if not self.detected[f] and int(self.sites[f]) in shift_cone]
        inputs_array = np.array(inputs, dtype=np.int32)
        stimulus = np.ascontiguousarray(stimulus)
        started = time.time()
        def flush(faults, start):
            sites = np.array([self.sites[f] for f in faults], dtype=np.int32)
            values = np.array([self.values[f] for f in faults], dtype=np.int32)
            detected = np.zeros(len(faults), dtype=np.int32)
            self.engine.fs_chain(self.model, ctypes.c_int(len(faults)), pointer(sites), pointer(values),
                                 ctypes.c_int(len(inputs)), pointer(inputs_array), ctypes.c_int(cycles),
                                 pointer(stimulus), ctypes.c_int(len(watch)), pointer(watch), pointer(detected),
                                 ctypes.c_int(self.threads), ctypes.c_int(start))
            self.chain_unknown.update(f for f, d in zip(faults, detected) if d < 0)
            return {f for f, d in zip(faults, detected) if d > 0}

        # From an unknown start in three-valued logic; then the rest from all zeros and from all ones, which settles
        # flops that load from their own state (an accumulator bit whose scan enable is stuck, say), whose unknown
        # start three-valued logic never resolves. A fault counts only if both of those starts show it.
        self.chain_unknown = set()
        unknown = flush(candidates, 0)
        rest = [f for f in candidates if f not in unknown]
        both = flush(rest, 1) & flush(rest, 2) if rest else set()
        for f in unknown | both:
            self.status[f] = "chain"
        self.log(f"chain test: flush of {cycles} shift cycles, {len(unknown)} of {len(candidates)} faults on the scan, "
                 f"scan enable, clock and reset paths detected from an unknown start and {len(both)} more from both "
                 f"an all-zero and an all-one start ({time.time() - started:.0f} s)")

    def flush_outputs(self, inputs, stimulus):
        """The good machine's scan outputs in each cycle of the flush, from an unknown start: "0", "1" or "X" per
        chain. The fault simulation of the flush counts a difference wherever the good value is known, so the tester
        strobes every known value, not only those after one chain length (R45: a scan enable fault of chain 0 that
        showed only before then went unseen)."""
        c = self.circuit
        full = np.uint64((1 << 64) - 1)
        states = len(c.flops)
        state_one = np.zeros(states, dtype=np.uint64)
        state_zero = np.zeros(states, dtype=np.uint64)
        nexts = np.array([f["next"] for f in c.flops], dtype=np.int64)
        outs = [self.port[f"scan_out[{i}]"] for i in range(len(self.chains))]
        n = len(c.signal_names)
        rows = []
        for cycle in range(stimulus.shape[0]):
            one = np.zeros(len(self.sim_inputs), dtype=np.uint64)
            zero = np.zeros(len(self.sim_inputs), dtype=np.uint64)
            for i in range(len(inputs)):
                if stimulus[cycle, i] == 1:
                    one[i] = full
                else:
                    zero[i] = full
            one[len(inputs):] = state_one
            zero[len(inputs):] = state_zero
            good_one = np.zeros(n, dtype=np.uint64)
            good_zero = np.zeros(n, dtype=np.uint64)
            self.engine.fs_good(self.model, ctypes.c_int(len(self.sim_inputs)), pointer(self.sim_inputs), pointer(one),
                                pointer(zero), pointer(good_one), pointer(good_zero))
            rows.append([value_of(good_one, good_zero, s, 0) for s in outs])
            state_one = good_one[nexts]
            state_zero = good_zero[nexts]
        return rows

    def shift_cone(self):
        """Signals that reach a scan data, scan enable, clock or reset pin of a flip-flop, or a scan output, other
        than through a functional data pin or a clock gate's enable: only faults there can show in a flush."""
        c = self.circuit
        gate_inputs = set()
        for instance_pin, signal in c.pin_signal.items():
            if instance_pin[1] == "GATE":
                gate_inputs.add(signal)
        roots = [f[p] for f in c.flops for p in ("SCD", "SCE", "CLK", "RESET_B")]
        roots += [f["q"] for f in c.flops]
        roots += [self.port[f"scan_out[{i}]"] for i in range(len(self.chains))]
        cone = set()
        stack = list(roots)
        while stack:
            s = stack.pop()
            if s in cone:
                continue
            cone.add(s)
            if s in gate_inputs:
                continue
            d = self.driver.get(s)
            if d is not None:
                op = c.ops[d]
                for operand in (op[2], op[3]):
                    if operand >= 0 and operand not in cone and operand not in self.state_signals:
                        stack.append(operand)
        return cone

    # Classes
    def structural_classes(self):
        """Faults whose site is constant in capture at their stuck value, and faults that reach no observed
        signal."""
        c = self.circuit
        self.good("clk", [])
        constant_one = self.good_one.copy()
        constant_zero = self.good_zero.copy()
        self.good("both", [], SHIFT_HOLD)
        shift_one = self.good_one.copy()
        shift_zero = self.good_zero.copy()
        full = np.uint64((1 << 64) - 1)
        self.shift_sites = self.shift_cone()
        for f in range(len(self.sites)):
            if self.detected[f] or self.status[f] != "undetected":
                continue
            site, value = int(self.sites[f]), int(self.values[f])
            held = (value and constant_one[site] == full) or (not value and constant_zero[site] == full)
            held_in_shift = (value and shift_one[site] == full) or (not value and shift_zero[site] == full)
            if held and (site not in self.shift_sites or held_in_shift):
                self.status[f] = "tied"
                continue
            ops, observed = self.cone(site, 1)
            if not observed:
                touched = {site} | {c.ops[r][1] for r in ops}
                self.status[f] = "blocked" if touched & c.macro_loads else "unused"

    def classify(self):
        """The faults left: a pattern from the whole cone, else redundant or blocked by unknown values."""
        started = time.time()
        odd = 0
        left = [f for f in range(len(self.sites)) if not self.detected[f] and self.status[f] == "undetected"]
        self.log(f"classifying {len(left)} faults on their whole cones")
        first = {}
        for fault, results in self.pool.imap(solve, [(f, self.clocks, 10 ** 9, False) for f in left],
                                                       chunksize=2):
            first[fault] = results
            for clock, result in results:
                if isinstance(result, dict):
                    self.flush(clock, [result], self.extra_patterns)
        left = [f for f in left if not self.detected[f]]
        second = {}
        for fault, results in self.pool.imap(solve, [(f, self.clocks, 10 ** 9, True) for f in left
                                                               if not any(isinstance(r, dict) for _, r in first[f])],
                                                       chunksize=2):
            second[fault] = [r for _, r in results]
        for f in left:
            results = [r for _, r in first[f]]
            if any(isinstance(r, dict) for r in results):
                odd += 1
                self.status[f] = "aborted"
                continue
            # no pattern in three-valued logic: with the unknown values free, is there one?
            free = second.get(f, [])
            if any(isinstance(r, dict) for r in free):
                self.status[f] = "blocked"
            elif "abort" in results or "abort" in free:
                self.status[f] = "aborted"
            elif int(self.sites[f]) in self.shift_sites and f in self.chain_unknown:
                # the flush shows it only as an unknown value, an SRAM's read data loaded by a stuck scan enable
                self.status[f] = "blocked"
            elif int(self.sites[f]) in self.shift_sites:
                # a scan path fault that the flush missed is not proved redundant: another shift sequence may show it
                self.status[f] = "undetected"
            else:
                self.status[f] = "redundant"
        for f in range(len(self.sites)):
            if self.detected[f]:
                self.status[f] = "detected"
        self.log(f"classes of the faults left decided ({time.time() - started:.0f} s); {odd} patterns from the "
                 "solver failed in fault simulation")

    # Compaction
    def compact(self, patterns):
        """Patterns in reverse order, each kept only if it detects a fault that the kept ones do not."""
        detected = np.zeros(len(self.sites), dtype=np.int32)
        target = np.array([0 if self.status[f] == "detected" else 1 for f in range(len(self.sites))], dtype=np.int32)
        detected[:] = target
        kept = []
        reverse = list(reversed(patterns))
        for clock in self.clocks:
            group = [p for p in reverse if p[0] == clock]
            for start in range(0, len(group), 64):
                columns = [p[1] for p in group[start:start + 64]]
                used = self.fault_simulate(clock, columns, detected)
                kept += [(clock, columns[b]) for b in range(len(columns)) if used >> b & 1]
        missing = int(np.count_nonzero(detected == 0))
        self.log(f"compaction: {len(patterns)} patterns to {len(kept)}, {missing} detected faults lost")
        return kept

    def run(self, random_batches, sat_seconds):
        patterns = []
        self.extra_patterns = []
        for clock in self.clocks:
            patterns += self.random_phase(clock, random_batches)
        self.chain_test()
        self.structural_classes()
        global SHARED
        SHARED = self
        self.pool = multiprocessing.get_context("fork").Pool(self.threads)
        self.sat_phase(patterns, sat_seconds)
        self.classify()
        patterns += self.extra_patterns
        return self.compact(patterns)


def value_of(one, zero, signal, bit):
    if int(one[signal]) >> bit & 1:
        return "1"
    if int(zero[signal]) >> bit & 1:
        return "0"
    return "X"


def export(atpg, patterns, forced_count):
    """Pattern records, tester cycles, STIL, the testbench, and the forced faults with their cycles."""
    c = atpg.circuit
    out = atpg.out
    inputs, outputs = vectors.ports(c)
    cycles = vectors.Cycles(inputs, outputs, atpg.chains)
    cycles.end_parity = atpg.end_parity
    names = {s: c.signal_names[s] for s in c.inputs}
    records = []
    for start in range(0, len(patterns), 64):
        batch = patterns[start:start + 64]
        for clock in CLOCKS:
            group = [(k, p[1]) for k, p in enumerate(batch) if p[0] == clock]
            if not group:
                continue
            atpg.good(clock, [column for _, column in group])
            for bit, (k, column) in enumerate(group):
                record = {"index": start + k, "clock": clock,
                          "inputs": {names[s]: str(column[s]) for s in atpg.free_inputs},
                          "load": ["".join(str(column[f["state"]]) for f, _ in chain) for chain in atpg.chains],
                          "outputs": {c.signal_names[s]: value_of(atpg.good_one, atpg.good_zero, s, bit)
                                      for s in c.outputs},
                          "unload": ["".join(value_of(atpg.good_one, atpg.good_zero, f["next"], bit)
                                             for f, _ in chain) for chain in atpg.chains]}
                records.append(record)
    records.sort(key=lambda r: r["index"])
    cycles.flush(atpg.flush_expected)
    previous = None
    for record in records:
        cycles.shift(record["load"], previous)
        cycles.capture(record["clock"], record["inputs"], record["outputs"])
        previous = record["unload"]
    cycles.shift(None, previous)
    vectors.write_vectors(cycles, out / "patterns.vec")
    vectors.write_stil(cycles, out / f"{c.top}.stil", len(records), "Charlock-CPE stuck-at patterns")
    (out / "patterns.json").write_text(json.dumps({"chains": [[f["instance"] for f, _ in chain]
                                                              for chain in atpg.chains],
                                                   "end_parity": atpg.end_parity, "patterns": records}))

    # Forced faults: detected ones drawn at random, each with the first pattern that detects it
    pick = random.Random(7)
    detected = [f for f in range(len(atpg.sites)) if atpg.status[f] == "detected"]
    chain_class = [f for f in range(len(atpg.sites)) if atpg.status[f] == "chain"]
    chosen = pick.sample(detected, min(forced_count, len(detected))) + pick.sample(chain_class, min(10, len(chain_class)))
    first = np.zeros(len(atpg.sites), dtype=np.int32)
    keep = np.ones(len(atpg.sites), dtype=np.int32)
    for f in chosen:
        keep[f] = 0
    for start in range(0, len(patterns), 64):
        batch = patterns[start:start + 64]
        for clock in CLOCKS:
            group = [(k, p[1]) for k, p in enumerate(batch) if p[0] == clock]
            if not group:
                continue
            found = keep.copy()
            atpg.fault_simulate(clock, [column for _, column in group], found)
            for f in chosen:
                if keep[f] == 0 and found[f]:
                    first[f] = start + group[found[f] - 1][0] + 1
                    keep[f] = 1
    forces = []
    forced = vectors.Cycles(inputs, outputs, atpg.chains)
    forced.end_parity = atpg.end_parity
    rows = []
    for f in chosen:
        instance, pin = atpg.all_faults[atpg.representatives[f]][2:4]
        value = int(atpg.values[f])
        target = "dut.\\" + instance + " ." + pin
        if atpg.status[f] == "chain":
            forced.rows = []
            forced.flush(atpg.flush_expected)
        elif first[f]:
            record = records[first[f] - 1]
            forced.rows = []
            forced.shift(record["load"], None)
            forced.capture(record["clock"], record["inputs"], record["outputs"])
            forced.shift(None, record["unload"])
        else:
            atpg.log(f"forced fault {instance}/{pin} stuck at {value}: no pattern of the set detects it")
            continue
        rows.append(f"F {len(forces)}")
        rows += [f"{mode} {row} {expected}" for mode, row, expected in forced.rows]
        forces.append((target, value))
    (out / "forced.vec").write_text("\n".join(rows) + "\n")
    (out / "forced.txt").write_text("".join(f"{n} {t} {v}\n" for n, (t, v) in enumerate(forces)))
    vectors.write_testbench(cycles, out / "pattern_tb.sv", c.top, forces)
    cycles_count = len(cycles.rows)
    atpg.log(f"patterns: {len(records)}, tester cycles {cycles_count}, test time at 25 MHz "
             f"{cycles_count * vectors.PERIOD_NS / 1000.0:.1f} us; {len(forces)} faults to force")
    return len(records), cycles_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--random-batches", type=int, default=400)
    parser.add_argument("--sat-seconds", type=float, default=600)
    parser.add_argument("--forced", type=int, default=100)
    args = parser.parse_args()
    atpg = Atpg(args.netlist, args.liberty, args.out, args.seed, args.threads)
    patterns = atpg.run(args.random_batches, args.sat_seconds)
    counts = defaultdict(int)
    for f, status in enumerate(atpg.status):
        counts[status] += 1
    total = len(atpg.status)
    detected = counts["detected"] + counts["chain"]
    excluded = counts["tied"] + counts["unused"] + counts["redundant"]
    atpg.log("classes: " + ", ".join(f"{k} {counts[k]}" for k in CLASSES))
    count, cycles = export(atpg, patterns, args.forced)
    atpg.log(f"test coverage {100.0 * detected / (total - excluded):.2f}%, fault coverage {100.0 * detected / total:.2f}%,"
             f" {count} patterns")
    summary = {"faults": len(atpg.all_faults), "collapsed": total, "classes": dict(counts),
               "test_coverage_pct": round(100.0 * detected / (total - excluded), 3),
               "fault_coverage_pct": round(100.0 * detected / total, 3), "patterns": count, "cycles": cycles,
               "test_time_us": cycles * vectors.PERIOD_NS / 1000.0}
    (atpg.out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    with open(atpg.out / "undetected.txt", "w") as handle:
        for f, status in enumerate(atpg.status):
            if status not in ("detected", "chain"):
                for member in atpg.members[atpg.representatives[f]]:
                    fault = atpg.all_faults[member]
                    handle.write(f"{status} {fault[2]}/{fault[3]} {fault[1]}\n")


if __name__ == "__main__":
    main()
