#!/usr/bin/env python3
"""Power in the at-speed test against the bench workload, one clock cycle at a time, by the open timer.

Each at-speed pattern's launch cycle, from the launch edge to the capture edge, is measured alone: a net switches in
it where the generator's zero-delay simulation of the pattern (whose every unloaded value the serial simulation of
the netlist meets) gives it another value in the capture frame than in the launch frame, or an unknown value in either
(an SRAM's read data, an input after the launch edge), and a clock net that the launch pulse passes switches twice.
The workload's cycles, from one rising edge of clk to the next, come from the bench's workload run on the same netlist
(dft/power_tb.sv), over a window of its traffic; the cycles with the most switching nets and SRAM accesses are measured. Both go to
the timer's power report (dft/test_power.tcl) at the typical corner with clk at 7.60 ns, the grade's fastest period,
so both are powers of one cycle at that period. The shift power at 25 MHz is the timer's power of the shift cycles of
the pattern with the most switching scan flops, scaled from 7.60 ns to 40 ns.

usage: test_power.py NETLIST LIBERTY ATSPEED_DIR WORKLOAD_VCD OUT_DIR --spef SPEF --sdc SDC --libs "LIB ..."
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from atpg import CLOCKS  # noqa: E402
import atspeed  # noqa: E402
from circuit import normal  # noqa: E402

PERIOD_NS = 7.6
SHIFT_PERIOD_NS = 40.0
WORKLOAD_MEASURED = 64
WORKLOAD_ENABLE_WEIGHT = 1000


def drivers_of(circuit):
    """Each net of the netlist with its driver: a cell's output pin or an input port, as index, name and signal."""
    c = circuit
    names = []
    signals = []
    for s in c.inputs:
        # the clock ports carry their clocks' own activity in the timer
        if c.signal_names[s] in CLOCKS:
            continue
        names.append("port:" + c.signal_names[s])
        signals.append(s)
    for (instance, pin), s in sorted(c.cell_output.items(), key=lambda item: item[1]):
        if s in (c.CONST0, c.CONST1):
            continue
        names.append(f"{instance}/{pin}")
        signals.append(s)
    return names, signals


def escape(name):
    """A pin path for the timer: brackets and dots inside an instance name escaped."""
    if name.startswith("port:"):
        return name
    instance, pin = name.rsplit("/", 1)
    return instance.replace("[", "\\[").replace("]", "\\]") + "/" + pin


def pattern_cases(gen, drivers, records):
    """Switching drivers of each pattern's launch cycle, from the two frames."""
    names, signals = drivers
    signal_array = np.array(signals, dtype=np.int64)
    clock_nets = np.array([s in gen.clock_sites for s in signals])
    sram_nets = np.array([s in gen.circuit.macro_loads for s in signals])
    cases = []
    flop_changes = []
    by_clock = defaultdict(list)
    for record in records:
        by_clock[record["clock"]].append(record)
    for clock, group in by_clock.items():
        for start in range(0, len(group), 64):
            batch = group[start:start + 64]
            columns = []
            for record in batch:
                column = dict(gen.quiet[clock])
                for name, value in record["inputs"].items():
                    column[gen.port[name]] = int(value)
                for chain, bits in zip(gen.chains, record["load"]):
                    for (flop, _), bit in zip(chain, bits):
                        column[flop["state"]] = int(bit)
                columns.append(column)
            one1, zero1 = gen.frames(clock, columns)
            one2, zero2 = gen.good_one, gen.good_zero
            a1, a0 = one1[signal_array], zero1[signal_array]
            b1, b0 = one2[signal_array], zero2[signal_array]
            for bit, record in enumerate(batch):
                mask = np.uint64(1 << bit)
                k1 = (a1 & mask) != 0
                k0 = (a0 & mask) != 0
                l1 = (b1 & mask) != 0
                l0 = (b0 & mask) != 0
                known = (k1 | k0) & (l1 | l0)
                switching = ~known | (k1 != l1)
                pulsed = clock_nets & k1
                items = []
                for index in np.nonzero(switching & ~clock_nets)[0]:
                    items.append(f"{index}:1:0.5")
                for index in np.nonzero(pulsed)[0]:
                    items.append(f"{index}:2:0.5")
                for index in np.nonzero(sram_nets & ~switching & ~clock_nets)[0]:
                    items.append(f"{index}:0:{1 if l1[index] else 0}")
                cases.append((f"pattern_{record['index']}", items))
                flop_changes.append(record["launch_changes"])
    return cases, flop_changes


def shift_cases(gen, drivers, records, count):
    """Shift cycles of the pattern with the most differing neighbour bits in its load, taken with the unload of the
    pattern before: the state after each of `count` shifts around the middle of the shift."""
    names, signals = drivers
    signal_array = np.array(signals, dtype=np.int64)
    clock_nets = np.array([s in gen.clock_sites for s in signals])
    sram_nets = np.array([s in gen.circuit.macro_loads for s in signals])

    def toggles(bits):
        return sum(a != b for a, b in zip(bits, bits[1:]))

    worst = max(range(1, len(records)), key=lambda k: sum(toggles(chain) for chain in records[k]["load"]))
    load, unload = records[worst]["load"], records[worst - 1]["unload"]
    shifts = max(len(chain) for chain in gen.chains)
    middle = shifts // 2
    columns = []
    for step in range(middle, middle + count + 1):
        column = dict(gen.quiet["clk"])
        for chain, bits_in, bits_out in zip(gen.chains, load, unload):
            length = len(chain)
            # after `step` shifts, position p holds the unload's bit p - step, or the load's bit from the far end
            for position, (flop, _) in enumerate(chain):
                source = position - step
                if source >= 0:
                    bit = bits_out[source]
                else:
                    bit = bits_in[length + source] if length + source >= 0 else "0"
                column[flop["state"]] = 0 if bit == "X" else int(bit)
        columns.append(column)
    gen.good("both", columns, atspeed.stuck.SHIFT_HOLD)
    one, zero = gen.good_one[signal_array], gen.good_zero[signal_array]
    cases = []
    for k in range(count):
        before = (one >> np.uint64(k)) & np.uint64(1)
        after = (one >> np.uint64(k + 1)) & np.uint64(1)
        known = (((one | zero) >> np.uint64(k)) & np.uint64(1)) & (((one | zero) >> np.uint64(k + 1)) & np.uint64(1))
        switching = (before != after) | (known == 0)
        items = [f"{index}:1:0.5" for index in np.nonzero(switching & ~clock_nets)[0]]
        items += [f"{index}:2:0.5" for index in np.nonzero(clock_nets)[0]]
        items += [f"{index}:0:{int(after[index])}" for index in np.nonzero(sram_nets & ~switching & ~clock_nets)[0]]
        cases.append((f"shift_{k}", items))
    return cases, worst


def read_dump_header(vcd, drivers, circuit, scope):
    """The dump's variables in the block's scope, each with the driver index of each bit (-1 for none), the clock's
    code, the count of dumped bits that match no net, and the drivers whose nets the dump holds."""
    names, signals = drivers
    index_of_signal = {s: i for i, s in enumerate(signals)}
    c = circuit
    codes = []
    clock_code = None
    path = []
    unmatched = 0
    dumped = set()
    with open(vcd) as handle:
        for line in handle:
            if line.startswith("$scope"):
                path.append(line.split()[2])
                continue
            if line.startswith("$upscope"):
                path.pop()
                continue
            if line.startswith("$var"):
                if ".".join(path) != scope:
                    continue
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], fields[4].replace("\\", "")
                if width == 1:
                    bits = [normal(name + fields[5]) if fields[5].startswith("[") else normal(name)]
                else:
                    found = re.match(r"\[(\d+):(\d+)\]", fields[5])
                    high, low = int(found.group(1)), int(found.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{normal(name)}[{b}]" for b in range(high, low + step, step)]
                indices = []
                for bit in bits:
                    signal = c.signal_index.get(bit)
                    indices.append(index_of_signal.get(signal, -1) if signal is not None else -1)
                    if signal is None:
                        unmatched += 1
                dumped.update(i for i in indices if i >= 0)
                codes.append(f"var {code} " + " ".join(str(i) for i in indices))
                if name == "clk":
                    clock_code = code
                continue
            if line.startswith("$enddefinitions"):
                break
    if clock_code is None:
        raise SystemExit("FAIL test power: no clk in the workload dump")
    return codes, clock_code, unmatched, dumped


def check_dump(header, drivers):
    """Every driven net must be in the workload dump, or its switching would count as none. Verilator leaves out
    names that begin with an underscore unless --trace-underscore is given, which dropped 2,157 of charlock_cpe's
    34,954 driven nets, 1,917 of them flip-flop outputs, from release 1.9's first dumps."""
    names = drivers[0]
    missing = [names[i] for i in range(len(names)) if i not in header[3]]
    if missing:
        flops = sum(1 for name in missing if re.search(r"/Q$", name))
        raise SystemExit(f"FAIL test power: {len(missing)} of {len(names)} driven nets, {flops} of them flip-flop "
                         f"outputs, are not in the workload dump, such as {', '.join(missing[:3])}")
    return len(names)


def workload_cases(vcd, drivers, header, circuit, from_ns, to_ns, enable_drivers, flop_drivers, keep, weight, out):
    """The workload's clk cycles between from_ns and to_ns, from one rising edge of clk to the next: for each its
    switching nets, SRAM enables high and flip-flops switching, and the activity of the `keep` cycles that rank
    highest by switching nets + weight x SRAM enables high. The dump's header is read by read_dump_header; its body,
    some 250 million lines, by dft/vcd_cycles.cpp."""
    names, signals = drivers
    index_of_signal = {s: i for i, s in enumerate(signals)}
    c = circuit
    codes, clock_code, unmatched, _ = header
    lines = [f"clock {clock_code}"] + codes
    lines += [f"sram {index_of_signal[s]}" for s in sorted(c.macro_loads) if s in index_of_signal]
    lines += [f"enable {i}" for i in sorted(enable_drivers)]
    lines += [f"flop {i}" for i in sorted(flop_drivers)]
    (out / "vcd_codes.txt").write_text("\n".join(lines) + "\n")
    program = out / "vcd_cycles"
    source = Path(__file__).with_name("vcd_cycles.cpp")
    subprocess.run(["g++", "-O2", "-std=c++17", "-o", str(program), str(source)], check=True)
    result = out / "vcd_cycles.txt"
    subprocess.run([str(program), str(out / "vcd_codes.txt"), str(vcd), str(from_ns), str(to_ns), str(keep), str(weight),
                    str(result)], check=True)
    cycles = []
    kept = []
    for line in open(result):
        fields = line.split()
        if fields[0] == "cycle":
            cycles.append((int(fields[1]), float(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])))
        elif fields[0] == "keep":
            kept.append((f"cycle_{fields[1]}", fields[2:]))
    return cycles, kept, unmatched


def run_timer(cases, drivers, out, args, tag):
    """The cases measured by the timer, split over args.jobs processes, each of which loads the design once."""
    names = drivers[0]
    (out / "drivers.txt").write_text("".join(escape(n) + "\n" for n in names))
    jobs = max(1, min(args.jobs, len(cases)))
    processes = []
    for job in range(jobs):
        share = cases[job::jobs]
        case_file = out / f"{tag}_cases_{job}.txt"
        case_file.write_text("".join(f"{name} {' '.join(items)}\n" for name, items in share))
        result = out / f"{tag}_power_{job}.txt"
        env = dict(os.environ, POWER_LIBS=args.libs, POWER_NETLIST=args.netlist, POWER_SPEF=args.spef,
                   POWER_SDC=args.sdc, POWER_DRIVERS=str(out / "drivers.txt"), POWER_CASES=str(case_file),
                   POWER_OUT=str(result))
        log = open(out / f"{tag}_timer_{job}.log", "w")
        command = ["sta", "-no_init", "-no_splash", "-exit", str(Path(__file__).with_name("test_power.tcl"))]
        processes.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env), log, result, job))
    powers = {}
    for process, log, result, job in processes:
        status = process.wait()
        log.close()
        text = (out / f"{tag}_timer_{job}.log").read_text()
        if status != 0 or "SCRIPT FINISHED" not in text:
            raise SystemExit(f"FAIL test power: the timer stopped on the {tag} cases, see {tag}_timer_{job}.log")
        for line in result.read_text().splitlines():
            fields = line.split()
            powers[fields[0]] = [float(v) for v in fields[1:5]]
    if len(powers) != len(cases):
        raise SystemExit(f"FAIL test power: {len(powers)} of {len(cases)} {tag} cases measured")
    return powers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("atspeed_dir")
    parser.add_argument("workload_vcd")
    parser.add_argument("out")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--scope", default="power_tb.tb.dut")
    parser.add_argument("--shift-cycles", type=int, default=8)
    parser.add_argument("--from-ns", type=float, default=0.0, help="the workload's traffic start")
    parser.add_argument("--to-ns", type=float, default=1e12, help="the workload's traffic end")
    parser.add_argument("--jobs", type=int, default=8, help="timer processes side by side")
    parser.add_argument("--dump-only", action="store_true", help="only check that the dump holds every driven net")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    log = open(out / "test_power.log", "w")

    def say(text):
        print(text, flush=True)
        log.write(text + "\n")

    gen = atspeed.AtSpeed(args.netlist, args.liberty, out / "model", 1, 1, None)
    gen.clock_sites = gen.clock_network()
    drivers = drivers_of(gen.circuit)
    header = read_dump_header(args.workload_vcd, drivers, gen.circuit, args.scope)
    say(f"workload dump: every one of the {check_dump(header, drivers)} driven nets is in it")
    if args.dump_only:
        return
    records = json.load(open(Path(args.atspeed_dir) / "patterns.json"))["patterns"]
    say(f"{len(drivers[0])} driven nets; {len(records)} at-speed patterns")

    cases, flop_changes = pattern_cases(gen, drivers, records)
    shifts, shift_pattern = shift_cases(gen, drivers, records, args.shift_cycles)
    index_of_signal = {s: i for i, s in enumerate(drivers[1])}
    enable_drivers = {index_of_signal[s] for _, _, s in gen.enables if s in index_of_signal}
    flops = {i for i, name in enumerate(drivers[0]) if re.search(r"/Q$", name)}
    scan_flops = len(gen.scan_flops)
    cycles, workload, unmatched = workload_cases(args.workload_vcd, drivers, header, gen.circuit, args.from_ns,
                                                 args.to_ns, enable_drivers, flops, WORKLOAD_MEASURED,
                                                 WORKLOAD_ENABLE_WEIGHT, out)
    if not cycles:
        raise SystemExit("FAIL test power: no workload cycle in the dump")
    say(f"workload: {len(cycles)} cycles of its traffic from {args.from_ns} to {args.to_ns} ns, {unmatched} dumped "
        "bits matched no net")
    workload_flop_changes = [cycle[4] for cycle in cycles]
    say(f"timer: {len(cases)} launch cycles, {len(shifts)} shift cycles, {len(workload)} workload cycles")
    pattern_power = run_timer(cases, drivers, out, args, "launch")
    shift_power = run_timer(shifts, drivers, out, args, "shift")
    workload_power = run_timer(workload, drivers, out, args, "workload")

    worst_pattern = max(pattern_power, key=lambda k: pattern_power[k][3])
    worst_cycle = max(workload_power, key=lambda k: workload_power[k][3])
    mean_pattern = float(np.mean([v[3] for v in pattern_power.values()]))
    shift_mw = max((v[0] + v[1]) * PERIOD_NS / SHIFT_PERIOD_NS + v[2] for v in shift_power.values()) * 1e3
    summary = {
        "patterns": len(cases), "worst_pattern": worst_pattern, "worst_pattern_mw": pattern_power[worst_pattern][3] * 1e3,
        "mean_pattern_mw": mean_pattern * 1e3, "workload_cycles": len(cycles), "workload_measured": len(workload),
        "worst_workload_cycle": worst_cycle, "worst_workload_mw": workload_power[worst_cycle][3] * 1e3,
        "launch_flop_share_worst_pct": 100.0 * max(flop_changes) / scan_flops,
        "launch_flop_share_mean_pct": 100.0 * float(np.mean(flop_changes)) / scan_flops,
        "workload_flop_share_worst_pct": 100.0 * max(workload_flop_changes) / len(flops),
        "workload_flop_share_mean_pct": 100.0 * float(np.mean(workload_flop_changes)) / len(flops),
        "shift_mw_25mhz": shift_mw, "shift_pattern": shift_pattern,
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"launch cycles at 7.60 ns: worst {summary['worst_pattern_mw']:.2f} mW ({worst_pattern}), mean "
        f"{summary['mean_pattern_mw']:.2f} mW over {len(cases)} patterns")
    say(f"workload cycles at 7.60 ns: worst {summary['worst_workload_mw']:.2f} mW ({worst_cycle}) of the "
        f"{len(workload)} cycles with the most switching nets among {len(cycles)}")
    say(f"flip-flops switching at the launch edge: worst {summary['launch_flop_share_worst_pct']:.1f}%, mean "
        f"{summary['launch_flop_share_mean_pct']:.1f}% of the scan flip-flops; workload: worst "
        f"{summary['workload_flop_share_worst_pct']:.1f}%, mean {summary['workload_flop_share_mean_pct']:.1f}% of the "
        "flip-flops a cycle")
    say(f"shift power at 25 MHz: {shift_mw:.2f} mW (pattern {shift_pattern}'s load) ({time.time() - started:.0f} s)")
    if summary["worst_pattern_mw"] > summary["worst_workload_mw"]:
        say(f"FAIL test power: the worst launch cycle, {summary['worst_pattern_mw']:.2f} mW, is over the workload's "
            f"worst cycle, {summary['worst_workload_mw']:.2f} mW")
        sys.exit(1)
    say("PASS test power: every launch cycle at most the workload's worst cycle")


if __name__ == "__main__":
    main()
