R8: whole sign-off, SIGNOFF PASS
================================

Layout of ``21b461f`` (capture bands), RTL frozen at ``be6ce7c``, sign-off configuration of ``46f313a``, 10 cores,
13 minutes. The project's own checks (``make checks``) ran on the same layout and signoff's extracted parasitics.

Verdict lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        15 of 15 items passed, 33 s
    PASS  crossings    7 of 7 items passed, 53 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  parasitics   3 of 3 items passed, 91 s
    PASS  electrical   19 of 19 items passed, 93 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  corners      12 of 12 items passed, 98 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  constrained  19 of 19 items passed, 163 s
    PASS  clocks       16 of 16 items passed, 164 s
    PASS  exceptions   3 of 3 items passed, 164 s
    PASS  sdc          23 of 23 items passed, 165 s
    PASS  macros       11 of 11 items passed, 228 s
    PASS  gatesim      22 of 22 items passed, 228 s
    PASS  power        4 of 4 items passed, 308 s
    PASS  routing      6 of 6 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  ir           2 of 2 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 530 s
    PASS  lvs          11 of 11 items passed, 767 s
    PASS  drc          3 of 3 items passed, 771 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes of the run that say what was left out or estimated:

* The kit's extra DRC rules were not run (``extra_rules = false``, as a release of over 10,000 cells). A DRC run
  with them followed on the same layout (R9) and passed in 6534 s; the latch-up part alone took most of that time
  on one core, and the front-end part about 78 minutes.
* Density rules were not checked: the block carries fill cells but no metal fill, which the chip adds.
* The comparison with the RTL rests on 64 random runs of 20,000 cycles for 352 of 14,851 points, the bits of the
  lanes' multiplier products, which synthesis restructures. The placed netlist is also proved equal to the RTL by the
  project's equivalence check in CI.
* Four mutants survive (two of 30 and two of 20). Each is explained in ``r03_function.rst`` and in the design
  review; none can be seen at the ports under legal stimulus at 16 lanes.
* The two SRAMs are the kit's black boxes in LVS; their timing views cover all three corners.

Figures
-------

================================== ======================= ===========================================
Figure                             Value                   Where
================================== ======================= ===========================================
setup WNS, ``func``, slow          +0.557 ns               lane 15 ``product_q[27]`` from a tap copy
next worst                         +0.586 ns               template SRAM 2 read into its capture flop
hold WNS, ``func``, fast           +0.099 ns
setup and hold WNS, ``shift``      +5.932 / +0.099 ns
accumulator loops, worst lane      +0.948 ns               lane 1 (``make lane-slack``)
clock latency, skew, slew          1.76 ns, 156 ps, 56 ps  slew at typical, limit 150 ps
port register skew                 74 ps                   from the mean clock arrival
power over the two lines, typical  41.3 mW                 clock 6.9 mW, SRAMs 8.7 mW
static drop, worst rail            0.069% (0.82 mV)        limit 3%
synthesized and placed cells       30,137 and 35,926       4,347 registers
die                                1910.88 x 1273.86 um    2.434 mm2, aspect 1.5001
utilization, floorplan and final   53.00% and 57.95%
wire length and vias               2.44 m, 273,064         nothing on TopMetal1 or TopMetal2
router violations, DRC markers     0, 0
coverage, lines and branches       99.4%, 98.6%
mutants caught, all and control    28 of 30, 18 of 20
================================== ======================= ===========================================

The project's checks on this layout: scan shift through the eight chains (PASS, 1300 cycles at 40 ns), control
outputs known after a 60 ns reset from X (PASS), accumulator loop slack in every lane (PASS, 0.948 to 1.433 ns),
utilization (PASS), no asynchronous reset in the template SRAM pin cone (PASS, 112 flops), nothing on TopMetal2
(PASS).

R9: DRC with the kit's extra rules
----------------------------------

The same layout, ``signoff run --only drc`` with a copy of the configuration that keeps the extra rules::

    PASS  drc          3 of 3 items passed, 6534 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
