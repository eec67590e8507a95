R11: the hold margin of repair
==============================

Layout of ``6c3ae9e`` built twice at 6 and 8 threads: once as committed, with the hold repair margin of 0.15 ns
(``hold_margin`` in ``flow/settings.tcl``), and once in a scratch copy with 0.05 ns, nothing else changed. Both were
timed by ``signoff run --only slack,electrical`` (the committed one also by the whole run R12, which gave the same
figures). The question was how many cells the 0.15 ns buys, and whether a smaller margin still closes hold at the
fast corner after extraction.

Where the margin goes
---------------------

The margin acts at the three repair points of the flow: after the clock tree (twice), and at global routing. With
0.15 ns the first pass after the tree found 697 endpoints under the margin and inserted 497 hold buffers, and global
routing found 149 more and inserted 106. With 0.05 ns the same passes found 105 and 18 endpoints and inserted 53 and
42 buffers.

The endpoints behind the hold buffers of each final netlist, found by tracing every buffer's output through buffers
and inverters to the pins it reaches (one buffer can serve several pins):

=========================================================== =========== ===========
Endpoints behind a hold buffer                              0.15 ns     0.05 ns
=========================================================== =========== ===========
SRAM data, address and enable pins                          137         81
lane result registers ``sum_q``, data input                 247         0
lane result registers ``sum_q``, scan input                 60          0
template write data ``write_data_q``, data and scan input   69          0
other flops, scan input                                     169         3
other flops, data input                                     32          3
all endpoints                                               714         87
hold buffers                                                624         110
=========================================================== =========== ===========

Most of the margin goes into the lanes. Each lane copies its accumulator into ``sum_q`` at the end of a pass, by a
plain wire from one register to the other, and the two registers sit behind different clock gates (``u_mac_gate``
and ``u_sum_gate``). The hold slack of that copy is the accumulator's clock-to-output less the skew between the two
gated branches, which after the tree lies between 0.05 and 0.15 ns in most lanes. The scan inputs add the same kind
of short path from one flop's output to its neighbour's scan data pin, which the flow times in the functional
clock since it leaves ``scan_en`` free. At 0.05 ns nearly every hold buffer serves an SRAM input pin.

Hold after extraction
---------------------

================================== ============= =============
Figure                             0.15 ns       0.05 ns
================================== ============= =============
hold buffers                       624           110
placed instances, fill excluded    35,461        35,287
hold WNS, ``func``, fast           +0.082 ns     +0.035 ns
setup WNS, ``func``, slow          +0.841 ns     +0.927 ns
electrical items                   19 of 19      19 of 19
================================== ============= =============

The worst hold endpoints are the same kind in both layouts: the SRAMs' data and address pins, whose hold time is
about 0.37 ns at the fast corner::

    0.15 ns:  0.082  u_input.beat_data_q[11] -> u_spectrum_0.u_macro (A_DIN)
              0.102  u_template_store.write_data_q[3] -> u_template_store.u_sram3.u_macro (A_DIN)
    0.05 ns:  0.035  u_input.beat_data_q[1] -> u_spectrum_0.u_macro (A_DIN)
              0.046  u_template_store.address_q[3][8] -> u_template_store.u_sram3.u_macro (A_ADDR)
              0.049  u_template_store.write_data_q[56] -> u_template_store.u_sram0.u_macro (A_DIN)

So a margin of 0.05 ns still closes hold at the fast corner after extraction, with 514 fewer hold buffers (0.5% of
the instances), but it leaves the SRAM input pins with 35 to 50 ps. The lane copies, which take most of the buffers
at 0.15 ns, need none at 0.05 ns. The flow keeps 0.15 ns: the SRAM pins are where the timing model is least certain
(typical-derived hold tables, a clock pin moved to an earlier tree net), and the 514 cells cost little. A margin by
endpoint, 0.15 ns at the SRAM pins and 0.05 ns elsewhere, would keep both; the repair command takes one margin for
all endpoints, so that would need a change of the repair step, which was not made.
