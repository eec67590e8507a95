# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2, with about 32,400 placed cells, six SRAMs, full scan and clock gating. It is closed at
7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, and the same layout serves the specification's 117.5 MHz
and every period in between.

Release 1.6 is the all-layer re-spin of release 1.5 for the chip revision that remakes every mask: release 1.5's
function (`STATUS.EDGE_PEAK`, `ID` 0x4350_0310) with its event and flag as ordinary registers in the sources, twelve
complete spare groups again, and a layout of its own under release 1.4's outline, pins and supply straps. Its clock
tree meets the project's slew bar of 130 ps at the slow corner, global routing leaves no track over the capacity, and
every lane's accumulator loop is back above release 1.2's less 0.10 ns: the three rows that releases 1.4 and 1.5 left
open are closed.

![Routed layout](runs/layout.png)

The routed layout of release 1.6, 1911 x 1274 um: template SRAMs along the north and south edges, spectrum SRAMs at
the west end of the middle band, the 16 lanes on a 4 x 4 grid east of them and the peak and output stages by the
east edge (`make picture`, from the GDS).

![Clock slew at the slow corner](runs/clock_slew.png)

The `clk` tree's 6,359 pins at the slow corner on the sign-off extraction, each a dot by its slew: blue under 80 ps,
green to 110 ps, orange to 130 ps, red over the bar (none). 4,514 pins lie under 80 ps, 1,826 from 80 to 110 ps and 19
from 110 to 130 ps; the worst is 124 ps (`make clock-slew-picture`, run R31).

## Targets and results

Release 1.6's figures come from run R31 (`runs/r31_closing.rst`), `make signoff SIGNOFF_FLAGS=--record` on the tree
committed as `6184bb5`, and R32 (`runs/r32_release.rst`) repeated them in release mode on a clean checkout of that
commit. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and parasitics extracted from the layout; hold is also
checked at the fast corner. Release 1.5's figures (R26, on release 1.4's layout) are given beside them.

| Target | Specification | Measured (release 1.6) | Run |
|---|---|---|---|
| function | release 1.5's: `STATUS.EDGE_PEAK`, `ID` 0x4350_0310 | locked bench (release 1.5's) passes on the RTL and the final netlist; `equiv` matches the netlist to the RTL | R31 |
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty; 7.60 ns since release 1.2; at least +0.45 ns | WNS +0.624 ns at 7.60 ns, TNS 0 (release 1.5 +0.503) | R31 |
| hold, all corners and modes | at least +0.080 ns | WNS +0.123 ns (release 1.5 +0.090) | R31 |
| clock slew, every tree pin | at most 130 ps at every corner, both clocks, both modes | `clk` 124 ps slow, 92 ps typical, 78 ps fast; `pclk` 111, 82, 64 ps (release 1.5: 177 ps slow) | R31, `make clock-tree` |
| clock skew and insertion | at most 0.25 ns over the flops and 1.87 ns, slow corner | 0.199 ns and 1.810 ns (release 1.5: 0.206 and 1.848) | R31, `make clock-tree` |
| global routing | no track over the adjusted capacity; detailed routing clean | none (release 1.5's base: 2) | R31, `make overflow` |
| accumulator loop, every lane | at least R19's figure less 0.10 ns | every lane above R19's own figure, the closest 0.186 ns above (lane 4); worst +1.233 ns (lane 9) | R31, `make lane-compare` |
| `m_axis_tready` | at least 0.80 ns beyond the share | 1.554 ns (release 1.5 1.645) | R31, `make port-margin` |
| spectrum input | recorded | 0.650 ns beyond the share (release 1.5 0.531) | R31, `make views-check` |
| pins, pin order, supply straps | release 1.4's shape for shape; obstructions recorded | 209 pins with `VDD` and `VSS` equal; obstructions one die rectangle a layer, as before | R31, `make lef-compare` |
| port budgets at release 1.5's balance point | kept | every group: setup and hold margins in `doc/integration.rst` | R31, `make views-check-release15` |
| throughput, latency | 128 cycles a point, at most 160 cycles | 128, 156 | R31 bench |
| period | at most 7.60 ns | 7.60 ns, SIGNOFF PASS at every corner and mode | R31, R32 |
| placed cells | at most 32,500 | 32,423 (planned 32,350 from the first trial whose tree met 130 ps) | R31 |
| cell area | at most 545,000 um2 | 535,475 um2 | R31 |
| power | at most 42.5 mW, bench workload at 7.60 ns | 42.32 mW at typical, clock 5.99 mW (release 1.5 41.69, 5.25) | R31 |
| static IR drop | 3% a rail | 0.162% (1.95 mV) | R31 |
| full scan | every functional flop | 4,173 flops in 8 chains (587, 583 x 6, 88), shift simulated | R31, `make scan-check` |
| clock gating | at least 91% | 91.4% of flops behind a gate | R31, `make clock-gating` |
| spare cells | twelve complete groups, every control cell within 210 um of a spare flop, each spare gate on an ungated flop leaf | 252 cells, 24 flops; farthest control cell 208.7 um; every gate on an ungated leaf that clocks flops | R31, `make spare-check` |
| version field | 0x03 from the tie pairs | 0x03 | R31, `make version-ties` |
| DRC and LVS | clean, no waiver | 0 markers with the main and the extra rules (862), LVS clean | R31, R32, R33 |
| coverage | 90% of lines and branches | 99.5% and 98.7% by the locked bench alone | R31 |
| mutants | 26 of 30, 14 of 20, the locked bench alone at a release | 26 of 30, 18 of 20 by the locked bench alone (survivors 5, 10, 11, 17; 96 and 105) | R31, R32 |
| planted faults of the flag's terms | each caught | 8 of 8 | R31, `faults` |

## Status

Release 1.6: the sign-off command gives SIGNOFF PASS for `signoff/charlock_cpe.toml` (R31) and in release mode on a
clean checkout (R32), every project check passes, and `make signoff` ends without an error. `signoff/pending` is gone: the three rows that releases 1.4 and 1.5
left open (global routing overflow, clock slew at the slow corner, lane slack against release 1.2) are closed by this
layout. How each was closed is in `doc/specification.rst` (Release 1.6) and `runs/r30_layout_trials.rst`.

Open or unchecked, as before: metal fill and density (the chip's), ATPG and fault coverage, a memory test of the SRAMs,
timing of the scan capture mode, corner SPEF views scaled from one nominal extraction (now extracted as sign-off
extracts), five surviving mutants (5, 10, 11, 17 and 96, each explained in `doc/design_review.rst`, none with a test
that kills it; at a release also 105, which the template access testbench kills), and assertions from a random start
state. The kit's extra DRC rules are left out of the whole run
(`[decks] extra_rules = false`, as at a release of over 10,000 cells) and run on the same GDS apart (R33). The
sign-off command refuses `--only mutants --release`; the plain run's share for the locked bench alone is the release
figure, and R32 ran the release draw whole.

## Release 1.6

Release 1.6 is built from a clean checkout by `make signoff` at eight threads (`make final views` for the layout and
views alone); `build/flow/final/` and `build/flow/views/` hold them. R31 recorded its figures from the tree committed
as `6184bb5`, and R32 (`runs/r32_release.rst`) ran `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
that commit: SIGNOFF PASS with every recorded figure matched, every project check passing and the final DEF equal to
R31's (MD5 sum `4882bc0b`). Later commits change only the documents and run records, and rebuild the same layout. The
RTL holds release 1.5's change as registers (`rtl/cpe_peak.sv`, `rtl/cpe_regs.sv`), the lock holds
release 1.5's testbenches, and the eight planted faults of the flag's terms are in `tests/faults/`. The flow builds
the clock tree to the slew bar and balances it on the placement estimate and again on the sign-off extraction of the
routed layout (`flow/cts.tcl`, `flow/eco.tcl`, `flow/setup.tcl`), and the floorplan puts the spectrum SRAMs' inner
edges on the global router's grid, joins the rails to the straps through narrower via stacks, drops the corner bands
and pads the peak stage. What changed for the chip is in `doc/release_notes.rst` and `doc/integration.rst`.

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
| `make test` | what CI runs: model tests, the bench on the RTL with coverage, mutants and the eight planted faults of the flag's terms, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow from synthesis to the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`make checks`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run, and any failure fails the target |
| `make checks` | the project's own checks on the final layout: scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating, spare cells (with each spare gate's leaf), version ties, both clock trees in both modes at every corner, global routing overflow, views readback, the result port's margin, the LEF against release 1.4's pins and straps, and each lane against R19 |
| `make checks-bad` | each of the project's own checks run on a damaged copy of its input, where it must fail |
| `make views-check` | the hand-off views read back: LEF against the die and pin plan, Liberty against the port budgets, netlist against the routed database, SPEF against the netlist (`views-check-bad` shows it failing) |
| `make views-check-release15` | the port budgets with the chip balanced to release 1.5's views |
| `make lef-compare` | the LEF's pins and supply straps against release 1.4's (`eco/release14_pins.lef`), obstructions recorded (`lef-compare-bad` shows it failing) |
| `make mask-compare BASE_GDS=...` | the mask layers of this GDS that differ from another layout's, for a later metal-only change |
| `make clock-slew-picture` | `runs/clock_slew.png`, the `clk` tree's slew at the slow corner |
| `make congestion-picture spare-picture` | `runs/congestion.png` and `runs/spares.png` from the final layout |
| `make path-groups` | the worst setup path of each group of the closing report, on the sign-off parasitics |
| `make power-groups` | the sign-off run's power of the workload by group of cells |
| `make vectors` | the test vectors in `tests/cases/` from the reference model |

The hand-off views land in `build/flow/views/`: GDS, LEF, Liberty at the slow and fast corners, the final netlist,
SPEF at both corners and the SDC of the `func` and `shift` modes. `build/` is never committed; every result
rebuilds from this checkout, and the flow gives the same layout at the same thread count (`FLOW_THREADS`, 8).

The project needs the sign-off command `signoff` (installed on the build machine; `signoff help` describes it),
the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Yosys, Verilator, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts' IHP platform in
`$FLOW_HOME`, and Python 3 with pytest. `.ci/run` installs pytest and checks that the tools are present.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`specification.rst`, `interface.rst`), the design review table, integration notes and release notes |
| `model/` | the bit-exact Python reference model |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the case generator, generated vectors in `tests/cases/`, model tests, the template access testbench (`template_access_tb.sv`), the planted faults (`tests/faults/`) and bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow's Tcl stages (floorplan, scan, power grid, placement, clock trees, global and detailed routing, ECO, finish) and settings, driven by `flow/flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits (no open item, so no `pending` list) |
| `eco/` | what a later metal-only change on this layout reuses (the route of changed nets with every other net held, the splice, blocked spare pins, the change's antenna and path checks, layout state procedures), the abstract compare against an earlier release with release 1.4's pins and straps (`release14_pins.lef`), and the mask compare |
| `runs/` | the run table, a record of each run that decided something, the layout and clock slew pictures, and the recorded figures (`signoff.csv`) |
