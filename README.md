# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2, with about 31,000 placed cells, six SRAMs, full scan and clock gating. Since release
1.2 it is closed at 7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, and the same layout serves the
specification's 117.5 MHz and every period in between. Release 1.3 adds an amplitude saturation flag, a line
statistics register and ID version 0x02, made as an engineering change order on the routed database of release 1.2.

![Routed layout](runs/layout.png)

The routed layout of release 1.3, 1911 x 1274 um: template SRAMs along the north and south edges, spectrum SRAMs at
the west end of the middle band, the 16 lanes on a 4 x 4 grid east of them and the peak and output stages by the
east edge. `make picture` draws it from the GDS.

## Targets and results

Each figure comes from run R21 (`runs/r21_eco.rst`), the whole sign-off with `make signoff` of release 1.3, built as
a change on the routed database of release 1.2 from a clean checkout of commit `9afdb6a`, unless the run column says
otherwise. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and parasitics extracted from the layout; hold is
also checked at the fast corner. The figures of release 1.2 are in R19, those of 1.1 and 1.0 in R15 and R12.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty; 7.60 ns since release 1.2 | WNS +0.155 ns at 7.60 ns, TNS 0 (output stage to sequencer; +0.339 ns in 1.2) | R21 |
| hold, all corners | 50 ps uncertainty | WNS +0.045 ns (fast corner) | R21 |
| APB clock `pclk` | 20 ns, 600 ps uncertainty, asynchronous | met, crossings bounded at 7.0 ns | R21 |
| scan shift mode `shift` | 25 MHz | setup +6.13 ns, hold +0.045 ns, 612 flops in the longest chain | R21 |
| accumulator loop, every lane | no exception, slack listed | worst +0.813 ns (lane 2), each lane within 12 ps of R19 | R21, `make lane-slack` |
| spectrum input budget | 5.53 ns in and out | met; the views leave 0.786 ns beyond the block's 1.815 ns share at 7.60 ns | R21, readback |
| result and `line_sync` budget | 3.83 ns in and out | met; 0.145 ns beyond the share on `m_axis_tready` (0.846 in 1.2) | R21, readback |
| APB budget | 8 ns in and out | met | R21 |
| no logic after the `s_axis_tready` flop | one buffer at most | one port buffer on every functional output | R21, `make port-path` |
| throughput | 128 cycles a point | 128 | R21 bench, workload |
| latency after the last beat | 160 cycles | 156 | R21 bench, workload |
| starting utilization | 53% at RTL freeze, outline fixed | 51.55% synthesized, 54.09% with scan flops, 56.03% routed | R21, `make utilization` |
| outline | 1.5:1, fixed at RTL freeze (at most 2,434,200 um2) | 1910.88 x 1273.86 um, 2,434,194 um2 | R21 |
| pins and supply straps (releases 1.1 to 1.3) | those of release 1.0 | the LEF's pins, straps and obstructions equal 1.2's, antenna figures aside | R22, `make eco-views-check` |
| signal layers | Metal1 to Metal5 | signals on Metal1 to Metal5 only, TopMetal2 empty | R21, `make tm2-check` |
| power grid | Metal5 and TopMetal1 | Metal1 rails to TopMetal1 straps, Metal5 over the SRAMs | R2, R21 |
| static IR drop | 3% a rail | 0.089% (1.07 mV on `VDD`) (supply at chip-grid crossings) | R21 |
| period | at most 7.60 ns | 7.60 ns, SIGNOFF PASS at every corner and mode | R21 |
| placed cells | at most 32,000 | 31,694 (27,319 synthesized) | R21, `make cell-kinds` |
| cell area | at most 545,000 um2 | 527,504 um2 | R21 |
| power | at most 42.5 mW, bench workload at 7.60 ns | 42.26 mW at typical, clock 5.60 mW | R21 |
| change on the 1.2 database (release 1.3) | frozen ports, pins, pin order, outline, placement, clock tree | no change beyond the listed cells | R21, `frozen` |
| cells added less removed (release 1.3) | at most 600 | 301 (413 added, 112 removed, none resized or moved, 1,083 nets rerouted) | R21 |
| cells added (release 1.3) | at most 900 | 413 | R21 |
| release 1.2 rebuilt | its figures unchanged | final DEF byte for byte R19's, SIGNOFF PASS | R21 |
| full scan | every flop | 4,167 flops in 8 chains, shift simulated | R21, `make scan-check` |
| clock gating | throughout | 91.2% of flops behind a gate, every group of more than four held bits gated or listed | R21, `make clock-gating` |
| DRC and LVS | clean, no waiver | 0 markers with the main and the extra rules (862), LVS clean | R21, R22 |
| coverage | 90% of lines and branches | 99.4% and 98.7% by the locked testbench with its patch | R21 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20; the drawn mutant of the new unit caught | R21 |

## Status

Release 1.3 is signed off: run R21 gave SIGNOFF PASS on every check that applies for both configurations, release
1.2 (`signoff/charlock_cpe.toml`, its final DEF byte for byte R19's) and the change on its database
(`signoff/charlock_cpe_eco1.toml`), on layouts rebuilt from a clean checkout, and the project's own checks (`make
checks` and `make eco-checks`: scan shift, reset X, lane loop slack, utilization, template SRAM pin cone, TopMetal2,
port paths, cell kinds, clock gating) pass on both. The release run R22 is recorded in `runs/r22_release.rst`.

Release 1.3 is a functional change made the way a late change is made to a signed-off block. The RTL, constraints,
flow and sign-off configuration of release 1.2 stay as they are (rtl/ and constraints/ are in the lock), the change
is kept as patches in `eco/` that make applies to a copy under build/, and a scripted stage copies the changed
registers' cones from the synthesized patched RTL into the routed database of release 1.2, taking routed nets of the
same function instead of copies, with every other cell locked (R21). The testbench and the model carry the new
fields as patches too, with one new testbench run.

What the sign-off leaves out, and known weaknesses:

- The change costs the `m_axis_tready` input most of its margin: the views leave 0.145 ns beyond the macro's share
  at 7.60 ns, where release 1.2 left 0.846 ns. The handshake's net in the output stage now also feeds the line
  statistics (0.524 ns), and the statistics flops behind the new gate raise the largest `clk` insertion delay from
  1.867 to 2.044 ns, which moves the chip's balance point (0.177 ns). The budget is met, but with little to spare.
- The new gate copies hang on tree nets one level above the leaves. Two of them slowed the leaves below
  `clkbuf_6_15__f_clk` by up to 0.13 ns, which costs lane 2's product path 0.134 ns (still +0.650 ns), and the
  setup WNS falls from +0.339 to +0.155 ns on a path of release 1.2 whose leaf took two of the running counts.
- The endpoints whose function changed are found by random simulation of the two synthesized netlists, which
  proves nothing; the sign-off run's `equiv` and `rtl` checks prove the final netlist equal to the patched RTL.
- The kit's extra DRC rules are left out of the whole run (`[decks] extra_rules = false`, as a release of over
  10,000 cells does), since they take about two hours. A DRC run with them passed on release 1.3's layout (R22)
  and on release 1.2's (R20).
  Density rules are not checked, since metal fill is left to the chip.
- The planned Metal5 straps over the standard cells are not built. Two tries failed (R2): straps at 50.4 um and at
  52.92 um between the rails both stopped the grid generator (PDN-0179), because Metal5 runs parallel to the Metal1
  rails, taps none of them, and left bands of rails without a via stack to TopMetal1. Straps laid over the rails
  themselves were not tried, since the rails fed straight from TopMetal1 keep the drop under 0.1%.
- The clock tree was not brought to release 1.0's 1.65 ns and 0.22 ns: its insertion delay is 1.88 ns and its skew
  0.50 ns at the slow corner in release 1.3 (1.87 and 0.29 ns in 1.2, 1.80 and 0.30 ns in 1.1), the skew now set by
  the statistics flops behind the new gate, and the worst clock slew is 145 ps against the limit of 150 (90 ps in
  1.2). The one tree that reached 1.57 ns, with `sg13g2_buf_4`
  leaves where the load asks for them, cost 0.7 mW of clock power and left the power goal 0.06 mW (R18).
- Global routing still leaves 22 tracks over the adjusted capacity in 17 gcell edges (91 in R17), at the east edge
  of the lane grid where the lanes' sums enter the peak stage and at one spectrum SRAM corner; each has free tracks,
  and detailed routing ends clean, but detailed routing does not start from none (R18).
- Five mutants survive within the bars on release 1.3's sources (R21): two of the spectrum buffer's word-ownership
  rule, which the first-beat rule hides at 16 lanes (see the design review), a gate's clock inversion, the reset of
  a lane group's last-tap flag and the core reset of the synchronous-clear generator; release 1.2 had the template
  SRAM pin registers' clear in place of the last (R19). The template address register
  that followed every array read (mutant 105 in 1.1) is caught by the second testbench, which sign-off counts in the
  whole run but not in the release run, where only the design's own bench binds; there it still survives.
- The register copies are shown equal to the registers they replace by RTL assertions in every bench run and by the
  unchanged bench results, not by a proof between the RTL of releases 1.1 and 1.2.
- The hand-off SPEF files scale one nominal extraction to the corners (capacitance at 1.12 and 0.88 times), as
  sign-off does, since the platform has no extraction rules by corner (see the integration notes).
- From a random start state without a reset, some RTL assertions fire before the first reset; the sign-off runs
  start from reset, and netlist runs have no assertions.
- Scan is checked by shifting every chain; no ATPG pattern set or fault coverage is produced.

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

Open or unchecked, each as listed under Status: the smaller margin on `m_axis_tready` and the later balance point
of `clk`, the clock tree's insertion delay and skew, global routing that leaves tracks over its adjusted capacity in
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

Open or unchecked, each as listed under Status: the clock tree's insertion delay and skew against release 1.0's,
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

Open or unchecked, each as listed under Status: metal fill and density (the chip's), ATPG and fault coverage, a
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
| `make test` | what CI runs: model tests, the bench on the RTL with coverage and mutants, the same on release 1.3's patched sources (`make eco-test`), the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow from synthesis to the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`make checks`), then the same for release 1.3's change (`make eco-signoff`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off runs |
| `make eco-views` | release 1.3: the patched sources, their synthesis, the change on the routed database of release 1.2, the final layout and its views in `build/eco1/` |
| `make eco-checks` | the project's own checks on release 1.3's layout |
| `make eco-views-check` | release 1.3's views read back, and its LEF compared with release 1.2's (`eco-lef-check-bad` shows the compare failing) |
| `make checks` | the project's own checks on the final layout: scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds (with the endpoints behind the hold buffers), clock gating |
| `make checks-bad` | each of the project's own checks run on a damaged copy of its input, where it must fail |
| `make views-check` | the hand-off views read back: LEF against the die and pin plan, Liberty against the port budgets, netlist against the routed database, SPEF against the netlist (`views-check-bad` shows it failing) |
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
| `signoff/` | the sign-off configurations of release 1.2 and of the change of release 1.3, the locked limits and the list of open items |
| `eco/` | release 1.3 as a change: patches to the RTL, the model and both testbenches, the change's design description, the patch plan and the scripted stages that apply it to the routed database |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |
