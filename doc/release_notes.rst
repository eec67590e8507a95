Charlock-CPE releases
=====================

Release 1.10
------------

Release 1.10 changes the RTL of both macros and makes the change on release 1.9's routed layouts. ``STATUS.BUSY``
no longer counts a partial spectrum that a cleared ``CTRL.ENABLE`` holds: at the full rate a write of ``CTRL`` with 0
lands inside a spectrum in 127 of every 128 cycles, and ``BUSY`` then stayed set for as long as ``ENABLE`` stayed 0,
so the documented way to rewrite templates during traffic never proceeded. A ``BIST_CTRL`` write with ``START`` is refused while such a
spectrum is held, since a test of the spectrum SRAMs would overwrite its beats. The register file's self-test start
and selection are cleared by ``core_srst`` instead of the core reset, so that no flop one register level behind the
template SRAMs' pin registers has an asynchronous reset, the self-test pins included, and the project's netlist
check now walks that far. ``ID`` is unchanged (0x4350_0410 and 0x4351_0110).

What software sees: ``BUSY`` falls once the points ahead of a held spectrum have left (143 cycles after the write
in the bench's case), the templates can then be rewritten and ``ENABLE`` set again, and the held point takes the new
template. A ``START`` while a spectrum is held ends with ``apb_pslverr``. The documents now state the rules that were
missing or wrong (:doc:`interface`): a rewritten word reaches the passes of a point in flight that read it after the
write; each reset stays low for at least 60 ns and three ``pclk`` cycles; the APB master is reset with ``presetn``;
the worst length of an APB access; when ``LINE_ABORT`` is set; and which points the 160-cycle latency covers.

What the chip sees: the ports, pins, supply straps, budgets and modes of release 1.9, and release 1.9's layouts with
a small change in each: at ``charlock_cpe`` 29 cells added and 6 removed, at ``charlock_cpe_tpl2`` 31 added and 5
removed, placed on free sites among cells that stay where they were, and the changed nets routed again (78 and 75).
Every mask changes, since cells are added. The hand-off views are the change's own, and their figures are within a
few picoseconds of release 1.9's (:doc:`integration`).

Release 1.9
-----------

Release 1.9 adds a second macro, ``charlock_cpe_tpl2``, for a sensor chip that wants the same peak engine with fewer,
larger macros and a smaller outline: its template store is two 1024x64 SRAMs, read in two cycles, on a die of
1,842.72 x 1,228.50 um (2.264 mm2). It is built from the same RTL with ``CPE_TPL2`` defined. ``charlock_cpe`` itself
stayed release 1.8's: its preprocessed RTL was release 1.8's text, and its final DEF, rebuilt through the changed
flow, was release 1.8's byte for byte, as are its pattern sets (R52, R53, R56). The
derivative's closing run is R55, whose routed stage balances the ``clk`` tree in two rounds and brings its flop
spread at the slow corner to 0.247 ns (R51's first closing layout had 0.253 ns against the bar of 0.25), and the
release record of both macros R56.

What software sees on ``charlock_cpe_tpl2``: ``ID`` 0x4351_0110; the self-test's ``SELECT``, ``DONE`` and ``FAIL``
bits 2 and 3 are reserved and read 0, ``BIST_RESULT0`` and ``BIST_RESULT1`` give a 10-bit word address, and a test of
all four SRAMs takes 90,138 cycles; a register write of a template word waits up to two cycles for its SRAM and a read
up to three, and a read's word comes one cycle later. Everything else is ``charlock_cpe``'s (:doc:`interface`).

What the chip sees: ``charlock_cpe``'s ports, on the same edges in the same order at new positions, its supply strap
pitch, clocks, modes and port budgets, and hand-off views of its own; the production test is the self-test, a
stuck-at set and an at-speed set of its own netlist (:doc:`integration`, ``charlock_cpe_tpl2``).

What the project gained: the compiled pattern simulations run about 45 times faster, since the testbench's at-speed
cycle had delays worked out at run time, which made the simulator run its general scheduler for every cycle of
every set (R50); nothing of release 1.8's design was at fault. The test power check's workload dump left out every
net whose name begins with an underscore (Verilator dumps them only with ``--trace-underscore``): at
``charlock_cpe`` 2,157 of 34,954 driven nets, 1,917 of them flip-flop outputs, so release 1.8's workload cycles were
measured low and its check was stricter than it meant to be. The dump now holds every net, the check fails when one
is missing (``make test-power-bad``), and ``charlock_cpe``'s figures are measured again (R56); its design and
pattern sets are unchanged.

Release 1.8
-----------

Release 1.8 adds at-speed test and brings the clock tree within its bars, as an all-layer re-spin under release 1.4's
outline, pins and supply straps. The function, the RTL, the registers and ``ID`` (0x4350_0410) are release 1.7's, and
so are the result word, the port budgets, the resets, 128 cycles a point and 156 cycles of latency. Its closing run is
R45 and its release record R47; the figures are in the README.

What software sees: nothing new. The self-test, the registers and the version are release 1.7's.

What the chip sees:

- Every mask is new; the LEF's pins and supply straps are release 1.4's, shape for shape.
- An at-speed test: a launch-on-capture transition-delay set in the STIL view beside the stuck-at set (3,965 patterns,
  100.3 ms at 25 MHz, 94.44% test coverage), and its mode ``atspeed``, signed off at 7.60 ns. The chip's clock
  controller gives two pulses of one clock at the tested grade's period after ``scan_en`` has settled low for a shift
  period, and frees the functional inputs from the launch edge (:doc:`integration`, Scan and production test).
- The hand-off constraints gain the ``capture`` and ``atspeed`` modes.
- ``clk``'s insertion spans 0.994 to 1.714 ns at the slow corner (release 1.7: 0.272 to 1.744 ns): the SRAMs' clock
  pins now lead the flops by at most 0.80 ns, as planned for their read paths. A chip balanced to release 1.7's views
  keeps every port group's budget and at least 0.080 ns of hold at both corners.
- Every clock tree bar is met: slew 125 ps at worst, the flops' spread 0.237 ns, insertion 1.822 ns.

Nothing stays open in ``signoff/pending``. The stuck-at set's chain test now strobes every scan output value that the
good machine knows, from the first cycle, where it strobed only from one chain length on; the tester program grows
no longer.

Release 1.7
-----------

Release 1.7 gives the block its production test, as an all-layer re-spin under release 1.4's outline, pins and
supply straps: a memory self-test of all six SRAMs, a stuck-at pattern set for the final netlist with its coverage
and observe points at the SRAMs' inputs, and the scan capture mode timed. ``ID`` reads 0x4350_0410. The functional behaviour, the result word, the port
budgets, the resets, 128 cycles a point and 156 cycles of latency are release 1.6's. Its closing run is R41 and its
release record R42; the figures are in the README.

What software sees:

- ``BIST_CTRL`` (0x080), ``BIST_STATUS`` (0x084) and ``BIST_RESULT0`` to ``BIST_RESULT5`` (0x088 to 0x09C). A write
  of ``BIST_CTRL`` with ``START`` tests the SRAMs that ``SELECT`` names, 30,746 core cycles for all six, and
  ``BIST_STATUS`` and the results then tell, for each, done, pass or fail, and the first failing address and port.
  The templates are lost; software reloads them.
- While a test runs, writes that would enable the input, template accesses and writes of ``BIST_CTRL`` end with
  ``apb_pslverr`` and change nothing. A start with ``CTRL.ENABLE`` or ``STATUS.BUSY`` set does too.
- ``ID`` version 0x04. The addresses that read as unmapped before still do, but for 0x080 to 0x09C.

What the chip sees:

- Every mask is new; the LEF's pins and supply straps are release 1.4's, shape for shape.
- The test mode ``capture`` is signed off at 25 MHz, and a STIL view of the stuck-at patterns comes with the block
  (:doc:`integration`, Scan and production test): 1,479 patterns, 37.4 ms at 25 MHz, 98.27% test coverage. The
  chains hold eight observe flops of the SRAMs' inputs besides the functional flops.
- The self-test draws 25.1 mW at 7.60 ns in the SRAMs' two slots, within the functional power goal.
- ``clk``'s largest insertion delay is 1.744 ns at the slow corner (release 1.6 1.685 ns); one SRAM clock pin arrives
  at 0.272 ns, so the chip balances to the largest insertion delay as before.

One of the release's own bars stays open and is listed in ``signoff/pending``: the clock tree at the slow corner, its
slew at three pins (a repeater ahead of a capture gate and ``pclk``'s root) and the spread of ``clk``'s flops, 0.283
ns against 0.25 ns.

Release 1.6
-----------

Release 1.6 is the all-layer re-spin of release 1.5, for the chip revision that remakes every mask. Its function is
release 1.5's: ``STATUS.EDGE_PEAK``, ``ID`` 0x4350_0310, the result word, ``LINE_STATS``, the port budgets, the resets,
128 cycles a point and 156 cycles of latency. The edge peak event and the flag are registers of the peak stage and the
register file in the sources, and the twelve spare groups are complete again (252 cells). Outline, pins, pin order and
supply straps are release 1.4's and 1.5's, shape for shape; the layout, the clock tree and the views are its own. The
block places 32,423 cells with 535,475 um2 of cell area and draws 42.32 mW on the bench's workload at 7.60 ns, 5.99
mW of it in the clock trees. Its closing run is R31 and its release record R32.

What software sees: nothing new. ``ID`` reads 0x4350_0310 and ``STATUS.EDGE_PEAK`` behaves as in release 1.5.

What the chip sees:

- Every mask is new; release 1.6 takes release 1.5's place with the same LEF pins and supply straps.
- The views' largest insertion delay of ``clk`` is 1.685 ns at the slow corner and 0.764 ns at the fast one (1.706
  and 0.704 ns in release 1.5). A chip balanced to release 1.5's views keeps every port group's budget with release
  1.6 (see :doc:`integration`); the port margins are in the integration notes at both balance points.
- The static drop reads 0.162% (0.088% in release 1.4), with the rails joined to the straps through narrower via
  stacks; it is within the 3% of the specification.
- Scan chains of 587, 583 (six) and 88 flops; 24 spare flops, none taken.

Closed from release 1.4: the clock tree's slew at the slow corner (124 ps at the worst pin, against 177 ps and the bar
of 130 ps), global routing with no track over the adjusted capacity (2 tracks in release 1.4), and every lane's
accumulator loop at least R19's figure less 0.10 ns (six lanes missed it in release 1.4; the closest lane now keeps
0.186 ns more than R19). ``signoff/pending`` is empty, and ``make signoff`` ends without an error.

Release 1.5
-----------

Release 1.5 is a metal-only change on release 1.4's masks: ``STATUS.EDGE_PEAK`` and version 0x03. Every cell, the
fill, the clock tree's cells and places, the pins and the outline are release 1.4's; nine routing masks change
(Metal1 to Metal5 and Via1 to Via4), and TopVia1, TopMetal1, TopVia2, TopMetal2 and every front-end mask stay. Ports,
pins, the result word, ``LINE_STATS``, the port budgets, the throughput of 128 cycles, the latency of 156 cycles and
the resets are release 1.4's. The change takes 13 of the 252 spare cells. Its closing run is R26 and its release
record R27.

What software sees:

- ``ID`` reads 0x4350_0310 (version 0x03).
- ``STATUS`` bit 3, ``EDGE_PEAK``, sets when a point reaches ``THRESHOLD`` but peaks at lag 0 or 63, the edge of the
  lag window, so that its word is invalid only because of the edge: the coarse maximum left a real peak outside the
  searched lags. It is sticky, cleared by writing 1 to bit 3 and by the core reset, kept by ``presetn`` alone, and
  set at the same time as ``AMP_SATURATED``. A driver of release 1.4 that clears ``STATUS`` with 0x7 leaves it set,
  and one that tests ``STATUS`` against a whole byte must mask bit 3 (see :doc:`interface`).

What the chip sees: the same abstract (pins, supply straps and obstructions equal release 1.4's), the same port
figures in the views, the same clock insertion delays, scan chains 0 and 6 one flop longer (588 and 582), and 13 spare
cells fewer for a later change (22 spare flops left).

Open items: the three rows of release 1.4 (global routing overflow, clock slew at the slow corner and lane slack
against release 1.2) are properties of release 1.4's base layers, which a metal-only change cannot touch; they stay
open with release 1.4's figures.

Release 1.4
-----------

Release 1.4 is the next base layout. It has the function of release 1.3, taken from the patches into the design's
own sources and laid out anew from synthesis at 7.60 ns, with spare cells and a version field that a metal-only change
can use. Ports, pins, registers, the result word, the port budgets, the throughput of 128 cycles and the latency of
156 cycles are those of release 1.3. The block places 31,984 cells with 531,231 um2 of cell area and draws 41.68 mW on
the bench's workload at 7.60 ns, 5.24 mW of it in the clock tree. Its closing run is R24 and its release record R25.

What changes for the chip:

- ``LINE_STATS`` changes one cycle later than in release 1.3, at the end of the cycle in which ``line_sync`` is high.
  A driver that reads it in the cycle of ``line_sync`` reads the line before.
- ``ID`` still reads 0x4350_0210. Its version field now comes from tie cells that a metal-only change can reconnect.
- The LEF has the pins, supply straps and obstructions of release 1.3, shape for shape; only the pins' antenna
  figures differ.
- The clock insertion delay of ``clk`` in the views is 1.014 to 1.706 ns at the slow corner and 0.430 to 0.704 ns at
  the fast one, where release 1.3 reached 2.044 and 0.804 ns. A chip balanced to the largest insertion delay moves
  its balance point that much earlier.
- ``m_axis_tready`` keeps 1.645 ns beyond the macro's share at 7.60 ns (0.145 ns in release 1.3, 0.846 ns in 1.2).
  The spectrum input keeps 0.531 ns (0.786 ns), ``s_axis_tready`` 1.042 ns (1.068 ns).
- The scan chains are stitched anew: 587, 583, 583, 583, 583, 583, 581 and 88 flops. The 24 spare flops are in none.
- Twelve groups of spare cells and the version ties add 268 cells that never toggle.

How a metal-only change is made on this base is in :doc:`integration`.

Open items of the release, in ``signoff/pending``: global routing leaves 2 tracks over its adjusted capacity
(22 in release 1.2), the clock tree's slew reaches 177 ps at the slow corner against a bar of 130 ps (116 ps at the
typical corner, where sign-off's limit of 150 ps applies), and six lanes' accumulator loops lie 0.13 to 0.30 ns below
release 1.2's, each at +0.746 ns or more. The sign-off command passes; the project's own figures above do not all.

Release 1.3
-----------

Release 1.3 adds the amplitude saturation flag ``STATUS.AMP_SATURATED``, the read-only register ``LINE_STATS`` at
0x014 (valid points, points, abort flag and line count of the last line ended) and version 0x02 in ``ID``
(0x4350_0210). Ports, pins, the result word, the port budgets, the throughput of 128 cycles and the latency of 156
cycles are those of release 1.2. The change was made as an engineering change order on the routed database of
release 1.2: the frozen design's RTL and flow are unchanged, the change is kept as patches in ``eco/``, and a
scripted stage copied the changed cones into the routed layout with every other cell in its place. It adds 413
cells and removes 112, so the block places 31,694 cells with 527,504 um2 of cell area and draws 42.26 mW at
7.60 ns on the bench's workload, 5.60 mW of it in the clock tree (41.98 and 5.42 mW in 1.2). The release
record is run R22, and the change's closing report R21.

What changes for the chip:

- ``STATUS`` bit 2 (``AMP_SATURATED``) and ``LINE_STATS`` at 0x014 are the only changes that software of release 1.2
  can see: a driver that tests ``STATUS`` against a whole byte must mask bit 2, which now sets whenever an
  amplitude is clamped, and a write to 0x014 no longer ends with ``apb_pslverr``. ``ID`` reads 0x4350_0210; its bits
  31:16 and 7:0 are those of release 1.2.
- The LEF has the pins, supply straps and obstructions of release 1.2, shape for shape. Only the pins' antenna
  figures differ.
- The largest insertion delay of ``clk`` rises from 1.867 to 2.044 ns at the slow corner and from 0.733 to 0.804 ns
  at the fast one, set by the 25 ``LINE_STATS`` flops behind the new clock gate. A chip balanced to the largest
  insertion delay moves its balance point by that much. The mean arrival at the port registers is 1.878 and
  0.791 ns (1.869 and 0.787 ns in 1.2).
- ``m_axis_tready`` now also feeds the line statistics: the Liberty view leaves 0.145 ns beyond the macro's share on
  it at 7.60 ns (0.846 ns in 1.2). The spectrum input keeps 0.786 ns (0.954), ``s_axis_tready`` 1.068 ns (0.939)
  and the result outputs 2.073 ns (1.963). The integration notes give every port group.
- Scan chain 6 holds 612 flops (572 in 1.2) and chain 0 582 (581), so a shift takes 612 cycles.
- The static IR drop is 0.089% at the worst instance, as in 1.2, with the supply fed as before.

Release 1.2
-----------

Release 1.2 is the speed grade of ``charlock_cpe`` for an 8 kHz line rate: the same block, closed at 7.60 ns
(131.6 MHz) instead of 8.51 ns, with the same function, interface, schedule, outline, pins and supply straps. A line
of 128 points then takes 128 x 128 x 7.60 ns = 124.5 us, or 8.03 kHz. The macro runs at any period from 7.60 to
8.51 ns with the same port budgets in nanoseconds, so one layout serves both 117.5 MHz and the grade. It places
31,393 cells with 522,359 um2 of cell area (30,829 and 511,570 um2 in 1.1) and draws 41.98 mW at 7.60 ns on the
bench's workload, 5.42 mW of it in the clock tree (36.98 and 4.82 mW at 8.51 ns). Two register copies were added,
one tap register for each pair of lanes and the first-tap flag in each lane, and the layout moved the spectrum
SRAMs 60 um from the west edge and the lane grid 80 um from them. The latency stays at 156 cycles. The release
record is run R20, and the closing report R19.

What changes for the chip:

- The ``clk`` period may be as short as 7.60 ns. The port budgets stay at 5.53 ns on the spectrum input and
  ``s_axis_tready``, 3.83 ns on the result port and 8 ns on APB, and the macro's share of the spectrum input falls
  to 1.815 ns after the uncertainty (2.725 ns at 8.51 ns).
- The LEF has the pins, supply straps and obstructions of releases 1.0 and 1.1, shape for shape. Only the pins'
  antenna figures differ.
- The clock insertion delay of ``clk`` is 1.111 to 1.867 ns at the slow corner and 0.441 to 0.733 ns at the fast one
  (1.173 to 1.847 and 0.479 to 0.737 ns in 1.1), with the mean at the port registers at 1.869 and 0.787 ns. A chip
  balanced to 1.1's largest insertion delay moves its balance point 0.020 ns later at the slow corner and 0.004 ns
  earlier at the fast one. ``pclk``'s largest insertion delay rises from 0.610 to 0.867 ns at the slow corner and
  from 0.254 to 0.349 ns at the fast one.
- At 7.60 ns the Liberty views leave 0.954 ns beyond the macro's share on the spectrum input, 0.939 ns on
  ``s_axis_tready``, 0.846 ns on ``m_axis_tready`` and 1.963 ns on the result outputs. At a longer period each grows
  by the difference. The fast corner's hold margins are 0.130 ns and more on ``clk`` and 0.057 ns on the APB inputs.
  The integration notes give every port group.
- The resets' bound from the pin to their synchronizers is 7.0 ns (8.0 ns before).
- The static IR drop is 0.089% at the worst instance (0.077% in 1.1), with the supply fed as before.
- The limitations of release 1.0 below still hold. Balanced to the earliest register instead of the largest
  insertion delay, the spectrum input would now miss hold at the fast corner by 163 ps.

Release 1.1
-----------

Release 1.1 is a drop-in replacement for release 1.0, with the same function, clock, outline, pins and supply straps.
It places 30,829 cells against 35,455, with 511,570 um2 of cell area against 571,111, and draws 36.98 mW against
39.05 mW on the bench's workload, 4.82 mW of it in the clock tree (5.54 mW). The peak stage now scans four lanes a
cycle and divides one bit a cycle, the template SRAMs' pin registers and the lanes' flags lose clock edges that they
did not need, and the layout places the lanes on a grid beside their window registers, shares its tie cells and
repairs hold to 0.05 ns away from the SRAMs. The latency stays at 156 cycles and the interface is unchanged. The
release record is run R16, and the closing report R15.

What changes for the chip:

- The LEF has release 1.0's pins, supply straps and obstructions, shape for shape. Only the pins' antenna figures
  differ, since they describe the wiring and gates behind each pin.
- The clock insertion delay of ``clk`` rises from 0.854 to 1.708 ns to 1.173 to 1.847 ns at the slow corner, and
  from 0.353 to 0.701 ns to 0.479 to 0.737 ns at the fast one, with the mean at the port registers at 1.798 and
  0.770 ns (1.652 and 0.705 ns before). A chip that balanced ``clk`` to 1.0's largest insertion delay must move its
  balance point by 0.139 ns at the slow corner and 0.036 ns at the fast one. ``pclk`` moves by 5 ps or less.
- The port timing arcs move with the tree: the spectrum input's setup margin beyond the block's share grows from
  1.381 to 1.821 ns, the result ready input's shrinks from 2.451 to 2.003 ns, and the result outputs' from 3.173
  to 2.866 ns. At the fast corner the hold margins of the result outputs and the APB inputs shrink to 0.100 and
  0.064 ns (0.143 and 0.155 ns before). The integration notes give every port group.
- The static IR drop is 0.077% at the worst instance (0.069% before), with the supply fed as before.
- The limitations of release 1.0 below still hold. Balanced to the earliest register instead of the largest
  insertion delay, the spectrum input would now miss hold at the fast corner by 112 ps (83 ps in 1.0).

Release 1.0
-----------

Release 1.0 is the first hand-off of ``charlock_cpe``, the matched-filter peak extractor of the chromatic confocal
line sensor, as one flat hard macro in IHP SG13G2. It takes dark- and flat-corrected spectra of 512 pixels on a
64-bit AXI4-Stream input, one every 128 cycles of ``clk`` at 117.5 MHz, and returns one 32-bit result per point,
with the peak position in Q9.7 pixels and a 15-bit amplitude, on a 32-bit AXI4-Stream output. Templates are loaded
over APB on ``pclk`` at up to 50 MHz. The behaviour at the ports and registers is specified in :doc:`interface`,
and what the chip must provide around the macro in :doc:`integration`.

The released layout was built from a clean checkout of the release commit, which the README's Release 1.0 section
and the release record (run R13) name, and signed off by the whole sign-off run in release mode, with the kit's
extra DRC rules run on the same layout. The README lists every target against its measured figure.

Views
~~~~~

The macro is 1910.88 x 1273.86 um, with its supply on vertical TopMetal1 straps and nothing on TopMetal2.

============== ==========================================================================================
View           File in ``build/flow/views/``
============== ==========================================================================================
layout         ``charlock_cpe.gds``
abstract       ``charlock_cpe.lef``
timing         ``charlock_cpe_slow.lib`` (1.08 V, 125 C), ``charlock_cpe_fast.lib`` (1.32 V, -40 C)
netlist        ``charlock_cpe.v``, with scan, fill cells left out
parasitics     ``charlock_cpe_slow.spef``, ``charlock_cpe_fast.spef``
constraints    ``charlock_cpe_func.sdc``, ``charlock_cpe_shift.sdc``
============== ==========================================================================================

The views are not kept in the repository. From a checkout of the release commit, on a machine with the tools named
in the README and the IHP SG13G2 kit, ``make views`` builds the layout and every view (about three minutes at eight
threads), ``make views-check`` reads each view back in a fresh session, and ``make signoff`` adds the whole
sign-off run and the project's own checks (about 16 minutes). The flow gives the same layout at the same thread
count, eight by default (``FLOW_THREADS``).

Known limitations
~~~~~~~~~~~~~~~~~

- Metal fill and the kit's density rules are left to the chip. The GDS has no fill.
- No ATPG pattern set is delivered. Scan is eight chains, checked by shifting every chain on the final netlist.
- The SRAMs' built-in self-test ports are tied off, and no memory test reaches the SRAMs.
- The capture mode of scan is not timed; only the functional and shift modes are signed off.
- The two SPEF files scale one nominal extraction to the corners (capacitance at 1.12 and 0.88 times), as sign-off
  does, rather than extracting each corner with rules of its own, which the platform does not have.
- The chip's clock tree must balance each clock pin to the view's largest insertion delay (:doc:`integration`).
  Balanced to the earliest register instead, the spectrum input misses hold at the fast corner by 83 ps.
- The Liberty views leave out the bounds between ``clk`` and ``pclk``, so they are a little tighter than the macro
  on those paths.
- The register file's template word is written over two APB accesses. A template must not be rewritten while a
  point that uses it is in flight.
