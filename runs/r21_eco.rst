R21: the change of release 1.3 on the routed database of release 1.2
=====================================================================

Clean checkout of ``9afdb6a``, ``make signoff SIGNOFF_FLAGS=--record`` at eight threads, 39.6 minutes with other work
on the machine. The target rebuilt release 1.2 from synthesis and signed it off, then applied the patches of
``eco/`` to a copy of the sources, synthesized the patched RTL with the script of release 1.2, ran the change on the
routed database of release 1.2 and signed that off with ``signoff/charlock_cpe_eco1.toml``. The project's checks ran
on both layouts. Both configurations gave SIGNOFF PASS.

Release 1.2 unchanged
---------------------

The final DEF of release 1.2 is R19's byte for byte (MD5 ``52c0f14d54e978a4921316cac08ff86d``), and its figures in
``runs/signoff.csv`` were written again unchanged: setup +0.339 ns, hold +0.045 ns, 41.98 mW. ``make checks`` passed
on it. The RTL, the constraints, the flow scripts, ``design.json`` and ``signoff/charlock_cpe.toml`` are those of
release 1.2.

Synthesis of the patch
----------------------

The patched RTL gave 27,319 cells against 27,180 and 4,167 flops against 4,126: 139 cells in the new line statistics
unit, 909 in the register file (859) and 3,503 in the peak stage (3,535), with the rest within ten cells of release
1.2, since synthesis maps the whole block again. The 41 new flops are the two running counts (7 + 7), the four fields
of ``LINE_STATS`` (8 + 8 + 1 + 8), the saturation pulse and the sticky flag, and there is one new clock gate.

The patch plan
--------------

``eco/eco_plan.py`` simulated the two synthesized netlists and the routed one on the same 8 x 32,768 random vectors,
with registers, gates, macros and ports as inputs. The 152 endpoints whose function changed are the pins of the 42
new registers and gates and the data inputs of ``u_regs.ack_rdata`` (the 25 bits of the read multiplexer that
``LINE_STATS``, ``STATUS`` bit 2 and ``ID`` reach) and ``u_regs.ack_error`` (0x014 is now a valid address). Their
cones were copied in bottom up:

================================================================= ======
Cells of the patch                                                 Count
================================================================= ======
new flops and the clock gate                                          42
copied logic cells                                                   270
copies of the clock gate, three flops each                             8
logic cells copied again where a taken net had no free load           23
buffers taking over one load of a full register net                    6
buffers for loads more than 400 um from every net of a source         26
reset buffers of the new flops                                         6
cells added                                                          381
cells removed (the replaced read multiplexer bits)                   112
================================================================= ======

Wherever a routed net had the function of a cone's net, that net was taken instead of a copy: 73 nets, among them
the amplitude clamp of the peak stage, the handshake of the output stage and parts of the read multiplexer. Copied
whole, the cones would have taken 601 cells, so taking routed nets saved 331. Nets whose function is nearly constant
(a wide compare) are never taken by value, since random vectors cannot tell them apart.

Patch and repair stages
-----------------------

``eco/eco1_patch.tcl`` removed the fill, applied the plan, placed the new cells with every other cell locked, and
routed the 673 changed nets again (global route 7 antenna warnings, none after detailed routing, no router
violation). The new flops form one scan segment in chain 6 beside the result port and one in chain 0 beside the
register file, which now hold 612 and 582 flops. ``eco/eco1_repair.tcl`` then held the 31,287 cells and 31,482 nets
of release 1.2 (dont_touch, and locked in place) and repaired the rest on its own extraction:

=============================== ========= =========
Flow's extraction               before    after
=============================== ========= =========
setup WNS, slow                 -0.057    +0.136
hold WNS, fast                  +0.033    +0.033
fanout / capacitance violators  6 / 4     0 / 0
=============================== ========= =========

It added 32 buffers and inverters on the new nets and resized two new cells; no hold buffer was needed. Fill, the
final database, the GDS and the views came from the stages of release 1.2 unchanged.

Sign-off
--------

::

    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  crossings    7 of 7 items passed, 157 s
    PASS  macros       11 of 11 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 253 s
    PASS  bench        16 of 16 items passed, 258 s
    PASS  electrical   19 of 19 items passed, 262 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  corners      12 of 12 items passed, 272 s
    PASS  frozen       7 of 7 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  constrained  19 of 19 items passed, 344 s
    PASS  clocks       16 of 16 items passed, 345 s
    PASS  exceptions   3 of 3 items passed, 345 s
    PASS  sdc          23 of 23 items passed, 375 s
    PASS  power        4 of 4 items passed, 381 s
    PASS  gatesim      24 of 24 items passed, 464 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  routing      6 of 6 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 714 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  drc          3 of 3 items passed, 964 s
    PASS  lvs          11 of 11 items passed, 972 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS charlock_cpe_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ``frozen`` check against the final DEF of release 1.2 read no change of ports, pins, pin order, outline,
placement or clock tree beyond the listed cells, and every listed name matched a change::

    frozen ports        0 changes
    frozen pins         0 changes
    frozen pin_order    0 changes
    frozen outline      0 changes
    frozen placement    0 changes
    frozen clock_tree   0 changes
    frozen listed       0 frozen.except names that match no change

It counted 413 cells added (381 of the patch and 32 of the repair), 112 removed, none resized or moved, and 1,083
nets rerouted. The growth of 301 cells is within the goal of 600, and 413 added within 900. ``equiv`` proved the
final netlist equal to the synthesized patched RTL, and ``rtl`` matched it to the patched RTL. The checkout had no
lock folder beside it, so ``lock`` compared nothing there; in the working tree ``make eco-bench`` and the CI run
compared rtl/, constraints/, tb/ and tests/cases with the lock and passed.

Before and after
----------------

================================= ================ ================
Figure                            R19 (1.2)        R21 (1.3)
================================= ================ ================
setup WNS, slow                   +0.339 ns        +0.155 ns
hold WNS, fast                    +0.045 ns        +0.045 ns
placed cells                      31,393           31,694
cell area                         522,359 um2      527,504 um2
power, bench workload, 7.60 ns    41.98 mW         42.26 mW
clock power                       5.42 mW          5.60 mW
static IR drop, ``VDD``           1.06 mV          1.07 mV
``clk`` insertion, slow           1.111-1.867 ns   1.113-2.044 ns
port skew, ``clk``, slow          0.052 ns         0.190 ns
flops behind a clock gate         3,774 of 4,126   3,799 of 4,167
================================= ================ ================

The worst setup path is one of release 1.2, from ``u_output.tail_q[1]`` to ``u_sequencer.preload_word_q[6]``: its
launch clock comes 0.127 ns later, because its leaf (``clkbuf_leaf_121_clk``) took two of the running counts and the
tree net above it (``clkbuf_6_19__f_clk``) a copy of the statistics gate. The worst paths through new logic are the
reset recovery of ``u_line_stats.lines_q[7]`` (+0.523 ns) and the saturation pulse from ``u_peak.amp_shift_q[4]``
(+0.838 ns); the hold WNS is still the APB data input of release 1.2. The statistics flops set the block's largest
insertion delay, one gate delay after the leaves, and the running counts, on leaves with two new pins, are the
latest port registers (2.068 ns, 0.19 ns after the mean of 1.878 ns, within the bar of 0.5 ns).

The lanes' cells are untouched. Their accumulator loops against R19 (``make lane-slack``, ns):

===== ======= ======= ======== ===== ======= ======= ========
Lane  R19     R21     change   Lane  R19     R21     change
===== ======= ======= ======== ===== ======= ======= ========
0     0.893   0.892   -0.001   8     0.900   0.900   0.000
1     1.147   1.140   -0.007   9     0.969   0.969   0.000
2     0.825   0.813   -0.012   10    0.989   0.989   0.000
3     0.933   0.933   0.000    11    1.170   1.170   0.000
4     1.109   1.108   -0.001   12    1.078   1.077   -0.001
5     1.221   1.221   0.000    13    0.935   0.935   0.000
6     1.123   1.123   0.000    14    1.223   1.223   0.000
7     0.902   0.902   0.000    15    0.982   0.986   +0.004
===== ======= ======= ======== ===== ======= ======= ========

Lanes 1 and 2 move by more than a few picoseconds. Two copies of the statistics gate hang on the tree net
``clkbuf_6_15__f_clk``, whose load rose from 0.090 to 0.206 pF, so the leaves below it, among them those of lane 2's
first-tap flags, are clocked up to 0.13 ns later (lane 2's product path from ``product_first_q[2]`` lost 0.134 ns,
to +0.650 ns). Where launch and capture both sit below that net, as in the accumulator loops, the loss is 7 to 12 ps.

The project's checks passed on the change's layout (``make eco-checks``): scan shift through all eight chains (1,304
cycles), the reset X check, lane slack (worst +0.813 ns, lane 2), utilization (56.03% final), the template SRAM pin
cone, TopMetal2, port paths, cell kinds (31,700 placed instances) and clock gating (91.2%, with the running counts
listed as held on their multiplexers, since they are port registers of ``m_axis_tready``). The testbench and model
figures: bench 16 of 16 runs, 128 cycles a point, latency 156 cycles; coverage 99.4% of lines and 98.7% of branches
by the patched testbench alone; mutants 26 of 30 and 18 of 20, with the drawn mutant of the new unit (the running
count without its reset) caught by ``line_stats``. A second draw (``--seed 7``) caught 28 of 30 and 19 of 20, among
them three mutants of the new unit.

Trials before this run
----------------------

The stage reached this layout over several trials on the working build, each judged by the sign-off groups of
timing, clocks and frozen, and by the readback of the views:

- New cells at the mean of all their pins put the statistics half way between the result port and the register
  file: -4.55 ns of setup on the running counts (m_axis_tready through 1,000 um of new wires). Flops now go to the
  mean of their data sources and logic to the mean of its loads.
- New flops spread over all seven ``clk`` chains took scan links from flops 800 um away, one of them lane 0's
  accumulator bit 5, whose loop lost 0.49 ns. The new flops now form segments spliced into the nearest chain.
- The repair stage read the changes file with Tcl's list parser, which dropped the escapes of bracketed names, so it
  held the new flops too and could not repair their hold. It now splits the lines on spaces.
- Clocking of the statistics gate: with its own clock buffers on a leaf, the flops came up to 0.9 ns late at the
  fast corner (hold -0.60 ns); with copies on leaves, the largest insertion reached 2.35 to 2.47 ns and existing
  flops saw up to 290 ps of clock slew; with copies two levels above the leaves, hundreds of existing flops were
  clocked 0.3 ns later (setup -0.027 ns); with one copy per strong or near tree net, port inputs missed hold by up to
  0.07 ns. One level above the leaves, two copies a net, was kept, with three flops a copy after four gave 154 ps of
  clock slew on the weak gate.
- The running counts took the handshake early in their logic (setup -0.43 ns before repair); the patch now forms
  the next counts from registers and lets the handshake select them.

Not checked or left open: the change's effect on ``m_axis_tready``, whose margin beyond the macro's share falls from
0.846 to 0.145 ns (see the integration notes), and the spread of the ``clk`` insertion delay, which the chip's
balance point follows; the signature simulation that finds the changed endpoints is random, and rests on the
``equiv`` and ``rtl`` proofs of the final netlist. The kit's extra DRC rules ran on this layout in R22.
