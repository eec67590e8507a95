Charlock-CPE integration notes
==============================

Charlock-CPE is delivered as one flat hard macro, ``charlock_cpe``, of 1910.88 x 1273.86 um in IHP SG13G2. These
notes give what the chip needs around it, as the layout of release 1.3 was built and read back (runs R21 and R22);
what changed since earlier releases is in :doc:`release_notes`. Ports,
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
floorplan takes the pin plan written from the 1.0 abstract, so a chip wired to 1.0 takes 1.1 and 1.2 unchanged.

Power
-----

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 4.0 um wide, over the whole core height (y 11.12 to 1262.74 um).
Both have a pitch of 60 um: ``VSS`` has 32 straps from x = 28.44 um and ``VDD`` 31 straps from x = 58.44 um (strap
centres). Inside, the grid runs from those straps down to the Metal1 rails, and through horizontal Metal5 straps
over the SRAMs to their Metal4 supply pins. The macro draws nothing on TopVia2 or TopMetal2.

The chip's grid joins the straps from TopMetal2 through TopVia2. The macro's static IR drop is within 3% of each rail
by the specification. Sign-off computes it with each TopMetal1 strap fed at two points, y = 320 and 955 um, as a chip
TopMetal2 grid of about 635 um pitch would cross it, and reads 0.089% (1.07 mV on ``VDD``, 0.087% on ``VSS``) of the
supply at the worst instance (run R21; 1.06 mV in R19). The block draws 42.26 mW at 7.60 ns on the bench's workload at
the typical corner, 5.60 mW of it in the clock trees (41.98 and 5.42 mW in release 1.2). A chip grid that joins each
strap at least that often keeps the macro's share of the drop at that level. The chip's own drop adds to this, so the
chip's budget for the supply must leave the macro that share.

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
``clk``   1.113 to 2.044 ns            0.441 to 0.804 ns
``pclk``  0.700 to 0.867 ns            0.280 to 0.349 ns
========= ============================ ============================

These are the figures of release 1.3 (run R21). Release 1.2 had 1.111 to 1.867 ns and 0.441 to 0.733 ns on ``clk``.
The largest insertion delay of release 1.3 is that of the 25 ``LINE_STATS`` flops, which are clocked one gate delay
after the leaf of the tree above their gates.

The chip's clock tree must balance each clock pin of the macro to its largest insertion delay, that is, the chip's
registers that talk to the macro's ports must be clocked as if the macro's pin were a register clock pin that late.
The macro's port registers sit near the late end of the spread: their mean arrival, to which the port budgets count,
is 1.878 ns at the slow corner and 0.791 ns at the fast one for ``clk`` in release 1.3 (1.869 and 0.787 ns in 1.2).
A chip balanced to release 1.2's largest insertion delay moves its balance point 0.177 ns later at the slow corner
and 0.071 ns later at the fast one for release 1.3. The port budgets in the next section then hold with the margins
that the readback found. A tree that balances ``clk`` to its earliest register instead leaves the spectrum input and
the result ready input short of hold at the fast corner (by 169 and 57 ps in the readback of release 1.3), and
``pclk`` balanced to its earliest register leaves the APB inputs 13 ps short.

Port budgets
------------

Each budget is the part of the period that the chip may use outside the macro, counted from the chip's clock edge
at a macro balanced as above. The budgets are fixed in nanoseconds. The macro's own share is the rest of the period
less the setup uncertainty: at 7.60 ns that is 1.815 ns on the spectrum input and ``s_axis_tready`` (2.725 ns at
8.51 ns), 3.515 ns on the result port (4.425 ns) and 11.4 ns on APB. Inside,
the input pins go straight to flops, and every functional output comes from a flop through one port buffer. The
spectrum input is given 65% of the period because the correction block's output flops are placed across the die,
beside the sensor receiver.

============================== ========= ============ ===================== =====================
Group                          Clock     Outside      Setup slack, slow     Hold slack, fast
============================== ========= ============ ===================== =====================
spectrum input                 ``clk``   5.53 ns      0.786 ns (0.954)      0.194 ns (0.130)
``s_axis_tready``              ``clk``   5.53 ns      1.068 ns (0.939)      0.207 ns (0.264)
``m_axis_tready``              ``clk``   3.83 ns      0.145 ns (0.846)      0.306 ns (0.244)
results and ``line_sync``      ``clk``   3.83 ns      2.073 ns (1.963)      0.105 ns (0.139)
APB inputs                     ``pclk``  8 ns         8.983 ns (8.994)      0.056 ns (0.057)
APB outputs                    ``pclk``  8 ns         9.875 ns (9.886)      0.146 ns (0.146)
============================== ========= ============ ===================== =====================

The slacks are what the macro leaves beyond its share, read from the Liberty views with a chip that drives every input
through ``sg13g2_buf_4``, loads every output with 10 fF and takes no more than its budget outside (``make
eco-views-check`` on the views of release 1.3, run R21, at 7.60 ns; release 1.2's in parentheses, run R19). The hold
column assumes an outside path of at least 0 ns. At a longer period the setup slacks grow by the difference.

Release 1.3 spends most of the margin on ``m_axis_tready``. The line statistics count the accepted words, so the
handshake now also reaches the running counts and the statistics gates, and its net inside the output stage carries
their loads. The worst path from the pin lost 0.524 ns, and the later balance point above takes 0.177 ns more, which
every input pays. The budget of 3.83 ns outside still holds with 0.145 ns to spare.

The resets and the test ports have no budget in the functional mode. ``rst_n`` and ``presetn`` are bounded only by a
7.0 ns maximum delay from the pin to their synchronizers (8.0 ns in releases 1.0 and 1.1). In ``shift`` every port
has 16 ns of the 40 ns period.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously. Each is released inside the macro
through a two-stage synchronizer of its own clock, so the chip does not need to synchronize them. Each reset must
stay low for at least 60 ns, and both clocks must run while either reset is low. No order between the two resets is
required. In ``shift`` both resets must be held high.

The templates survive both resets. After a core reset they are still valid, but ``CTRL.ENABLE`` and the
configuration registers are cleared and must be written again.

Scan
----

The macro has full scan in eight chains of muxed scan flops, stitched by location. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``pclk``. Each chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``, and its first and
last flop are clocked straight from the tree, not through a clock gate.

======= ========= ======== ======= ======= ======= ======= ======= =======
Chain   0         1        2       3       4       5       6       7
======= ========= ======== ======= ======= ======= ======= ======= =======
Clock   ``clk``   ``clk``  ``clk`` ``clk`` ``clk`` ``clk`` ``clk`` ``pclk``
Length  582       577      577     577     577     577     612     88
======= ========= ======== ======= ======= ======= ======= ======= =======

These are the chains of release 1.3. Its 41 new flops are spliced into chain 6 (40, beside the result port) and
chain 0 (the sticky saturation flag beside the register file); release 1.2 had 581, 577, 577, 577, 577, 577, 572
and 88.

=============== ============= ============== ==========================================================
Mode            ``scan_en``   ``test_mode``  Notes
=============== ============= ============== ==========================================================
functional      0             0              both resets through their synchronizers
shift           1             1              both clocks at up to 25 MHz, ``rst_n`` and ``presetn`` high
capture         0             1              reset synchronizers bypassed, so the reset pins act at once
=============== ============= ============== ==========================================================

Every clock gate's test enable is ``scan_en``, so all gates are open during shift. Shift has been simulated through
every chain on the final netlist. No ATPG pattern set has been made, and no fault coverage is claimed. Timing is
signed off in the functional and shift modes only; capture cycles at speed are not timed.

SRAMs
-----

The six SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (four, templates) and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (two, spectrum buffers). Their built-in self-test ports are tied off inside the
macro. Every ``*_BIST_*`` input (enable, clock, memory, write and read enables, address, data and mask) is tied low,
the bit masks ``*_BM`` are tied high, and ``A_DLY`` and ``B_DLY`` are tied high as the SRAM datasheet asks. The SRAMs
are not reached by scan and have no memory test of their own in this macro. Their contents are checked only by the
functional tests.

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
the input. The latency of 160 cycles from a spectrum's last beat to its accepted result holds only while
``m_axis_tready`` stays high.

Programming sequence
--------------------

1. Release both resets and read ``ID`` (0x4350_0210 in release 1.3, 0x4350_0110 before). Identify the block by
   bits 31:16 and the lane count by bits 7:0. An access that ends with ``apb_pslverr`` was made while the core was
   still in reset and is repeated.
2. Write ``TPL_ADDR`` with 0, then write ``TPL_WDATA_LO`` and ``TPL_WDATA_HI`` for each of the 2048 template words.
   The address increments after each ``TPL_WDATA_HI`` write.
3. Optionally read the templates back through ``TPL_RDATA_LO`` and ``TPL_RDATA_HI`` in the same way.
4. Write ``THRESHOLD`` and ``AMP_SHIFT``.
5. Set ``CTRL.ENABLE``, then start the spectrum input.

An APB access takes about eight ``pclk`` cycles, so a full template load of 4097 writes takes about 0.66 ms at 50 MHz.
``STATUS.FRAME_ERROR``, ``STATUS.LINE_ABORT`` and, since release 1.3, ``STATUS.AMP_SATURATED`` are sticky and are
cleared by writing 1; software that tests ``STATUS`` against a whole byte must mask bit 2. ``LINE_STATS`` can be read
after each ``line_sync`` pulse, or at any time, to see how many points of the last line were valid and whether it was
cut short. A template must not be rewritten while a point that uses it is in flight. The safe way is to clear
``CTRL.ENABLE`` and wait for ``STATUS.BUSY`` to fall.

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
     - constraints of the ``func`` and ``shift`` modes, with the budgets given against the clocks themselves

Every view is built by ``make views`` from a clean checkout, into ``build/flow/views/``, and ``make views-check``
reads each back in a fresh session as listed in the release record. The views of release 1.3 are built by ``make
eco-views`` into ``build/eco1/views/``, and ``make eco-views-check`` reads them back the same way and compares the LEF
with release 1.2's: the pins, supply straps and obstructions are equal shape for shape, and only the pins' antenna
figures differ. The Liberty views are written one corner to a
session, from constraints without the driving cells, so that the fast view carries the fast delays. They leave out
the bounds between the two clocks, so they are a little tighter than the macro on those paths.

The platform's extraction rules hold one nominal model, so both SPEF files come from one extraction: the slow file
has every capacitance at 1.12 times the nominal and the fast file at 0.88 times, as sign-off takes the corners'
wiring, with the resistances as extracted. Each Liberty view is timed on its own file. Sign-off's extraction also
sets the kit's via resistances, so the views' wire delays can differ a little from sign-off's.

What was not checked here
-------------------------

- Metal density and fill: the GDS has no fill, and the kit's density rules were not run. Fill is the chip's.
- ATPG and fault coverage: scan is checked by shifting every chain only.
- SRAM test: the SRAMs' built-in self-test ports are tied off, and no memory test reaches them.
- Capture timing at speed: only the functional and shift modes are timed.
- The kit's extra DRC rules run in a separate DRC run of the released layout, not in the routine sign-off run.
