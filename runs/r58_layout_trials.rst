R58: layout trials of release 1.10, both macros laid out anew
=============================================================

Release 1.10 changes the RTL of both macros: ``STATUS.BUSY`` no longer counts a partial spectrum held by a cleared
``CTRL.ENABLE``, a self-test start is refused while one is held, and the register file's self-test start and
selection are cleared by ``core_srst``. The synthesized netlists differ from release 1.9's by 33 cells at
``charlock_cpe`` (29,367) and by a like number at the derivative, and both were placed and routed anew at eight
threads. The flow as committed in ``a13c529`` closed neither clock tree on them. Every trial ran the whole flow, or
its routed stage alone where the stages before it were unchanged, and was judged on the routed stage's own
extraction, then on sign-off's parasitics (``signoff run --only parasitics,slack,clocks,electrical,power`` and
``make clock-tree``) where it was carried on.

First layouts
-------------

On the flow of ``a13c529``:

====================================== ============================ ============================
Figure (slow corner, sign-off)         ``charlock_cpe``             ``charlock_cpe_tpl2``
====================================== ============================ ============================
``clk`` flop spread (bar 0.25 ns)      0.301 ns                     0.288 ns
``clk`` insertion (bar 1.87 ns)        1.939 ns                     1.819 ns
clock slew (bar 130 ps)                144 ps, 12 pins over         177 ps, 14 pins over
setup, hold                            +0.554, +0.087 ns            +0.575, +0.099 ns
====================================== ============================ ============================

Causes, each read off the routed stage's log, the extracted slews of the tree's pins and the arrival of every
branch (the flops behind each gate, and the ungated leaves):

- Piled moves. The balance judges a move of a gate's clock pin by the arrival at the new net's driver, without the
  wire and load that the pin adds. At the base's tree stage seven gates moved onto ``clknet_4_2_0_clk``, which then
  read 0.204 ns on the extraction; at the derivative's routed stage three sum gates moved onto ``clknet_leaf_12_clk``
  (a ``buf_8``), which read 0.177 ns, and those lanes came out 0.1 ns late.
- Far moves. A move to an upper net of the tree came out later than judged, by up to 0.18 ns (the base's lane 3
  sum gate, +0.19 ns judged, +0.37 ns routed).
- The trunk. The builder ran ``clk`` from the root at the pin to the tree's centre in single wires of 650 to 880 um
  driven by ``buf_16``; the base's far end read 0.140 ns, and nothing larger exists.
- Repeaters. The routed stage's slew repair put a repeater halfway to gate clock pins over the aim, which made those
  branches 0.1 ns late (the base's capture gates of template SRAMs 0 and 2).
- Scan-chain ends. The balance never delays a register that takes a port, and the last flop of a scan chain drives
  ``scan_out`` through its port buffer: the base's ``u_template_store.captured_q[3]``, alone on a leaf, stayed at
  1.475 to 1.508 ns, 0.15 ns before the median, in every trial until this was found.

Trials
------

Spreads are the routed stage's extraction after its last round unless marked as sign-off's.

===== ================================================================= =============================== ================================
Trial Change                                                            ``charlock_cpe``                ``charlock_cpe_tpl2``
===== ================================================================= =============================== ================================
0     the flow of ``a13c529``                                           0.301 ns sign-off, see above    0.288 ns sign-off, see above
1     nets of the largest buffer over the aim split at both stages,     0.238 ns, trunk 0.140 ns        0.283 ns, gates' nets 0.145 ns
      one moved pin a net and call, a second slew round after the
      balance
2     the builder's bound of 450 um between buffers                     latency 1.96 to 2.10 ns at the  as the base, stopped
                                                                        tree stage (+0.28 ns), stopped
3     the trunk's buffers spaced evenly, one added (550 um)             0.269 ns, insertion 1.879 ns    0.268 ns
4     trunk spaced without adding; gate nets buffered at the routed     0.276 ns; the root's wire past  0.233 ns sign-off, slew 104 ps,
      stage; no move on nets of the largest buffer                      the south SRAMs 0.164 ns        but a leaf with 10 loads: two
                                                                                                        tree-stage splits had loaded it
5     base: trunk wires 0.6 um wide instead of spacing                  0.260 ns, slew 0.128 ns
6     a split keeps the fanout limit above it; resizes in the balance   0.254 ns sign-off (a collar     0.231 ns, slew 0.162 ns (a gate
                                                                        moved 0.09 ns later than        buffer placed 96 um away)
                                                                        judged); 43.58 mW
7     the net above a full one split first                                                              0.280 ns
8     early branches delayed before any move, no resizes                0.286 ns (the scan-chain end)
9     flops moved to a nearby leaf of their gating                      0.286 ns, 73 flops moved        0.304 ns, moved flops came out
                                                                                                        early
10    gates' aim 0.080 ns at the tree stage, no buffer at gates on the  0.284 ns                        0.292 ns
      routed layout, two balance rounds
11    scan-chain ends no longer port registers                          0.235 ns sign-off, slew 113 ps, 0.283 ns
                                                                        43.34 mW
12    power recovery at the routed stage                                at the stage's setup margin:
                                                                        nothing kept; at its target:
                                                                        setup +0.362 ns, dropped
12    derivative: trunk wires 0.6 um wide as the base                                                   0.263 ns: a split at 0.108 ns
                                                                                                        moved the tap broadcast 0.03 ns
                                                                                                        ahead
14    derivative: splits only over 0.118 ns                                                             0.238 ns sign-off, slew 114 ps;
                                                                                                        self-test clock pins of spectrum
                                                                                                        SRAM 0 0.061 ns ahead (at most
                                                                                                        0.05)
15    derivative: single-pin self-test leaves delayed                                                   0.238 ns sign-off, window met,
                                                                                                        42.85 mW
15    base: setup margin 0.47 ns at the tree stage                      66 fewer buffers, 0.270 ns,
                                                                        dropped
16    trunk wires 0.4 um at the default spacing, against the overflow   global routing 40 tracks over   1 track over (as with 0.6 um),
                                                                        (64 with 0.6 um), stopped       stopped
17    derivative: the spare groups' move towards the farthest control                                   238.8 um after six moves, each
      cell repeated up to six times (the spare check's bar is 210 um)                                   taking a group away from other
                                                                                                        cells (240.8 um after one),
                                                                                                        dropped
===== ================================================================= =============================== ================================

Fixes kept (``flow/setup.tcl``, ``flow/cts.tcl``, ``flow/eco.tcl``, both settings files):

- ``split_clock_net``: a net of the largest buffer over the aim is split, a copy of its driver beside it taking the
  further half of the loads, at the tree stage in rounds and at the routed stage in place of moves and repeaters;
  the net above keeps the fanout limit, a full one being split first. The derivative splits only over 0.118 ns
  (``clock_split_aim``), since a split moves its subtree earlier.
- One moved pin a net and call in ``balance_gated_branches``.
- Trunk nets of the largest buffer that drive only buffers take 0.6 um wires (``clock_trunk_width``).
- Gates' aim of 0.080 ns at the tree stage (``clock_gate_aim``): the extraction read gates' few far loads up to 1.4
  times the estimate.
- Two balance rounds at the routed stage, the second with delays alone, at both macros, and at the base an early
  branch takes a delay before a move is tried (``clock_delay_first``).
- A second slew round after the balance, for nets over 0.118 ns (``clock_extracted_bar``), resizes and splits only.
- ``port_register`` takes no account of the scan ports, which are timed in the shift mode alone.
- At the derivative, a leaf of SRAM self-test clock pins alone that leads the earliest flop by more than 0.04 ns
  takes a delay (``clock_self_test_lead``).

Dropped: the builder's distance bound, the trunk's even spacing, resizes in the balance, flops moved one by one,
buffers at gates on the routed layout, power recovery on the routed layout.

Not met
-------

Trial 11 at the base closes the tree (spread 0.235 ns, insertion 1.759 ns, slew 113 ps, setup +0.539 ns, hold
+0.110 ns at sign-off) but misses three goals: 35,875 placed cells against 35,800, 584,984 um2 against 582,000 um2 and
43.34 mW against 43.0 mW. The tree stage's repairs are those of trial 0 within 5% (1,699 buffers against 1,784), so the growth over release
1.8 (34,869 cells, 42.42 mW) comes with the new placement: setup repair 2,691 cells, slew and fanout repair 1,776 and
hold buffers 573, and a tree of 6.60 mW (6.23). The three attempts on power are rows 12 and 15. They stand in
``signoff/pending``.
