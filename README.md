# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2, with about 34,900 placed cells, six SRAMs, full scan and clock gating. It is closed at
7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, and the same layout serves the specification's 117.5 MHz
and every period in between.

A second macro from the same RTL and flow, `charlock_cpe_tpl2`, holds the template store in two 1024x64 SRAMs read in
two cycles, on a die of 1,842.72 x 1,228.50 um (below).

Release 1.10 changes the RTL of both macros. `STATUS.BUSY` no longer counts a partial spectrum that a cleared
`CTRL.ENABLE` holds, so software can clear `ENABLE`, wait for `BUSY` to fall and rewrite templates during traffic; a
self-test start is still refused while such a spectrum is held; and the register file's self-test start and selection
are cleared by `core_srst`, as the rule for the template SRAMs' input cone asks. The change is made on release 1.9's
routed layouts, which the flow rebuilds byte for byte from release 1.9's RTL and then edits: 29 cells added and 6
removed at `charlock_cpe`, 31 and 5 at the derivative, every other cell where it was (specification, Release 1.10).
Release 1.9 added the derivative; release 1.8 added at-speed test (a launch-on-capture transition-delay set with its
timed `atspeed` mode) and brought the clock tree within its bars; release 1.7 gave the block its production test (the
memory self-test, the stuck-at set with observe points at the SRAMs' inputs, and the timed capture mode).

![Routed layout](runs/layout.png)

The routed layout of `charlock_cpe` (release 1.10), 1911 x 1274 um: template SRAMs along the north and south edges,
spectrum SRAMs at the west end of the middle band, the 16 lanes on a 4 x 4 grid east of them and the peak and output
stages by the east edge. The red boxes are the self-test's collars, each along its SRAM's pin edge, and the blue ones
the observe points at the SRAMs' inputs (`make picture`, from the GDS, run R61).

![Clock slew at the slow corner](runs/clock_slew.png)

The `clk` tree's pins at the slow corner on the sign-off extraction, each a dot by its slew: blue under 80 ps, green
to 110 ps, orange to 130 ps, red over the bar (`make clock-slew-picture`, run R61). 4,556 of the 6,876 pins lie
under 80 ps, 2,298 from 80 to 110 ps, 22 from 110 to 130 ps and none over the bar; the worst is 125 ps, as in release
1.9.

## `charlock_cpe`: targets and results

Release 1.10's figures come from run R61 (`runs/r61_record.rst`): `make signoff SIGNOFF_FLAGS=--record` at eight
threads on a clean checkout of `4d72dd3`, that is release 1.9's layout rebuilt from release 1.9's RTL (its routed
DEF checked against release 1.9's), the change made on it, the hand-off views, the pattern sets, `signoff run
--record` and `make checks`; and from R62 (`runs/r62_release.rst`), `signoff run --release` on the same build against
the committed record. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and parasitics extracted from the
layout; hold is also checked at the fast corner. Release 1.9's figures (R45, R56) are given where they differ.

| Target | Specification | Measured (release 1.10) | Run |
|---|---|---|---|
| function | release 1.9's with `STATUS.BUSY` and the self-test start of release 1.10, `ID` 0x4350_0410 | the sign-off bench (16 items, the held-spectrum test in the `config` run) passes on the RTL, and the gate-level runs (24 items) on both netlists; `equiv` proves the final netlist equal to this RTL's synthesis and `rtl` to the RTL | R61 |
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty; 7.60 ns since release 1.2; at least +0.45 ns | WNS +0.629 ns at 7.60 ns, TNS 0 | R61 |
| hold, every corner and mode | at least +0.080 ns | WNS +0.131 ns | R61 |
| `atspeed` mode | functional clocks at 7.60 ns, `scan_en` 0, `test_mode` 1, resets held, port budgets as in `func`; setup +0.45, hold +0.080 | setup +0.629 ns, hold +0.131 ns at every corner | R61 |
| capture mode | both clocks at 25 MHz | setup +6.34 ns, hold +0.131 ns | R61 |
| at-speed test coverage | at least 85%, launch-on-capture detections only | 94.44%, fault coverage 74.32%, of 203,278 transition faults after collapsing (246,598 before); chain 19,378, clock 11,474, held 1,786, tied 10,238, unused 60 and redundant 363 left out of both sides | R61, `make atspeed-coverage` |
| at-speed patterns | recorded, simulated serially, late transitions forced, capture left out, swapped chain | 3,909 patterns (3,889 `clk`, 20 `pclk`), 2,471,118 tester cycles (98.8 ms at 25 MHz); every pattern passes serially on the final netlist with the inputs changed at each launch edge; 110 forced late transitions each fail a strobe; the set fails without its capture pulses and with two chain flops swapped; the STIL view of both sets reads back | R61 |
| test power | each launch cycle at most the workload's worst single cycle, timer at typical and 7.60 ns | worst launch cycle 48.48 mW (pattern 3706), mean 19.45 mW over all 3,909, against the workload's worst single cycle of 55.93 mW (of 32,924 cycles of its traffic; every one of the 34,977 driven nets in the dump); scan flops switching at the launch edge 10.6% at worst and 2.2% on average, against 23.5% and 12.9% of the flops in a workload cycle; shift power 10.36 mW at 25 MHz (release 1.9 9.45 mW, another set's worst load) | R61, `make test-power` |
| stuck-at test coverage | at least 98% | 98.27%, fault coverage 94.46%, of 179,618 faults after collapsing; 1,494 patterns, 943,982 cycles (37.8 ms); every pattern passes serially; 110 forced faults each fail a strobe; swapped chain flops fail the set; STIL reads back | R61, `make atpg-coverage` |
| production test time | recorded | chain test and stuck-at set 37.8 ms, at-speed set 98.8 ms, self-test 0.23 ms at 7.60 ns: about 137 ms a die at 25 MHz | R61 |
| clock slew, every tree pin | at most 130 ps, every corner, both clocks, every mode | `clk` 125 ps, `pclk` 103 ps at the slow corner | R61, `make clock-tree` |
| clock skew and insertion | at most 0.25 ns over the flops and 1.87 ns, every corner and mode | 0.237 ns and 1.822 ns at the slow corner | R61, `make clock-tree` |
| clock window | every flop and Liberty-published clock pin within the flops' window, but planned SRAM pins | flops 1.585 to 1.822 ns; SRAMs' functional clock pins 1.066 to 1.332 ns, the earliest 0.518 ns ahead as planned (at most 0.80), read paths +0.758 ns and more; their self-test clock pins 1.536 to 1.671 ns, at most 0.049 ns ahead as planned (at most 0.05); 83 gates lead their flops by 0.339 to 0.938 ns; the Liberty views give `clk` 0.994 to 1.714 ns | R61, `make clock-tree`, `make views-check` |
| port hold at both balance points | at least 0.080 ns, slow and fast corners | every group; the closest, the result outputs at the fast corner, 0.198 ns at this release's balance point and 0.156 ns at release 1.7's | R61, `make views-check`, `make views-check-release17` |
| `scan_en` settle | the tree's latest arrival against one shift period | 4.92 ns at the slow corner, against 40 ns | R61, `make scan-enable-settle` |
| global routing | no track over the adjusted capacity; detailed routing clean | none at release 1.9's global route, and the change's incremental route stores no congestion marker | R61, `make overflow` |
| accumulator loop, every lane | at least R19's figure less 0.10 ns | every lane above R19's own figure, the closest 0.111 ns above (lane 4) | R61, `make lane-compare` |
| `m_axis_tready` | at least 0.80 ns beyond the share | 1.510 ns | R61, `make port-margin` |
| spectrum input | recorded | 0.610 ns beyond the share | R61, `make views-check` |
| pins, pin order, supply straps | release 1.4's shape for shape | equal | R61, `make lef-compare` |
| throughput, latency | 128 cycles a point, at most 160 cycles | 128, 156 | R61 bench |
| period | at most 7.60 ns | 7.60 ns, SIGNOFF PASS at every corner and mode, and in release mode | R61, R62 |
| placed cells | at most 35,800 | 34,892 (release 1.9 34,869) | R61 |
| cell area | at most 582,000 um2 | 576,843 um2 (release 1.9 576,662) | R61 |
| floorplan utilization | at most 53.5% | 53.05% by the floorplan check; 58.12% final | R61, `make utilization` |
| power | at most 43.0 mW, bench workload at 7.60 ns, self-test idle | 42.42 mW at typical, clock 6.23 mW | R61 |
| self-test power | within 43.0 mW | 25.11 mW (two slots of two template SRAMs and a spectrum SRAM), static drop 0.095% (1.14 mV) | R61, `charlock_cpe_bist` |
| static IR drop | 3% a rail | 0.156% | R61 |
| full scan | every functional flop | 4,472 flops in 8 chains (630, 626 x 5, 624, 88); shift simulated | R61, `make scan-check` |
| clock gating | at least 91% | 91.7% of flops behind a gate | R61, `make clock-gating` |
| spare cells | twelve complete groups, every control cell within 210 um of a spare flop, each spare gate on an ungated flop leaf | 252 cells, 24 flops; every control cell within 204.3 um | R61, `make spare-check` |
| version field | 0x04 from the tie pairs | 0x04 | R61, `make version-ties` |
| SRAM pin cone | no asynchronous reset at the template SRAMs' pin registers or one level behind them | 136 pin registers and 145 flops behind them, none | R61, `make sram-cone-check` |
| DRC and LVS | clean, no waiver | 0 markers with the main rules, LVS clean; extra rules: 862 KLayout rules of the main and extra decks, no marker | R61, R63 |
| coverage | 90% of lines and branches | 99.6% and 99.2% by the main bench alone | R61 |
| mutants | 26 of 30, 14 of 20, the main bench alone at a release | 26 of 30, 18 of 20 | R61 |
| planted faults | each caught | 15 of 15 | R61, `faults` |

## `charlock_cpe_tpl2`: the derivative with two template SRAMs

`charlock_cpe_tpl2` is the same peak engine for a chip that wants fewer, larger macros and a smaller outline: the
256 templates lie in two RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, which read in two cycles (7.27 to 7.58 ns from the
clock at the slow corner against the 7.60 ns period), and the store, its arbiter and the self-test give the second
cycle its place, so that a point still takes 128 cycles. Ports, pins on their edges and in their order, the
register map but the self-test's fields, the result word, throughput and latency are `charlock_cpe`'s; `ID` reads 0x4351_0110, the self-test
runs in two slots of one template SRAM and one spectrum SRAM each (90,178 cycles, 0.69 ms at 7.60 ns), and its result
fields cover four SRAMs. It is built by the same flow with `DESIGN=charlock_cpe_tpl2`, from the same RTL with
`CPE_TPL2` defined (`designs/charlock_cpe_tpl2.json`), and signed off by `signoff/charlock_cpe_tpl2.toml`. The
specification's section "Derivative with two template SRAMs" gives its design, outline, floorplan and clock tree;
`doc/integration.rst` and `doc/interface.rst` give what changes for the chip and for software.

![Routed layout of the derivative](runs/layout_tpl2.png)

The routed layout of `charlock_cpe_tpl2`, 1,842.72 x 1,228.50 um: both template SRAMs side by side along the north
edge with their pins facing south, the spectrum SRAMs at the west end of the band below them with the input stage
between, the lane grid, the peak and the output stages east of them, and the pins on `charlock_cpe`'s edges in its
order. Red boxes are the self-test's collars and blue ones the observe points (`make DESIGN=charlock_cpe_tpl2
picture`, run R61).

![Clock slew of the derivative at the slow corner](runs/clock_slew_tpl2.png)

The derivative's `clk` tree pins at the slow corner, coloured as above (`make DESIGN=charlock_cpe_tpl2
clock-slew-picture`, run R61): 5,026 of 6,817 pins under 80 ps, 1,770 from 80 to 110 ps, 21 from 110 to 130 ps and
none over the bar; the worst is 130 ps.

### Targets and results

The derivative's figures come from the same runs as `charlock_cpe`'s: R61, `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of `4d72dd3` (release 1.9's layout, R55's, rebuilt byte for byte and changed), and R62, the
release-mode run on that build. The bars are the specification's, as for `charlock_cpe`, with the derivative's own
goals for its outline, cells, area and power. Release 1.9's figures (R55, R56) are given where they differ.

| Target | Specification | Measured (`charlock_cpe_tpl2`) | Run |
|---|---|---|---|
| function | `charlock_cpe`'s, with `ID` 0x4351_0110 and the self-test of four SRAMs | the sign-off bench (16 items) and the gate-level runs (24 items) pass; `equiv` and `rtl` match the netlist; the two-cycle read held by the assertions `a_free_cycle` and `a_capture_late` | R61 |
| core clock `clk`, setup | 7.60 ns, at least +0.45 ns | WNS +0.520 ns, TNS 0 | R61 |
| hold, every corner and mode | at least +0.080 ns | WNS +0.128 ns at the fast corner | R61 |
| `atspeed` and capture modes | as for `charlock_cpe` | `atspeed` setup +0.520 ns, hold +0.128 ns; capture setup +6.78 ns | R61 |
| template reads | two cycles, the SRAM's read within them | multicycle 2 from each template SRAM's clock to its capture registers (`constraints/tpl2_reads.sdc`), held by the RTL assertions; the planted faults of the free cycle and the early capture caught | R61, `faults` |
| stuck-at test coverage | at least 98% | 98.77%, fault coverage 94.93%, of 174,596 faults after collapsing; 1,314 patterns, 798,818 cycles (32.0 ms); serial simulation, 110 forced faults, swapped chain flops and STIL read-back pass | R61 |
| at-speed test coverage | at least 85% | 95.29%, fault coverage 75.21%; 3,609 patterns (3,590 `clk`, 19 `pclk`), 2,194,878 cycles (87.8 ms); serial simulation with the inputs changed at the launch edge, 110 forced late transitions, the capture left out, swapped chain flops and STIL read-back pass | R61 |
| test power | each launch cycle at most the workload's worst single cycle | worst launch cycle 38.37 mW (pattern 902), mean 16.72 mW over all 3,609, against the workload's worst single cycle of 54.97 mW (every one of the 34,557 driven nets in the dump); scan flops switching at the launch edge 11.4% at worst and 2.6% on average, against 24.4% and 13.5% of the flops in a workload cycle; shift power 10.45 mW at 25 MHz | R61, `make test-power` |
| production test time | recorded | stuck-at 32.0 ms, at-speed 87.8 ms, self-test 0.69 ms: about 121 ms a die at 25 MHz | R61 |
| clock slew, every tree pin | at most 130 ps | `clk` 130 ps, `pclk` 94 ps at the slow corner | R61, `make clock-tree` |
| clock skew and insertion | at most 0.25 ns over the flops and 1.87 ns | 0.245 ns and 1.836 ns at the slow corner in every mode (release 1.9 0.247 ns) | R61, `make clock-tree` |
| clock window | as for `charlock_cpe` | flops 1.591 to 1.836 ns; the SRAMs' clock pins 1.242 to 1.634 ns, the earliest 0.348 ns ahead as planned (at most 0.80); 78 gates lead their flops by 0.330 to 0.949 ns | R61 |
| port hold, both corners | at least 0.080 ns | every port group | R61, `make views-check` |
| global routing | no track over the adjusted capacity | none at release 1.9's global route, and the change's incremental route stores no congestion marker | R61, `make overflow` |
| accumulator loop, every lane | at least R19's figure less 0.10 ns | every lane above, the closest 0.162 ns above (lane 0); worst +1.055 ns | R61, `make lane-compare` |
| `m_axis_tready`, spectrum input | at least 0.80 ns beyond the share; recorded | 1.364 ns; 0.526 ns | R61, `make port-margin` |
| pins | `charlock_cpe`'s edges and order | 207 signal pins in release 1.4's order on their edges | R61, `make pin-order` |
| throughput, latency | 128 cycles a point, at most 160 cycles | 128, 156 | R61 bench |
| die | 2,263,800 um2 (goal), 53% in the outline | 1,842.72 x 1,228.50 um, 2,263,781 um2; floorplan check 53.16%, final 58.61% | R61, `make utilization` |
| placed cells | at most 34,900 (goal) | 34,478 (release 1.9 34,456) | R61 |
| cell area | at most 577,000 um2 (goal) | 562,642 um2 (release 1.9 562,420) | R61 |
| power | at most 43.5 mW (goal), bench workload at 7.60 ns | 43.27 mW at typical, clock 6.29 mW | R61 |
| self-test power | within 43.5 mW | 12.38 mW (one template SRAM and one spectrum SRAM at a time), static drop 0.131% | R61, `charlock_cpe_tpl2_bist` |
| static IR drop | 3% a rail | 0.160% | R61 |
| full scan | every functional flop | 4,301 flops in 8 chains (606, 602 x 5, 597, 88); shift simulated | R61, `make scan-check` |
| clock gating | at least 91% | 91.7% | R61, `make clock-gating` |
| version field | 0x01 from the tie pairs | 0x01 | R61, `make version-ties` |
| spare cells | as for `charlock_cpe` | 252 cells, 24 flops, twelve groups; every control cell within 194.5 um of a spare flop | R61, `make spare-check` |
| SRAM pin cone | as for `charlock_cpe`, with the named exception | 112 pin registers and 170 flops behind them, none with an asynchronous reset but the 28 allowed | R61, `make sram-cone-check` |
| DRC and LVS | clean, no waiver | 0 markers with the main rules, LVS clean; extra rules: 862 KLayout rules of the main and extra decks, no marker | R61, R63 |
| coverage | 90% of lines and branches | 99.6% and 99.3% by the main bench alone | R61 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | R61 |
| planted faults | each caught | 7 of 7, the two-cycle read's among them | R61, `faults` |

## Status

Release 1.10, both macros: the sign-off command gives SIGNOFF PASS in release mode (R62) on the build of a clean
checkout of `4d72dd3` that R61 recorded, every project check passes at both macros, and `signoff/pending` is empty.
Each layout is release 1.9's, rebuilt from release 1.9's RTL to its routed DEF byte for byte and then changed by the
scripted stage in `eco/` (29 cells added and 6 removed at `charlock_cpe`, 31 and 5 at `charlock_cpe_tpl2`); sign-off
proves each final netlist equal to this RTL. Every bar that release 1.9 met is met again: cells, area and power
within their goals, no global-routing overflow, every control cell within reach of a spare flop (204.3 um at the base
and 194.5 um at the derivative, against 210 um), the clock trees, the lanes and the port margins within a few
picoseconds of release 1.9's figures. The kit's extra DRC rules find no marker on either GDS (R63). CI passed on a
clean clone of the final commit.

The new layouts of R58 to R60, which missed `charlock_cpe`'s goals, are not a release. Their flow is that of
`f7b8c59`, from which R59's final DEF (`227f8dc7`) was rebuilt; its clock-tree steps are not in this tree.

Open or unchecked for the derivative, besides `charlock_cpe`'s list below: two surviving control mutants, 97
(register writes waiting also for the array's read of the next cycle, which only delays them: by reasoning, one
`clk` cycle that reaches the ports only through the APB handshake's `pclk` edges, not measured) and 103 (the
first-beat rule's word compare, as at the base), with no killing test; the two-cycle read's multicycle paths rest on
the RTL assertions and the SRAM model's complement word in both benches, not on a formal proof (the RTL's assertions
are in a form that the synthesis front end's formal flow does not read, and a proof would need the sequencer's and
the self-test controller's schedules and the relation of the two resets; not attempted); the 1024x64's read time is
taken from the kit's Liberty table, which the project's SRAM model follows only in its cycle count; the faults that
its SRAMs block are reached by the self-test, not counted; the clock skew's margin is 5 ps; and four of the project
checks' bad inputs are the base's alone (R51).

Open or unchecked for `charlock_cpe`: metal fill and density (the chip's); at-speed tests other than launch on capture
(launch on shift, small-delay patterns that choose long paths); the faults that the SRAMs block (2,898 stuck-at and
4,621 transition faults after collapsing, reached by the self-test in production but not counted); retention and
other SRAM tests beyond the self-test's algorithm; corner SPEF views scaled from one nominal extraction; six surviving
mutants of the release draw (each explained in the specification); and assertions from a random start state. The
change's planner proves only the endpoints whose cones differ in structure or in value; sign-off's `equiv` and `rtl`
prove the whole netlist. The project's overflow check reads release 1.9's global route; the change's incremental
route is judged by its log, which stores no congestion marker, and by sign-off's routing and DRC checks. The at-speed
set's test time (98.8 ms at 25 MHz) is recorded, not held to a bar. The kit's extra DRC rules are left out of the
whole run (`[decks] extra_rules = false`, as at a release of over 10,000 cells) and run on the same GDS apart (R63).

## Release 1.10

Release 1.10 is built from a clean checkout by `make signoff` at eight threads, which signs off `charlock_cpe` and
then `charlock_cpe_tpl2`. For each macro the flow applies `eco/release19_rtl.patch` to a copy of the RTL, lays that
copy out with release 1.9's flow, stops unless the routed and repaired DEF is release 1.9's (`eco/release19_layout.md5`),
plans and makes the change (`make change`), and finishes the layout and views as before; `build/*/change/synth.v` is
this RTL's synthesis, which sign-off proves the final netlist equal to. R61 (`runs/r61_record.rst`) ran `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of `4d72dd3` (final DEFs `73c6463b` and `eaa21faa`), and R62
(`runs/r62_release.rst`) ran `signoff run --release` for both macros on that build with the record committed in
`88ca3fd`. What changed for software and for the chip is in `doc/release_notes.rst`, `doc/interface.rst` and
`doc/integration.rst`.

## Release 1.9

Release 1.9 is built from a clean checkout by `make signoff` at eight threads, which signs off `charlock_cpe` and
then `charlock_cpe_tpl2`; `make DESIGN=charlock_cpe_tpl2 final views` builds the derivative's layout and views alone
in `build/tpl2/`, and `make DESIGN=charlock_cpe_tpl2 atpg atspeed` its pattern sets. The derivative's RTL is
`e46da12` and its closing layout `70e661d` (R55), whose routed stage balances the clock tree in two rounds; R51
(`0f61329`) was its first closing layout. The release run R56 (`runs/r56_release.rst`) ran `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `0a75ff7`: SIGNOFF PASS in release mode for both macros, the base's
final DEF equal to R45's (`7c7e8b98`) and the derivative's to R55's (`aeddbf32`), every project check passing at
both, and the make exiting 0. R52 was the release run of the first closing layout. The commits after it, up to
release 1.10's RTL change (`71a969c`), change the run records and documents only. What changed for software and for the chip is in `doc/release_notes.rst`,
`doc/interface.rst` and `doc/integration.rst`.

## Release 1.8

Release 1.8 is built from a clean checkout by `make signoff` at eight threads (`make final views` for the layout and
views alone, `make atpg atspeed` for the pattern sets); `build/flow/final/`, `build/flow/views/`, `build/atpg/` and
`build/atspeed/` hold them. R45 recorded its figures on the layout of the flow as committed in `f09fd9d`, and R47 ran `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `61b4ec9` (`runs/r47_release.rst`): SIGNOFF PASS in release mode, the
final DEF equal to R45's (MD5 sum `7c7e8b98`). Later commits change the run records and documents only.
What changed for the chip is in `doc/release_notes.rst` and `doc/integration.rst`.

## Release 1.7

Release 1.7 is built from a clean checkout by `make signoff` at eight threads (`make final views` for the layout and
views alone, `make atpg` for the pattern set); `build/flow/final/`, `build/flow/views/` and `build/atpg/` hold them.
R41 recorded its figures from the tree committed as `f537e4b`, and R42 ran `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of `f2e2d65`: SIGNOFF PASS in release mode with the record's 23 figures met, the final DEF and the
pattern set equal to R41's (DEF MD5 sum `fd61bbcb`), every project check passing but the clock tree's listed row,
which reports open, and the make exiting 0 in 33 minutes (`runs/r42_release.rst`). Later commits change the run
records and documents only. What changed for software and for the chip is in `doc/release_notes.rst`,
`doc/interface.rst` and `doc/integration.rst`. The self-test's first closed layout, before the observe points, was
R36 (`5d7fe1d`), run in release mode by R37 and through the kit's extra DRC rules by R38; it is not a release.

## Release 1.6

Release 1.6 is the all-layer re-spin of release 1.5, with its change as registers in the sources. R31
(`runs/r31_closing.rst`) recorded its figures from `6184bb5` (setup +0.624 ns, hold +0.123 ns, 32,423 cells, 42.32 mW,
clock slew 124 ps at the slow corner), and R32 ran its release-mode sign-off on a clean checkout of that commit. It
rebuilds from `6184bb5` by `make final views` at eight threads: R39 (`runs/r39_rebuild.rst`) rebuilt it from a clean
checkout in this job, and its final DEF equals R31's (MD5 sum `4882bc0b`). The lock has changed since, so its
release-mode sign-off is not offered any more.

## Release 1.5

Release 1.5 is a metal-only change on release 1.4's masks: `STATUS.EDGE_PEAK` and version 0x03 made from spare cells
on release 1.4's routed database, with nine routing masks remade (Metal1 to Metal5, Via1 to Via4). Its closing run is
R26 (`runs/r26_change.rst`, figures from `9446e67`): SIGNOFF PASS for its own configuration, setup +0.503 ns, hold
+0.090 ns, 41.69 mW, 31,984 cells, with release 1.4's three open rows in its base layers. R27 (`runs/r27_release.rst`)
ran its release-mode sign-off on a clean checkout of `8e7f1fc`, against the lock of that time.

Its patches, configuration (`signoff/charlock_cpe_eco2.toml`) and change stage apply only to release 1.4's sources,
so they left main with release 1.6. Releases 1.4 and 1.5 rebuild from the last commit that holds them, `1461794`: in a
clean clone checked out there, `make eco-views` at eight threads rebuilds release 1.4, checks its final DEF against
R24's MD5 sum (`8b641e9d`), makes the change and writes release 1.5's GDS and views in `build/eco2/`. R29
(`runs/r29_rebuild.rst`) did so: release 1.4's final DEF equals R24's and release 1.5's equals R26's (`e1bb5c4b`).
Their release-mode sign-off compared the lock of its time, which now holds release 1.5's testbenches, so it is not
offered for them any more.

## Release 1.4

Release 1.4 was the base layout for metal-only changes, release 1.3's function laid out anew with spare cells and a
version field that metal can set. It was SIGNOFF PASS in release mode with three of the release's own targets open
(R24, R25): global routing overflow of 2 tracks, the clock tree's slew of 177 ps at the slow corner, and six lanes
0.13 to 0.30 ns below release 1.2. R24 recorded its figures from `f4c675b` (setup +0.503 ns, hold +0.090 ns, 31,984
cells, 41.68 mW), and R25 (`runs/r25_release.rst`) ran its release-mode sign-off on a clean checkout of `48c4e6e`. It
rebuilds from `1461794` by `make final views` (or within `make eco-views`, as R29 did), to R24's final DEF byte for
byte; DRC with the kit's extra rules passed on its layout (R25).

## Release 1.3

Release 1.3 is the layout built from a clean checkout of commit `9afdb6a` by `make signoff SIGNOFF_FLAGS=--record`
(run R21), whose figures were committed in `1294709`, and signed off in release mode by `signoff run
signoff/charlock_cpe_eco1.toml --release` on that build (run R22, `runs/r22_release.rst`), with `make eco-views-check`,
`make eco-lef-check-bad` and `make views-check-bad` on its views. It is built from the database of release 1.2: `make
signoff` first rebuilds release 1.2 (its final DEF is R19's byte for byte), then `make eco-views` applies the patches
of `eco/` to a copy of the sources, synthesizes the patched RTL, plans the change (`eco/eco_plan.py`), applies it to
the routed database (`eco/eco1_patch.tcl`), repairs the new cells and nets alone (`eco/eco1_repair.tcl`) and finishes
with the stages of release 1.2. It adds `STATUS.AMP_SATURATED`, `LINE_STATS` at 0x014 and version 0x02 in `ID`, with
the ports, pins, result word, port budgets, throughput, latency and resets of release 1.2. Its LEF has release 1.2's
pins, supply straps and obstructions shape for shape. What changed for the chip is in `doc/release_notes.rst` and
`doc/integration.rst`.

Closed: every sign-off check of `signoff/charlock_cpe_eco1.toml` (the locked limits, the goals of release 1.2, the
frozen table against release 1.2's database and the change's own goals), the same for release 1.2 rebuilt, the
project's checks on both layouts, the readback of every hand-off view, DRC with the kit's extra rules on the same
layout (862 rules, no violation, R22), and the patched testbenches, coverage and mutants in CI.

To rebuild it, check out `9afdb6a` in a clean clone and run `make eco-views` (or `make signoff
SIGNOFF_FLAGS=--release`) at eight threads; its patch flow and `signoff/charlock_cpe_eco1.toml` live at that commit.

Open or unchecked at its release: the smaller margin on `m_axis_tready` (0.145 ns) and the later balance point of
`clk`, the clock tree's insertion delay and skew, global routing that left tracks over its adjusted capacity in
release 1.2's layout, metal fill and density (the chip's), ATPG and fault coverage, a memory test of the SRAMs,
timing of the scan capture mode, corner extraction of the SPEF views, surviving mutants, and assertions from a
random start state.

## Release 1.2

Release 1.2 is the layout built from a clean checkout of commit `b958610` by `make signoff SIGNOFF_FLAGS=--release`
(run R20, `runs/r20_release.rst`): SIGNOFF PASS with nothing open at 7.60 ns, `make checks`, `make views-check` and
`make views-check-bad` passing. Its layout is that of commit `0be96c4`, whose closing run R19 recorded the figures in
`runs/signoff.csv`, committed in `b958610`; the release run compared them and matched, and its final DEF is R19's
byte for byte. It is a drop-in replacement for releases 1.0 and 1.1 at any `clk` period from 7.60 to 8.51 ns: its
LEF has their pins, supply straps and obstructions shape for shape, and only the pins' antenna figures differ. What
changed for the chip is in `doc/release_notes.rst` and `doc/integration.rst`.

Closed: every sign-off check at the slow, typical and fast corners in the functional and shift modes at 7.60 ns, the
locked outline and testbench, the goals of release 1.2, DRC with the kit's main rules, LVS, static IR drop, power,
coverage and mutants, equivalence with the RTL, the project's own checks, the readback of every hand-off view, and
DRC with the kit's extra rules on the same layout (862 rules, no violation, R20).

To rebuild it, check out `b958610` in a clean clone and run `make final views` (or `make signoff
SIGNOFF_FLAGS=--release`) at eight threads; the final DEF is R19's byte for byte (checked again by R21).

Open or unchecked at its release: the clock tree's insertion delay and skew against release 1.0's,
global routing that leaves 22 tracks over its adjusted capacity, metal fill and density (the chip's), ATPG and fault
coverage, a memory test of the SRAMs, timing of the scan capture mode, corner extraction of the SPEF views (scaled
from one nominal extraction), surviving mutants (six at a release, where the second testbench does not count), no
proof of the register copies against the 1.1 RTL, and assertions from a random start state.

## Release 1.1

Release 1.1 is the layout built from a clean checkout of commit `68c3af8` by `make signoff SIGNOFF_FLAGS=--release`
(run R16, `runs/r16_release.rst`): SIGNOFF PASS with nothing open, `make checks`, `make views-check` and
`make views-check-bad` passing. Its figures are those that run R15 recorded in `runs/signoff.csv`, committed in
`68c3af8`, which the release run compared and matched; the final DEF is R15's byte for byte. It is a drop-in
replacement for release 1.0: its LEF has 1.0's pins, supply straps and obstructions shape for shape, and differs
only in the pins' antenna figures, which describe the new wiring behind them. What changed for the chip is in
`doc/release_notes.rst` and `doc/integration.rst`.

Closed: every sign-off check at the slow, typical and fast corners in the functional and shift modes, the locked
outline and testbench, the goals of release 1.1, DRC with the kit's main rules, LVS, static IR drop, power, coverage
and mutants, equivalence with the RTL, the project's own checks, the readback of every hand-off view, and DRC with
the kit's extra rules on the same layout (862 rules, no violation, R16). To rebuild it, check out `68c3af8` in a
clean clone and run `make final views` (or `make signoff SIGNOFF_FLAGS=--release`) at eight threads; the final DEF
is byte for byte the released one (its MD5 sum begins `eeba9e22`, checked again during release 1.2).

Open or unchecked at its release: metal fill and density (the chip's), ATPG and fault coverage, a
memory test of the SRAMs, timing of the scan capture mode, corner extraction of the SPEF views (scaled from one
nominal extraction), six surviving mutants, and assertions from a random start state.

## Release 1.0

Release 1.0 is the layout built from a clean checkout of commit `abc71a8` by `make signoff SIGNOFF_FLAGS=--release`
(run R13, `runs/r13_release.rst`): SIGNOFF PASS with nothing open, `make checks` and `make views-check` passing.
Its figures are those recorded in `runs/signoff.csv` by R12 (commit `e313818`). The kit's extra DRC rules passed on
the same layout (R13). To rebuild it, check out `abc71a8` in a clean clone and run `make final views` (or
`make signoff SIGNOFF_FLAGS=--release` for the whole run) at eight threads; the final DEF is byte for byte the
released one (its MD5 sum begins `7eacc0c5`, checked again during release 1.1).

## Building and checking

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, the make variables of each macro under the other's make, the SRAM models against the kit's (and a bad copy), both test generators' own tests, then at each macro the bench on the RTL with coverage, mutants and the planted faults, the flow through placement with its checks (release 1.9's RTL, which the layout is made from), equivalence of the placed netlist with that RTL, and the early sign-off of the placed design |
| `DESIGN=charlock_cpe_tpl2` | any target below for the derivative: its build in `build/tpl2/`, `signoff/charlock_cpe_tpl2.toml`, pictures `runs/layout_tpl2.png` and `runs/clock_slew_tpl2.png` |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow: release 1.9's layout from release 1.9's RTL to the routed database, checked against release 1.9's DEF, release 1.10's change on it (`make change`), then the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | for `charlock_cpe` and then `charlock_cpe_tpl2`: the flow to GDS, the whole sign-off run and the project's own checks (`make checks`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run, and any failure fails the target |
| `make checks` | the project's own checks on the final layout: scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating, spare cells (with each spare gate's leaf), version ties, both clock trees in all four modes at every corner with the clock window and each gate's lead, global routing overflow, views readback at this release's and release 1.7's balance points, the result port's margin, the LEF against release 1.4's pins and straps, each lane against R19, `scan_en`'s settle, the stuck-at patterns (coverage, serial simulation, forced faults, swapped chain flops, STIL read-back), the at-speed patterns (coverage, serial simulation with the inputs changed at the launch edge, forced late transitions, the capture left out, swapped chain flops, STIL read-back of both sets) and the test power; a failure that `signoff/pending` lists is reported as open |
| `make checks-bad` | each of the project's own checks run on a damaged copy of its input, where it must fail |
| `make views-check` | the hand-off views read back: LEF against the die and pin plan, Liberty against the port budgets, netlist against the routed database, SPEF against the netlist (`views-check-bad` shows it failing) |
| `make views-check-release17` | the port budgets and hold margins with the chip balanced to release 1.7's views (`views-check-release16` to release 1.6's) |
| `make atpg` | the stuck-at pattern set of the final netlist in `build/atpg/`: patterns, tester cycles, STIL, the fault classes and the undetected list; the same files at any `ATPG_THREADS` |
| `make atspeed` | the launch-on-capture set of the same netlist in `build/atspeed/`, after `make atpg`: patterns, tester cycles, the STIL view of both sets, the classes and the undetected list; the same files at any `ATSPEED_THREADS` |
| `make test-power` | each at-speed pattern's launch cycle against the workload's worst cycle by the timer, and the shift power |
| `make sram-model-compare` | the project's SRAM models against the kit's on random traffic (`sram-model-compare-bad` shows it failing) |
| `make DESIGN=charlock_cpe_tpl2 pin-order` | the derivative's signal pins against release 1.4's edges and order (`pin-order-bad` shows it failing) |
| `make make-nesting-check` | each macro's make variables, called from the shell and from either macro's make, compared (`make-nesting-check-bad` shows it failing) |
| `make lef-compare` | the LEF's pins and supply straps against release 1.4's (`eco/release14_pins.lef`), obstructions recorded (`lef-compare-bad` shows it failing) |
| `make mask-compare BASE_GDS=...` | the mask layers of this GDS that differ from another layout's, for a later metal-only change |
| `make clock-slew-picture` | `runs/clock_slew.png`, the `clk` tree's slew at the slow corner |
| `make congestion-picture spare-picture` | `runs/congestion.png` and `runs/spares.png` from the final layout |
| `make path-groups` | the worst setup path of each group of the closing report, on the sign-off parasitics |
| `make power-groups` | the sign-off run's power of the workload by group of cells |
| `make vectors` | the test vectors in `tests/cases/` from the reference model |

The hand-off views land in `build/flow/views/`: GDS, LEF, Liberty at the slow and fast corners, the final netlist,
SPEF at both corners and the SDC of the `func`, `shift`, `capture` and `atspeed` modes; the STIL view of the stuck-at
patterns lands in `build/atpg/`, and that of both sets in `build/atspeed/`. `build/` is never committed; every result
rebuilds from this checkout, and the flow gives the same layout at the same thread count (`FLOW_THREADS`, 8).

The project needs the sign-off command `signoff` (installed on the build machine; `signoff help` describes it),
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Yosys, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts' IHP platform in
`$FLOW_HOME`, g++, patch(1), and Python 3 with pytest, NumPy and python-sat (for the test generators and the change's
planner). `.ci/run` installs pytest, python-sat and, where it is missing, patch, and checks that the tools are
present.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst`, `interface.rst`), the design review table, integration notes and release notes |
| `model/` | the bit-exact Python reference model |
| `designs/` | the derivative's design file (`charlock_cpe_tpl2.json`: its files, top and `CPE_TPL2` define); `charlock_cpe`'s is `design.json` |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench, and the SRAM and clock gate models that the benches run on (`tb/models/`) |
| `tests/` | the case generator, generated vectors in `tests/cases/` (with the planted SRAM faults of `gen_sram_faults.py`), model tests, the template access testbench, the SRAM model comparison bench, the test generator's small circuit (`tests/atpg/`), the planted faults (`tests/faults/`) and bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`, `atspeed`) |
| `flow/` | the layout flow's Tcl stages (floorplan, scan, power grid, placement, clock trees, global and detailed routing, ECO, finish) and settings, driven by `flow/flow.mk`; each macro's make settings (`flow/charlock_cpe.mk`, `flow/charlock_cpe_tpl2.mk`) and the derivative's settings, floorplan and pin plan (`flow/tpl2/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | each macro's sign-off configuration and self-test power configuration (`charlock_cpe.toml`, `charlock_cpe_bist.toml`, `charlock_cpe_tpl2.toml`, `charlock_cpe_tpl2_bist.toml`), the locked limits and the open items (`pending`) |
| `dft/` | the project's test generators (stuck-at faults, fault simulation, SAT, chain test; transition faults on two frames, dynamic compaction, low-power fill), the pattern views (tester cycles, STIL, testbench), the pieces that run a set side by side, the test power measure and their make rules |
| `eco/` | release 1.10's change: release 1.9's RTL as a patch (`release19_rtl.patch`), release 1.9's routed DEF sums (`release19_layout.md5`), the planner (`eco_plan.py`), the edit and route stage (`change.tcl`) and the repair of the new cells (`change_repair.tcl`); what a later metal-only change on this layout reuses (the route of changed nets with every other net held, the splice, blocked spare pins, the change's antenna and path checks, layout state procedures), the abstract compare against an earlier release with release 1.4's pins and straps (`release14_pins.lef`), and the mask compare |
| `runs/` | the run table, a record of each run that decided something, the layout and clock slew pictures of both macros, and the recorded figures (`signoff.csv`) |
