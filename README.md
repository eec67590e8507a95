# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2, with about 35,400 placed cells, six SRAMs, full scan and clock gating. It is closed at
7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, and the same layout serves the specification's 117.5 MHz
and every period in between.

Release 1.7 gives the block its production test. A memory self-test reaches every bit of the six SRAMs through their
own self-test ports (March C- on a solid and a checkerboard background and a mask element, per port), started and
read over APB; a stuck-at pattern set for the final netlist comes from the project's own test generator, with observe
points at the SRAMs' inputs, its coverage, a STIL view and a serial simulation of every pattern; and the scan capture
mode is timed. It is an all-layer re-spin under release 1.4's outline, pins and supply straps, with `ID` 0x4350_0410.

![Routed layout](runs/layout.png)

The routed layout of release 1.7, 1911 x 1274 um: template SRAMs along the north and south edges, spectrum SRAMs at
the west end of the middle band, the 16 lanes on a 4 x 4 grid east of them and the peak and output stages by the
east edge. The red boxes are the self-test's collars, each along its SRAM's pin edge, and the blue ones the observe
points at the SRAMs' inputs (`make picture`, from the GDS, run R41).

![Clock slew at the slow corner](runs/clock_slew.png)

The `clk` tree's pins at the slow corner on the sign-off extraction, each a dot by its slew: blue under 80 ps, green
to 110 ps, orange to 130 ps, red over the bar (`make clock-slew-picture`, run R41). 4,665 of the 6,998 pins lie
under 80 ps, 2,289 from 80 to 110 ps, 42 from 110 to 130 ps and 2 over it, the worst at 152 ps on a repeater ahead
of the lower west template SRAM's capture gate.

## Targets and results

Release 1.7's figures come from run R41 (`runs/r41_closing.rst`), `signoff run --record` and `make checks` on the
layout that `make final views` builds from the tree committed as `f537e4b`, and R42 (`runs/r42_release.rst`) repeated
them in release mode on a clean checkout of `f2e2d65`. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and
parasitics extracted from the layout; hold is also checked at the fast corner. Release 1.6's figures (R31) are given
beside them.

| Target | Specification | Measured (release 1.7) | Run |
|---|---|---|---|
| function | release 1.6's, the memory self-test, `ID` 0x4350_0410 | main bench (twelve runs, the self-test's among them) passes on the RTL and both netlists; `equiv` and `rtl` match the netlist | R41 |
| memory self-test | every bit of the six SRAMs, each port, both mask polarities; planted faults found with SRAM, port and address | 30,746 cycles for all six (234 us); 48 planted faults in 8 tests, each reported right, on the RTL and both netlists | R41 bench, gatesim |
| self-test power | within the functional goal, 43.0 mW, at 7.60 ns | 25.09 mW (two slots of two template SRAMs and a spectrum SRAM), static drop 0.100% (1.20 mV) | R41, `charlock_cpe_bist` |
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty; 7.60 ns since release 1.2; at least +0.45 ns | WNS +0.534 ns at 7.60 ns, TNS 0 (release 1.6 +0.624) | R41 |
| hold, all corners and modes | at least +0.080 ns, capture included | WNS +0.134 ns (release 1.6 +0.123) | R41 |
| capture mode | both clocks at 25 MHz, port budgets as in shift | setup +6.36 ns, hold +0.134 ns | R41 |
| stuck-at test coverage | at least 98% | 98.27%, fault coverage 94.47%, of 179,770 faults after collapsing (248,660 before); observe points at the SRAMs' inputs, 412 cells | R41, `make atpg-coverage` |
| patterns | recorded, simulated serially, faults forced | 1,479 patterns, 934,517 tester cycles (37.4 ms at 25 MHz); every pattern passes serially on the final netlist; 110 forced faults each fail a strobe; two swapped chain flops fail the set; the STIL view reads back; equal sets at six and eight worker processes | R41, `make pattern-sim` |
| clock slew, every tree pin | at most 130 ps at every corner, both clocks, every mode | `clk` 152 ps slow at 2 of 6,998 pins, `pclk` 135 ps slow at its root (open, see Status); within the bar at the typical and fast corners | R41, `make clock-tree` |
| clock skew and insertion | at most 0.25 ns over the flops and 1.87 ns, slow corner | 0.283 ns (open, see Status) and 1.855 ns (release 1.6: 0.199 and 1.810) | R41, `make clock-tree` |
| global routing | no track over the adjusted capacity; detailed routing clean | none | R41, `make overflow` |
| accumulator loop, every lane | at least R19's figure less 0.10 ns | every lane above R19's own figure, the closest 0.058 ns above (lane 5); worst +1.015 ns (lane 8) | R41, `make lane-compare` |
| `m_axis_tready` | at least 0.80 ns beyond the share | 1.446 ns (release 1.6 1.554) | R41, `make port-margin` |
| spectrum input | recorded | 0.486 ns beyond the share (release 1.6 0.650) | R41, `make views-check` |
| pins, pin order, supply straps | release 1.4's shape for shape | equal | R41, `make lef-compare` |
| port budgets at release 1.6's balance point | kept | every group: setup and hold margins in `doc/integration.rst` | R41, `make views-check-release16` |
| throughput, latency | 128 cycles a point, at most 160 cycles | 128, 156 | R41 bench |
| period | at most 7.60 ns | 7.60 ns, SIGNOFF PASS at every corner and mode | R41, R42 |
| placed cells | at most 35,800 (the size table's planned 35,497, and 35,430 with the observe points) | 35,430 | R41 |
| cell area | at most 582,000 um2 | 580,405 um2 | R41 |
| floorplan utilization | at most 53.5% | 53.05% by the floorplan check; 53.32% with the observe points that the scan stage adds | R41, `make utilization` |
| power | at most 43.0 mW, bench workload at 7.60 ns, self-test idle | 42.67 mW at typical, clock 6.33 mW (release 1.6 42.32, 5.99) | R41 |
| static IR drop | 3% a rail | 0.156% | R41 |
| full scan | every functional flop | 4,472 flops in 8 chains (630, 626 x 5, 624, 88), the eight observe flops among them; shift simulated | R41, `make scan-check` |
| clock gating | at least 91% | 91.7% of flops behind a gate | R41, `make clock-gating` |
| spare cells | twelve complete groups, every control cell within 210 um of a spare flop, each spare gate on an ungated flop leaf | 252 cells, 24 flops; farthest control cell 204.3 um; every gate on an ungated leaf that clocks flops | R41, `make spare-check` |
| version field | 0x04 from the tie pairs | 0x04 | R41, `make version-ties` |
| DRC and LVS | clean, no waiver | 0 markers with the main rules, LVS clean; extra rules (862 KLayout rules of the main and extra decks) none | R41, R42, R43 |
| coverage | 90% of lines and branches | 99.6% and 99.2% by the main bench alone | R41 |
| mutants | 26 of 30, 14 of 20, the main bench alone at a release | 26 of 30, 19 of 20 (survivors explained in `doc/specification.rst`, Verification) | R41 |
| planted faults | each caught | 13 of 13 (the flag's terms, the version, five of the self-test) | R41, `faults` |

## Status

Release 1.7: the sign-off command gives SIGNOFF PASS for `signoff/charlock_cpe.toml` (R41) and in release mode on a
clean checkout (R42), and `make signoff` ends without an error. The stuck-at coverage bar, open in the first closed
layout (R36, 97.77%), is met with observe points at the SRAMs' inputs (R40). One of the release's own bars is open
and listed in `signoff/pending`, which the project's checks report as open:

- The clock tree at the slow corner: `clk`'s slew 152 ps at a repeater that the routed stage put ahead of the lower
  west template SRAM's capture gate and at one more pin, that gate's branch the latest of the tree, so the flops
  spread over 0.283 ns against the skew bar of 0.25 ns; and `pclk`'s slew 135 ps at its root buffer's input, 520 um
  from the pin, against the project's bar of 130 ps (the sign-off command's own bars are met). Two repairs of the
  routed stage were tried and neither met both bars (`runs/r40_observe_points.rst`); the first closed layout (R36)
  had 164 ps at 17 pins with a spread of 0.209 ns.

Open or unchecked: metal fill and density (the chip's), transition-delay patterns and other at-speed scan tests (the
patterns are stuck-at only and capture is timed at 25 MHz), retention and other SRAM tests beyond the self-test's
algorithm, the faults that the SRAMs' read data and the self-test's pins block (2,906 after collapsing, reached by the
self-test in production but not counted), corner SPEF views scaled from one nominal extraction, five surviving mutants
(each explained in the specification), and assertions from a random start state. The kit's extra DRC rules are left
out of the whole run (`[decks] extra_rules = false`, as at a release of over 10,000 cells) and run on the same GDS
apart (R43).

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
| `make test` | what CI runs: model tests, the SRAM models against the kit's (and a bad copy), the test generator's own test, the bench on the RTL with coverage, mutants and the thirteen planted faults, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow from synthesis to the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`make checks`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run, and any failure fails the target |
| `make checks` | the project's own checks on the final layout: scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating, spare cells (with each spare gate's leaf), version ties, both clock trees in all three modes at every corner, global routing overflow, views readback, the result port's margin, the LEF against release 1.4's pins and straps, each lane against R19, and the stuck-at patterns (coverage, serial simulation, forced faults, swapped chain flops, STIL read-back); a failure that `signoff/pending` lists is reported as open |
| `make checks-bad` | each of the project's own checks run on a damaged copy of its input, where it must fail |
| `make views-check` | the hand-off views read back: LEF against the die and pin plan, Liberty against the port budgets, netlist against the routed database, SPEF against the netlist (`views-check-bad` shows it failing) |
| `make views-check-release16` | the port budgets with the chip balanced to release 1.6's views |
| `make atpg` | the stuck-at pattern set of the final netlist in `build/atpg/`: patterns, tester cycles, STIL, the fault classes and the undetected list; the same files at any `ATPG_THREADS` |
| `make sram-model-compare` | the project's SRAM models against the kit's on random traffic (`sram-model-compare-bad` shows it failing) |
| `make lef-compare` | the LEF's pins and supply straps against release 1.4's (`eco/release14_pins.lef`), obstructions recorded (`lef-compare-bad` shows it failing) |
| `make mask-compare BASE_GDS=...` | the mask layers of this GDS that differ from another layout's, for a later metal-only change |
| `make clock-slew-picture` | `runs/clock_slew.png`, the `clk` tree's slew at the slow corner |
| `make congestion-picture spare-picture` | `runs/congestion.png` and `runs/spares.png` from the final layout |
| `make path-groups` | the worst setup path of each group of the closing report, on the sign-off parasitics |
| `make power-groups` | the sign-off run's power of the workload by group of cells |
| `make vectors` | the test vectors in `tests/cases/` from the reference model |

The hand-off views land in `build/flow/views/`: GDS, LEF, Liberty at the slow and fast corners, the final netlist,
SPEF at both corners and the SDC of the `func` and `shift` modes; the STIL view of the stuck-at patterns lands in
`build/atpg/`. `build/` is never committed; every result
rebuilds from this checkout, and the flow gives the same layout at the same thread count (`FLOW_THREADS`, 8).

The project needs the sign-off command `signoff` (installed on the build machine; `signoff help` describes it),
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Yosys, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts' IHP platform in
`$FLOW_HOME`, g++, and Python 3 with pytest, NumPy and python-sat (for the test generator). `.ci/run` installs pytest
and python-sat and checks that the tools are present.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst`, `interface.rst`), the design review table, integration notes and release notes |
| `model/` | the bit-exact Python reference model |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench, and the SRAM and clock gate models that the benches run on (`tb/models/`) |
| `tests/` | the case generator, generated vectors in `tests/cases/` (with the planted SRAM faults of `gen_sram_faults.py`), model tests, the template access testbench, the SRAM model comparison bench, the test generator's small circuit (`tests/atpg/`), the planted faults (`tests/faults/`) and bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | the layout flow's Tcl stages (floorplan, scan, power grid, placement, clock trees, global and detailed routing, ECO, finish) and settings, driven by `flow/flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the self-test's power configuration (`charlock_cpe_bist.toml`), the locked limits and the open items (`pending`) |
| `dft/` | the project's test generator (stuck-at faults, fault simulation, SAT, chain test), the pattern views (tester cycles, STIL, testbench) and its make rules |
| `eco/` | what a later metal-only change on this layout reuses (the route of changed nets with every other net held, the splice, blocked spare pins, the change's antenna and path checks, layout state procedures), the abstract compare against an earlier release with release 1.4's pins and straps (`release14_pins.lef`), and the mask compare |
| `runs/` | the run table, a record of each run that decided something, the layout and clock slew pictures, and the recorded figures (`signoff.csv`) |
