R26: release 1.5, the metal-only change on release 1.4
=======================================================

The tree at ``9446e67`` (documents and report targets changed after it, no input of the layout), at eight threads:
``make final views`` rebuilt release 1.4, whose final DEF matched R24's MD5 sum (``eco/release14_def.md5``), then
``make eco-views`` made the change, and ``signoff run signoff/charlock_cpe_eco2.toml -j 8 --record`` signed it off and
wrote its figures to ``runs/signoff.csv``. Then ``make eco-checks``, ``make eco-paths``, ``make eco-lef-compare``,
``make eco-masks`` and ``make eco-picture``. The change's final DEF has MD5 sum ``e1bb5c4b``, its GDS ``27d676a9``.

The change stage
----------------

From ``build/eco2/6_1_edit.txt`` and ``eco_passes.txt`` (excerpts)::

    quotient_valid u_peak._0252_, window_edge u_peak._2035_, not above_threshold u_peak._2293_ (inputs of u_peak._5261_)
    write_status u_regs._0620_ (u_regs._1238_), STATUS decode u_regs._0067_, access_wdata[3] u_regs.access_wdata\[3\]
    ack_rdata[3]: u_regs._0773_/A takes u_regs._0143_; not reading in execute u_regs._0027_
      edge event: group 10
      EDGE_PEAK flag: group 2
    Repeater 1: ideal point (1361.1, 560.2), group 7's buffer 261.4 um from it
    Repeater 2: ideal point (930.9, 566.3), group 4's buffer 142.5 um from it
    Event wire: 1309.0 um from (1791.4, 554.1) to (500.6, 572.4), 2 repeaters
    Group 10 clock: leaf clknet_leaf_112_clk (3 loads, flops and the spare gate) from g_spare[10].u_group.u_gate to its flop 0
      core reset: net31896, 1 loads, a load 35.2 um away
      scan enable: no tree net with room within 60 um; leaf scan_en_tree_1_388_out (8 loads) drives the group's buffer, which takes u_peak.left_q[3]$_DFF_P_/SCE (8.5 um away) and the flop
      scan: chain 6 between u_peak.left_q[3]$_DFF_P_ and u_peak.right_q[4]$_DFF_P_, 16.7 um to and from the flop (5.5 um more than the link)
    Group 2 clock: the gate's leaf clknet_leaf_18_clk feeds clock gates and buffers (8 loads); the flop takes flop leaf clknet_leaf_42_clk (5 loads), whose driver is 14.0 um away
      scan: chain 0 between u_sequencer.done_age_q[1]$_DFFE_PP1P_ and u_sequencer.latest_half_q$_DFFE_PP0P_, 20.9 um to and from the flop (0.0 um more than the link)
      g_spare[10].u_group.u_flop_0/SCD: hold slack 0.200 ns
      u_peak.right_q[4]$_DFF_P_/SCD: hold slack 0.313 ns
      g_spare[2].u_group.u_flop_0/SCD: hold slack 0.203 ns
      u_sequencer.latest_half_q$_DFFE_PP0P_/SCD: hold slack 0.209 ns
    Nets whose pins the change touches: 45
    pass 1: blocked before [], route violations 2, newly blocked [g_spare\[2\].u_group.u_nand2_0 g_spare\[4\].u_group.u_buf_0]
    pass 2: blocked before [g_spare\[2\].u_group.u_nand2_0 g_spare\[4\].u_group.u_buf_0], route violations 0, newly blocked []

The first route left two shorts on Metal2, each at the output pin of a spare cell (group 2's first NAND2, group 4's
buffer) under a held neighbour's wire; the second pass used group 2's other NAND2 and group 4's delay cell and routed
clean. The 44 routed nets took 4,881 um of wire, mostly Metal3; global routing left no track over the adjusted
capacity (``make overflow`` on the change's log). The splice replaced 45 net entries of the edited DEF and kept the
other 32,421. The antenna check by sign-off's rule found no violation, so no diode was taken.

An earlier layout of the same stage, with the flag's flop on the leaf of group 2's spare gate, failed ``make
clock-tree``: that leaf feeds clock gates and buffers, its pins arrive at 1.38 ns at the slow corner, and the skew over
the flops rose from 0.206 to 0.471 ns. The stage now takes a gate's leaf only where it feeds flops.

Sign-off
--------

::

    PASS  frozen       11 of 11 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  gatesim      24 of 24 items passed, 263 s
    PASS  rtl          7 of 7 items passed, 350 s
    PASS  ir           2 of 2 items passed, 369 s
    PASS  drc          3 of 3 items passed, 464 s
    PASS  lvs          11 of 11 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 496 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 100 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charlock_cpe_eco2: 31 passed; not applicable: rebuilt, levels, record

The other 18 checks passed too. Frozen table against release 1.4's final DEF::

    ports 0 changes            base_layers 0 changes      clock_tree 0 changes (4 changes allowed by frozen.except)
    pins 0 changes             pin_order 0 changes        outline 0 changes
    layer/TopVia1 0 changes    layer/TopMetal1 0 changes  layer/TopVia2 0 changes    layer/TopMetal2 0 changes
    listed: 0 frozen.except names that match no change

Goals::

    period_ns 7.6 (at most 7.6)            placed_cells 31984 (at most 32000)
    cell_area_um2 531,231 (at most 545,000) power_mw 41.693 (at most 42.5)
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
    nets_rerouted 44 (at most 45, the nets whose pins the change touches; the 45th, the version tie-low's open net,
    has no wire)

Figures: setup +0.503 ns (slow, functional mode, a lane's accumulator as in R24), hold +0.090 ns (fast, a scan input
as in R24), 41.69 mW (clock 5.25 mW; R24 41.68 and 5.24), IR drop 0.088%, coverage 99.5% of lines and 98.7% of
branches, mutants 26 of 30 and 18 of 20. The eight planted faults were each caught by the patched bench:
``edge_peak_no_set``, ``edge_peak_no_hold`` and ``edge_peak_read_bit`` by the ``workload`` run, whose case has six
edge peaks; ``version_02`` by ``registers``; ``edge_peak_no_threshold``, ``edge_peak_clear_any_write``,
``edge_peak_clear_wins`` and ``edge_peak_no_reset`` by ``line_stats``.

The change's paths
------------------

``make eco-paths``: the worst path through each taken spare cell, and into each taken flop's D and SCD, on the
sign-off extraction, worst over the three corners (setup at the slow corner, hold at the fast one; ns)::

    cell                               mode   setup   hold   worst setup path
    g_spare[10] u_nor2_0, flop_0 D     func   0.683  0.384   u_peak.threshold_q[0] -> g_spare[10].u_flop_0/D
    g_spare[10] u_nand2_0              func   5.230  0.384   u_peak.peak_lag_q[4] -> g_spare[10].u_flop_0/D
    g_spare[10] u_flop_0 out           func   4.070  0.318   -> g_spare[2].u_flop_0/D through both repeaters
    g_spare[7] u_buf_0, g_spare[4] u_delay_0  func  4.070  0.878
    g_spare[2] u_nand2_1, aoi21, inv   func   3.770  0.279   u_regs.access_address[8] -> g_spare[2].u_flop_0/D
    g_spare[2] u_oai21_0               func   2.728  0.575   u_regs.access_address[8] -> u_regs.ack_rdata[3]/D
    g_spare[2] u_mux2_0                func   2.510  0.575   u_regs.access_address[8] -> u_regs.ack_rdata[3]/D
    g_spare[2] u_flop_0 out            func   4.690  0.206   -> u_regs.ack_rdata[3]/D
    splice g_spare[10] SCD             shift 38.758  0.209   u_peak.left_q[3] -> g_spare[10].u_flop_0/SCD
    splice out of g_spare[10]          shift 36.470  0.318   g_spare[10].u_flop_0 -> u_peak.right_q[4]/SCD
    splice g_spare[2] SCD              shift 38.979  0.199   u_sequencer.done_age_q[1] -> g_spare[2].u_flop_0/SCD
    splice out of g_spare[2]           shift 37.090  0.206   g_spare[2].u_flop_0 -> u_sequencer.latest_half_q/SCD

The scan-enable buffers of groups 10 and 2 carry a constant in both modes and are untimed. The tightest new path is
the threshold comparison into the event flop, +0.683 ns, which the flag takes a cycle after it (see the
specification); every new hold path keeps at least +0.199 ns.

Project checks
--------------

``make eco-checks``::

    PASS scan shift: 8 chains, 1256 cycles at 40 ns          (chain 0: 588, chain 6: 582)
    PASS reset X check: control outputs known from 3 cycles after a 60 ns reset
    PASS lane slack: 16 lanes, worst 0.746 ns in lane 13
    PASS lane compare: 16 lanes within 0.020 ns of the reference or above it   (R24's table; largest change -0.001 ns)
    PASS clock gating: every group of more than 4 held bits is gated or listed, 91.4% of flops behind a clock gate
    PASS spare cells: recorded on a changed layout, 22 spare flops left, the farthest control-logic cell 202.6 um from
         one; the planned 210 um holds for a base layout and is not applied here
    PASS version ties: eight pairs side by side, one cell of each connected, version 0x03
    FAIL clock tree: slew 0.177 ns at clkbuf_3_1__f_clk/A over 0.130     (release 1.4's open row; typical and fast pass)
    PASS overflow: global routing leaves no track over the adjusted capacity
    PASS views-lef, views-slow, views-fast, views-netlist (2), views-spef-slow, views-spef-fast
    PASS port margin: results in leaves at least 0.80 ns beyond the share   (1.645 ns, as R24)

Clock tree at the slow corner, with both new flops counted: 4,085 flop pins (R24: 4,083), arrival 1.642 to 1.848 ns,
skew 0.206 ns, largest insertion delay 1.848 ns, as R24; 20 spare flop pins stay behind their gates. In groups 10
and 2 the spare gate's clock input is now on its tie-low, and the gate and the group's flop 1 stay tied off as spares. The other checks
(utilization, SRAM cone, TopMetal2, port paths, cell kinds) pass as in R24. Spares left, group by group::

    group 2: 13 of 21 cells spare; taken: u_aoi21_0, u_buf_0, u_flop_0, u_inv_0, u_mux2_0, u_nand2_1, u_oai21_0, u_tie_low_2
    group 4: 20 of 21 cells spare; taken: u_delay_0
    group 7: 20 of 21 cells spare; taken: u_buf_0
    group 10: 17 of 21 cells spare; taken: u_buf_0, u_flop_0, u_nand2_0, u_nor2_0
    groups 0, 1, 3, 5, 6, 8, 9, 11: 21 of 21 cells spare
    spares: 238 cells, 3530.8 um2

``make eco-lef-compare``::

    209 pins (2 supply pins with their straps), obstructions, 1327 lines compared
    PASS lef: pins, supply straps and obstructions equal to the earlier release

Masks
-----

``make eco-masks`` (XOR of each GDS layer against release 1.4's)::

    layers that differ: 9: 8/0 (Metal1.drawing), 10/0 (Metal2.drawing), 19/0 (Via1.drawing), 29/0 (Via2.drawing),
    30/0 (Metal3.drawing), 49/0 (Via3.drawing), 50/0 (Metal4.drawing), 66/0 (Via4.drawing), 67/0 (Metal5.drawing)

Every other layer, TopVia1, TopMetal1, TopVia2, TopMetal2, the pin and text purposes and every layer below Metal1,
is unchanged: nine masks for the chip to remake. Metal5 differs only where four rerouted nets (``access_wdata[3]``,
the clock leaves ``clknet_leaf_18_clk`` and ``clknet_leaf_42_clk``, and the version net) ran on it before or run on
it now. Every net that the change does not touch has the same DEF entry as in release 1.4, byte for byte; 13 open
output nets of the taken spares are gone, their cells now driving the change's nets.

Pictures: ``runs/eco2_change.png`` (the change's new wiring in red and the taken spare cells in blue over the die)
and ``runs/eco2_spares_used.png`` (the taken cells alone).
