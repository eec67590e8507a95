R49: the derivative's RTL commit, its release draw and its first layouts
========================================================================

The derivative's RTL (commit ``e46da12``) passed both benches on both macros, and its five planted faults of the
two-cycle read were each caught (the RTL assertions for the access in the free cycle and the early capture, the SRAM
model for both with the assertions removed, and the ``ID``). The draw that binds at a release was run at both macros
on that commit, before any layout, with ``signoff run --only mutants,coverage`` (the command refuses ``--only`` with
``--release``):

=================== ============================ ============================ =================
Macro               all modules (bar 26 of 30)   control logic (bar 14 of 20)  lines, branches
=================== ============================ ============================ =================
``charlock_cpe``    26 of 30 (86.7%)             18 of 20 (90.0%)             99.6%, 99.2%
``charlock_cpe_tpl2`` 29 of 30 (96.7%)           18 of 20 (90.0%)             99.6%, 99.3%
=================== ============================ ============================ =================

At ``charlock_cpe`` the survivors are release 1.8's 2, 7, 13 and 14, and in control logic 101 and 98, a mutant that
this draw reaches anew (``latest_half_q`` inverted where a spectrum completes); it changes only which half a line
abort after the latest spectrum is charged to, an ordering the locked bench never provokes. At the derivative they
are 9 (the mask element's write of 0 to the even bits left out, which the planted mask fault, letting every written
value through, cannot tell from the other writes), 97 (register writes waiting also for the array's read of the next
cycle, which only delays them) and 103 (the first-beat rule's word compare, as 7 and 101 at the base). For 9 the
SRAM models gained a mask fault that lets only a written 0 through (kind 4), planted on an odd bit of each spectrum
SRAM in the derivative's second mask test, which only that write can show; the main bench then finds it at its
word. 97 and 103 have no killing test.

Layout trials
-------------

Each trial is the whole flow at eight threads, from synthesis or from the same synthesized netlist, judged at the
routed stage and then by the sign-off command's parasitics, slack, clocks and electrical checks and the project's
clock tree check on them. The bars are the release's: setup +0.45 ns, hold +0.080 ns, no track over the adjusted
capacity, clock slew 130 ps, flop skew 0.25 ns and insertion 1.87 ns.

===== ============================================== ======= ====== ======== ======= ====== ========= =============
Trial Change                                         Setup   Hold   Overflow Skew    Slew   Insertion Other
===== ============================================== ======= ====== ======== ======= ====== ========= =============
1     first floorplan, base settings                 +0.513  +0.137 30       0.302   156 ps 1.961 ns  template SRAM
                                                                                                        clocks 0.48 ns
                                                                                                        early
2     100 um above the upper spectrum SRAM, SRAM     +0.657  +0.129 0        0.343   145 ps 1.957 ns
      clocks on their leaves
3     template sequence's gate on the core clock     +0.534  +0.130 1        0.271   131 ps 1.847 ns  presetn lost
      (RTL)                                                                                             its buffer
4     input port buffers restored, late gated        +0.482  +0.131 0        0.262   132 ps 1.834 ns
      branches raised into the flops' range, slew
      aim 0.105 ns
5     as 4, an inverter taken as a port buffer       +0.450  +0.129 0        0.363   172 ps 1.929 ns
7     4, every SRAM's clock early as in the base     +0.579  +0.119 0        0.288   159 ps 1.888 ns  34,488 cells
8     4, the template SRAMs' clocks early            --      --     0        --      --     --        35,534 cells
9     4, the spectrum SRAMs' clocks early            +0.517  +0.128 0        0.253   130 ps 1.836 ns  34,459 cells
===== ============================================== ======= ====== ======== ======= ====== ========= =============

Trial 1. Timing and every sign-off check but the record passed on the first layout (SIGNOFF FAIL on ``record``
alone, as expected before ``--record``: setup +0.513 ns, hold +0.137 ns, 43.24 mW, 563,140 um2). Global routing left
30 tracks over the adjusted capacity on 27 gcell edges, all between x 750 and 850 um and y 750 and 870 um, where the
channel above the upper spectrum SRAM meets its east end below template SRAM 0: the template SRAM's address, data
and collar nets and the register file's read data turn there. The template SRAMs' clock pins were moved 0.48 ns
ahead by the tree stage, as the base plans for its one-cycle reads, which the derivative's two-cycle reads do not
need. Fix: 100 um between the upper spectrum SRAM and the template row, which costs the input stage's band 20 um, and
the SRAMs' clock pins stay on their leaves (``sram_clock_early_masters``).

Trial 2. No overflow. The latest flops (1.956 ns) were the template sequence's, behind its own gate, which the first
RTL clocked from the controller's gated clock, so one gate followed another in the tree. Fix in the RTL: that gate
takes the core clock and the controller's own enable with its own (``rtl/cpe_bist_control.sv``; the bench passes as
before).

Trial 3. Insertion within its bar, skew 0.271 ns. Sign-off's electrical check failed on ``presetn``, whose input
buffer a repair of the tree stage had taken away (its net went to the reset synchronizer's flops and a new load
buffer). Fix: each input port gets its buffer back after the repairs (``restore_port_buffers``).

Trials 4 and 5. The latest flops after the routed stage's balance were gated branches of the lane grid and the peak
stage, farthest from the south-west root, for which no tree net brings the whole branch within the 0.08 ns window;
such a branch may now move to the net that brings its latest flop nearest the median while its earliest stays after
the block's earliest flop. One leaf buffer read 0.131 ns at sign-off after the routed repair to 0.115, so the aim
became 0.105 ns. Trial 4 has skew 0.262 ns and one pin at 132 ps; trial 5, which took an inverter as an input port's
buffer where trial 4 put a buffer at ``m_axis_tready``, came out with 0.363 ns, since the different netlist after the
tree stage drew a different tree. Trial 4's rule stands: a buffer at each input port.

Trials 7 to 9. Trial 4's full sign-off run missed the cell goal, 34,914 placed cells against 34,900, with 1,137 hold
buffers against release 1.8's 473: 1,298 of the endpoints behind them are SRAM input pins, since every SRAM clock pin
now stood on its leaf, where ``charlock_cpe`` clocks them early and gains hold at their inputs. Trial 7 put every
SRAM's clock early as the base does: 34,488 cells, but a worse tree. Trial 8 put only the template SRAMs' clocks
early: 35,534 cells (its tree was not measured). Trial 9 put only the spectrum SRAMs' clocks early, whose address and
data come from the input stage's and the window's flops beside them: 831 hold buffers, 34,459 cells, and the tightest
tree of the trials, 0.253 ns with its worst pin at 130 ps. The closing layout is trial 9 (R51).

What limits the tree. The earliest flops are the input stage's and the sequencer's near the root, on leaves that hold
port registers, which the balance never delays because the port budgets count from the clock arrival. The latest
are the gated branches of the lane grid, 1,200 um east of the root. Across trials 3 to 5 the routed-stage repairs
moved the spread by 0.1 ns for small changes upstream, so the figure rests on the tree that each netlist draws. In
trial 9 the latest flops are the self-test controller's, behind its gate, which sits between collars along the whole
north row and beside the spectrum SRAMs, 1,600 um apart. The skew bar stays open for the derivative with its best
figure, 0.253 ns against 0.25 (trial 9), after the attempts above (a tree without a gate behind a gate, branches
raised into range, a tighter slew aim, the SRAM clocks placed for hold); it ranks below timing, power, area and
stuck-at coverage, which the layout meets. Not tried: a region that keeps the self-test controller compact, and a
root away from the clock pin.
