Charlock-CPE integration notes
==============================

Charlock-CPE is delivered as one flat hard macro, ``charlock_cpe``, of 1910.88 x 1273.86 um in IHP SG13G2. These
notes give what the chip needs around it, as the layout of release 1.7 was built and read back (runs R41 and R42);
what changed since earlier releases is in :doc:`release_notes`. Release 1.7 replaces release 1.6 in the chip's next
revision with the same pins and supply straps, the function of release 1.6 with the memory self-test's registers, and
``ID`` 0x4350_0410; it is a layout of its own, so every mask is new. Ports,
registers and their behaviour are specified in :doc:`interface`, and the design itself in :doc:`specification`.

Outline and pins
----------------

The die is 1910.88 x 1273.86 um (2.434 mm2), with the core inset by 13.44 um on the west, 13.92 um on the east and
11.34 um at the top and bottom. Every signal pin is a 0.20 x 0.72 um shape on the die edge. Coordinates are from the
macro's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 10 22

   * - Edge
     - Ports
     - Count
     - Layer
     - Span
   * - west
     - ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tdata[63:0]``
     - 68
     - Metal3
     - y 425.04 to 524.58 um
   * - east
     - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[31:0]``
     - 35
     - Metal3
     - y 277.62 to 389.76 um
   * - south
     - ``apb_*``, ``line_sync``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 104
     - Metal2
     - x 13.92 to 282.72 um
   * - north
     - none
     - 0
     -
     -

The exact place of each pin is in the LEF. The south pins were placed by the pin placer within the west end of the
south edge, west of the two southern template SRAMs, so the APB bits are mixed with the clock, reset and test pins
there. Releases 1.1 and 1.2 keep every pin and supply strap of release 1.0 in place, shape for shape: their
floorplan takes the pin plan written from the 1.0 abstract, so a chip wired to 1.0 takes 1.1 and 1.2 unchanged. So do
the later releases: release 1.6's LEF has release 1.4's and 1.5's 209 pins, ``VDD`` and ``VSS`` among them with every
strap, shape for shape (``make lef-compare`` against ``eco/release14_pins.lef``, run R31). Its obstructions are its own
and recorded there; as in release 1.4 they are one rectangle of the die on each of Metal1 to TopMetal1.

Power
-----

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 4.0 um wide, over the whole core height (y 11.12 to 1262.74 um).
Both have a pitch of 60 um: ``VSS`` has 32 straps from x = 28.44 um and ``VDD`` 31 straps from x = 58.44 um (strap
centres). Inside, the grid runs from those straps down to the Metal1 rails, and through horizontal Metal5 straps
over the SRAMs to their Metal4 supply pins. The macro draws nothing on TopVia2 or TopMetal2.

The chip's grid joins the straps from TopMetal2 through TopVia2. The macro's static IR drop is within 3% of each rail
by the specification. Sign-off computes it with each TopMetal1 strap fed at two points, y = 320 and 955 um, as a chip
TopMetal2 grid of about 635 um pitch would cross it, and reads 0.156% (1.88 mV) of the supply at the worst instance
(run R61, as in releases 1.7 to 1.9). The rails join the straps through via stacks two cuts across, as
in release 1.6. The block draws 42.42 mW at 7.60 ns on the bench's functional workload at the typical corner, 6.23
mW of it in the clock trees (run R61, as release 1.9). The memory self-test draws 25.11 mW over the
test of all six SRAMs at 7.60 ns (``signoff/charlock_cpe_bist.toml``, its own ``power`` and ``ir`` checks, R61), with
a static drop of 0.095% (1.14 mV), so the supply and grid that serve the function serve the self-test too. In the at-speed test, a pattern's launch cycle draws 19.5 mW on average and
48.5 mW at worst at 7.60 ns (the open timer at the typical corner, every pattern's cycle alone), within the 55.9 mW of
the bench workload's worst single cycle measured the same way, and the shift at 25 MHz about 10.4 mW (run R61,
``make test-power``); the chip's supply must serve the workload's worst cycle in any case. A chip grid that
joins each strap at least that often keeps the macro's share of the drop at that level. The chip's own drop adds to
this, so the chip's budget for the supply must leave the macro that share.

Chip straps on TopMetal2 may run over the macro. Where such a strap is wider than 5 um and runs beside another for
over 50 um, the two must stand at least 5 um apart (the kit's TM2.bR). The macro adds no TopMetal2 shape of its own,
so this is a rule of the chip's grid alone.

Clocks
------

``clk`` runs at up to 131.6 MHz (7.60 ns), the speed grade since release 1.2, and ``pclk`` at up to 50 MHz. The macro is
signed off at 7.60 ns, and it runs at any period from 7.60 to 8.51 ns (117.5 MHz) with the same port budgets in
nanoseconds, since a longer period only adds to the macro's share. The two clocks are asynchronous, and no phase or
frequency relation between them is assumed, as long as ``pclk`` is no faster than 50 MHz. Inside the macro both
clocks have their own trees, and the registers behind clock gates and the SRAMs, which are clocked early on purpose,
spread the insertion delay. The Liberty views give the spread as the clock pins' minimum and maximum clock tree
paths:

========= ============================ ============================
Clock     slow (1.08 V, 125 C)         fast (1.32 V, -40 C)
========= ============================ ============================
``clk``   0.994 to 1.714 ns            0.456 to 0.751 ns
``pclk``  0.743 to 0.851 ns            0.317 to 0.371 ns
========= ============================ ============================

These are the figures of release 1.10's views (run R61), release 1.8's but for 1 ps. Release 1.7 had 0.272 to 1.744 ns and 0.124 to 0.793 ns on
``clk``, and 0.742 to 0.875 ns and 0.316 to 0.377 ns on ``pclk``. The early end of ``clk`` is the template SRAMs'
clock pins, which the specification plans early for their read paths (between 0.40 and 0.80 ns ahead of the leaf
that the tree built for them; Clock tree in the specification). Release 1.7's tree stage had moved the lower west
template SRAM's pin onto the tree's root net, 1.3 ns ahead of the flops; the stage now takes no net more than 0.80 ns
ahead, and the project's clock window check fails on a pin that leads the flops by more (``make clock-tree``,
``make window-check-bad``). On the sign-off extraction at the slow corner every flop of ``clk`` arrives between
1.585 and 1.822 ns (spread 0.237 ns, against the bar of 0.25 ns), the SRAMs' functional clock pins between 1.066 and
1.332 ns, each with its read path's slack given by the check, and their self-test clock pins within the flops' window
or up to 0.05 ns ahead of it, as planned (0.049 ns at worst; run R61). Each clock gate
leads its flops by its own branch, 0.34 to 0.94 ns, and its enable's setup check holds it.

The chip's clock tree must balance each clock pin of the macro to its largest insertion delay, that is, the chip's
registers that talk to the macro's ports must be clocked as if the macro's pin were a register clock pin that late.
A chip balanced to release 1.7's views and given release 1.10 keeps its balance point 0.030 ns later than 1.10's own
for ``clk`` at the slow corner (1.744 against 1.714 ns) and 0.042 ns later at the fast one (0.793 against 0.751 ns),
and for ``pclk`` 0.024 and 0.006 ns later. The port groups keep their budgets, and every hold margin is at least 0.080
ns, at both balance points and both corners (``make views-check`` at release 1.10's, ``make views-check-release17``
at release 1.7's, run R61), with the margins of the next section. A tree that balances ``clk`` to its earliest clock pin
instead, the SRAMs' above, would leave the spectrum input 31 ps short of hold at the fast corner (331 ps in release
1.7), so the chip must still balance to the largest insertion delay; ``pclk`` balanced to its earliest register keeps
the APB inputs 194 ps.

Port budgets
------------

Each budget is the part of the period that the chip may use outside the macro, counted from the chip's clock edge
at a macro balanced as above. The budgets are fixed in nanoseconds. The macro's own share is the rest of the period
less the setup uncertainty: at 7.60 ns that is 1.815 ns on the spectrum input and ``s_axis_tready`` (2.725 ns at
8.51 ns), 3.515 ns on the result port (4.425 ns) and 11.4 ns on APB. Inside,
the input pins go straight to flops, and every functional output comes from a flop through one port buffer. The
spectrum input is given 65% of the period because the correction block's output flops are placed across the die,
beside the sensor receiver.

============================== ========= ============ ====================== ====================== ======================
Group                          Clock     Outside      Setup slack, slow      Hold slack, slow       Hold slack, fast
============================== ========= ============ ====================== ====================== ======================
spectrum input                 ``clk``   5.53 ns      0.610 ns (0.580)       0.734 ns (0.765)       0.264 ns (0.306)
``s_axis_tready``              ``clk``   5.53 ns      0.996 ns (1.026)       0.715 ns (0.685)       0.240 ns (0.198)
``m_axis_tready``              ``clk``   3.83 ns      1.510 ns (1.479)       0.850 ns (0.881)       0.303 ns (0.345)
results and ``line_sync``      ``clk``   3.83 ns      2.233 ns (2.264)       0.568 ns (0.537)       0.198 ns (0.156)
APB inputs                     ``pclk``  8 ns         8.820 ns (8.796)       0.668 ns (0.692)       0.248 ns (0.254)
APB outputs                    ``pclk``  8 ns         10.023 ns (10.046)     0.662 ns (0.638)       0.199 ns (0.193)
============================== ========= ============ ====================== ====================== ======================

The slacks are what the macro leaves beyond its share, read from the Liberty views with a chip that drives every input
through ``sg13g2_buf_4``, loads every output with 10 fF and takes no more than its budget outside: with the chip
balanced to release 1.10's own largest insertion delay (``make views-check``, run R61), and in parentheses to release
1.7's (``make views-check-release17``, R61). Release 1.9's views (R45, R56) differ from these by 3 ps at most. The
hold columns assume an outside path of at least 0 ns; the check holds every one of them to 0.080 ns. At a longer period the setup slacks grow by the difference. Release 1.7 had 0.074 ns
of hold on the result outputs at the fast corner at its own balance point; the routed stage of release 1.8 repairs
those outputs' hold with 0.06 ns of margin, so that they keep the bar at release 1.7's balance point too.

As in release 1.4, ``m_axis_tready`` reaches only the output stage's handshake registers, ``line_sync``'s register and
one flop of the line statistics, which count from that registered handshake, and the flow repairs the port's paths
to a budget 0.85 ns tighter than the written one; it keeps the slack of the table above beyond its share. The spectrum input keeps 0.650 ns in release 1.6, against 0.531 ns in releases 1.4 and 1.5, since
its registers are clocked early in the tree against the view's largest insertion delay; the flow leaves the leaves
of registers that take a port out of its clock balance, so that they stay where the budgets want them.

The resets and the test ports have no budget in the functional mode. ``rst_n`` and ``presetn`` are bounded only by a
7.0 ns maximum delay from the pin to their synchronizers (8.0 ns in releases 1.0 and 1.1). In ``shift`` every port
has 16 ns of the 40 ns period.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously. Each is released inside the macro
through a two-stage synchronizer of its own clock, so the chip does not need to synchronize them. Each reset must
stay low for at least 60 ns and for at least three ``pclk`` cycles, which is the longer bound with ``pclk`` slower
than 50 MHz, and both clocks must run while either reset is low. The APB master must be reset with ``presetn`` and
keep ``apb_psel`` low while ``presetn`` is low. No order between the two resets is
required. In ``shift`` and ``capture`` both resets must be held high, but in the chain test's first cycle, which holds
them low with ``test_mode`` at 1 to clear every flop that has a reset.

The templates survive both resets. After a core reset they are still valid, but ``CTRL.ENABLE`` and the
configuration registers are cleared and must be written again. A core reset also ends a running memory self-test; the SRAMs are back on
their functional ports before the reset ends, and the templates must then be loaded again.

Scan and production test
------------------------

The macro has full scan in eight chains of muxed scan flops, stitched by location. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``pclk``. Each chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``, and its first and
last flop are clocked straight from the tree, not through a clock gate.

======= ========= ======== ======= ======= ======= ======= ======= =======
Chain   0         1        2       3       4       5       6       7
======= ========= ======== ======= ======= ======= ======= ======= =======
Clock   ``clk``   ``clk``  ``clk`` ``clk`` ``clk`` ``clk`` ``clk`` ``pclk``
Length  630       626      626     626     626     626     624     88
======= ========= ======== ======= ======= ======= ======= ======= =======

These are the chains of release 1.7, stitched anew by location (run R41), 4,472 flops: the functional flops and the
eight observe flops of the SRAMs' inputs (below). The 24 spare flops are in no chain (see Spare cells). The order of each chain, and its inversion from ``scan_in`` to ``scan_out`` (none in this release), are
in the STIL view's scan structures and in ``build/atpg/patterns.json``.

=============== ============= ============== ==========================================================
Mode            ``scan_en``   ``test_mode``  Notes
=============== ============= ============== ==========================================================
functional      0             0              both resets through their synchronizers
shift           1             1              both clocks at up to 25 MHz, ``rst_n`` and ``presetn`` high
capture         0             1              one clock pulse at up to 25 MHz; reset synchronizers bypassed
at-speed        0             1              two pulses of one clock at its functional period (below)
=============== ============= ============== ==========================================================

Every clock gate's test enable is ``scan_en``, so all gates are open during shift. All four modes are signed off,
capture at 25 MHz and at-speed at 7.60 ns, both with both resets held high.

Test setup and patterns. ``make atpg`` writes the stuck-at pattern set for the final netlist as a STIL view
(``build/atpg/charlock_cpe.stil``). The tester cycle is 40 ns: inputs change at 0 ns, outputs are strobed at 15 ns and
a clock pulses from 20 to 30 ns. ``test_mode`` is held at 1 and both resets at 1 throughout, except in the first
cycle of the chain test, which holds both resets low to clear every flop with a reset. The set begins with that
chain test, a flush of 0011 through every chain, and then loads each pattern while unloading the one before: each
pattern is 630 shift cycles with ``scan_en`` at 1 and both clocks pulsing, then one capture cycle with
``scan_en`` at 0, the pattern's inputs applied, the outputs strobed and one clock pulsed (``clk`` for most,
``pclk`` for the APB bridge's). The SRAMs' outputs are unknown to the patterns and are strobed nowhere.

.. list-table:: Stuck-at pattern set of the final netlist (run R41)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - faults
     - 248,660 stuck-at faults on the pins of every standard cell, 179,770 after collapsing
   * - detected by a capture pattern, by the chain test
     - 155,178 and 14,652
   * - tied, unused, redundant (out of the test coverage)
     - 5,909, 700 and 335
   * - blocked by the SRAMs, aborted, undetected (in it)
     - 2,906, 11 and 79
   * - test coverage, fault coverage
     - 98.27% and 94.47%, against a bar of 98% on the test coverage
   * - patterns
     - 1,479: 1,438 capture ``clk`` and 41 capture ``pclk``
   * - tester cycles and test time at 25 MHz
     - 934,517 cycles, 37.4 ms, the chain test's 638 cycles included
   * - checks
     - every pattern simulated serially on the final netlist with the kit's cell and SRAM models, no mismatch; 110
       faults forced one at a time (100 detected by the patterns, drawn at random, and 10 of the chain test) each
       fail a strobe; the set fails on a netlist with two flops of chain 3 swapped; the STIL view reads back

Observe points. Each SRAM's functional inputs (address, data in and enables of each port) feed XOR trees into eight
observe flops in the chains (``*.observe_q`` and ``*.observe_east_q`` beside the SRAMs), so the buffers and delay
cells that drive only those pins are tested by the patterns. The observe flops have no function: in the functional
mode they load a parity that nothing reads.

The faults that the SRAMs still block are of two kinds: the cells that drive only the self-test's pins (address,
data and mask, from buffer trees), and the capture and read registers whose data come from an SRAM's read data. The
memory self-test reaches both in production: it drives every self-test pin and compares every read word in those very
registers. They are not counted as detected by the patterns.

At-speed test. ``make atspeed`` writes a launch-on-capture transition-delay set for the same netlist; the STIL view
``build/atspeed/charlock_cpe.stil`` holds both sets, the stuck-at one first. The chip's clock controller makes the at-speed
pulses; the macro has none. What the chip must give, for each pattern:

1. The load: the chains shift at 25 MHz with ``scan_en`` at 1 and both clocks pulsing, as for the stuck-at set.
2. The settle: ``scan_en`` falls and settles for at least one shift period (40 ns) with no clock pulse. It never
   switches at speed. Its tree inside the macro reaches the last scan flop or clock gate 4.92 ns after the pin at the
   slow corner (``make scan-enable-settle``, run R61).
3. Launch and capture: one clock pulses twice at its functional period, with a high time of half the period, while
   the other clock stays off: ``clk`` at the period of the grade that the die is tested for, ``pclk`` at 20 ns.
   ``test_mode`` and both resets stay at 1. The pattern's inputs are applied before the launch pulse; from the launch
   edge on the functional inputs are free (the chip's own registers, which take the launch pulse too, may change
   them), and no output is strobed.
4. The unload: the chains shift out at 25 MHz while the next pattern loads.

============================= ============================ ==================================
Grade                         ``clk`` pulses               ``pclk`` pulses
============================= ============================ ==================================
131.6 MHz (this layout's)     7.60 ns apart, 3.80 ns high   20 ns apart, 10 ns high
117.5 MHz (specification)     8.51 ns apart, 4.255 ns high  20 ns apart, 10 ns high
============================= ============================ ==================================

The ``atspeed`` mode is signed off at 7.60 ns, which covers setup at every longer period, and hold does not depend on
the period, so a die of either grade is tested at its own period and a die that works at its grade is not rejected.
The STIL view's waveform tables give the 7.60 ns pulses, the launch 5 ns into a 40 ns tester cycle; for the 117.5
MHz grade the tester moves the capture edge to 8.51 ns after the launch.

.. list-table:: At-speed pattern set of the final netlist (run R47)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - faults
     - 246,468 slow-to-rise and slow-to-fall faults on the pins of every standard cell, 203,180 after collapsing
       through fan-out-free nets, buffers and inverters
   * - detected by a launch-on-capture pattern
     - 151,011
   * - left out of the test coverage (chain, clock, held, tied, unused, redundant)
     - 19,378, 11,474, 1,798, 10,222, 60 and 345
   * - in it but not detected (blocked by the SRAMs, not launchable, aborted, undetected)
     - 4,621, 3,972, 150 and 149 (140 of the undetected reach only output ports)
   * - test coverage, fault coverage
     - 94.44% and 74.32%, against a bar of 85% on the test coverage
   * - patterns
     - 3,965: 3,943 launched and captured by ``clk`` and 22 by ``pclk``
   * - tester cycles and test time at 25 MHz
     - 2,506,510 cycles, 100.3 ms (each pattern 630 shift cycles, a settle cycle and an at-speed cycle)
   * - checks
     - every pattern simulated serially on the final netlist with the kit's cell and SRAM models, the functional
       inputs changed at each launch edge, no mismatch; 110 detected faults forced one at a time as late transitions
       each fail a strobe; the set fails with its capture pulses left out and on a netlist with two flops of chain 3
       swapped; the STIL view of both sets reads back

Order and time of the production test. The chain test comes first, as the first 638 cycles of the stuck-at set; then
the stuck-at set, then the at-speed set, then the memory self-test (its own power configuration, below). Scan first
finds a broken chain or clock before the longer sets run, and the self-test destroys the templates, which no scan
pattern needs. At 25 MHz the chain test and the stuck-at set take 940,196 tester cycles (37.6 ms), the at-speed set
2,506,510 (100.3 ms) and the self-test 30,746 core cycles (0.23 ms at 7.60 ns, 0.26 ms at 8.51 ns): about 138 ms of
patterns a die, before the tester's own set-up and the APB accesses that start and read the self-test.

Memory self-test. Production test starts it after the scan test, or a system at power-on: with ``CTRL.ENABLE`` clear
and the datapath idle, write ``BIST_CTRL`` with ``SELECT`` 0x3F and ``START``, poll ``BIST_STATUS`` until
``RUNNING`` clears (30,746 core cycles, 234 us at 131.6 MHz), and read ``DONE`` (0x3F), ``FAIL`` and the failing
SRAMs' ``BIST_RESULT`` registers (:doc:`interface`, Memory self-test). The templates are then lost, and software
loads them again. The self-test's power is given under Power.

Spare cells and the version field
---------------------------------

Release 1.6 is the base for metal-only changes on its masks, as release 1.4 was on its own. Twelve complete groups
of spare cells stand among the control logic, so that every cell of the register file, sequencer, input, peak and
output stages and line statistics lies within 210 um of a spare flop (208.7 um at most, run R31; release 1.4 202.6
um). Each group holds two scan flops with reset (``sg13g2_sdfrbpq_1``) behind a clock gate of its own
(``sg13g2_slgcp_1``), two NAND2, two NOR2, two inverters, an AOI21, an OAI21, an XOR2, a MUX2, a buffer, a delay cell
(``sg13g2_dlygate4sd3_1``), an antenna diode and five tie cells, 252 cells in all. Each group's spare gate hangs on an
ungated leaf of the ``clk`` tree that clocks flops, which ``make spare-check`` lists group by group, so that a flop
that a change takes from there arrives with the other flops. The instances are ``g_spare[0..11].u_group.*`` in the
netlist. Every spare input is tied to the level at which the cell leaks least, every output is open, and the spare
gates' ``GATE`` and ``SCE`` are tied low, so no spare toggles in any mode and the spare flops hold 0 under their held
reset.

``ID`` bits 15:8 come from eight pairs of tie cells, ``u_regs.u_version.g_bit[b].u_high`` (``sg13g2_tiehi``) and
``u_low`` (``sg13g2_tielo``), side by side in one row near the register file's read data registers; the connected
cell of each pair gives the bit. Release 1.6 connects the pairs for version 0x03 (``ID`` 0x4350_0310, as release 1.5).

A metal-only change on this base keeps every cell, the fill and the clock tree where they are, and works in the
routing layers alone:

- To change the version, move each changed bit's connection from one cell of its pair to the other.
- To add logic, take spare gates of the nearest group, take their inputs off the tie nets and their outputs to the
  new loads. A buffer or delay cell serves a repaired path, and the diode a new net that breaks the antenna rule.
- To add a flop, take one of a group's two spare flops and clock it from the leaf pin that fed the group's spare gate
  (a flop leaf of the ``clk`` tree), moving the gate's ``CLK`` to the group's tie-low, so that the gate and the other
  flop stay off; a flop behind the gate would arrive a gate delay away from the other flops and miss the tree's skew
  bar. The flop holds its value through its own logic (an AOI21 or the multiplexer), takes ``RESET_B`` from the core
  reset tree and ``SCE`` from the ``scan_en`` tree, and joins the nearest link of a ``clk`` chain by a splice in metal,
  with the group's delay cell on the link where the shift mode's hold needs it.

Release 1.5's change was made so on release 1.4, and the parts of its stage that such a change reuses stay in
``eco/``: ``eco/route_changed.tcl`` routes the changed nets alone in a scratch session from the edited DEF, with every
other net held as special wiring of the same shapes (it reads ``6_1_edit.def`` and the list ``eco_nets.txt`` of the
changed nets from the change's build folder), ``eco/blocked_pins.py`` names the spare cells whose pins that held
wiring covers, so that the edit leaves them out and routes again, ``eco/def_splice.py`` splices the new wiring into
the edited DEF so that every other net keeps its wiring byte for byte, ``eco/change_antenna.tcl`` checks the
change's final DEF by sign-off's antenna rule, ``eco/lef_compare.py`` compares the change's abstract with this
release's (without ``--record-obstructions``, so that the obstructions must be equal too), and ``make mask-compare
BASE_GDS=...`` lists the mask layers of the change's GDS that differ from this release's. The edit itself is the
change's own; release 1.5's (by query on the routed database) is in the history at ``1461794``.

The project's checks find spares by connectivity (outputs that drive nothing, a gate with both enables on tie
cells), so a spare that a change takes is checked like any other cell. The change is timed, routed and signed off
against this release's database with ``[frozen]`` holding the base layers.

Release 1.5: the change and the masks it remade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 replaces release 1.5 in the chip, which then takes every mask anew; this records what release 1.5 was.
Release 1.5 is a metal-only change on release 1.4: ``STATUS.EDGE_PEAK`` (bit 3, see :doc:`interface`) and version
0x03 (``ID`` 0x4350_0310). Every cell, the fill, the clock tree's cells and places, the pins and the outline are
release 1.4's; the chip keeps every front-end mask. The mask layers of the change's GDS that differ from release
1.4's are Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5: nine masks to remake. TopVia1,
TopMetal1, TopVia2 and TopMetal2 and every layer below Metal1 are unchanged (``make eco-masks``, run R26). Metal4 and
Metal5 change because nets that the change taps or moves ran there (four of them on Metal5) and are routed anew
whole.

The abstract (LEF) equals release 1.4's in pins, supply straps and obstructions, and the timing views keep release
1.4's port figures (run R26). ``ID`` bit 8 now comes from its tie-high.

The change takes 13 of the 252 spare cells, in four groups, and a fourteenth, group 2's third tie-low, now holds the
OAI21's ``A2`` for the change: group 10 by the peak stage (its flop 0 as the edge
event's register, a NAND2, a NOR2, and its buffer for the scan enable), group 7 (its buffer) and group 4 (its delay
cell) as repeaters on the 1.3 mm wire to the register file, and group 2 by the register file's flags (its flop 0 as
the flag, the AOI21 and an inverter for its next state, a NAND2 for the clear, the OAI21 as a NAND2 for the read
select, the multiplexer into ``ack_rdata[3]`` and its buffer for the scan enable). Left for a later change: 22 spare
flops (both flops of ten groups, one of groups 2 and 10) and 238 spare cells in all (``make spare-check`` lists them
group by group). The taken flops joined chains 6 and 0, which now hold 582 and 588
flops; chains 1 to 5 keep 583 each and the ``pclk`` chain 88.

SRAMs
-----

The six SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (four, templates) and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (two, spectrum buffers). Since release 1.7 their self-test ports are driven by the
macro's memory self-test. Each self-test clock pin is on the same net as its port's functional clock pin, so no edge
appears when the self-test enable switches, and the read data are timed by the kit's characterized arc from the
functional clock. The bit masks of the functional ports (``*_BM``) are tied high, and ``A_DLY`` and ``B_DLY`` are
tied high as the SRAM datasheet asks.

Upstream correction block
-------------------------

The source sends each spectrum as 128 beats of four pixels, with ``s_axis_tuser`` on the first beat of a line's first
spectrum and ``s_axis_tlast`` on beat 127 of every spectrum. It may insert idle cycles anywhere, and it must hold a
beat until ``s_axis_tready`` takes it. At the full rate ``s_axis_tready`` stays high. It falls after a stall of the
result port, while ``CTRL.ENABLE`` is 0 and during a core reset.

A line that breaks the framing rules of :doc:`interface` is interrupted. The macro then discards beats until the
next start of line, so the source may simply carry on. After a core reset the source should start the next line with
its start-of-line mark, because beats before it are discarded.

Downstream receiver
-------------------

The receiver gets one result word per point, in point order, with ``m_axis_tlast`` on the last word of each line.
``line_sync`` is high for one cycle after that word is accepted. An interrupted line ends with a line-abort word,
which is all zeros with ``m_axis_tlast`` set. The receiver must drop the partial line on an abort word and also when
the macro's core reset is asserted, because results not yet accepted are lost then.

The receiver may hold ``m_axis_tready`` low at any time, and no result is lost. A stall stops the MAC array and then
the input. The latency of 160 cycles from a spectrum's last beat to its accepted result holds for a spectrum whose
first beat is accepted with ``m_axis_tready`` high and that sees it held high until the result is accepted. A stall
that ends while a spectrum arrives can delay that point's result by up to about 280 cycles.

Programming sequence
--------------------

1. Release both resets and read ``ID`` (0x4350_0310 in release 1.5, 0x4350_0210 in releases 1.3 and 1.4, 0x4350_0110
   before). Identify the block by bits 31:16 and the lane count by bits 7:0. An access that ends with ``apb_pslverr`` was made while the core was
   still in reset and is repeated.
2. Write ``TPL_ADDR`` with 0, then write ``TPL_WDATA_LO`` and ``TPL_WDATA_HI`` for each of the 2048 template words.
   The address increments after each ``TPL_WDATA_HI`` write.
3. Optionally read the templates back through ``TPL_RDATA_LO`` and ``TPL_RDATA_HI`` in the same way.
4. Write ``THRESHOLD`` and ``AMP_SHIFT``.
5. Set ``CTRL.ENABLE``, then start the spectrum input.

An APB access takes about eight ``pclk`` cycles, so a full template load of 4097 writes takes about 0.66 ms at 50 MHz.
``STATUS.FRAME_ERROR``, ``STATUS.LINE_ABORT``, since release 1.3 ``STATUS.AMP_SATURATED`` and since release 1.5
``STATUS.EDGE_PEAK`` are sticky and are cleared by writing 1; software that tests ``STATUS`` against a whole byte must
mask bits 2 and 3. ``EDGE_PEAK`` tells that some point reached ``THRESHOLD`` at the edge of the lag window, so that
its coarse maximum left the real peak outside the searched lags; the word of that point has its valid bit clear. ``LINE_STATS`` can be read
after each ``line_sync`` pulse, or at any time, to see how many points of the last line were valid and whether it was
cut short. A template must not be rewritten while a point that uses it is in flight. The safe way is to clear
``CTRL.ENABLE`` and wait for ``STATUS.BUSY`` to fall. A spectrum that the cleared enable holds partway does not keep
``BUSY`` set, and it reads its template only after its last beat, once ``ENABLE`` is set again and the source goes
on.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - full layout of the macro, without metal fill
   * - LEF
     - abstract with the pins above, obstructions on Metal1 to TopMetal1 over the whole macro, and the supply straps
   * - Liberty, slow and fast
     - timing models at 1.08 V and 125 C, and at 1.32 V and -40 C, from the functional constraints
   * - netlist
     - final Verilog netlist with scan, fill cells left out
   * - SPEF, slow and fast
     - parasitics of the routed macro, at 1.12 and 0.88 times the nominal capacitance
   * - SDC
     - constraints of the ``func``, ``shift``, ``capture`` and ``atspeed`` modes, with the budgets given against the
       clocks themselves
   * - STIL
     - the stuck-at pattern set with its test setup, chains and waveform table (``build/atpg/charlock_cpe.stil``,
       ``make atpg``), read back by ``make stil-check``; and both sets, the at-speed one with a waveform table for each
       clock's two pulses (``build/atspeed/charlock_cpe.stil``, ``make atspeed``), read back by ``make
       atspeed-stil-check``

Every view is built by ``make views`` from a clean checkout, into ``build/flow/views/``, and ``make views-check``
reads each back in a fresh session as listed in the release record. ``make lef-compare BASE_LEF=...`` compares the
LEF with an earlier release's: release 1.4's has release 1.3's pins, supply straps and obstructions shape for shape,
and only the pins' antenna figures differ (run R24). The Liberty views are written one corner to a
session, from constraints without the driving cells, so that the fast view carries the fast delays. They leave out
the bounds between the two clocks, so they are a little tighter than the macro on those paths.

The platform's extraction rules hold one nominal model, so both SPEF files come from one extraction: the slow file
has every capacitance at 1.12 times the nominal and the fast file at 0.88 times, as sign-off takes the corners'
wiring, with the resistances as extracted. Each Liberty view is timed on its own file. Sign-off's extraction also
sets the kit's via resistances, so the views' wire delays can differ a little from sign-off's.

``charlock_cpe_tpl2``
---------------------

``charlock_cpe_tpl2`` is the derivative with two 1024x64 template SRAMs, a flat hard macro of 1842.72 x 1228.50 um
(2.264 mm2), with the core inset by 13.44 um on the west, 13.92 um on the east and 11.34 um at the top and bottom.
Its ports, their edges and their order along each edge are ``charlock_cpe``'s, so a chip's wiring keeps its order;
the positions are its own (``make pin-order`` compares them with release 1.4's abstract):

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 10 22

   * - Edge
     - Ports
     - Count
     - Layer
     - Span
   * - west
     - ``s_axis_*``
     - 68
     - Metal3
     - y 230.58 to 330.12 um
   * - east
     - ``m_axis_*``
     - 35
     - Metal3
     - y 277.62 to 389.76 um
   * - south
     - ``apb_*``, ``line_sync``, clocks, resets, test ports
     - 104
     - Metal2
     - x 13.92 to 282.72 um, as ``charlock_cpe``

``VDD`` and ``VSS`` are vertical TopMetal1 straps of 4.0 um at ``charlock_cpe``'s pitch and offsets (``VDD`` at
x = 58.44 + 60k um, ``VSS`` at x = 28.44 + 60k um, 30 and 31 straps) over the core's height; nothing lies on TopMetal2.
The static drop with the supply taken in at y = 307 and 921 um on every strap is 0.160% on the bench workload and
0.131% in the self-test (R61, as release 1.9's R55).

Clocks and port margins. The Liberty views give ``clk`` insertion from 1.137 to 1.702 ns at the slow corner and
0.505 to 0.747 ns at the fast one, and ``pclk`` 0.761 to 0.867 and 0.331 to 0.370 ns; the early end of ``clk`` is the
spectrum SRAMs' clock pins, which lead the flops by up to 0.35 ns for hold at their inputs (R61). The template SRAMs'
clock pins lie within the flops' window, since their reads take two cycles. As for ``charlock_cpe``, the chip must
balance each clock pin to its largest insertion delay. At that balance point every port group keeps its budget and
at least 0.080 ns of hold at both corners (``make DESIGN=charlock_cpe_tpl2 views-check``, R61): the spectrum input
leaves 0.526 ns of setup beyond its share and 0.309 ns of hold at the fast corner (0.067 ns if the chip balanced to
the earliest pin instead), ``m_axis_tready`` 1.364 ns beyond its share, and the results' outputs 1.765 ns and 0.336
ns.

Scan and production test. Eight chains as in ``charlock_cpe``, of 606, 602, 602, 602, 602, 602 and 597 flops on
``clk`` and 88 on ``pclk`` (4,301 flops, with the five observe flops of the four SRAMs' inputs, template SRAM 0 split in two trees at the upper spectrum SRAM's east end as in ``charlock_cpe``). The test sequence is
``charlock_cpe``'s: the chain test and stuck-at set, the at-speed set with two pulses of the tested grade, and the
memory self-test, whose run of all four SRAMs takes 90,138 cycles (0.685 ms at 7.60 ns). The pattern sets are made
from the derivative's own final netlist (``make DESIGN=charlock_cpe_tpl2 atpg atspeed``, in ``build/tpl2/atpg`` and
``build/tpl2/atspeed``). On release 1.10's layout (R61) the stuck-at set has 1,314 patterns in 798,818 tester cycles
(32.0 ms at 25 MHz) and the at-speed set 3,609 patterns in 2,194,878 cycles (87.8 ms): with the self-test, about 121 ms
a die at 25 MHz, against about 137 ms for ``charlock_cpe``.

Hand-off views. ``make DESIGN=charlock_cpe_tpl2 final views`` writes the GDS, the LEF, Liberty at the slow and fast
corners, the netlist, SPEF at both corners and the SDC of the four modes into ``build/tpl2/views/``. Its mode SDC
adds the two-cycle template reads (``constraints/tpl2_reads.sdc``) to ``charlock_cpe``'s, so a chip that times the
macro flat takes the derivative's hand-off SDC, not the base's.

What was not checked here
-------------------------

- Metal density and fill: the GDS has no fill, and the kit's density rules were not run. Fill is the chip's.
- At-speed scan tests other than launch on capture: no launch-on-shift or small-delay set (both macros carry a
  launch-on-capture transition-delay set).
- The SRAMs' inner defects beyond the self-test's algorithm (March C- on two backgrounds and the mask element), and
  any retention test.
- The kit's extra DRC rules run in a separate DRC run of the released layout, not in the routine sign-off run.
