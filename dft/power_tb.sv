// The bench's workload on the netlist, with the block's nets dumped from +dump_from_ns on for the test power
// comparison (dft/test_power.py), which takes the cycles of the traffic. The bench runs as it is; this wrapper only
// adds the dump.
`timescale 1ns / 1ps

module power_tb;
  charlock_cpe_tb tb ();

  longint from_ns = 770000;
  string file = "workload.vcd";

  initial begin
    void'($value$plusargs("dump_from_ns=%d", from_ns));
    void'($value$plusargs("dump_file=%s", file));
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, tb.dut);
  end
endmodule
