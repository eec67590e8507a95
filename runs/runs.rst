Runs
====

One row for each run that decided something. Setup is the worst slack of ``func`` at the slow corner, hold the
worst of ``func`` at the fast corner. Figures before the clock tree use ideal clocks and estimated wires. The record
of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 10 17 9 7 9 11 7 13 12

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - R1
     - ``29c8eba``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 30,199
     - ``r01_first_synthesis.rst``
   * - R2
     - ``816f3f8``
     - placement
     - +0.264
     - 0
     - -0.705
     - 
     - 
     - 57.0% placed
     - ``r02_placement.rst``
   * - R3
     - ``7d62ef3``
     - bench, coverage, mutants on RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_function.rst``
   * - R4
     - ``d14b31d``
     - clock tree (five tries)
     - +1.06
     - 0
     - +0.10
     - 
     - 
     - 
     - ``r04_clock_tree.rst``
   * - R5
     - ``d14b31d``
     - routed, timing groups of sign-off
     - +0.419
     - 0
     - +0.079
     - 0 (36 tracks over reduced capacity)
     - 0
     - 36,269, 58.0%
     - ``r05_route.rst``
   * - R6
     - ``24f4a5a``
     - whole sign-off, stopped in extra DRC
     - +0.419
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 36,269, 58.0%
     - ``r06_signoff_first.rst``
   * - R7
     - ``46f313a``
     - whole sign-off, FAIL in electrical
     - +0.363
     - 0
     - +0.051
     - 0
     - 0
     - 36,060, 57.9%
     - ``r07_signoff_second.rst``
   * - R8
     - ``21b461f``
     - whole sign-off, SIGNOFF PASS
     - +0.557
     - 0
     - +0.099
     - 0
     - 0
     - 35,926, 57.9%
     - ``r08_signoff_pass.rst``
   * - R9
     - ``21b461f``
     - DRC with the kit's extra rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r08_signoff_pass.rst``
   * - R10
     - ``c2d799f`` on ``46f313a``
     - ECO stage on the R7 layout, sign-off slack, electrical, routing, antenna, DRC
     - +0.196
     - 0
     - +0.051
     - 
     - 0
     - 36,064
     - ``r10_eco_stage.rst``
   * - R11
     - ``6c3ae9e``
     - hold repair margin 0.05 ns against 0.15 ns, sign-off slack and electrical
     - +0.927
     - 0
     - +0.035
     - 0
     - 
     - 35,287
     - ``r11_hold_margin.rst``
   * - R12
     - ``10998cf``
     - whole sign-off from a clean checkout, SIGNOFF PASS, recorded
     - +0.841
     - 0
     - +0.082
     - 0
     - 0
     - 35,461, 57.9%
     - ``r12_closure.rst``
   * - R13
     - ``abc71a8``
     - release sign-off from a clean checkout, SIGNOFF PASS; extra DRC rules; views read back
     - +0.841
     - 0
     - +0.082
     - 0
     - 0
     - 35,461, 57.9%
     - ``r13_release.rst``
   * - R14
     - ``509578e`` to ``79b0724``
     - area and power recovery, scratch layouts and partial sign-off runs
     - +0.556
     - 0
     - +0.052
     - 
     - 0
     - 35,455 to 30,862
     - ``r14_area_power.rst``
   * - R15
     - ``c297bf3``
     - whole sign-off from a clean checkout, SIGNOFF PASS, recorded (a first run of ``79b0724`` passed with moved
       pins)
     - +0.601
     - 0
     - +0.049
     - 0
     - 0
     - 30,835, 55.4%
     - ``r15_closure.rst``
   * - R16
     - ``68c3af8``
     - release sign-off from a clean checkout, SIGNOFF PASS; extra DRC rules; views read back
     - +0.601
     - 0
     - +0.049
     - 0
     - 0
     - 30,835, 55.4%
     - ``r16_release.rst``
   * - R17
     - ``64ab6d4``, clock of ``da20205``
     - routed in a scratch copy at 7.60 ns; sign-off timing and power only
     - +0.227
     - 0
     - +0.053
     - 91
     - 0
     - 31,382, 56%
     - ``r17_grade_baseline.rst``
   * - R18
     - ``64ab6d4`` to ``ba7ed8c``
     - routed trials of floorplan, clock tree and register copies; sign-off timing and power only
     - +0.059 to +0.477
     - 0
     - +0.033 to +0.061
     - 12 to 91
     - 0
     - 31,146 to 31,382
     - ``r18_grade_trials.rst``
   * - R19
     - ``0be96c4``
     - whole sign-off from a clean checkout at 7.60 ns, SIGNOFF PASS, figures recorded; a first run of ``ba7ed8c``
       passed too, with two supply strap pieces that 1.1's abstract lacks
     - +0.339
     - 0
     - +0.045
     - 22
     - 0
     - 31,393, 55.8%
     - ``r19_closing.rst``
   * - R20
     - ``b958610``
     - release sign-off from a clean checkout at 7.60 ns, SIGNOFF PASS; views read back; extra DRC rules
     - +0.339
     - 0
     - +0.045
     - 22
     - 0
     - 31,393, 55.8%
     - ``r20_release.rst``
   * - R21
     - ``9afdb6a``
     - release 1.2 rebuilt and release 1.3's change on its database, both whole sign-offs from a clean checkout,
       SIGNOFF PASS for both
     - +0.155
     - 0
     - +0.045
     - 
     - 0
     - 31,694, 56.0%
     - ``r21_eco.rst``
   * - R22
     - ``1294709``
     - release sign-off of release 1.3 on R21's build, SIGNOFF PASS, nothing open; views read back; extra DRC rules
     - +0.155
     - 0
     - +0.045
     - 
     - 0
     - 31,694, 56.0%
     - ``r22_release.rst``
   * - R23
     - ``a796133`` to ``823155a``
     - layouts of release 1.4 to GDS on the flow's extraction, three of them with the whole sign-off
     - +0.066 to +0.526
     - 0
     - +0.035 to +0.090
     - 0 to 31
     - 0
     - 31,414 to 32,376
     - ``r23_base_layouts.rst``
   * - R24
     - ``f4c675b``
     - whole sign-off of release 1.4 from a clean checkout, SIGNOFF PASS, figures recorded; project checks pass but
       for the clock slew at the slow corner and 2 tracks of overflow
     - +0.503
     - 0
     - +0.090
     - 2
     - 0
     - 31,984, 56.2%
     - ``r24_closing.rst``
   * - R25
     - ``48c4e6e``
     - release sign-off of release 1.4 from a clean checkout, SIGNOFF PASS, record matched; checks-bad, LEF
       compare; extra DRC rules on the same layout
     - +0.503
     - 0
     - +0.090
     - 2
     - 0
     - 31,984, 56.2%
     - ``r25_release.rst``
   * - R26
     - ``9446e67``
     - release 1.5, the metal-only change on release 1.4 rebuilt: whole sign-off of
       ``signoff/charlock_cpe_eco2.toml``, SIGNOFF PASS, figures recorded; frozen table clean, 44 nets rerouted, nine
       masks; project checks pass but for the base's clock slew at the slow corner
     - +0.503
     - 0
     - +0.090
     - 0 (the change's route)
     - 0
     - 31,984, 56.2%
     - ``r26_change.rst``
   * - R27
     - ``8e7f1fc``
     - release sign-off of release 1.5 and release 1.4 rebuilt from a clean checkout, SIGNOFF PASS for both,
       records matched, DEFs equal to R24's and R26's; project checks as in R24 and R26
     - +0.503
     - 0
     - +0.090
     - 2 (base), 0 (change)
     - 0
     - 31,984, 56.2%
     - ``r27_release.rst``
   * - R28
     - ``9446e67``
     - the kit's extra DRC rules on release 1.5's GDS (R26's, equal to R27's): 862 rules, no violation
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r28_extra_drc.rst``
   * - R29
     - ``1461794``
     - releases 1.4 and 1.5 rebuilt from their last commit in a clean clone (``make eco-views``): final DEFs equal to
       R24's and R26's by MD5 sum, release 1.5's GDS equal by ``strmcmp``
     - +0.712 (change, flow)
     - 
     - +0.277 (flow)
     - 
     - 
     - 31,984
     - ``r29_rebuild.rst``
   * - R30
     - ``5681b51`` and later
     - release 1.6's layout trials on the folded RTL, from the stage each change touched, judged on the flow's
       extraction: clock tree, lanes, overflow, setup, cells
     - +0.634 (trial 40)
     - 0
     - +0.092
     - 0 (trial 40)
     - 
     - 32,429
     - ``r30_layout_trials.rst``
   * - R31
     - ``6184bb5``
     - closing run of release 1.6, ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, figures recorded, every
       project check passes, ``make signoff`` exits 0
     - +0.624
     - 0
     - +0.123
     - 0
     - 0
     - 32,423, 535,475 um2
     - ``r31_closing.rst``
   * - R32
     - ``6184bb5``
     - release 1.6 in release mode from a clean checkout: SIGNOFF PASS, record 20 of 20 matched, DEF equal to R31's,
       every project check passes, ``make signoff`` exits 0 (a first pass failed ``faults`` on a full disk)
     - +0.624
     - 0
     - +0.123
     - 0
     - 0
     - 32,423, 535,475 um2
     - ``r32_release.rst``
   * - R33
     - ``6184bb5``
     - the kit's extra DRC rules on release 1.6's GDS (R31's, equal to R32's): 862 rules, no violation
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r33_extra_drc.rst``

   * - R34
     - ``25a9837``
     - first synthesis with the memory self-test (29,352 cells, floorplan 53.05%), five layout trials to GDS
     - +0.499
     - 0
     - +0.120
     - 0
     - 0
     - 35,491, 578,364 um2
     - ``r34_layout_trials.rst``
   * - R35
     - ``25a9837``
     - test generation on the trial netlists: three attempts at the coverage bar, 97.77% at best; serial pattern
       simulation, forced faults, swapped chain flops, STIL read-back
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r35_atpg.rst``
   * - R36
     - ``5d7fe1d``
     - closing run, ``make signoff --record``: SIGNOFF PASS; stuck-at coverage 97.77% and clock slew 164 ps open
     - +0.469
     - 0
     - +0.116
     - 0
     - 0
     - 35,251, 578,135 um2
     - ``r36_closing.rst``
   * - R37
     - ``3ef0a3e``
     - clean checkout, ``make signoff --release`` on R36's layout: SIGNOFF PASS, DEF equal to R36's; the pattern
       count followed the test generator's workers (fixed since)
     - +0.469
     - 0
     - +0.116
     - 0
     - 0
     - 35,251, 578,135 um2
     - ``r37_release.rst``
   * - R38
     - ``3ef0a3e``
     - the kit's extra DRC rules on R36's GDS
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r38_extra_drc.rst``
   * - R39
     - ``6184bb5``
     - release 1.6 rebuilt from a clean checkout: final DEF equal to R31's
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r39_rebuild.rst``
   * - R40
     - ``f537e4b``
     - observe points at the SRAMs' inputs: an estimate and eight layout trials to GDS (98.27% test coverage, no
       overflow from trial 6)
     - +0.534
     - 0
     - +0.121
     - 0
     - 
     - 
     - ``r40_observe_points.rst``
   * - R41
     - ``f537e4b``
     - closing run with the observe points, ``signoff run --record`` and the project's checks: SIGNOFF PASS; test
       coverage 98.27%; the clock tree's slew and skew open
     - +0.534
     - 0
     - +0.134
     - 0
     - 0
     - 35,430, 580,405 um2
     - ``r41_closing.rst``
   * - R42
     - ``f2e2d65``
     - clean checkout, ``make signoff --release``: SIGNOFF PASS, record 23 of 23, DEF and patterns equal to R41's
     - +0.534
     - 0
     - +0.134
     - 0
     - 0
     - 35,430, 580,405 um2
     - ``r42_release.rst``
   * - R43
     - ``f2e2d65``
     - the kit's extra DRC rules on release 1.7's GDS (R41's): no marker
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r43_extra_drc.rst``
   * - R44
     - ``6c13e58``, ``f09fd9d``
     - release 1.8's layout trials from release 1.7's placement: the clock tree at its cause (trial 1), the result
       outputs' hold at both balance points (trial 2)
     - +0.629
     - 0
     - +0.131
     - 0
     - 
     - 34,869, 576,662 um2
     - ``r44_layout_trials.rst``
   * - R45
     - ``f09fd9d``, ``bf060c1``
     - closing run of release 1.8, ``signoff run --record`` and the project's checks: SIGNOFF PASS with the
       ``atspeed`` mode; the clock tree within its bars; at-speed test coverage 94.44%
     - +0.629
     - 0
     - +0.131
     - 0
     - 0
     - 34,869, 576,662 um2
     - ``r45_closing.rst``
   * - R46
     - ``bf060c1``
     - the at-speed generator's runs G1 to G6 on release 1.7's, trial 1's and trial 2's netlists: 6,973 to 3,938
       patterns at the same coverage; the set equal at six and eight workers
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r46_pattern_generation.rst``
   * - R47
     - ``bf060c1``
     - clean checkout, ``make signoff --release``: SIGNOFF PASS, record 23 of 23, DEF equal to R45's, every project check passing; test power 48.5 mW at worst against 51.1 mW
     - +0.629
     - 0
     - +0.131
     - 0
     - 0
     - 34,869, 576,662 um2
     - ``r47_release.rst``
   * - R48
     - ``f09fd9d``
     - the kit's extra DRC rules on release 1.8's GDS (R45's): no marker of 862 rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r48_extra_drc.rst``
   * - R49
     - ``e46da12``
     - the derivative's release draw at both macros, and its layout trials 1 to 9 (routed, sign-off timing and clock tree on each); trial 9 chosen
     - +0.517
     - 0
     - +0.128
     - 0
     - 
     - 34,459
     - ``r49_tpl2_layout_trials.rst``
   * - R50
     - ``8078ea8``
     - profile of the compiled pattern simulation of release 1.8's netlist: the testbench's run-time delays; about 45 times faster with constant delays
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r50_pattern_sim_profile.rst``
   * - R51
     - ``0f61329``
     - ``charlock_cpe_tpl2`` closing run: ``signoff run --record`` (every check but the goals' stale pending row), project checks (clock skew 0.253 ns open)
     - +0.517
     - 0
     - +0.128
     - 0
     - 0
     - 34,459, 562,444 um2
     - ``r51_tpl2_closing.rst``
   * - R52
     - ``61f49bd``
     - clean checkout, ``make signoff --release``: SIGNOFF PASS for both macros, DEFs equal to R45's and R51's, pattern sets equal to R47's and R51's; every project check passing but the derivative's listed clock skew
     - +0.629 / +0.517
     - 0
     - +0.131 / +0.128
     - 0
     - 0
     - 34,869 / 34,459
     - ``r52_release.rst``
   * - R53
     - ``9d7fed8``
     - ``charlock_cpe`` rebuilt through the changed flow at three commits: final DEF equal to R45's, stuck-at set equal to R47's
     - +0.629
     - 0
     - +0.131
     - 0
     - 
     - 34,869, 576,662 um2
     - ``r53_base_rebuild.rst``
   * - R54
     - ``0f61329``
     - the kit's extra DRC rules on the derivative's GDS (R51's): no marker of 862 rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r54_tpl2_extra_drc.rst``
   * - R55
     - ``70e661d``
     - ``charlock_cpe_tpl2``: routed balance trials 10 to 12, then the closing run with the balance in two rounds: ``signoff run --record`` SIGNOFF PASS, every project check passing (clock skew 0.247 ns); the workload dump's missing nets found at the base
     - +0.519
     - 0
     - +0.128
     - 0
     - 0
     - 34,456, 562,420 um2
     - ``r55_tpl2_clock_balance.rst``
   * - R56
     - ``0a75ff7``
     - clean checkout, ``make signoff --release``: SIGNOFF PASS for both macros, DEFs equal to R45's and R55's, pattern sets equal to R47's and R55's; every project check passing at both
     - +0.629 / +0.519
     - 0
     - +0.131 / +0.128
     - 0
     - 0
     - 34,869 / 34,456
     - ``r56_release.rst``
   * - R57
     - ``70e661d``
     - the kit's extra DRC rules on the derivative's GDS (R55's): no marker of 862 rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r57_tpl2_extra_drc.rst``
   * - R58
     - ``f7b8c59``
     - layout trials of release 1.10's RTL at both macros, 17 trials of the clock tree's steps, two of power and one of overflow
     - +0.539 / +0.522
     - 0
     - +0.110 / +0.109
     - 64 / 1
     - 0
     - 35,875 / 34,331
     - ``r58_layout_trials.rst``
   * - R59
     - ``f7b8c59``
     - ``charlock_cpe`` closing run: every sign-off check but three goals (cells, area, power), listed; global routing overflow listed
     - +0.539
     - 0
     - +0.110
     - 64
     - 0
     - 35,875, 584,984 um2
     - ``r59_closing.rst``
   * - R60
     - ``f7b8c59``
     - ``charlock_cpe_tpl2`` closing run: SIGNOFF PASS; overflow and the spare reach listed
     - +0.522
     - 0
     - +0.109
     - 1
     - 0
     - 34,331, 559,964 um2
     - ``r60_tpl2_closing.rst``
   * - R61
     - ``4d72dd3``
     - release 1.10 as a change on release 1.9's routed layouts, recorded from a clean checkout: SIGNOFF PASS at both macros, every project check passing
     - +0.629 / +0.520
     - 0
     - +0.131 / +0.128
     - 0 / 0
     - 0
     - 34,892 / 34,478
     - ``r61_record.rst``
   * - R62
     - ``88ca3fd``
     - release mode on R61's build with its record: SIGNOFF PASS at both macros
     - +0.629 / +0.520
     - 0
     - +0.131 / +0.128
     - 0 / 0
     - 0
     - 576,843 / 562,642 um2
     - ``r62_release.rst``
   * - R63
     - ``88ca3fd``
     - the kit's extra DRC rules on both GDS of R61's layouts: no marker of 862 rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``r63_extra_drc.rst``
