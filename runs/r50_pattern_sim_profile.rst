R50: why the compiled simulation of release 1.8's netlist ran 20 times slower
=============================================================================

Release 1.8's serial pattern simulations ran about 600 tester cycles a second on its final netlist, where release
1.7's had run about 13,000 (R46), and they were run in pieces to keep within time. The cause was sought on release
1.8's netlist and testbench as built by R45 and R47, by timing the first 3,000 cycles of the stuck-at set.

=========================================================== ================ ==========
Build                                                       Netlist          3,000 cycles
=========================================================== ================ ==========
release 1.8's testbench (R45)                               release 1.8      2.97 s
release 1.7's testbench (R41)                               release 1.7      0.32 s
release 1.7's testbench, release 1.8's vectors               release 1.7      0.15 s
release 1.8's testbench, release 1.7's vectors               release 1.8      2.95 s
release 1.8's testbench without the forced pins              release 1.8      2.75 s
release 1.8's testbench without the forced pins              release 1.7      2.91 s
release 1.8's testbench without the at-speed cycle           release 1.8      0.065 s
release 1.8's testbench with that cycle's delays as integers release 1.8      0.049 s
release 1.8's testbench with that cycle's delays constant    release 1.8      0.048 s
=========================================================== ================ ==========

The slowdown follows the testbench, not the netlist: release 1.8's testbench is slow on either netlist, and release
1.7's fast on either. A profile (``perf``) put most of the time in the simulator's run-time scheduler rather than in
the netlist's code. Of what release 1.8 added to the testbench, the forced pins' hierarchical references cost little;
the at-speed cycle cost everything. Its delays were computed at run time from a real period read from a plusarg
(``#(period / 2 - 0.001)``), and with any such delay in the testbench the simulator compiled its general scheduler
("stepped down to a slower program"), for every cycle of every set, the stuck-at cycles included, which never enter
that branch. With the same cycle written with constant delays (a 0.1 ns input lag, half periods of 3.8 and 10.0 ns)
the build keeps its fast form, and 3,000 cycles take 0.048 s, about 45 times faster than before and 6 times faster
than release 1.7's.

It was a fault of the simulation set-up, not of the design: no net oscillates or glitches, and both netlists pass
the same sets. ``dft/patterns.py`` now writes every delay as a constant (the at-speed period is 7.60 ns for ``clk``
and 20 ns for ``pclk``, which only the at-speed grade uses) and compiles the forced pins only into the builds of the
forced-fault runs (``PATTERN_FORCES``). Nothing is listed for release 1.8's design. The pattern sets themselves are
unchanged: the generators write the same vectors, and only the testbench beside them changes.

Not measured: whether the simulator's scheduler is at fault or only chooses its general form by design; its
messages say that it stepped down, not why.
