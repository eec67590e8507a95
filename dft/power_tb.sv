// The bench's workload on the netlist, with the block's nets dumped over a window of the traffic for the test power
// comparison (dft/test_power.py). The bench runs as it is; this wrapper only adds the dump.
`timescale 1ns / 1ps

module power_tb;
  charlock_cpe_tb tb ();

  longint from_ns = 850000;
  longint cycles = 2000;
  real period_ns = 7.6;
  string file = "workload.vcd";

  initial begin
    void'($value$plusargs("dump_from_ns=%d", from_ns));
    void'($value$plusargs("dump_cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("dump_file=%s", file));
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, tb.dut);
    #(cycles * period_ns);
    $dumpoff;
    $dumpflush;
  end
endmodule
