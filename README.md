# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2, with about 32,000 placed cells, six SRAMs, full scan and clock gating. It is closed at
7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, and the same layout serves the specification's 117.5 MHz
and every period in between. Release 1.4 is the base layout for metal-only changes: release 1.3's function laid out
anew, with spare cells and a version field that metal can set.

![Routed layout](runs/layout.png)

The routed layout of release 1.4, 1911 x 1274 um: template SRAMs along the north and south edges, spectrum SRAMs at
the west end of the middle band, the 16 lanes on a 4 x 4 grid east of them and the peak and output stages by the
east edge. `make picture` draws it from the GDS.

## Targets and results

Each figure comes from run R24 (`runs/r24_closing.rst`), the whole sign-off with `make signoff` of release 1.4 from a
clean checkout of commit `f4c675b`, unless the run column says otherwise. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV and parasitics extracted from the layout; hold is also checked at the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty; 7.60 ns since release 1.2 | WNS +0.503 ns at 7.60 ns, TNS 0 | R24 |
| hold, all corners | 50 ps uncertainty; no thinner than release 1.3's +0.045 ns | WNS +0.090 ns (fast corner) | R24 |
| APB clock `pclk` | 20 ns, 600 ps uncertainty, asynchronous | met, crossings bounded at 7.0 ns | R24 |
| scan shift mode `shift` | 25 MHz | met, 587 flops in the longest chain | R24 |
| accumulator loop, every lane | no exception, slack listed; at most 0.10 ns below R19 | worst +0.746 ns (lane 13); six lanes 0.13 to 0.30 ns below R19, **open** | R24, `make lane-slack` |
| spectrum input budget | 5.53 ns in and out | met; the views leave 0.531 ns beyond the block's share | R24, readback |
| result and `line_sync` budget | 3.83 ns in and out; `m_axis_tready` at least 0.80 ns beyond the share | met; 1.645 ns on `m_axis_tready` (0.145 in 1.3) | R24, `make port-margin` |
| APB budget | 8 ns in and out | met | R24 |
| no logic after the `s_axis_tready` flop | one buffer at most | one port buffer on every functional output | R24, `make port-path` |
| throughput | 128 cycles a point | 128 | R24 bench, workload |
| latency after the last beat | 160 cycles | 156 | R24 bench, workload |
| starting utilization | 53% at RTL freeze, outline fixed | 51.90% synthesized, 54.47% with scan flops, 56.19% routed | R24, `make utilization` |
| outline | 1.5:1, fixed at RTL freeze (at most 2,434,200 um2) | 1910.88 x 1273.86 um, 2,434,194 um2 | R24 |
| pins, supply straps, obstructions | those of release 1.3 | equal shape for shape, antenna figures aside | R24, `make lef-compare` |
| signal layers | Metal1 to Metal5 | signals on Metal1 to Metal5 only, TopMetal2 empty | R24, `make tm2-check` |
| static IR drop | 3% a rail | 0.088% (1.05 mV on `VSS`, 1.01 mV on `VDD`) (supply at chip-grid crossings) | R24 |
| period | at most 7.60 ns | 7.60 ns, SIGNOFF PASS at every corner and mode | R24 |
| placed cells | at most 32,000 | 31,984 (27,633 synthesized, 268 of them spares and version ties) | R24, `make cell-kinds` |
| cell area | at most 545,000 um2 | 531,231 um2 | R24 |
| power | at most 42.5 mW, bench workload at 7.60 ns | 41.68 mW at typical, clock 5.24 mW | R24 |
| clock skew over the flops, slow | at most 0.25 ns | 0.206 ns (0.50 in 1.3) | R24, `make clock-tree` |
| largest insertion delay, slow | at most 1.87 ns | 1.848 ns (2.044 in 1.3) | R24, `make clock-tree` |
| worst clock slew on the tree | 20 ps inside 150 ps at every corner | 116 ps typical, 85 ps fast; 177 ps slow, **open** | R24, `make clock-tree` |
| global routing overflow into detailed routing | none | 2 tracks on 2 gcell edges (22 in 1.2), **open** | R24, `make overflow` |
| spare cells | 16 flops and 120 gates, each control cell within about 200 um of a spare flop | 24 flops, 144 gates in 12 groups, farthest 202.6 um | R24, `make spare-check` |
| version field | ID 15:8 settable in metal | eight tie pairs side by side, version 0x02 | R24, `make version-ties` |
| full scan | every functional flop | 4,171 flops in 8 chains, shift simulated, 24 spare flops outside | R24, `make scan-check` |
| clock gating | throughout, at least 91% | 91.4% of flops behind a gate, every group of more than four held bits gated or listed | R24, `make clock-gating` |
| DRC and LVS | clean, no waiver | 0 markers with the main and the extra rules (862), LVS clean | R24, R25 |
| coverage | 90% of lines and branches | 99.5% and 98.7% by the locked testbench | R24 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R24 |

## Status

The sign-off command gives SIGNOFF PASS on release 1.4 (R24), but the release is **not signed off**: three of the
project's own figures miss their bars and stand in `signoff/pending`, after the attempts recorded in R23.

- Global routing leaves 2 tracks over its adjusted capacity on 2 gcell edges to detailed routing, one at the lane
  grid's east strip under a VDD strap's via column and one above the lower spectrum SRAM's inner corner (22 tracks in
  release 1.2). The group multiplexer in row strips, a wider gap and gcell-aligned SRAM edges cleared the rest; the
  layouts that reached none missed the cell goal, the power goal or the clock tree's figures. Detailed routing ends
  clean.
- The clock tree's worst slew is 177 ps at the slow corner against 130 ps (116 ps at the typical corner, where
  sign-off's limit of 150 ps applies, and 85 ps at the fast one). Most of the 639 pins over 130 ps are leaves of
  `sg13g2_buf_2` at eight sinks; sharper leaves cost about 0.7 mW or, by the tree builder's slew aim, 350 cells over
  the cell goal.
- Six lanes' accumulator loops lie 0.13 to 0.30 ns below release 1.2's (worst +0.746 ns), since the balanced tree no
  longer clocks the accumulators after the first-tap flags.

Also open or unchecked, as before: metal fill and density (the chip's), ATPG and fault coverage, a memory test of the
SRAMs, timing of the scan capture mode, corner extraction of the SPEF views (scaled from one nominal extraction),
four surviving mutants (5, 10, 17 and 96), and assertions from a random start state. The kit's extra DRC rules are
left out of the whole run (`[decks] extra_rules = false`, as at a release of over 10,000 cells); a DRC run with them
passed on the same layout (862 rules, no violation, R25). The planned Metal5 straps over the standard cells are not built (R2); the rails fed
straight from TopMetal1 keep the drop under 0.1%.

## Release 1.4

Release 1.4 is the layout built from a clean checkout by `make signoff` at eight threads: R24 recorded its figures
from commit `f4c675b`, and R25 (`runs/r25_release.rst`) ran `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
of `48c4e6e`, where the sign-off command gave SIGNOFF PASS with every recorded figure matched, and `make signoff`
ended with an error from the project's clock tree and overflow checks, as the open rows say. Later commits change
documents and the project's checks only, and rebuild the same final DEF (its MD5 sum begins `8b641e9d`). Release 1.3's change is in the
sources (`rtl/cpe_line_stats.sv` and its users), the line statistics count from a registered handshake, twelve spare
groups (`rtl/cpe_spare_group.sv`) stand among the control logic, and `ID` 15:8 comes from tie cells
(`rtl/cpe_version_ties.sv`). The flow places the peak stage's group multiplexer in row strips along the lane grid,
widens the gap east of the spectrum SRAMs to 120 um, places the spares by query, builds the tree with a buffer ahead of
each lane's sum gate, repairs the result port's ready input against a tighter budget and checks antennas by
sign-off's rule. What changed for the chip, and how a metal-only change is made on this base, is in
`doc/release_notes.rst` and `doc/integration.rst`.

Closed: every sign-off check at the slow, typical and fast corners in the functional and shift modes, the locked
limits and testbench (with release 1.3's runs), the goals of release 1.2, DRC with the kit's main rules, LVS, static
IR drop, power, coverage and mutants, equivalence with the RTL, the views readback, the LEF against release 1.3's, DRC
with the kit's extra rules on the same layout (862 rules, no violation, R25), and the project's checks but the three
above.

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
| `make test` | what CI runs: model tests, the bench on the RTL with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow from synthesis to the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`make checks`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run |
| `make checks` | the project's own checks on the final layout: scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating, spare cells, version ties, clock tree by corner, global routing overflow, views readback and the result port's margin |
| `make checks-bad` | each of the project's own checks run on a damaged copy of its input, where it must fail |
| `make views-check` | the hand-off views read back: LEF against the die and pin plan, Liberty against the port budgets, netlist against the routed database, SPEF against the netlist (`views-check-bad` shows it failing) |
| `make lef-compare BASE_LEF=...` | the LEF against an earlier release's: pins, supply straps and obstructions (`lef-compare-bad` shows it failing) |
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
| `tests/` | the case generator, generated vectors in `tests/cases/`, model tests, the template access testbench (`template_access_tb.sv`) and bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow's Tcl stages (floorplan, scan, power grid, placement, clock trees, global and detailed routing, ECO, finish) and settings, driven by `flow/flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `eco/` | scripts for a later change on the routed database: the layout state before and after an edit, and the abstract compare against an earlier release |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |
