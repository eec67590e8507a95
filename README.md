# Charlock-CPE

Charlock-CPE is the matched-filter peak extractor of a chromatic confocal line sensor. For each of the 128 points
of a line it takes a corrected spectrum of 512 pixels on a 64-bit AXI4-Stream input, correlates it with one of 256
templates around the spectrum's coarse maximum in a 16-lane MAC array, interpolates the peak, and returns position
and amplitude as one 32-bit word on an AXI4-Stream output, one point every 128 cycles. It is one flat hard macro,
`charlock_cpe`, in IHP SG13G2 at 117.5 MHz, with about 35,000 placed cells, six SRAMs, full scan and clock gating.

![Routed layout](runs/layout.png)

The routed layout, 1911 x 1274 um: template SRAMs along the north and south edges, spectrum SRAMs at the west end of
the middle band, the MAC array between them and the peak and output stages by the east edge. `make picture` draws it
from the GDS.

## Targets and results

Each figure comes from run R12 (`runs/r12_closure.rst`), the whole sign-off with `make signoff` of the layout built
from a clean checkout of commit `cbf1f86`, unless the run column says otherwise. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and parasitics extracted from the layout; hold is also checked at the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 8.51 ns, 255 ps uncertainty | WNS +0.841 ns, TNS 0 (a lane product register) | R12 |
| hold, all corners | 50 ps uncertainty | WNS +0.082 ns (fast corner, spectrum SRAM data pin) | R12 |
| APB clock `pclk` | 20 ns, 600 ps uncertainty, asynchronous | met, crossings bounded at 8.0 ns | R12 |
| scan shift mode `shift` | 25 MHz | setup +5.90 ns, hold +0.082 ns | R12 |
| accumulator loop, every lane | no exception, slack listed | worst +1.057 ns (lane 15), all 16 met, table in R12 | R12, `make lane-slack` |
| spectrum input budget | 5.53 ns in and out | met; the views leave 1.38 ns beyond the block's share | R12, R13 readback |
| result and `line_sync` budget | 3.83 ns in and out | met | R12 |
| APB budget | 8 ns in and out | met | R12 |
| no logic after the `s_axis_tready` flop | one buffer at most | one port buffer on every functional output | R12, `make port-path` |
| throughput | 128 cycles a point | 128 | R12 bench, workload |
| latency after the last beat | 160 cycles | 156 | R12 bench, workload |
| starting utilization | 53% | 52.73% synthesized, 55.41% with scan flops, 57.88% routed | R12, `make utilization` |
| outline | 1.5:1, fixed at RTL freeze (at most 2,434,200 um2) | 1910.88 x 1273.86 um, 2,434,194 um2 | R12 |
| signal layers | Metal1 to Metal5 | signals on Metal1 to Metal5 only, TopMetal2 empty | R12, `make tm2-check` |
| power grid | Metal5 and TopMetal1 | Metal1 rails to TopMetal1 straps, Metal5 over the SRAMs | R2, R12 |
| static IR drop | 3% a rail | 0.069% (supply at chip-grid crossings) | R12 |
| size | about 31,000 cells | 29,364 synthesized, 35,455 placed (+6,091, by kind in R12) | R12, `make cell-kinds` |
| full scan | every flop | 4,347 flops in 8 chains, shift simulated | R12, `make scan-check` |
| clock gating | throughout | 88.8% of flops behind a gate, every group of more than four held bits gated or listed | R12, `make clock-gating` |
| DRC and LVS | clean, no waiver | 0 markers with the main and the extra rules, LVS clean | R12, R13 |
| power | | 39.0 mW at typical over two lines, clock 5.5 mW | R12 |
| coverage | 90% of lines and branches | 99.4% and 98.6% | R12 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | R12 |

## Status

The block is signed off: run R12 gave SIGNOFF PASS on every check that applies, on a layout rebuilt from a clean
checkout, and the project's own checks (`make checks`: scan shift, reset X, lane loop slack, utilization, template
SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating) pass on the same layout. The RTL was frozen at
`be6ce7c`; since then only clock gates have been added (`88e8232`), on the register file, the APB bridge and the
rarely loaded groups of the input, sequencer and output.

What the sign-off leaves out, and known weaknesses:

- The kit's extra DRC rules are left out of the whole run (`[decks] extra_rules = false`, as a release of over
  10,000 cells does), since they take almost two hours. A DRC run with them is made on the released layout (R13).
  Density rules are not checked, since metal fill is left to the chip.
- The planned Metal5 straps over the standard cells are not built. Two tries failed (R2): straps at 50.4 um and at
  52.92 um between the rails both stopped the grid generator (PDN-0179), because Metal5 runs parallel to the Metal1
  rails, taps none of them, and left bands of rails without a via stack to TopMetal1. Straps laid over the rails
  themselves were not tried, since the rails fed straight from TopMetal1 keep the drop under 0.1%.
- Four mutants survive within the bars. Two of them show that at 16 lanes the spectrum buffer's word-ownership rule
  never binds, because the first-beat rule already holds the input back (see the design review). One keeps the
  synchronous clear of the template SRAM pin registers from asserting, so a template write that meets a core reset
  is always finished; the interface allows it to be done whole or not at all, so no legal test can tell. One
  inverts the clock of the template read-back register's gate, which then loads half a cycle early; every input of
  that register changes only at rising edges, so no cycle-based test can tell the two apart.
- The hold repair margin of 0.15 ns puts 624 hold buffers in, 514 more than a margin of 0.05 ns, which still closed
  hold at +0.035 ns (R11). Most go into the lanes' result registers, and the flow keeps the larger margin for the
  SRAM input pins.
- The hand-off SPEF files scale one nominal extraction to the corners (capacitance at 1.12 and 0.88 times), as
  sign-off does, since the platform has no extraction rules by corner (see the integration notes).
- From a random start state without a reset, some RTL assertions fire before the first reset; the sign-off runs
  start from reset, and netlist runs have no assertions.
- Scan is checked by shifting every chain; no ATPG pattern set or fault coverage is produced.

## Release 1.0

Release 1.0 is the layout built from a clean checkout of commit `abc71a8` by `make signoff SIGNOFF_FLAGS=--release`
(run R13, `runs/r13_release.rst`): SIGNOFF PASS with nothing open, `make checks` and `make views-check` passing.
Its figures are those recorded in `runs/signoff.csv` by R12 (commit `e313818`), which the release run compared and
matched; the final DEF is the same byte for byte. The kit's extra DRC rules passed on the same layout (R13). The
chip team's notes are `doc/release_notes.rst` and `doc/integration.rst`.

Closed: every sign-off check at the slow, typical and fast corners in the functional and shift modes, the locked
outline, DRC with the kit's main and extra rules, LVS, static IR drop, power, coverage and mutants, equivalence with
the RTL, the project's own checks, and the readback of every hand-off view.

Open or unchecked, each as listed under Status: metal fill and density (the chip's), ATPG and fault coverage, a
memory test of the SRAMs, timing of the scan capture mode, corner extraction of the SPEF views (scaled from one
nominal extraction), four surviving mutants, and assertions from a random start state.

## Building and checking

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, the bench on the RTL with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make bench` | the sign-off command's design and bench checks on the RTL |
| `make final views picture` | the flow from synthesis to the routed GDS, the hand-off views and `runs/layout.png` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks (`make checks`); `SIGNOFF_FLAGS=--record` or `--release` is passed to the sign-off run |
| `make checks` | the project's own checks on the final layout: scan shift, reset X, lane loop slack, utilization, SRAM pin cone, TopMetal2, port paths, cell kinds, clock gating |
| `make checks-bad` | each of the project's own checks run on a damaged copy of its input, where it must fail |
| `make views-check` | the hand-off views read back: LEF against the die and pin plan, Liberty against the port budgets, netlist against the routed database, SPEF against the netlist (`views-check-bad` shows it failing) |
| `make path-groups` | the worst setup path of each group of the closing report, on the sign-off parasitics |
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
| `tests/` | the case generator, generated vectors in `tests/cases/`, model tests and bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow's Tcl stages (floorplan, scan, power grid, placement, clock trees, global and detailed routing, ECO, finish) and settings, driven by `flow/flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |
