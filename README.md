# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2, with about 32,000 placed cells, six SRAMs, full scan and clock gating. It is closed at
7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, and the same layout serves the specification's 117.5 MHz
and every period in between.

Release 1.5 is a metal-only change on release 1.4's masks: `STATUS.EDGE_PEAK` (a point that reaches the threshold
but peaks at the edge of the lag window) and version 0x03 in `ID`, made from spare cells on release 1.4's routed
database with every cell, the fill and the clock tree in place. Nine routing masks change (Metal1 to Metal5, Via1 to
Via4). Release 1.4 is the base layout, release 1.3's function laid out anew with spare cells and a version field that
metal can set; it stays buildable byte for byte.

![Routed layout](runs/layout.png)

The routed layout of release 1.4, 1911 x 1274 um: template SRAMs along the north and south edges, spectrum SRAMs at
the west end of the middle band, the 16 lanes on a 4 x 4 grid east of them and the peak and output stages by the
east edge. `make picture` draws it from the GDS; release 1.5 has the same cells and fill.

![Release 1.5's change](runs/eco2_change.png)

Release 1.5's change over the same die: its new wiring in red, from the edge event's register by the peak stage
(east) through two spare repeaters to the `STATUS.EDGE_PEAK` flag by the register file (west), and the spare cells
it takes in blue (`make eco-picture`; `runs/eco2_spares_used.png` shows the taken cells alone).

## Targets and results

Release 1.5's figures come from run R26 (`runs/r26_change.rst`), the whole sign-off of the change with
`signoff/charlock_cpe_eco2.toml` on the tree at commit `9446e67`, where `make` rebuilt release 1.4 byte for byte and
made the change on it, unless the run column says otherwise. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and parasitics extracted from the layout; hold is also checked at the fast corner. Release 1.4's figures, from R24, are
given beside them where they differ.

| Target | Specification | Measured (release 1.5) | Run |
|---|---|---|---|
| function | `STATUS.EDGE_PEAK` and `ID` 0x4350_0310; nothing else changes | patched bench passes on the RTL and the final netlist; `equiv` matches the netlist to the resynthesized patched RTL register by register | R26 |
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty; 7.60 ns since release 1.2; at least +0.45 ns | WNS +0.503 ns at 7.60 ns, TNS 0 (release 1.4 +0.503) | R26 |
| hold, all corners and modes | at least +0.080 ns | WNS +0.090 ns (fast corner, both modes; release 1.4 +0.090) | R26 |
| the change's paths | each listed with its slack | tightest setup +0.683 ns (the threshold comparison into the event flop), tightest hold +0.199 ns (a scan splice) | R26, `make eco-paths` |
| accumulator loop, every lane | within 0.02 ns of R24 | every lane within 0.001 ns of R24, worst +0.746 ns (lane 13) | R26, `make lane-compare` |
| `m_axis_tready` | at least 0.80 ns beyond the share | 1.645 ns (as release 1.4) | R26, `make port-margin` |
| ports, pins, supply straps, obstructions | those of release 1.4 | frozen ports, pins, pin order and outline unchanged; LEF equal shape for shape | R26, `make eco-lef-compare` |
| cells | none added, removed, resized or moved | 0, 0, 0, 0; base layers (cells, places, fill) unchanged | R26, `frozen` |
| nets rerouted | at most the 45 whose pins the change touches | 44 (the 45th has no wire) | R26 |
| clock tree | R24's bars with the new flops counted: skew 0.25 ns, insertion 1.87 ns | 4,085 flops, skew 0.206 ns, insertion 1.848 ns (as R24); slew 177 ps at the slow corner, **open** (base) | R26, `make clock-tree` |
| the change's global route | no track over capacity | none | R26, `make overflow` |
| throughput, latency | 128 cycles a point, at most 160 cycles | 128, 156 | R26 bench |
| period | at most 7.60 ns | 7.60 ns, SIGNOFF PASS at every corner and mode | R26 |
| placed cells | at most 32,000 | 31,984 (as release 1.4) | R26 |
| cell area | at most 545,000 um2 | 531,231 um2 | R26 |
| power | at most 42.5 mW, bench workload at 7.60 ns | 41.69 mW at typical, clock 5.25 mW (release 1.4 41.68, 5.24) | R26 |
| static IR drop | 3% a rail | 0.088% | R26 |
| full scan | every functional flop, the new flops in a `clk` chain | 4,173 flops in 8 chains (588 and 582 in chains 0 and 6), shift simulated | R26, `make scan-check` |
| clock gating | at least 91% | 91.4% of flops behind a gate | R26, `make clock-gating` |
| version field | 0x03 | version 0x03 from the ties | R26, `make version-ties` |
| spare cells | what is left, group by group | 238 cells left, 22 spare flops, farthest control cell 202.6 um (recorded; the bar is a base's) | R26, `make spare-check` |
| masks | those the change alters, recorded | 9: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 | R26, `make eco-masks` |
| DRC and LVS | clean, no waiver | 0 markers with the main and the extra rules (862), LVS clean | R26, R28 |
| coverage | 90% of lines and branches | 99.5% and 98.7% by the patched testbench | R26 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | R26 |
| planted faults of the new terms | each caught | 8 of 8 | R26, `faults` |

## Status

Release 1.5: the sign-off command gives SIGNOFF PASS for `signoff/charlock_cpe_eco2.toml` (R26), with every goal and
the frozen table met. Of the project's own checks on the change's layout, all pass but the clock tree's slew at the
slow corner, one of the three open rows of release 1.4, which belong to its base layers and which a metal-only change
cannot touch. They stay in `signoff/pending` with release 1.4's figures:

- Global routing of release 1.4 leaves 2 tracks over its adjusted capacity on 2 gcell edges to detailed routing
  (the change's own route of 44 nets leaves none). Detailed routing ends clean.
- The clock tree's worst slew is 177 ps at the slow corner against 130 ps (116 ps typical, where sign-off's limit of
  150 ps applies, and 85 ps fast), in release 1.4 and release 1.5 alike.
- Six lanes' accumulator loops lie 0.13 to 0.30 ns below release 1.2's (worst +0.746 ns); release 1.5 keeps every
  lane within 0.001 ns of release 1.4.

Release 1.4 is SIGNOFF PASS in release mode with three of the release's own targets open (R24, R25): the three rows
above.

Also open or unchecked, as before: metal fill and density (the chip's), ATPG and fault coverage, a memory test of the
SRAMs, timing of the scan capture mode, corner extraction of the SPEF views (scaled from one nominal extraction),
four surviving mutants in each draw (R24: 5, 10, 17 and 96; R26, on the patched RTL: 5, 10, 11 and 18), and
assertions from a random start state. The kit's extra DRC rules
are left out of the whole run (`[decks] extra_rules = false`, as at a release of over 10,000 cells) and run on the
same GDS apart (R25 for release 1.4, R28 for release 1.5). The planned Metal5 straps over the standard cells are not
built (R2); the rails fed straight from TopMetal1 keep the drop under 0.1%.

## Release 1.5

Release 1.5 is built from a clean checkout by `make signoff` at eight threads: it first rebuilds release 1.4 and stops
unless the final DEF is R24's byte for byte (`eco/release14_def.md5`), then `make eco-views` applies the patches of
`eco/` to a copy of the sources (`build/eco2/src`), synthesizes the patched RTL as `equiv`'s reference, and makes the
change on release 1.4's routed database: `eco/change.sh` edits the database by query (`eco/edge_peak.tcl`), routes the
changed nets alone with every other net held (`eco/edge_peak_route.tcl`), leaves out spare cells whose pins the held
wiring covers and routes again (`eco/blocked_pins.py`), and splices the new wiring into the edited DEF
(`eco/def_splice.py`); `eco/edge_peak_final.tcl` writes the final database, and the flow's own rules the GDS and
views. R26 recorded its figures from `9446e67`, and R27 (`runs/r27_release.rst`) ran `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `8e7f1fc`: SIGNOFF PASS in release mode for
`signoff/charlock_cpe.toml` and for `signoff/charlock_cpe_eco2.toml`, with every recorded figure matched, release
1.4's final DEF equal to R24's and the change's equal to R26's (MD5 sum `e1bb5c4b`), and `make signoff` ending with an
error from the base's clock tree and overflow checks, as the open rows say. To rebuild release 1.5, run `make
eco-views` (or `make signoff SIGNOFF_FLAGS=--release`) at eight threads in a clean checkout of `8e7f1fc` or later;
`build/eco2/final/` and `build/eco2/views/` hold its layout and hand-off views. `rtl/` stays release 1.4's, as the
lock holds it. What changed for software and the chip is in `doc/release_notes.rst`, `doc/interface.rst` and
`doc/integration.rst`, the change's design in `doc/specification.rst`.

Closed: every sign-off check of `signoff/charlock_cpe_eco2.toml` at the slow, typical and fast corners in the
functional and shift modes (the locked limits, release 1.4's goals, the frozen table against release 1.4's final DEF
and the change's own goals), the patched testbenches with coverage, mutants and eight planted faults, equivalence with
the patched RTL, the project's checks on the change's layout but the base's clock slew, the views readback, the LEF
against release 1.4's, the masks recorded, and DRC with the kit's extra rules on the same layout (862 rules, no
violation, R28, `runs/r28_extra_drc.rst`).

## Release 1.4

Release 1.4 is SIGNOFF PASS in release mode with three of the release's own targets open (the rows above). It is the
layout built from a clean checkout by `make signoff` at eight threads: R24 recorded its figures
from commit `f4c675b`, and R25 (`runs/r25_release.rst`) ran `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
of `48c4e6e`, where the sign-off command gave SIGNOFF PASS with every recorded figure matched, and `make signoff`
ended with an error from the project's clock tree and overflow checks, as the open rows say. Later commits leave
its sources, constraints and flow as they are and add release 1.5's change beside them; every checkout rebuilds the
same final DEF with `make final views` (its MD5 sum `8b641e9d47b794fad1ea86b932c8f19a`, which `make eco-views` checks
before the change applies). Release 1.3's change is in the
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
| `make test` | what CI runs: model tests, the bench on the RTL with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed design, and release 1.5's patched model tests, bench, coverage, mutants and planted faults (`make eco-test`) |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow from synthesis to the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`make checks`) for release 1.4, then the same for release 1.5's change (`make eco-views`, `signoff/charlock_cpe_eco2.toml`, `make eco-checks`, `make eco-lef-compare eco-masks`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off runs |
| `make eco-views` | release 1.5: release 1.4 rebuilt and checked against R24's DEF, the patched sources and their synthesis, the change on the routed database, its GDS and views in `build/eco2/` |
| `make eco-bench`, `make eco-test` | release 1.5's patched design and bench, and what CI runs of it |
| `make eco-checks` | the project's checks on the change's layout, and each lane against R24's (`make lane-compare`) |
| `make eco-paths`, `make eco-masks`, `make eco-picture` | the slack of the paths through the taken spares in both modes and all corners, the GDS layers that differ from release 1.4's, and the change's pictures |
| `make checks` | the project's own checks on the final layout: scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating, spare cells, version ties, clock tree by corner, global routing overflow, views readback and the result port's margin |
| `make checks-bad` | each of the project's own checks run on a damaged copy of its input, where it must fail |
| `make eco-checks-bad` | release 1.5's own checks on damaged inputs: the base DEF check, the rerouted-nets goal, the version, a final congestion report and the lane compare |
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
| `eco/` | release 1.5's change: the patches to the sources, the patched `design.json`, the planted faults, the scripted change stage on release 1.4's routed database and its make rules; the layout state procedures and the abstract compare against an earlier release |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |
