Hand-off views read back
========================

The views of the layout in build/flow were built by ``make views`` and read back by ``make views-check``, each part
in a fresh session with one corner loaded, as the chip will read them. Every part passed. ``make views-check-bad``
showed each part failing on a damaged copy: a pin moved to the east edge, a spectrum setup arc 3 ns too long, the slow
view under the fast name, two swapped NAND inputs and a net without parasitics.

Abstract and netlist
--------------------

============================ ===================================================================================
Item                         Read back
============================ ===================================================================================
macro size                   1910.88 x 1273.86 um, equal to the die of the final DEF
signal pins                  68 west on Metal3, 35 east on Metal3, 104 south on Metal2, none north
supply pins                  ``VDD`` 31 and ``VSS`` 32 straps, all on TopMetal1
obstructions                 Metal1 to TopMetal1 over the whole macro, nothing on TopVia2 or TopMetal2
netlist                      35,932 instances, 207 ports and 36,365 nets, equal to the routed database
============================ ===================================================================================

The netlist was compared with the routed database by instance names and cells, ports, and the set of pins that
each net joins. The 235,641 fill cells, which the netlist leaves out, were set aside.

Timing views
------------

The Liberty views were read into a chip top that drives every input through ``sg13g2_buf_4`` and loads every
output with 10 fF. The chip's registers are taken to be balanced with the macro's latest register, which is the
largest insertion delay of the view.

========= ========== ============
Clock     Corner     Insertion
========= ========== ============
``clk``   slow       1.143 to 1.701 ns
``clk``   fast       0.498 to 0.755 ns
``pclk``  slow       0.268 to 0.275 ns
``pclk``  fast       0.114 to 0.117 ns
========= ========== ============

The block's share is the period less the outside budget and the setup uncertainty. Arcs are given at the pins, and
the slack includes the insertion delay.

============ ============ ======================== ======================== ============ ============
Group        Share (ns)   Slow arc (ns)            Setup slack, slow (ns)   Fast arc     Hold slack,
                                                                            (ns)         fast (ns)
============ ============ ======================== ======================== ============ ============
spectrum in  2.725        setup -0.342             1.366                    hold 0.490   0.215
spectrum out 2.725        clock to output 3.054    1.372                    1.250 early  0.445
results in   4.425        setup 0.692              2.032                    hold 0.445   0.259
results out  4.425        clock to output 3.290    2.836                    1.036 early  0.232
APB in       11.4         setup 3.122              8.003                    hold -0.062  0.129
APB out      11.4         clock to output 1.039    10.635                   0.378 early  0.210
============ ============ ======================== ======================== ============ ============

The fast view's clock-to-output delays and insertion delays are 0.42 to 0.44 of the slow ones, so it does not carry
the slow corner's delays.

Parasitics
----------

Each SPEF holds 36,367 nets and 363.0 pF in all, and annotates every net of the netlist that has a load. The 71
drivers without a load are the 64 unused read data outputs of the spectrum SRAMs' write ports and 7 clock leaf
buffers that drive nothing.

Open points
-----------

A tree that balances the clock pin to the earliest register (0.498 ns at the fast corner) leaves the spectrum input
hold 42 ps short, and the result ready input 3 ps of slack. The chip must therefore balance to the largest insertion
delay, and the integration notes should say so.

The two SPEF files are the same extraction at nominal wire resistance and capacitance, and the Liberty views are
written from it. Sign-off times the slow corner with maximum and the fast with minimum wiring, so the views are
slightly optimistic at slow and pessimistic at fast. The layout tool cannot scale the extraction (adjust_rc is not
implemented).

Test and reset ports are not held to a budget here, since the specification gives them none in the functional mode.
