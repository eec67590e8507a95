R45: closing run of release 1.8
===============================

The layout of R44 trial 2, built by ``make final views`` at eight threads from the flow as committed in ``f09fd9d``
(its stages repeat byte for byte at eight threads; final DEF MD5 sum ``7c7e8b988a52a7b2a0a99f22673cfd37``), then
``signoff run signoff/charlock_cpe.toml -j 6 --record``, which wrote the figures to ``runs/signoff.csv``, and the
project's checks on the same layout. The stuck-at set was made by ``make atpg`` on the final netlist, and the at-speed
set by ``dft/atspeed.py`` with the code and defaults of ``bf060c1`` (run G4 of R46, at eight workers; a second run at
six workers gave the same set, R46). The self-test's power configuration ran on the same layout
(``signoff run signoff/charlock_cpe_bist.toml --only power,ir``).

Sign-off with ``--record`` (excerpt)::

    PASS  equiv        6 of 6 items passed, 256 s
    PASS  slack        66 of 66 items passed, 491 s
    PASS  clocks       32 of 32 items passed, 803 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1020 s
    PASS  lvs          11 of 11 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       13 of 13 items passed, 424 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe: 30 passed; not applicable: frozen, rebuilt, levels, record

The slack check times four modes at three corners (66 items): setup +0.629 ns in ``func`` and ``atspeed`` at the slow
corner, +6.342 ns in ``capture`` and ``shift``, hold +0.131 ns at the fast corner in every mode. The mutant draw left
26 of 30 and 19 of 20 caught, as in R41.

Project checks (excerpt)::

    PASS utilization: floorplan 53.05% (at most 53.5% in the outline fixed for 53%), with scan flops 56.07%, final 58.12%
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.7% of flops behind a clock gate
    PASS spare cells: 24 spare flops, every control-logic cell within 210 um of one
    PASS version ties: eight pairs side by side, one cell of each connected, version 0x04
    skew over the flops 0.237 ns, largest insertion delay 1.822 ns
    worst slew on the tree 0.125 ns at clkbuf_2_4__f_u_tap_broadcast__001_/A, over 6876 pins; 0 pins over 0.130 ns
    PASS clock tree: clk, func mode, slow corner within its limits
    worst slew on the tree 0.104 ns at clkbuf_leaf_5_pclk/A, over 162 pins; 0 pins over 0.130 ns
    PASS clock tree: pclk, func mode, slow corner within its limits
    PASS overflow: global routing leaves no track over the adjusted capacity
    PASS views-slow: charlock_cpe_slow.lib leaves the chip its budget at every port group
    PASS views-fast: charlock_cpe_fast.lib leaves the chip its budget at every port group
    PASS port margin: results in leaves at least 0.80 ns beyond the share
    PASS lef: pins and supply straps equal to the earlier release
    PASS lane compare: 16 lanes within 0.100 ns of the reference or above it
    PASS scan-enable-settle: 34.080 ns to spare of the 40.0 ns settle time, with 1 ns for the setup
    test coverage 98.27%, fault coverage 94.47%, 1488 patterns, 940196 tester cycles, 37607.8 us at 25 MHz
    PASS test coverage: at least 98.0%
    940196 cycles, 0 mismatches (12 pieces, 947126 cycles simulated with the shifts at their joins twice)
    110 forced faults, 0 without a failing strobe (10 pieces)
    PASS pattern-sim-forced: each of 110 forced faults makes a strobe fail
    test coverage 94.44%, fault coverage 74.32%, 3938 patterns (3916 clk, 22 pclk), 2489446 tester cycles, 99577.8 us at 25 MHz
    PASS at-speed coverage: at least 85.0%
    2489446 cycles, 0 mismatches (8 pieces, 2493856 cycles simulated with the shifts at their joins twice)
    110 forced faults, 0 without a failing strobe (8 pieces)
    1540 cycles, 20 mismatches (stopped)
    PASS atspeed-sim-no-capture: the at-speed set fails with its capture pulses left out
    383452 cycles, 20 mismatches (stopped)
    PASS atspeed-sim-swapped: the at-speed set fails with two flops of chain 3 swapped
    PASS STIL read-back: vectors stuck_at 940196, at_speed 2489446; 8 chains of 630 cells at most
    launch cycles at 7.60 ns: worst 52.73 mW (pattern_3335), mean 19.38 mW over 3938 patterns
    workload cycles at 7.60 ns: worst 51.05 mW (cycle_9069) of the 64 cycles with the most switching nets among 32924
    flip-flops switching at the launch edge: worst 11.7%, mean 2.2% of the scan flip-flops; workload: worst 14.3%, mean 9.1% of the flip-flops a cycle
    shift power at 25 MHz: 10.82 mW (pattern 967's load) (4418 s)
    FAIL test power: the worst launch cycle, 52.73 mW, is over the workload's worst cycle, 51.05 mW

The test power failed on that set (G4): four of its 3,938 launch cycles measured over the workload's worst cycle, each
with most of the clock gates open. The generator now merges faults into a pattern only within an estimated power
budget (R46, G7); the release run R47 made that set from a clean checkout and measured it (R47 gives its figures), and
the other checks above hold for it as R47 shows. The stuck-at forced faults first left one without a failing strobe, from a fault of the generator's flush (R46); the
figures above are those of the set after the fix, which has the same classes and patterns, the flush strobing every
value that the good machine knows. The clock tree passed in all 24 runs (both clocks, four modes, three corners); its window on the slow corner's
functional mode: flops 1.585 to 1.822 ns, the SRAMs' functional clock pins 1.066 to 1.332 ns (planned early by 0.253
to 0.518 ns, read paths +0.758 to +1.602 ns), their self-test clock pins 1.536 to 1.671 ns (0.049 ns ahead of the
flops at worst, within the plan of 0.05 ns; the self-test's paths into those ports keep 3.729 ns and more), and the 83
functional clock gates 0.337 to 0.938 ns ahead of their own flops, the closest enable setup slack 0.884 ns. These
clock tree runs were made with the check as committed in ``c92da0d``; ``bf060c1`` adds the self-test pins' own bound and
their paths' slack, which the window line above gives from a run of that version on the same layout and extraction.
``make views-check-release17`` passed on the same views: every port group keeps its budget and at least 0.080 ns of
hold at both corners with the chip balanced to release 1.7's views (the closest, the result outputs at the fast
corner, 0.156 ns).

Figures: setup +0.629 ns (``func`` and ``atspeed``, slow) and hold +0.131 ns (fast) in every mode; 34,869 placed cells,
576,662 um2; 42.42 mW at the typical corner with 6.23 mW in the clock trees, static drop 0.156%; clock slew 125 ps
(``clk``) and 104 ps (``pclk``); spread 0.237 ns, insertion 1.822 ns; no track over the adjusted capacity; every lane
above R19's own figure (closest lane 4, +0.111 ns); ``m_axis_tready`` 1.510 ns beyond its share, the spectrum input
0.610 ns. The self-test's workload: 25.11 mW (two slots of two template SRAMs and a spectrum SRAM), static drop 0.095% (1.13 mV).
