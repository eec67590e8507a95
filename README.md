# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2, with about 31,000 placed cells, six SRAMs, full scan and clock gating. Release 1.2 is
closed at 7.60 ns (131.6 MHz), a speed grade for an 8 kHz line rate, and the same layout serves the specification's
117.5 MHz and every period in between.

![Routed layout](runs/layout.png)

The routed layout of release 1.2, 1911 x 1274 um: template SRAMs along the north and south edges, spectrum SRAMs at
the west end of the middle band, the 16 lanes on a 4 x 4 grid east of them and the peak and output stages by the
east edge. `make picture` draws it from the GDS.

## Targets and results

Each figure comes from run R19 (`runs/r19_closing.rst`), the whole sign-off with `make signoff` of the layout built
from a clean checkout of commit `0be96c4`, unless the run column says otherwise. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and parasitics extracted from the layout; hold is also checked at the fast corner. The
figures of releases 1.1 and 1.0 are in R15 and R12.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty; 7.60 ns in release 1.2 | WNS +0.339 ns at 7.60 ns, TNS 0 (output stage to sequencer) | R19 |
| hold, all corners | 50 ps uncertainty | WNS +0.045 ns (fast corner) | R19 |
| APB clock `pclk` | 20 ns, 600 ps uncertainty, asynchronous | met, crossings bounded at 7.0 ns | R19 |
| scan shift mode `shift` | 25 MHz | setup +6.16 ns, hold +0.045 ns | R19 |
| accumulator loop, every lane | no exception, slack listed | worst +0.825 ns (lane 2), all 16 met, table in R19 | R19, `make lane-slack` |
| spectrum input budget | 5.53 ns in and out | met; the views leave 0.954 ns beyond the block's 1.815 ns share at 7.60 ns | R19, readback |
| result and `line_sync` budget | 3.83 ns in and out | met | R19 |
| APB budget | 8 ns in and out | met | R19 |
| no logic after the `s_axis_tready` flop | one buffer at most | one port buffer on every functional output | R19, `make port-path` |
| throughput | 128 cycles a point | 128 | R19 bench, workload |
| latency after the last beat | 160 cycles | 156 | R19 bench, workload |
| starting utilization | 53% at RTL freeze, outline fixed | 51.55% synthesized, 54.09% with scan flops, 55.81% routed | R19, `make utilization` |
| outline | 1.5:1, fixed at RTL freeze (at most 2,434,200 um2) | 1910.88 x 1273.86 um, 2,434,194 um2 | R19 |
| pins and supply straps (releases 1.1 and 1.2) | those of release 1.0 | the LEF's pins, straps and obstructions equal 1.0's and 1.1's, antenna figures aside | R19 |
| signal layers | Metal1 to Metal5 | signals on Metal1 to Metal5 only, TopMetal2 empty | R19, `make tm2-check` |
| power grid | Metal5 and TopMetal1 | Metal1 rails to TopMetal1 straps, Metal5 over the SRAMs | R2, R19 |
| static IR drop | 3% a rail | 0.089% (1.06 mV on `VDD`) (supply at chip-grid crossings) | R19 |
| period (release 1.2) | at most 7.60 ns | 7.60 ns, SIGNOFF PASS at every corner and mode | R19 |
| placed cells (release 1.2) | at most 32,000 | 31,393 (27,180 synthesized), by kind in R19 | R19, `make cell-kinds` |
| cell area (release 1.2) | at most 545,000 um2 | 522,359 um2 | R19 |
| power (release 1.2) | at most 42.5 mW, bench workload at 7.60 ns | 41.98 mW at typical, clock 5.42 mW | R19, `make power-groups` |
| full scan | every flop | 4,126 flops in 8 chains, shift simulated | R19, `make scan-check` |
| clock gating | throughout | 91.5% of flops behind a gate, every group of more than four held bits gated or listed | R19, `make clock-gating` |
| DRC and LVS | clean, no waiver | 0 markers with the main and the extra rules, LVS clean | R19, R20 |
| coverage | 90% of lines and branches | 99.4% and 98.6% | R19 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (18 of 20 by the locked testbench alone) | R19 |

## Status

Release 1.2 is signed off: run R19 gave SIGNOFF PASS on every check that applies, at 7.60 ns, on a layout rebuilt
from a clean checkout, and the project's own checks (`make checks`: scan shift, reset X, lane loop slack,
utilization, template SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating) pass on the same layout. The
release run R20 is recorded in `runs/r20_release.rst`.

Release 1.2 closes the block at 7.60 ns with its function, outline, pins and port budgets in nanoseconds unchanged
(R17 to R19). The tap is registered once for each pair of lanes and the first-tap flag once a lane, so that the
product and accumulator paths no longer fan out across a quadrant; the spectrum SRAMs stand 60 um from the west
edge, which ended the global routing overflow beside them; the gap between them and the lane grid is kept for
routing; and the clock tree is built to a skew limit of 0.08 ns. A second testbench (`tests/template_access_tb.sv`)
makes register-file accesses to template SRAMs while the array reads others.

What the sign-off leaves out, and known weaknesses:

- The kit's extra DRC rules are left out of the whole run (`[decks] extra_rules = false`, as a release of over
  10,000 cells does), since they take about two hours. A DRC run with them passed on the released layout (R20).
  Density rules are not checked, since metal fill is left to the chip.
- The planned Metal5 straps over the standard cells are not built. Two tries failed (R2): straps at 50.4 um and at
  52.92 um between the rails both stopped the grid generator (PDN-0179), because Metal5 runs parallel to the Metal1
  rails, taps none of them, and left bands of rails without a via stack to TopMetal1. Straps laid over the rails
  themselves were not tried, since the rails fed straight from TopMetal1 keep the drop under 0.1%.
- The clock tree was not brought to release 1.0's 1.65 ns and 0.22 ns: its insertion delay is 1.87 ns and its skew
  0.29 ns at the slow corner (1.80 and 0.30 ns in 1.1). The one tree that reached 1.57 ns, with `sg13g2_buf_4`
  leaves where the load asks for them, cost 0.7 mW of clock power and left the power goal 0.06 mW (R18).
- Global routing still leaves 22 tracks over the adjusted capacity in 17 gcell edges (91 in R17), at the east edge
  of the lane grid where the lanes' sums enter the peak stage and at one spectrum SRAM corner; each has free tracks,
  and detailed routing ends clean, but detailed routing does not start from none (R18).
- Five mutants survive both testbenches within the bars (R19): two of the spectrum buffer's word-ownership rule,
  which the first-beat rule hides at 16 lanes (see the design review), the synchronous clear of the template SRAM pin
  registers, a gate's clock inversion, and the reset of a lane group's last-tap flag. The template address register
  that followed every array read (mutant 105 in 1.1) is caught by the second testbench, which sign-off counts in the
  whole run but not in the release run, where only the design's own bench binds; there it still survives.
- The register copies are shown equal to the registers they replace by RTL assertions in every bench run and by the
  unchanged bench results, not by a proof between the RTL of releases 1.1 and 1.2.
- The hand-off SPEF files scale one nominal extraction to the corners (capacitance at 1.12 and 0.88 times), as
  sign-off does, since the platform has no extraction rules by corner (see the integration notes).
- From a random start state without a reset, some RTL assertions fire before the first reset; the sign-off runs
  start from reset, and netlist runs have no assertions.
- Scan is checked by shifting every chain; no ATPG pattern set or fault coverage is produced.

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
| `make test` | what CI runs: model tests, the bench on the RTL with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow from synthesis to the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`make checks`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run |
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
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |
