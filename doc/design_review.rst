Design review
=============

The architecture was reviewed twice against the targets of the specification, and the peak stage of release 1.1 once
more, on its section of the specification alone, before its RTL was written (rows PR-1 to PR-3). The register
copies and budgets of the 7.60 ns grade of release 1.2 were reviewed on the requirements and the specification
alone, before their RTL (rows GR-1 to GR-8). The change of release 1.3 (line statistics, the saturation flag and
the ``ID`` version) was reviewed on the requirements, the specification and the change request alone, before its
patch (rows EC-1 to EC-5). The request for release 1.4 was reviewed against the released figures and the flow
(rows CR4-1 to CR4-5), and its design in the specification was reviewed before the RTL changed (rows BR-1 to BR-4).
The request for release 1.5, a metal-only change on release 1.4, was checked against the repository before the change
was made (rows CR5-1 to CR5-5). The request for release 1.6, the all-layer re-spin with release 1.5's change in the
RTL, was checked against the repository before the work began (rows CR6-1 to CR6-5). The request for release 1.7,
production test (a memory self-test, stuck-at patterns and the capture mode), was checked against the repository,
the kit's SRAM models and Liberty and the sign-off command's rules before the work began (rows CR7-1 to CR7-5). The
request for release 1.8, the at-speed test and the clock tree back within its bars, was checked against the repository,
the project's test generator, the sign-off command's rules and the kit's SRAM Liberty before the work began (rows
CR8-1 to CR8-5). The request for release 1.9, the derivative ``charlock_cpe_tpl2`` with two 1024x64 template SRAMs
beside release 1.8's block, was checked against the repository, the sign-off command's bench, mutant and lock rules
and the kit's SRAM Liberty before the work began (rows CR9-1 to CR9-5). The requests for release 1.10 (``STATUS.BUSY``
with a held spectrum, the SRAM pin-cone check, and the documents) were checked against the RTL, the bench and the
netlists before the RTL changed (rows CR10-1 to CR10-4).
Each row below is a fault that was shown with a concrete failing case,
together with its fix and the run that covers it. Cycle 0 is the cycle of a spectrum's last beat. A row is closed
when the run that covers it has passed, and the status names that run (see ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - The west template SRAMs' clock, address, enable and data pins faced the backs of the spectrum SRAMs with no
       gap, so they could not be reached. The south-west pin corner was closed in by macros on two sides.
     - Each spectrum SRAM stands 80 um clear of the template row behind it, and the southern gap leads out of the
       pin corner.
     - floorplan target script, global route overflow of the CI flow, layout picture
     - closed (R2, R5)
   * - DR-2
     - high
     - A reset of one domain drove the other domain's asynchronous reset pins. A core reset just before the bridge's
       capture edge could end an APB read with mixed data and no error, and one inside the SRAM hold window could
       write an undefined template word.
     - The other domain's reset is a synchronized level that acts as a synchronous abort. Boundary and SRAM pin
       registers have no asynchronous reset. A new request waits for the answer level to fall. Minimum reset length
       60 ns.
     - ``reset_in_transfer``, ``core_reset``, ``apb_reset``, ``both_resets``
     - closed (R3)
   * - DR-3
     - medium
     - Starting a point only when the array was free put ten start-up cycles between points, so a point took 136 to
       138 cycles and lines ran at 6.65 kHz.
     - The sequencer starts the next point during the last pass from a second address context.
     - ``workload`` (``FIGURE cycles_per_point`` 128)
     - closed (R3)
   * - DR-4
     - medium
     - Handing a whole half back before the next-but-one spectrum's first beat was one cycle late for a registered
       ``s_axis_tready``, so each spectrum slipped by a cycle.
     - Ownership is tracked by word. The writer reaches word ``k`` at cycle ``130 + k``, and the last pass reads only
       words 12 and above.
     - ``workload`` (``s_axis_tready`` never low), word ownership assertion in every run
     - closed (R3)
   * - DR-5
     - medium
     - A core reset in mid-line restarted the point count while the source carried on, so later spectra took wrong
       point numbers and templates, and the line lost its ``m_axis_tlast`` and ``line_sync``.
     - After a core reset or a framing error the input stage discards beats until the next start of line.
     - ``core_reset``, ``framing``
     - closed (R3)
   * - DR-6
     - medium
     - At 8 lanes, back-to-back spectra made queued points wait about 128 cycles each, so latencies rose past the
       288-cycle limit (278, 406, 407).
     - Replaced by the first-beat rule of SR-2, which also covers 8 lanes.
     - ``workload`` (``FIGURE latency_cycles``), ``stalls``
     - closed (R3)
   * - SR-1
     - high
     - A core reset during a template write could write a word that nobody addressed, because the address and request
       flops cleared asynchronously at slightly different times while the SRAM pin registers, which have no reset,
       sampled them.
     - The template SRAM pin registers and every flop one register level behind them have no asynchronous reset
       and are cleared synchronously by a synchronously asserted core reset, the self-test pins included. An
       asynchronous reset further upstream can only cancel or start a whole access one cycle later. The derivative's
       read term is the one named exception (read enables and address only, masked for writes).
     - ``reset_in_transfer`` (logic), ``make sram-cone-check`` on the placed and routed netlists (every input pin
       but the clocks, the pin registers and the flops behind their data inputs and clock gates)
     - closed (R3, R6)
   * - SR-2
     - high
     - After one stall of the result port, two complete spectra wait. With input at the full rate the backlog never
       drains, so every later point takes about 270 cycles against 160.
     - The input stage accepts a spectrum's first beat only while the array work left for the running point and any
       waiting spectrum is at most 140 cycles, at any lane count.
     - ``stalls`` (latency of every point admitted after a release of the result port), ``workload``
     - closed (R3)
   * - SR-3
     - medium
     - An interrupted line merged with the next good line at the result port, because nothing marked its end.
     - A line-abort word (all zeros with ``m_axis_tlast``) follows the results of the interrupted line's complete
       points, and the receiver drops its partial line on a core reset.
     - ``framing``, ``stalls`` (an abort while a complete spectrum waits behind a stalled result port)
     - closed (R3)
   * - SR-4
     - medium
     - An early or missing start of line had no defined outcome.
     - The framing rules in :doc:`interface`. A start-of-line mark always starts a new line at point 0,
       a missing mark after a complete line is an error, and so is a misplaced ``s_axis_tlast``.
     - ``framing``
     - closed (R3)
   * - PR-1
     - high
     - The first plan of the scanning peak stage took 14 cycles, two more than release 1.0, for a latency of 158 at
       the full rate. After a stall of the result port, the first-beat rule admits a spectrum with up to three
       cycles more work ahead of it than at the full rate, so every point of a backlog would take 161 cycles against
       the limit of 160.
     - The stage keeps 12 cycles: the divider forms its first quotient bit in the same cycle as its operands, and the
       last in the cycle that forms the result word.
     - ``workload`` (``FIGURE latency_cycles`` 156), ``backpressure`` (160 cycles checked for every point admitted
       after a release)
     - closed (R15)
   * - PR-2
     - low
     - The text called the implementation's schedule the plan's, with a peak stage of three cycles and a divider of
       two bits a cycle, while the new stage was longer, and the size section still explained the old maximum tree.
     - The schedule, the peak stage's cycle table and the size section were rewritten for the scanning stage.
     - :doc:`specification`, Schedule and latency, Peak stage and Size
     - closed
   * - PR-3
     - low
     - The divider's result was given as ``floor(128 n / d)``, which is 128 for a right neighbour equal to the peak
       (``n = d``), one more than seven bits hold. Truncated, it would give an offset of 0 instead of 64.
     - The quotient is defined as ``min(floor(128 n / d), 127)``. The restoring divider gives 127 there, which
       rounds to the offset of 64 that the interface requires.
     - ``corners``, whose vectors hold seven points whose right neighbour equals the peak
     - closed (R15)
   * - GR-1
     - medium
     - The template SRAM read budget left out the capturing scan flop's setup (about 0.31 ns at the slow corner). At
       the worst clock-to-output, 7.345 - 7.07 - 0.31 = -0.02 ns, not the 0.3 ns stated.
     - The budgets count the setup. The SRAM clock stays 0.3 ns early and the capture registers stay at the pins.
       The measured slack is given.
     - sign-off setup at the slow corner, the template SRAM read group of ``make path-groups`` (+0.435 ns)
     - closed (R19)
   * - GR-2
     - medium
     - The peak stage's scan step, about 6.9 ns after placement at 8.51 ns, was not named at 7.60 ns, where 7.345 ns
       is left. It may limit the grade.
     - It is named with its measured slack, and registering its group selection (latency 157 of 160) is the fallback.
     - the ``all`` group of ``make path-groups``, sign-off setup (the peak stage is no longer the worst group)
     - closed (R19)
   * - GR-3
     - medium
     - The equivalence check compares each netlist with the new RTL only. A flag copy on another gate would miss the
       first-tap flag after an idle gap and add a stale accumulator, and synthesis could merge the copies back, and
       neither would show there.
     - Each copy's D, gate and reset are those of the register it replaces. RTL assertions check the copies after
       each load, and the netlist is counted for 96 tap and 16 flag flops.
     - assertions ``a_tap_copy`` and ``a_first_copy`` in every bench run, netlist count (96 and 16 flops), locked
       bench results; no proof against the 1.1 RTL
     - closed (R19)
   * - GR-4
     - medium
     - The tap copies belong to the tap broadcast, outside the lane fences, so a pair's copy would start a fence
       width or two from the inner lane of its quadrant, the crossing that R15 had.
     - Each lane's fence takes its flag copy, and each odd lane's fence its pair's tap copy.
     - ``flow/global_place.tcl``, product register group of ``make path-groups``
     - closed (R19)
   * - GR-5
     - low
     - The tap clock gate drives 96 clock pins instead of 48, 0.264 pF of pins against 0.3 pF at its output.
     - The clock tree buffers behind the gate, as behind every gate, and its slew and capacitance are signed off.
     - sign-off clocks and electrical checks
     - closed (R19)
   * - GR-6
     - low
     - The plan gave no power figure at 7.60 ns against the 42.5 mW goal.
     - R17's 40.75 mW at 7.60 ns on the 1.1 RTL is given, with the copies' estimated cost.
     - sign-off power at 7.60 ns
     - closed (R19)
   * - GR-7
     - low
     - A crossing and reset bound of 7.5 ns, "under one core period", was looser than the 7.345 ns of every other
       ``clk`` path, and the core's release after ``rst_n`` was given as about 15 ns where it is one to two periods.
     - The bound is 7.0 ns, the period less twice the setup uncertainty as 8.0 ns was at 8.51 ns, and the release
       is given as 7.6 to 15.2 ns.
     - sign-off constrained and sdc checks
     - closed (R19)
   * - GR-8
     - low
     - Text left stale: the interface's clock row, the count of grouped flags, the gating table, the size table and
       the status section.
     - Updated with the figures of the closing run.
     - :doc:`specification`, :doc:`interface`
     - closed (R19)
   * - EC-1
     - medium
     - The two running counts of the line statistics (7 bits each) keep their value on the ungated clock with an
       enable in logic, and the LINE_STATS fields sit behind a new gate, but the gating table listed neither, so
       ``make clock-gating`` would fail on the change's netlist or pass on an unwritten exemption.
     - Both groups are in the gating table with their reasons (the counts are port registers of
       ``m_axis_tready``), and the change's check reads its own list of ungated groups.
     - ``make clock-gating`` on the change's final netlist (3,799 of 4,167 flops gated, 91.2%)
     - closed (R21)
   * - EC-2
     - low
     - ``LINES`` was defined as the lines ended since the core reset, while a line cut before its first spectrum
       leaves ``LINE_STATS`` unchanged. A complete line, a line cut at beat 10 of point 0 and another complete line
       read ``LINES`` 2, where the field table gave 3.
     - ``LINES`` counts the lines ended by a word with ``m_axis_tlast``, in the field table and the design text.
     - ``line_stats`` run of the patched testbench (a line opened and cut by one beat leaves ``LINE_STATS``
       unchanged), ``framing`` run
     - closed (R21)
   * - EC-3
     - low
     - The documents did not say what a driver of release 1.2 sees on release 1.3. One that waits for ``STATUS``
       bits 7:0 to read 0 hangs once an amplitude is clamped, one that compares ``ID`` with 0x4350_0110 rejects the
       block, and a write to 0x014 no longer ends with an error.
     - Bits not listed read 0 and are ignored by software, the block is identified by ``ID`` bits 31:16, and the
       release and integration notes name ``STATUS`` bit 2 and 0x014 as the changes that 1.2 software can see.
     - ``registers`` run of the patched testbench (``ID``, writes to 0x014 ignored without error), ``line_stats``
       run (``STATUS`` bit 2), :doc:`interface`, :doc:`integration`
     - closed (R21)
   * - EC-4
     - low
     - The size estimate of about 200 cells did not follow from its items, and its 30 cells of counting logic were
       below the 55 that two counters with clear, two adders, the line counter and a 32-bit zero compare need.
     - The estimate is given item by item (130 to 200 cells), and the run record gives the synthesized figures.
     - run record of the change (139 cells in the line statistics unit, 50 more in the register file)
     - closed (R21)
   * - EC-5
     - low
     - The table of testbench runs listed 10 runs where the bench has 11, and named no run for any check of
       release 1.3, so the limit of one new run could not be checked from the specification.
     - The table lists all runs and the run that holds each check of release 1.3.
     - the design check's count of runs (12 of 12), :doc:`specification`
     - closed (R21)
   * - CR4-1
     - high
     - Skew over every ``clk`` sink takes in the SRAM clock pins, which the tree feeds at least 0.3 ns early on
       purpose, and the gate pins: release 1.2 then spreads 1.111 to 1.867 ns against a goal of 0.25 ns, and meeting
       it would cost the template SRAM read 0.3 ns of its +0.435 ns.
     - The skew is taken over the flops at the slow corner, with the SRAM and gate pins reported beside it.
     - ``make clock-tree``, run record
     - closed (R24)
   * - CR4-2
     - high
     - Spare flops with tied clock pins can never be clocked: the leaves are full at eight sinks, a frozen tree takes
       no new buffer, and extra loads on a tree net cost up to 0.13 ns at its leaves (R21).
     - Each group's flops sit behind a spare gate of their own on the tree, with its enables tied low.
     - ``make spare-check``, the ``clocks`` and ``constrained`` checks of the sign-off run
     - closed (R24)
   * - CR4-3
     - high
     - The placement stage deletes every tie cell by master name and rebuilds shared ties for loaded pins only, so
       the unused half of each version bit's pair vanishes and the used half joins a shared tie net.
     - The version cells are exempt by instance path, kept through synthesis, and placed side by side in one row.
     - the views readback (the netlist of the routed database), ``ID`` read on the final netlist (``gatesim``)
     - closed (R24)
   * - CR4-4
     - medium
     - Spares left out of the scan, cell-kind and clock-gating checks by name stay left out once a change uses them,
       so a used spare flop outside every chain would pass the scan check.
     - The stitching and the checks find spares by connectivity: outputs that drive nothing, a clock gate whose
       enables come from tie cells.
     - ``make spare-check``, ``make scan-check``, ``make clock-gating``
     - closed (R24)
   * - CR4-5
     - medium
     - A goal of 32,600 placed cells left about 870 cells unexplained against release 1.3's synthesis and release
       1.2's layout.
     - The goal stays at 32,000 cells.
     - the ``goals`` check
     - closed (R24)
   * - BR-1
     - medium
     - The statistics counted from the live handshake, so ``m_axis_tready`` enabled 14 running-count flops and the
       statistics gate besides the output stage, and the views left 0.145 ns beyond the port's share (R21).
     - The statistics count from a registered handshake, one cycle later; :doc:`interface` gives the new update
       cycle.
     - ``make port-margin``, ``line_stats`` run of the locked testbench
     - closed (R24)
   * - BR-2
     - medium
     - Spare groups placed on the global placement's control cells left a control cell 262 to 385 um from every
       spare flop on the final layout, because the tree builder moves clock gates to their registers and repair moved
       one inverter 650 um (R23).
     - Clock gates count at the middle of their registers, and the groups are placed again after the tree's repairs.
     - ``make spare-check``
     - closed (R24)
   * - BR-3
     - medium
     - The router's own antenna check credits a driver that only a higher metal joins, and passed Metal2 runs into
       SRAM address pins with ratios of 232 to 321 against 200 by the sign-off rule (R23).
     - The routed layout is checked by the sign-off rule in the open timer, and the closing repair puts a diode
       beside each pin that breaks it.
     - the ``antenna`` check of the sign-off run
     - closed (R24)
   * - BR-4
     - low
     - With the registered handshake, a read of ``LINE_STATS`` started in the cycle in which ``line_sync`` is high
       returns the line before, where release 1.3 returned the new one; a driver that reads on ``line_sync`` alone
       sees the previous line.
     - :doc:`interface` and the integration notes state the update cycle; such a driver waits one cycle.
     - ``line_stats`` run (reads swept over the update)
     - closed (R24)

   * - CR5-1
     - high
     - A flop behind its group's spare gate on a leaf arrives one gate delay late, about 0.2 ns, beyond both the
       skew bar of 0.25 ns and the insertion bar of 1.87 ns, as flops below the leaves did in R21.
     - A taken flop is clocked from a flop leaf: the leaf pin that fed its spare gate where that leaf feeds flops,
       else the nearest flop leaf with room (group 2's gate hung on a leaf of clock gates, 0.27 ns early); the gate's
       ``CLK`` moves to the group's tie-low, and the flag holds through its AOI21 term, not through a gated clock.
     - ``make clock-tree`` on the change, the ``frozen`` check's clock tree item with the four cells excepted (R26)
     - closed (R26)
   * - CR5-2
     - medium
     - A dark or flat point has all lags equal and peaks at lag 0 by the lowest-lag rule, an edge, so a flag on the
       edge alone would be set by every dark spectrum.
     - The event needs the threshold too: ``quotient_valid & window_edge & above_threshold``.
     - ``line_stats`` run of the patched bench (an all-zero spectrum and a below-threshold edge point leave it clear;
       THRESHOLD 0 sets it), the planted fault ``edge_peak_no_threshold``
     - closed (R26)
   * - CR5-3
     - medium
     - Drawn mutants cannot be aimed at the new logic, and cell instances give them nothing to mutate.
     - The set, clear, hold, read and reset terms are RTL in the patched register file, peak stage and top, and each
       has a ``[[fault]]`` that the patched bench must catch.
     - the ``faults`` check of the change's configuration (8 faults), ``mutants`` at the release bars
     - closed (R26)
   * - CR5-4
     - medium
     - On a routed database the router also moves neighbouring nets and the clock trunks, which the frozen and lane
       bars would catch.
     - Every other net is held as special wiring in a scratch session, the changed nets are routed alone, and their
       wiring is spliced into the edited DEF.
     - ``nets_rerouted`` (44, at most the 45 nets whose pins the change touches), the ``frozen`` check, ``make
       lane-compare``
     - closed (R26)
   * - CR5-5
     - medium
     - The nearest chain link can be the ``pclk`` chain, and a direct splice can miss hold.
     - The splice goes into the nearest link of a ``clk`` chain, and a link with less than 0.15 ns of estimated
       shift-mode hold takes its group's delay cell (none needs it on the final layout; one did on the first).
     - ``make scan-check`` on the change, hold in the shift mode (``slack`` check, ``make eco-paths``)
     - closed (R26)

   * - CR6-1
     - high
     - A survivor's test in a bench of its own does not count at a release, and the new RTL gives a new draw, on
       which the locked bench alone can miss 26 of 30 (R27 met it exactly).
     - The draw of the folded RTL is taken on the first commit, with the locked bench's share read as the release
       reads it; a miss would be listed in ``signoff/pending`` with the test that kills each survivor.
     - ``signoff run --only mutants`` on ``5681b51`` (``--release`` with ``--only`` is refused by the sign-off
       command): 26 of 30 and 18 of 20 by the main bench alone; the release run R32
     - closed (R32)
   * - CR6-2
     - high
     - The goals were not shown to be reachable together: R23's slew aim cost 350 cells and still left 198 ps with
       1.941 ns of insertion, and power had 0.81 mW of room.
     - The planned size comes from the first placed trial whose tree meets 130 ps (R30 trial 4, 32,350 cells), the
       order in which bars give way is written in the request and followed, and each trial records cells and power.
     - R30 (trials with tree, cells, setup and power), the closing run R31
     - closed (R31)
   * - CR6-3
     - medium
     - The fold breaks CI: ``make test`` still applies release 1.5's patches to sources that already hold them.
     - The commit that folds the RTL, model and benches takes release 1.5's stage out of ``make test`` and
       ``make signoff`` (``.ci/run`` counts five steps).
     - ``.ci/run`` on a clean clone of ``5681b51`` with an empty ``HOME``: five steps passed in 316 seconds (and on the
       later commits ``e2e298b`` and ``657509e`` in 288 and 294 seconds)
     - closed (CI run)
   * - CR6-4
     - medium
     - A new tree moves the macro's insertion delay, and a chip balanced to release 1.5's views could lose hold at
       the result and APB inputs (0.122 and 0.135 ns at the fast corner).
     - The integration notes give the views' clock spread, the balance point's move and every port group's margins
       at both balance points.
     - ``make views-check`` and ``make views-check-release15`` on the closing run's views (R31)
     - closed (R31)
   * - CR6-5
     - medium
     - The request let a row stay after three attempts while asking ``make signoff`` to exit 0, and R23's attempts
       could have been counted against a row.
     - Only this job's attempts count (R30), and a row that stays is said plainly in ``signoff/pending`` and the
       README.
     - the closing run's project checks (R31) and the release run (R32)
     - closed (R32)
   * - CR7-1
     - high
     - Both testbenches checked ``ID`` with a full mask against 0x4350_0310 and were locked, so the new version 0x04
       would fail every run of them in CI and in the mutant draw.
     - Both benches leave the lock. In each, the expected ``ID`` value is the one existing line that changes; the
       main bench only gains tests (the self-test's, and a merged run ``framing_corners`` that runs both former runs
       one after the other, to free a run for the planted SRAM faults).
     - CI on the first commit (``dbe766f``, 305 s); ``git diff dbe766f~1 dbe766f -- tb tests`` shows the one line in
       each bench
     - closed (R34)
   * - CR7-2
     - high
     - The sign-off bench may not reach inside ``dut`` and already had its twelve runs, so faults planted in the
       kit model's array, an enable assertion in the RTL wrappers and a reset in every cycle of a 10,000-cycle test
       could not be built, and the self-test's compare could never be made to fail.
     - The project's SRAM models (``tb/models``, named under ``[[macro]] model``) plant the faults listed in
       ``tests/cases/sram_faults.txt`` when a run gives ``+sram_faults``, and equal the kit's without it
       (``make sram-model-compare``, and a bad copy that must differ). The enable timing is asserted in those
       models, at the macro's pins. The reset sweep covers every element, background and port boundary of a slot,
       each cycle of the three windows where an enable switches, 16 seeded cycles and one reset in test mode.
     - the model comparison in ``make test``; the ``self_test`` run on RTL and both netlists; the planted
       ``[[fault]]`` patches; the release draw (R36)
     - closed (R36)
   * - CR7-3
     - high
     - With ``scan_en`` at 0 a SAT proof on the capture model calls the faults of the scan path and scan enable
       undetectable, some 14,000 of them, which would have been dropped as redundant; clock-tree faults fitted no
       class; and the faults that the SRAMs' unknown read data block would have left the denominator.
     - The chain test is fault simulated in shift mode, and a fault of the shift paths that it misses is counted as
       undetected, never redundant. Tied needs the stuck value in capture and, on those paths, in shift. Clock pins
       carry a pulse, so tree and gate faults take part. Blocked faults stay in the denominator.
     - ``make atpg-coverage`` (classes), the chain test's figures in the ATPG record, ``make pattern-sim-forced``
       (forced faults, chain-test faults among them) (R35, and on the closing netlist with observe points, R41)
     - closed (R35, R41)
   * - CR7-4
     - medium
     - The self-test's power had no bar, while all six SRAMs at once take some 43 to 60 mW against the block's 42.32
       mW, and the 3% drop bar (0.162%) decides nothing.
     - Two slots of two template SRAMs and one spectrum SRAM; the self-test stays within the functional goal of
       43.0 mW, measured by ``signoff/charlock_cpe_bist.toml`` with the test of all six SRAMs as its workload.
     - that configuration's ``power`` and ``ir`` checks (R36, and on the closing layout, R41)
     - closed (R41)
   * - CR7-5
     - medium
     - The goals were to follow the size table with no ceiling, while the outline is fixed and the floorplan check
       fails above 53.5% utilization (R31 51.82%).
     - The ceiling is stated, and the design gave way first: the collars compare after the capture registers that
       the functional reads already use, with no read register of their own but for port A of the spectrum SRAMs,
       and the sequences drive the self-test pins with no pin registers in the collars.
     - the floorplan check on the first placed trial (R34: 53.43% against 53.5%); the observe points, which the scan
       stage adds, counted on top of the floorplan's figure (R40: 53.32%)
     - closed (R34, R40)
   * - CR8-1
     - high
     - The clock window took in the clock gates, whose pins lead their flops by their own branch (1.38 ns at gate
       pins against 1.64 to 1.85 ns at the flops in release 1.5's first layout), so no tree could meet it.
     - The window holds the flops and the clock pins that the Liberty views publish: every flop of a clock and every
       SRAM clock and self-test clock pin lies within the flops' insertion window, but for an SRAM pin that the
       specification plans early for its read path, at most 0.80 ns ahead, with that path's slack given. Each gate's
       lead and its enable's setup slack are reported, and a gate later than its earliest flop fails.
     - ``make clock-tree`` (the window in every corner of the functional mode) on the closing layout (R45), and
       ``make window-check-bad``, a copy of that layout with the lower west template SRAM's clock pin on the root
       net, on which it fails
     - closed (R45)
   * - CR8-2
     - high
     - The at-speed figure would have counted the chain test's shift-speed detections (14,652 of R41's 172,826
       counted stuck-at faults, 8.5%), the clock pins' faults that no launch can reach and the nets that the test
       constants hold, so 85% could rest on some 76% of real at-speed detections.
     - Only launch-on-capture detections count. Chain, clock, held, tied, unused and redundant faults are left out of
       both sides, and their counts are recorded; clock faults are never simulated, since a pulse that a frame has or
       has not is no delay on a data path.
     - the generator's class table (``make atspeed-coverage``, R45 and R46), and ``make atspeed-test`` on a small
       circuit with known launchable, not-launchable, clock, held, chain, tied and unused faults
     - closed (R45)
   * - CR8-3
     - medium
     - The set assumed that the inputs hold through launch and capture, while in the chip they come from registers
       that take the launch pulse too, so good dies would fail.
     - The capture frame sees every functional input unknown, and no output is strobed in the at-speed set.
     - the serial simulation (``make atspeed-sim``), which changes every functional input at each launch edge and
       meets every unloaded value (R45)
     - closed (R45)
   * - CR8-4
     - medium
     - The test power was averaged over the launch and capture cycles and held to the workload's long-run average,
       so a pattern of 70 mW in its launch cycle could pass at 43 mW.
     - The launch cycle is measured alone, by the timer's power report at the typical corner and 7.60 ns, and held
       to the bench workload's worst single cycle measured the same way on the same netlist.
     - ``make test-power`` on every pattern of the release set and on the workload's cycles (R47); the first set
       failed it by 1.7 mW at four cycles, and the generator gained its power budget (R45, R46)
     - closed (R47)
   * - CR8-5
     - medium
     - The pulses were fixed at 7.60 ns, while the specification's clock is 8.51 ns, so a chip shipped at 117.5 MHz
       would reject dies that work in it.
     - The pulses run at the period of the grade that the die is tested for; the ``atspeed`` mode is signed off at
       7.60 ns, which covers setup at every longer period, and hold does not depend on it.
     - the ``atspeed`` mode in the sign-off run (R45, R47), and the table of periods by grade in the integration notes
     - closed (R47)
   * - CR9-1
     - high
     - A parameter that selects the memories needs a generate block, which renames release 1.8's instances even in its
       default configuration (``u_template_store.u_sram0`` to ``u_sram3``, the collars, the observe points); the flow
       finds them by name, so the base's DEF could not stay R45's and its pattern sets and record would be redone.
     - A define of the derivative's design file and bench, ``CPE_TPL2``, selects the configuration in ``ifdef``
       blocks, and the base's preprocessed RTL stays release 1.8's.
     - in release 1.9, a check that every base file preprocessed to release 1.8's text (removed with release
       1.10, whose RTL changes the base); the base's final DEF rebuilt through the changed flow, equal to R45's byte
       for byte, and its pattern sets equal to R47's, with SIGNOFF PASS in release mode on a clean checkout (R52,
       R53, R56)
     - closed (R52, R53, R56)
   * - CR9-2
     - medium
     - The request asked for a design fault behind the slow netlist simulation to be fixed, while the base may not
       change.
     - A fault of the base is listed for release 1.8 with its effect and left for a later release of the base, and
       kept out of the derivative.
     - the simulation profile on release 1.8's netlist (R50): the cause is the testbench's run-time delays, not the
       design, so nothing is listed for the base and the testbench is fixed
     - closed (R50)
   * - CR9-3
     - medium
     - The outline was worked out on the core at 1.5:1 (1,820 x 1,213 um), while the base's 1.5:1 is the die's
       (1,910.88 x 1,273.86 um, core 1.505), so the goal fell 3.3% short of the die.
     - Worked out on the die, 1,842.72 x 1,228.50 um from the first synthesis at 53%; a goal of the derivative's
       configuration, which the lock takes over at the next review.
     - the floorplan check and ``die_area_um2`` in the closing runs (R51, and R55 on the layout that replaced it)
     - closed (R51, R55)
   * - CR9-4
     - medium
     - The goals were copied from release 1.8: the 1024x64 read costs 91.83 pJ against 68.90 pJ, about 0.75 mW more
       at one read every four cycles, past R45's 0.58 mW of room, while the removed collars, observe trees and pin
       registers left the size goals 931 cells and 5,338 um2 loose.
     - Power at most 43.5 mW, cells at most 34,900 and cell area at most 577,000 um2, with the size table by unit.
     - the closing runs' goals (R51, and R55 on the layout that replaced it) and the size table in the specification
     - closed (R51, R55)
   * - CR9-5
     - medium
     - The release mutant draw meets 26 of 30 exactly, the changed RTL makes a new draw, and the new cases were
       placed in the template access bench, which does not count at a release.
     - The cases join the main bench's twelve runs (template reads and writes while the array reads the same SRAM,
       in the ``registers`` and ``stalls`` runs), and the draw that binds at a release runs at both macros on the first
       commit of the changed RTL.
     - ``signoff run --only mutants`` at both macros on ``e46da12``, before any layout: the main bench alone 26 of 30
       and 18 of 20 at ``charlock_cpe``, 29 of 30 and 18 of 20 at ``charlock_cpe_tpl2`` (the command refuses
       ``--only`` with ``--release``)
     - closed (R49)
   * - CR10-1
     - high
     - At the full rate a write of ``CTRL`` with 0 lands inside a spectrum in 127 of every 128 cycles, and
       ``STATUS.BUSY`` counted the held beats whether or not the input was enabled, so it stayed set for as long as
       ``ENABLE`` stayed 0 and the documented template rewrite never proceeded (BUSY still set 202 cycles after the
       write, with 35 beats of point 4 held).
     - The input stage's busy term counts a partial spectrum only with ``CTRL.ENABLE`` set; the held point reads its
       template after its last beat, as before.
     - the ``config`` run's held-spectrum test (BUSY reads 0 within 200 cycles, 143 measured; the held point checked
       against its rewritten template) at both macros, and the planted fault ``busy_counts_held_spectrum``
     - closed (R61)
   * - CR10-2
     - high
     - With the busy term alone mended, a self-test start of the spectrum SRAMs (``0x130``) was taken while a
       partial spectrum was held, and the test overwrote the held beats: the point gave 0x19554580 where 0xa597554d
       was due.
     - A ``BIST_CTRL`` write with ``START`` is also refused while a partial spectrum is held.
     - the same test (the start ends with ``apb_pslverr`` and starts nothing) and the planted fault
       ``bist_start_while_held``
     - closed (R61)
   * - CR10-3
     - medium
     - The SRAM pin-cone check stopped at the pin registers and read none of the self-test pins. Walked one register
       level further and from every input pin, it met ``u_regs.bist_start`` and ``u_regs.bist_select``, cleared by
       the core reset, behind the self-test controller's request registers at both macros.
     - The check walks the data inputs and clock-gate enables behind each pin register, from every input pin but the
       clocks; the self-test start and selection are cleared by ``core_srst``.
     - ``make sram-cone-check`` on the final netlists and ``make sram-cone-check-bad`` (a pin register, a flop behind
       one and a self-test enable, each on the reset)
     - closed (R61)
   * - CR10-4
     - low
     - At ``charlock_cpe_tpl2`` the register access's wait for the array's next read brings 28 asynchronously cleared
       flops of the sequencer, the input stage and the output stage behind the template address and the memory and
       read enables.
     - Named as the derivative's exception in the specification and in the check (read enables and address only,
       masked for writes, no such flop behind the write enables and data), since a core reset then changes only a
       register read, which it abandons.
     - ``make DESIGN=charlock_cpe_tpl2 sram-cone-check`` (112 pin registers, 170 flops behind them, 28 allowed)
     - closed (R61)

Two mutants that survive the bench belong here. At 16 lanes the first-beat rule of SR-2 admits a spectrum only when
the running point reads words 12 and above, so the word rule of DR-4 never holds ``s_axis_tready`` low and a mutant
of its compare cannot be seen at the ports. It stays as a guard, for the 8-lane build, and its RTL assertion runs in
every bench run. A third survivor of release 1.1, a template address register that followed every array read, is
caught by the template access testbench of release 1.2, which makes register-file accesses to template SRAMs while
the array reads others, as the locked testbench never does (R19).

Release 1.5's patched RTL gave another draw (R26); release 1.6's RTL, with the flag's registers in the sources,
gives a third. The draw comes from each expression's own text, so the release draw is the one that ``signoff run
--only mutants`` makes; the sign-off command refuses ``--only`` together with ``--release`` ("a release runs every
check"), and its plain run reports the share of the locked main bench alone, which is what binds at a release. On the
folded RTL (commit ``5681b51``) the main bench alone catches 26 of 30 mutants over all modules and 18 of 20 in control
logic, at the bars of 26 and 14. The survivors are these, and none has a test that kills it:

- 5 and 96 (``u_input.ready_unchanged``: bit 1 of the word compare stuck at 1, and ``!next_possible`` inverted).
  At 16 lanes the first-beat rule of SR-2 admits a spectrum only when the running point reads words 12 and above,
  so the word rule of DR-4 never holds ``s_axis_tready`` low, and a mutant of its compare or of the term that
  chooses it cannot be seen at the ports. The rule stays as a guard for an 8-lane build, and its RTL assertion runs
  in every bench run. (5 and 97 in R26's draw, 5 in release 1.4's.)
- 10 (``clk`` inverted at the clock pin of the register file's read-back gate for the high template half). The gate
  then opens on the falling edge, and the register takes ``tpl_rdata[63:32]`` half a cycle later, while the template
  SRAM holds that word for the whole cycle; in a simulation without delays the value is the same, and the APB read
  that returns it comes cycles later. The gate serves power only; the real edge is judged by the timing checks.
- 11 (``u_mac_array.product_last_q`` never reset). The flag is loaded in every cycle from the tap broadcast's last-tap
  flag, and only feeds ``capture_q``, the lanes' sum-register enable. Without its reset, a flag that stood at 1 when
  a core reset came (or powered up at 1) makes the lanes copy their accumulators into the sum registers once in the
  first cycle after the reset. The sequencer starts from its reset, so the peak stage reads the sum registers only
  after a pass of a new point has captured them again, and the stray copy is overwritten before any read. R26's sweep of core resets over each of 160 cycles after a spectrum's last beat
  showed no word at the ports, as this predicts. The reset keeps the flags defined from the first edge, which the
  gate-level checks from an unknown start rely on.
- 17 (``'~rst_n'`` stuck at 0 in the synchronous reset generator, so ``core_srst`` stays low in the functional
  mode). The registers that ``core_srst`` clears drive SRAM pins and have no asynchronous reset. During a core reset
  their inputs come from registers that the asynchronous reset clears, so they fall to their idle values within two
  cycles in any case; the one that can hold is ``tpl_request``, a template access that the core reset meets. With the
  mutant that access completes during the reset; without it, it completes or is cut, depending on whether its SRAM
  cycle comes before ``core_srst`` rises two cycles after the reset. The interface allows both ("the write is then
  either done whole or not at all"), so no port can tell the two apart. The generator serves the function: it keeps
  the SRAMs' pins quiet from the first edges after power-up, when those registers start unknown.

- 105, in the release draw only (``array_sram == 2'(s)`` stuck at 1 in the template store's array read enable of SRAM
  0, so that every array read also enables SRAM 0). The locked bench never makes a register-file access to a template
  SRAM while the array reads another, so it cannot see it; the template access testbench (``tests/template_access_tb.sv``,
  an ``[[extra_bench]]`` of its own beside the locked one) does, and catches it in every plain run, which is why the
  plain draw lists it as caught. It is the third survivor of release 1.1 above.

Of these, 105 has a test that kills it, in a bench of its own; the others stay listed as survivors. The release bar
holds with the locked bench alone: 26 of 30 and 18 of 20 in the release run R32 (rows CR6-1 and R32).

The first review also corrected the port budgets to 2.725 ns on the spectrum input and 4.425 ns on the result port,
after the 255 ps of uncertainty. At the 7.60 ns grade they are 1.815 and 3.515 ns.

None of the reviews reached the following: the static IR drop with real currents and strap pitch, clock tree insertion
delay and skew, scan chain balance and the timing of the switch into test mode, ``line_sync`` against
``m_axis_tready``, the atomicity of a 64-bit template word written over the 32-bit APB, lines of more than 128
spectra, and traffic below the full rate.
