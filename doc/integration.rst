Charlock-CPE integration notes
==============================

Charlock-CPE is delivered as one flat hard macro, ``charlock_cpe``, of about 1913 x 1276 um until the outline is
fixed at RTL freeze. These notes give what the chip needs around it. Ports, registers and their behaviour are
specified in :doc:`interface`, and the design itself in :doc:`specification`.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 62 12 14

   * - Edge
     - Ports
     - Count
     - Budget outside
   * - west
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tready``
     - 68
     - 5.53 ns
   * - east
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 35
     - 3.83 ns
   * - south
     - ``apb_*``
     - 81
     - 8 ns on ``pclk``
   * - south
     - ``line_sync``
     - 1
     - 3.83 ns
   * - south
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - 16 ns in ``shift``

The budget is the part of the clock period that the chip may use outside the macro, counted from the mean clock
arrival at the macro's port registers. In ``shift`` every port has 16 ns. The spectrum input is given 65% of the
period because the correction block's output flops are placed across the die, beside the sensor receiver. Inside
the macro the input pins go straight to flops, and ``s_axis_tready`` comes straight from a flop. The APB, clock,
reset and test pins are grouped at the west end of the south edge.

Clocks
------

``clk`` runs at 117.5 MHz and ``pclk`` at 50 MHz. The two are asynchronous, and no phase or frequency relation between
them is assumed, as long as ``pclk`` is no faster than 50 MHz. In scan shift both clocks run at 25 MHz with
``scan_en`` and ``test_mode`` high. Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously. Each is released inside the macro
through a two-stage synchronizer of its own clock, so the chip does not need to synchronize them. Each reset must
stay low for at least 60 ns, and both clocks must run while either reset is low. No order between the two resets is
required. In ``shift`` both resets must be held high.

The templates survive both resets. After a core reset they are still valid, but ``CTRL.ENABLE`` and the
configuration registers are cleared and must be written again.

Power
-----

The supply pins, ``VDD`` and ``VSS``, are vertical TopMetal1 straps over the whole height of the macro. Inside, the grid
runs from those straps down to the Metal1 rails, and through horizontal Metal5 straps over the SRAMs to their Metal4
supply pins. The
macro uses no TopMetal2, which is left free for the chip's own grid and routing over the macro. The macro keeps its
static IR drop within 3% of each rail. Sign-off computes it with each TopMetal1 strap fed at two points, 635 um apart,
as a chip TopMetal2 grid of that pitch would join it, and reads less than 0.1%. A chip grid that joins each strap at
least that often keeps the macro's share of the drop at that level. The chip's own drop adds to this, so the
chip's share of the supply budget must be set with that in mind.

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

1. Release both resets and read ``ID`` (0x4350_0110). An access that ends with ``apb_pslverr`` was made while the
   core was still in reset and is repeated.
2. Write ``TPL_ADDR`` with 0, then write ``TPL_WDATA_LO`` and ``TPL_WDATA_HI`` for each of the 2048 template words.
   The address increments after each ``TPL_WDATA_HI`` write.
3. Optionally read the templates back through ``TPL_RDATA_LO`` and ``TPL_RDATA_HI`` in the same way.
4. Write ``THRESHOLD`` and ``AMP_SHIFT``.
5. Set ``CTRL.ENABLE``, then start the spectrum input.

An APB access takes about eight ``pclk`` cycles, so a full template load of 4097 writes takes about 0.66 ms at
50 MHz. ``STATUS.FRAME_ERROR`` and ``STATUS.LINE_ABORT`` are sticky and are cleared by writing 1. A template must
not be rewritten while a point that uses it is in flight. The safe way is to clear ``CTRL.ENABLE`` and wait for
``STATUS.BUSY`` to fall.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - full layout of the macro in IHP SG13G2
   * - LEF
     - abstract with pins, obstructions on Metal1 to TopMetal1, and the supply straps
   * - Liberty, slow
     - timing at 1.08 V and 125 C
   * - Liberty, fast
     - timing at 1.32 V
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics of the routed macro, at the slow and fast corners
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Every view is built by ``make views`` from a clean checkout, into ``build/flow/views/``. The Liberty views are written
one corner to a session, from constraints without the driving cells, so that the fast view carries the fast
clock-to-output delays. They leave out the bounds between the two clocks, so they are a little tighter than the macro
on those paths.
