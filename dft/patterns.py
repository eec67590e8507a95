"""Test cycles of a pattern set, their STIL view, and the testbench that applies them to the netlist.

A tester cycle is 40 ns at 25 MHz: inputs change at 0 ns, outputs are strobed at 15 ns, and the cycle's clocks pulse
high from 20 to 30 ns. A shift cycle holds scan_en at 1 and pulses both clocks; a capture cycle holds scan_en at 0
and pulses one. Each pattern is loaded while the one before is unloaded, and the set begins with a flush of every
chain (the chain test) and ends with the last unload.
"""

import re
from pathlib import Path

PERIOD_NS = 40
STROBE_NS = 15
CLOCK_RISE_NS = 20
CLOCK_FALL_NS = 30
CLOCKS = ("clk", "pclk")
HOLD = {"test_mode": "1", "rst_n": "1", "presetn": "1"}


def ports(circuit):
    """Input and output port bits in a fixed order, clocks and scan_en apart."""
    names = [circuit.signal_names[s] for s in circuit.inputs]
    inputs = sorted(n for n in names if n not in CLOCKS and n != "scan_en")
    outputs = sorted(circuit.signal_names[s] for s in circuit.outputs)
    return inputs, outputs


class Cycles:
    """The tester cycles: (mode, inputs, expected outputs), mode S for shift, C or P for a capture of clk or pclk,
    values as strings of 0, 1 and X over the port order."""

    def __init__(self, inputs, outputs, chains):
        self.inputs = inputs
        self.outputs = outputs
        self.chains = chains
        self.shifts = max(len(chain) for chain in chains)
        self.rows = []
        self.marks = []
        self.input_index = {name: i for i, name in enumerate(inputs)}
        self.output_index = {name: i for i, name in enumerate(outputs)}

    def base_inputs(self):
        row = ["0"] * len(self.inputs)
        for name, value in HOLD.items():
            if name in self.input_index:
                row[self.input_index[name]] = value
        return row

    def shift(self, load, unload):
        """Cycles that shift in the states of `load` (per chain, in chain order) while the states of `unload`
        come out. A state is "0", "1" or "X"; the parities of the chains are applied here."""
        for t in range(self.shifts):
            row = self.base_inputs()
            expected = ["X"] * len(self.outputs)
            for index, chain in enumerate(self.chains):
                length = len(chain)
                first = self.shifts - length
                if load is not None and t >= first:
                    position = self.shifts - 1 - t
                    flop, parity = chain[position]
                    row[self.input_index[f"scan_in[{index}]"]] = flip(load[index][position], parity)
                if unload is not None and t < length:
                    position = length - 1 - t
                    flop, parity = chain[position]
                    out_parity = self.end_parity[index]
                    expected[self.output_index[f"scan_out[{index}]"]] = flip(unload[index][position],
                                                                              parity ^ out_parity)
            self.rows.append(("S", "".join(row), "".join(expected)))

    def capture(self, clock, inputs, outputs):
        row = self.base_inputs()
        for name, value in inputs.items():
            row[self.input_index[name]] = value
        expected = ["X"] * len(self.outputs)
        for name, value in outputs.items():
            expected[self.output_index[name]] = value
        self.rows.append(("C" if clock == "clk" else "P", "".join(row), "".join(expected)))

    def launch_capture(self, clock, inputs):
        """Launch on capture: a settle cycle with scan_en low and no clock, then the cycle in which one clock pulses
        twice at its functional period, launch and capture. Nothing is strobed in either."""
        row = self.base_inputs()
        self.rows.append(("W", "".join(row), "X" * len(self.outputs)))
        row = self.base_inputs()
        for name, value in inputs.items():
            row[self.input_index[name]] = value
        self.rows.append(("L" if clock == "clk" else "M", "".join(row), "X" * len(self.outputs)))

    def flush(self, known=None):
        """The chain test: 0011 repeated through every chain, one chain length and eight cycles more. Its first
        cycle holds both resets low, which clears every flip-flop whose reset pin is in use. With `known` (per cycle,
        each chain's scan output as the good machine gives it from an unknown start), every known value is strobed;
        from one chain length on it must be the 0011 that went in."""
        cycles = self.shifts + 8
        bits = [str((k // 2) % 2) for k in range(cycles)]
        for t in range(cycles):
            row = self.base_inputs()
            if t == 0:
                for name in ("rst_n", "presetn"):
                    if name in self.input_index:
                        row[self.input_index[name]] = "0"
            expected = ["X"] * len(self.outputs)
            for index, chain in enumerate(self.chains):
                length = len(chain)
                parity = self.end_parity[index]
                row[self.input_index[f"scan_in[{index}]"]] = bits[t]
                if t >= length:
                    expected[self.output_index[f"scan_out[{index}]"]] = flip(bits[t - length], parity)
                if known is not None:
                    value = known[t][index]
                    if t >= length and value != flip(bits[t - length], parity):
                        raise ValueError(f"chain {index}: the flush's cycle {t} gives {value}, not the 0011 that "
                                         "went in")
                    expected[self.output_index[f"scan_out[{index}]"]] = value
            self.rows.append(("S", "".join(row), "".join(expected)))


def flip(value, parity):
    if value == "X" or not parity:
        return value
    return "1" if value == "0" else "0"


def write_vectors(cycles, path):
    with open(path, "w") as handle:
        handle.write(f"# {len(cycles.rows)} cycles, inputs {len(cycles.inputs)}, outputs {len(cycles.outputs)}\n")
        for mode, row, expected in cycles.rows:
            handle.write(f"{mode} {row} {expected}\n")


def read_vectors(path):
    """The (mode, inputs, expected) rows of a vector file written by write_vectors."""
    rows = []
    for line in open(path):
        if line.startswith("#"):
            continue
        mode, row, expected = line.split()
        rows.append((mode, row, expected))
    return rows


# At-speed cycles: one tester cycle of 40 ns in which one clock pulses twice at its functional period, from LAUNCH_NS
AT_SPEED_PERIODS = {"clk": 7.6, "pclk": 20.0}
LAUNCH_NS = 5.0
# tester cycle modes: clocks, scan_en and waveform table
MODES = {"S": ("11", "1", "tester"), "C": ("10", "0", "tester"), "P": ("01", "0", "tester"),
         "W": ("00", "0", "tester"), "L": ("10", "0", "atspeed_clk"), "M": ("01", "0", "atspeed_pclk")}


def write_stil_sets(path, inputs, outputs, chains, end_parity, sets, clk_period_ns):
    """Pattern sets as STIL: the tester's waveform table for shift, capture and settle cycles, and one table for each
    clock's at-speed cycle, whose two pulses run at the functional period: clk at the grade's period (7.60 ns for
    the 131.6 MHz grade, 8.51 ns for the 117.5 MHz one) and pclk at 20 ns."""
    periods = dict(AT_SPEED_PERIODS)
    periods["clk"] = clk_period_ns
    with open(path, "w") as f:
        f.write("STIL 1.0;\n\n")
        f.write(f"Header {{ Title \"Charlock-CPE production test patterns\"; Source \"dft/atpg.py, dft/atspeed.py\"; }}\n\n")
        f.write("Signals {\n")
        for name in ["clk", "pclk", "scan_en"] + inputs:
            f.write(f"  \"{name}\" In;\n")
        for name in outputs:
            f.write(f"  \"{name}\" Out;\n")
        f.write("}\n\n")
        f.write("SignalGroups {\n")
        f.write("  \"clocks\" = '\"clk\" + \"pclk\"';\n")
        f.write("  \"pi\" = '" + " + ".join(f"\"{n}\"" for n in ["scan_en"] + inputs) + "';\n")
        f.write("  \"po\" = '" + " + ".join(f"\"{n}\"" for n in outputs) + "';\n")
        f.write("}\n\n")
        f.write("ScanStructures {\n")
        for index, chain in enumerate(chains):
            f.write(f"  ScanChain \"chain{index}\" {{ ScanLength {len(chain)}; ScanIn \"scan_in[{index}]\"; "
                    f"ScanOut \"scan_out[{index}]\"; ScanInversion {end_parity[index]}; }}\n")
        f.write("}\n\n")
        f.write("Timing {\n")
        f.write("  WaveformTable \"tester\" {\n")
        f.write(f"    Period '{PERIOD_NS}ns';\n    Waveforms {{\n")
        f.write(f"      \"clocks\" {{ 01 {{ '0ns' D; '{CLOCK_RISE_NS}ns' D/U; '{CLOCK_FALL_NS}ns' D; }} }}\n")
        f.write("      \"pi\" { 01 { '0ns' D/U; } }\n")
        f.write(f"      \"po\" {{ LHX {{ '0ns' Z; '{STROBE_NS}ns' L/H/X; }} }}\n")
        f.write("    }\n  }\n")
        for clock in ("clk", "pclk"):
            period = periods[clock]
            edges = [LAUNCH_NS, LAUNCH_NS + period / 2, LAUNCH_NS + period, LAUNCH_NS + 1.5 * period]
            f.write(f"  // {clock}: launch at {edges[0]:g} ns and capture at {edges[2]:g} ns, {period:g} ns apart; the "
                    "functional inputs are free from the launch edge on, and no output is strobed\n")
            f.write(f"  WaveformTable \"atspeed_{clock}\" {{\n")
            f.write(f"    Period '{PERIOD_NS}ns';\n    Waveforms {{\n")
            f.write("      \"clocks\" { 01 { '0ns' D; " + " ".join(
                f"'{edge:g}ns' {'D/U' if k % 2 == 0 else 'D'};" for k, edge in enumerate(edges)) + " } }\n")
            f.write("      \"pi\" { 01 { '0ns' D/U; } }\n")
            f.write("      \"po\" { X { '0ns' X; } }\n")
            f.write("    }\n  }\n")
        f.write("}\n\n")
        f.write("PatternBurst \"burst\" { PatList { " + " ".join(f"\"{name}\";" for name, _ in sets) + " } }\n")
        f.write("PatternExec { PatternBurst \"burst\"; }\n\n")
        for name, rows in sets:
            f.write(f"Pattern \"{name}\" {{\n  // {len(rows)} cycles\n")
            table = None
            for mode, row, expected in rows:
                clocks, scan_en, wanted = MODES[mode]
                if wanted != table:
                    f.write(f"  W \"{wanted}\";\n")
                    table = wanted
                strobe = expected.replace("0", "L").replace("1", "H")
                f.write(f"  V {{ \"clocks\" = {clocks}; \"pi\" = {scan_en}{row}; \"po\" = {strobe}; }}\n")
            f.write("}\n\n")


def read_stil_sets(path):
    """The vectors of each Pattern block of a file written by write_stil_sets, as (mode, inputs, expected) rows, and
    the chain lengths."""
    sets = {}
    lengths = []
    current = None
    table = None
    by_key = {(clocks, table_name): mode for mode, (clocks, _, table_name) in MODES.items()}
    for line in open(path):
        found = re.match(r"Pattern \"(\w+)\"", line)
        if found:
            current = sets.setdefault(found.group(1), [])
            table = None
            continue
        found = re.match(r"\s*W \"(\w+)\";", line)
        if found:
            table = found.group(1)
            continue
        found = re.match(r"\s*V \{ \"clocks\" = (\d\d); \"pi\" = ([01X]+); \"po\" = ([LHX]+); \}", line)
        if found:
            mode = by_key.get((found.group(1), table))
            if mode is None or current is None:
                raise ValueError(f"a vector outside a pattern or of no known cycle: {line.strip()}")
            pi = found.group(2)
            if (pi[0] == "1") != (mode == "S"):
                raise ValueError(f"scan_en does not match the cycle in {line.strip()}")
            current.append((mode, pi[1:], found.group(3).replace("L", "0").replace("H", "1")))
            continue
        found = re.search(r"ScanLength (\d+);", line)
        if found:
            lengths.append(int(found.group(1)))
    return sets, lengths


def write_stil(cycles, path, patterns, title):
    """The cycles as STIL: signals, groups, one waveform table, and the test as vectors, one per cycle."""
    with open(path, "w") as f:
        f.write("STIL 1.0;\n\n")
        f.write(f"Header {{ Title \"{title}\"; Source \"dft/atpg.py\"; }}\n\n")
        f.write("Signals {\n")
        for name in ["clk", "pclk", "scan_en"] + cycles.inputs:
            f.write(f"  \"{name}\" In;\n")
        for name in cycles.outputs:
            f.write(f"  \"{name}\" Out;\n")
        f.write("}\n\n")
        f.write("SignalGroups {\n")
        f.write("  \"clocks\" = '\"clk\" + \"pclk\"';\n")
        f.write("  \"pi\" = '" + " + ".join(f"\"{n}\"" for n in ["scan_en"] + cycles.inputs) + "';\n")
        f.write("  \"po\" = '" + " + ".join(f"\"{n}\"" for n in cycles.outputs) + "';\n")
        f.write("}\n\n")
        f.write("ScanStructures {\n")
        for index, chain in enumerate(cycles.chains):
            f.write(f"  ScanChain \"chain{index}\" {{ ScanLength {len(chain)}; ScanIn \"scan_in[{index}]\"; "
                    f"ScanOut \"scan_out[{index}]\"; ScanInversion {cycles.end_parity[index]}; }}\n")
        f.write("}\n\n")
        f.write("Timing {\n  WaveformTable \"tester\" {\n")
        f.write(f"    Period '{PERIOD_NS}ns';\n    Waveforms {{\n")
        f.write(f"      \"clocks\" {{ 01 {{ '0ns' D; '{CLOCK_RISE_NS}ns' D/U; '{CLOCK_FALL_NS}ns' D; }} }}\n")
        f.write("      \"pi\" { 01 { '0ns' D/U; } }\n")
        f.write(f"      \"po\" {{ LHX {{ '0ns' Z; '{STROBE_NS}ns' L/H/X; }} }}\n")
        f.write("    }\n  }\n}\n\n")
        f.write("PatternBurst \"burst\" { PatList { \"stuck_at\"; } }\n")
        f.write("PatternExec { PatternBurst \"burst\"; }\n\n")
        f.write(f"Pattern \"stuck_at\" {{\n  // {patterns} patterns after the chain test, {len(cycles.rows)} cycles\n")
        f.write("  W \"tester\";\n")
        for mode, row, expected in cycles.rows:
            clocks = {"S": "11", "C": "10", "P": "01"}[mode]
            scan_en = "1" if mode == "S" else "0"
            strobe = expected.replace("0", "L").replace("1", "H")
            f.write(f"  V {{ \"clocks\" = {clocks}; \"pi\" = {scan_en}{row}; \"po\" = {strobe}; }}\n")
        f.write("}\n")


def read_stil(path):
    """The vectors of a STIL file written by write_stil, as (mode, inputs, expected) rows, and its chain lengths."""
    rows = []
    lengths = []
    for line in open(path):
        found = re.match(r"\s*V \{ \"clocks\" = (\d\d); \"pi\" = ([01X]+); \"po\" = ([LHX]+); \}", line)
        if found:
            mode = {"11": "S", "10": "C", "01": "P"}[found.group(1)]
            pi = found.group(2)
            if (pi[0] == "1") != (mode == "S"):
                raise ValueError(f"scan_en does not match the clocks in {line.strip()}")
            rows.append((mode, pi[1:], found.group(3).replace("L", "0").replace("H", "1")))
            continue
        found = re.search(r"ScanLength (\d+);", line)
        if found:
            lengths.append(int(found.group(1)))
    return rows, lengths


def write_testbench(cycles, path, top, forces, late=False):
    """A testbench that reads a vector file (+vectors=FILE) and applies it cycle by cycle; with +forces it applies
    each listed fault in turn over its own cycles, and a fault passes when at least one strobe fails. Faults are
    stuck-at faults, or with late, transition faults: the pin keeps the value that it had before the launch edge
    through the capture edge where it would change to the other. In an at-speed cycle the functional inputs change
    0.1 ns after the launch edge (they are unknown to the pattern from then on), and +no_capture leaves the capture
    pulse out. The at-speed period of clk is 7.6 ns, of pclk 20 ns. Every delay is a constant: a delay worked out at
    run time, as the period from a plusarg once was, made the compiled simulation choose its general scheduler and run
    every cycle about 40 times slower (R50). +stop_after=N ends the run at the N-th mismatch, for the runs that must
    fail. The forced pins' hierarchical references are compiled in only with PATTERN_FORCES defined, for the forced
    fault runs."""
    inputs = cycles.inputs
    outputs = cycles.outputs
    lines = ["// Serial pattern simulation, written by dft/patterns.py", "`timescale 1ns / 1ps", "",
             "module pattern_tb;", "",
             f"  localparam int INPUTS = {len(inputs)};", f"  localparam int OUTPUTS = {len(outputs)};", "",
             "  logic clk = 1'b0;", "  logic pclk = 1'b0;", "  logic scan_en = 1'b1;",
             "  logic [INPUTS-1:0] in_vector = '0;", "  wire [OUTPUTS-1:0] out_vector;", ""]
    groups = {}
    for i, name in enumerate(inputs):
        base, bit = split(name)
        groups.setdefault(("in", base), []).append((bit, i))
    for i, name in enumerate(outputs):
        base, bit = split(name)
        groups.setdefault(("out", base), []).append((bit, i))
    lines.append(f"  {top} dut (")
    connections = ["    .clk(clk)", "    .pclk(pclk)", "    .scan_en(scan_en)"]
    for (direction, base), bits in sorted(groups.items(), key=lambda item: item[0][1]):
        vector = "in_vector" if direction == "in" else "out_vector"
        if bits[0][0] is None:
            connections.append(f"    .{base}({vector}[{bits[0][1]}])")
        else:
            ordered = sorted(bits, reverse=True)
            connections.append(f"    .{base}({{" + ", ".join(f"{vector}[{i}]" for _, i in ordered) + "})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    free_mask = "".join("0" if name in HOLD or name == "scan_en" else "1" for name in reversed(inputs))
    lines.append(f"  localparam logic [INPUTS-1:0] FREE_INPUTS = {len(inputs)}'b{free_mask};")
    lines.append(f"  localparam bit LATE = 1'b{int(late)};")
    lines.append("  localparam real CLK_HALF_NS = 3.8;")
    lines.append("  localparam real PCLK_HALF_NS = 10.0;")
    lines.append("  localparam real INPUT_LAG_NS = 0.1;")
    lines.append("")
    lines.append("  // The value of each forced pin, by number")
    lines.append("  function automatic logic read_pin(input int number);")
    lines.append("    case (number)")
    lines.append("`ifdef PATTERN_FORCES")
    for number, (target, value) in enumerate(forces):
        lines.append(f"      {number}: return {target};")
    lines.append("`endif")
    lines.append("      default: return 1'b0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("  function automatic logic forced_value(input int number);")
    lines.append("    case (number)")
    for number, (target, value) in enumerate(forces):
        lines.append(f"      {number}: return 1'b{value};")
    lines.append("      default: return 1'b0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Faults forced in turn, by number")
    lines.append("  task automatic apply_force(input int number, input bit on);")
    lines.append("    case (number)")
    lines.append("`ifdef PATTERN_FORCES")
    for number, (target, value) in enumerate(forces):
        lines.append(f"      {number}: if (on) force {target} = 1'b{value}; else release {target};")
    lines.append("`endif")
    lines.append("      default: ;")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("""
  int file;
  int cycles = 0;
  int mismatches = 0;
  int fault = -1;
  int fault_mismatches = 0;
  int faults_seen = 0;
  int faults_missed = 0;
  string line;
  string mode;
  string inputs;
  string expected;

  task automatic finish_fault();
    if (fault < 0) return;
    apply_force(fault, 1'b0);
    if (fault_mismatches == 0) begin
      faults_missed++;
      $display("fault %0d: no strobe failed", fault);
    end
    faults_seen++;
  endtask

  int stop_after = 0;
  bit no_capture;
  bit late_on;

  initial begin
    string name;
    bit forcing;
    forcing = $test$plusargs("forces");
`ifndef PATTERN_FORCES
    if (forcing) $fatal(1, "+forces needs a build with PATTERN_FORCES defined");
`endif
    no_capture = $test$plusargs("no_capture");
    void'($value$plusargs("stop_after=%d", stop_after));
    if (!$value$plusargs("vectors=%s", name)) $fatal(1, "give +vectors=FILE");
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot read %s", name);
    while ($fgets(line, file) != 0) begin
      if (line[0] == "#") continue;
      if (line[0] == "F") begin
        finish_fault();
        void'($sscanf(line, "F %d", fault));
        fault_mismatches = 0;
        if (!LATE) apply_force(fault, 1'b1);
        continue;
      end
      if ($sscanf(line, "%s %s %s", mode, inputs, expected) != 3) $fatal(1, "cannot read the line %s", line);
      scan_en = (mode == "S");
      for (int i = 0; i < INPUTS; i++) in_vector[i] = (inputs[i] == "1");
      if (mode == "L" || mode == "M") begin
        #(5);
        // the transition fault: the pin keeps its value through the capture where it would change
        late_on = forcing && LATE && read_pin(fault) == forced_value(fault);
        if (late_on) apply_force(fault, 1'b1);
        if (mode == "L") begin
          clk = 1'b1;
          #(INPUT_LAG_NS);
          in_vector = in_vector ^ FREE_INPUTS;
          #(CLK_HALF_NS - INPUT_LAG_NS);
          clk = 1'b0;
          #(CLK_HALF_NS);
          if (!no_capture) clk = 1'b1;
          #(CLK_HALF_NS);
          clk = 1'b0;
          if (late_on) apply_force(fault, 1'b0);
          #(35 - 3 * CLK_HALF_NS);
        end else begin
          pclk = 1'b1;
          #(INPUT_LAG_NS);
          in_vector = in_vector ^ FREE_INPUTS;
          #(PCLK_HALF_NS - INPUT_LAG_NS);
          pclk = 1'b0;
          #(PCLK_HALF_NS);
          if (!no_capture) pclk = 1'b1;
          #(PCLK_HALF_NS);
          pclk = 1'b0;
          if (late_on) apply_force(fault, 1'b0);
          #(35 - 3 * PCLK_HALF_NS);
        end
        late_on = 1'b0;
        cycles++;
        continue;
      end
      #(15);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (expected[i] != "X" && out_vector[i] !== (expected[i] == "1")) begin
          if (forcing) begin
            fault_mismatches++;
          end else begin
            mismatches++;
            if (mismatches <= 20) $display("cycle %0d: output %0d is %b, expected %s", cycles, i, out_vector[i],
                                           expected[i]);
            if (stop_after > 0 && mismatches >= stop_after) begin
              $display("%0d cycles, %0d mismatches (stopped)", cycles, mismatches);
              $finish;
            end
          end
        end
      end
      #(5);
      if (mode == "S" || mode == "C") clk = 1'b1;
      if (mode == "S" || mode == "P") pclk = 1'b1;
      #(10);
      clk = 1'b0;
      pclk = 1'b0;
      #(10);
      cycles++;
    end
    finish_fault();
    if (forcing) begin
      $display("%0d forced faults, %0d without a failing strobe", faults_seen, faults_missed);
      if (faults_missed == 0 && faults_seen > 0) $display("FORCED FAULTS DETECTED");
    end else begin
      $display("%0d cycles, %0d mismatches", cycles, mismatches);
      if (mismatches == 0 && cycles > 0) $display("PATTERNS PASS");
    end
    $finish;
  end

endmodule""")
    Path(path).write_text("\n".join(lines) + "\n")


def split(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None
