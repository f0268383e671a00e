# Dereham-IRE

Dereham-IRE is a sparse-activation inverted-residual convolution engine for a
phone NPU, in ASAP7 at 941 ps. It computes one layer of 1x1 expansion, ReLU6,
3x3 depthwise convolution, ReLU6, 1x1 projection, requantization and residual
add, with INT8 weights and unsigned 8-bit activations. Eight copies of one
hardened partition (`ire_part`, 16 expanded channels each) sit around the top
level (`ire_top`), which broadcasts pixels and weights, sums the partial sums
and sequences the rows. Interfaces are AXI4-Stream for pixels, residual,
weights and output, and APB3 for configuration.

![The routed top level: eight partitions around the centre slot](doc/images/ire_top.png)

The routed top of commit a300fe5 (`make -f flow/ire_top/Makefile picture`):
the eight partitions in their slots and orientations, the top's logic in the
centre slot with the keep-out at its upper left, the west pins with the APB
band below the centre slot, and the channels that carry the broadcast and the
partial sums. The partition's own picture is `doc/images/ire_part.png`
(`make -C flow/ire_part picture`).

## Status

Release 1.1 adds clock gating: 46 gates in each partition and 49 in the top's
own logic, all behind one wrapper (`rtl/common/ire_clock_gate.sv`) on the
kit's integrated clock gate, with `scan_en` as every gate's test enable. On
the locked workload the partition draws 42.83 mW (goal at most 45.9 mW, 51.04
mW in 1.0.1) and the block 350.03 mW (goal at most 379.0 mW, 421.13 mW); the
top's own logic fell from 12.81 to 7.41 mW (`runs/power-11.rst`).

On the layouts of commit a300fe5, the partition is **signed off**: `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit e775090, beside
the lock, gave SIGNOFF PASS with 29 checks passed (`runs/release-e775090.rst`).
The top is **not signed off**. Its whole run there passed 29 checks and failed
DRC rule M4.W.3 with 4,040 markers, every one on a partition's grid via over an
SRAM's M4 supply pin. The sign-off draws the SRAMs as their LEF pins only where
the design's own DEF places them, so inside a hardened partition each via's
enclosure stands alone at the top. The rule is listed in `signoff/pending` as a
`tool:` row, and `make blackbox-markers` stands in for it: it finds all 4,040
markers on such vias. A release run fails an open row, so the top cannot give
SIGNOFF PASS with `--release` while the command reads the partitions so; the
run without it, `signoff-top-12`, gives SIGNOFF OPEN with 29 checks passed
and only that row open. Release 1.1 is
tagged `v1.1` with this item open. Releases 1.0 and 1.0.1 stay buildable from
tags `v1.0` and `v1.0.1` (`make all` from a clean clone of `v1.0.1` ran through
in 29 minutes), and their top runs passed this rule only because none of the
windows that the DRC drew held such a via. The releases are described in
`doc/release_notes.rst`.

Open items:

- The top's DRC rule M4.W.3 stays open as a `tool:` row, with its stand-in
  (above).
- Mutants: each level's mutant check passes its bars. The partition's two
  survivors (25 and 102) change no output, by proofs (`make
  formal-mutants`). At the top, `ire_front_steps.sv` line 31 in `u_part0`
  alone moves input beats at `s_axis_in_tready` within what the Interface
  specification allows, so neither a proof nor a test can close it; see
  `tb/README.rst`. On the gated RTL the top's draw holds other survivors
  in single partitions (run `signoff-top-12`). Survivors 103 and 108 are one
  mutant of `ire_front_sparse_encoder.sv` line 50, which the encoder's unit
  bench kills. Survivor 96 (`ire_psum_store.sv` line 215) changes no port of
  the store, by a proof in `make formal-mutants`, and breaks the store's
  bypass assertion, which a directed case of `back_tb` reaches on every run.
- The sign-off's DRC draws its deck on a sample of windows; the rest of each
  die was not checked by DRC. ASAP7 has no LVS deck: the LVS traces metal and
  vias to the cells' pins and extracts no device.
- Figures that rest on the SRAMs (their timing, power and drop) are
  estimates, because the SRAMs have typical-only views and a stated power.
- The locked limits plan 54,000 cells for the partition and 28,000 for the
  top, twice the estimates of the requirements' Scope; `signoff/pending`
  keeps this as the project's own row, and the table below reports the
  counts against the estimates.
- The locked goal on the partition's die area starts at 15,900 um2, about
  1 % above a 53 % outline of the gated design with the usual 0.54 um ring
  (15,743 um2). The outline keeps the 53 % core and widens the ring in x to
  1.404 um to reach the goal (die 15,938 um2).
- The views' check times the layout with the router that writes the views,
  compares clock-to-output at the tables' load points only, and is not in CI;
  the partition's abstract still obstructs its whole outline.

| target | specification | measured | run (commit of the layouts) |
|---|---|---|---|
| core clock at SS, partition | 941 ps | setup +28.1 ps, hold +7.0 ps (FF), both modes, 5 % OCV | release-part-e775090 (a300fe5) |
| core clock at SS, top | 941 ps | setup +28.5 ps, hold +7.3 ps (FF), both modes, 5 % OCV | release-top-e775090 (a300fe5) |
| flat timing, both levels | every partition port within its budget in all eight contexts | 328 of 328 checks; every judged port pin within budget in func and shift at SS and FF, worst `bcast_data` +63.8 ps | signoff-11 (a300fe5) |
| broadcast latency | at most 4 cycles, equal for all eight | 4 registers from the port, 3 cycles from the port register, equal for all eight | flat-first |
| rate | at most 256/N + 4 = 36 cycles a pixel | 34.26 (zeros from data), 33.37 (independent zeros) | bench `test=workload`, `test=independent`, signoff-top-53 |
| expansion lanes | 6 to 10 | 8 | bench `test=workload` |
| zeros in the workload | 45 % to 55 % | 50 % expanded, 50 % projection input | bench `test=workload` |
| partition cells | 27,000 estimated | 22,262 synthesized (28,320 in 1.0.1), 26,054 in the final netlist | release-part-e775090 (a300fe5) |
| top cells | 14,000 estimated | 12,755 synthesized (16,076 in 1.0.1) | signoff-top-11 (a300fe5) |
| SLVT share | at most 25 % | 4.71 % partition, 9.87 % top (final netlists, fill and tap cells left out) | own check, signoff-11 (a300fe5) |
| partition utilization | 53 % | 53.07 % on the final layout | signoff-part-11 (a300fe5) |
| partition outline | rectangle, pins in the lower half of the east edge | 140.886 x 113.13 um (15,938 um2; core 138.078 x 112.05 um), 205 pins there | signoff-part-11 (a300fe5) |
| top aspect and channels | 1.25; at most 12 um | 470.61 x 376.11 um (177,001 um2), 1.2513; 9.19 to 11.99 um | signoff-11 (a300fe5) |
| keep-out and corridor | no cells or M1-M7 within 2 um; M6-M7 corridor north | blockages in place, no cell within 2 um (floorplan check 14 of 14); the top's LEF leaves both free (views check `lef-free`, `lef-cover`) | signoff-11 (a300fe5) |
| port edges | inputs and APB west, output east, none north or south | every top pin on its edge and at least 12 um from the north and south edges (`scripts/pin_plan.py`) | signoff-11 (a300fe5) |
| routing layers | partition M1-M5, top M2-M7, M8-M9 power | as specified, 0 router violations at both levels | signoff-part-11, signoff-top-11 (a300fe5) |
| static IR drop | 1.0 % partition, 1.5 % top, 2.5 % in all | partition 0.61 % VDD, 0.67 % VSS; top 1.21 % VDD, 1.36 % VSS | release-part-e775090, release-top-e775090 (a300fe5) |
| power | at most 45.9 mW a partition, 379.0 mW the block | 42.83 mW a partition (all eight 42.83 to 42.95 mW), 350.03 mW the block (workload run) | release-part-e775090, release-top-e775090, power-11 (a300fe5) |
| scan | 8 chains a partition, 17 at the top; every gate open in shift | all chains pass the shift simulation; capture with `scan_en` low: 41 of 46 gates closed in the partition and 341 of 417 in the block, every register behind them holds its value | signoff-11 (a300fe5) |
| equivalence | final netlist equal to the RTL | proved at both levels (the top: 168 of 168 outputs, 4,540 of 4,540 registers, 1,168 of 1,168 macro inputs) | release-part-e775090, release-top-e775090 (a300fe5) |
| coverage and mutants | 90 %; the sign-off bars | partition 100 % lines and branches, mutants 29 of 30 and 19 of 20; top 99.81 % lines and 99.75 % branches, mutants 30 of 30 and 17 of 20 | release-part-e775090, release-top-e775090 (a300fe5) |
| DRC, LVS | clean | partition clean on its sampled windows; top LVS clean, DRC rule M4.W.3 open as a `tool:` row (4,040 markers, all on grid vias over SRAM pins by `make blackbox-markers`), the other rules that the command judges pass on its sampled windows | release-part-e775090, release-top-e775090 (a300fe5) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | both levels, a Liberty for each mode and corner, the top's LEF with the keep-out and corridor free; read back and timed against the layouts in each mode at every load index, 2 ps early and late: 396 of 396; 19 of 19 planted cases fail | signoff-11 (a300fe5) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Python reference model and cycle model |
| `tests/` | unit benches, four-state benches, model checks and cases the own checks must fail on |
| `constraints/` | SDC by level and mode (`func`, `shift`), and each level's layout SDC |
| `flow/` | each level's layout scripts for OpenROAD-flow-scripts, the top's ECO stage, the hand-off views |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks (floorplan, placed design, SLVT share, scan shift, flat timing, CI) |
| `doc/` | specification, interface, review table, model and integration notes |
| `runs/` | the table of runs (`runs.csv`), the sign-off figures, and a record of each run that decided something |

## Building and testing

The tests are run by `make ci`; CI calls it through `.ci/run`, which first
installs the Python packages that the model checks use. It needs the installed
tools that `tools/README.rst` lists, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenSTA and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. `make ci` runs lint,
the model checks, the unit and four-state benches, the bench with the
partitions' lockstep probe (`make lockstep`), the sign-off command's design,
bench, mutant and coverage checks at both levels, the partition's flow to GDS
with the placed-design check, its equivalence check and scan shift
simulation, the top's flow through placement and its equivalence check, the
sign-off command's early runs of both levels, the floorplan check, the SLVT
share and the cases that the own checks must fail on. It prints `N passed, N
failed`.

`make all` builds both levels to GDS in `build/` (best made a link to a folder
under `/var/cache`), the top through its ECO stage. `make signoff`
(`scripts/signoff_all.sh`) does that, runs the sign-off command at both
levels, checks that the committed feed points are those of the layout, runs
the project's own checks on the final layouts (the four-state benches, the
scan shift simulation of every chain at both levels, the floorplan check, the
SLVT share and the flat timing of both levels with every partition port
against its budget), and builds and checks the hand-off views and tables.
Each step is timed in `build/signoff_all/summary.txt`. `make signoff
SIGNOFF_FLAGS=--release` runs the sign-off command with its release bars.

`make views` writes the hand-off views of both levels to `build/handoff/`
(database, GDS, LEF, Liberty of each mode at SS and FF, netlist, SPEF and
standalone SDC of each mode, with a manifest), `make views-check` reads them back and compares
their timing with the layouts', and `make views-cases` runs that check on
views with a planted fault; see `flow/handoff/README.rst`. `make
handoff-tables` writes the port budgets, the pin plan of both levels, the
floorplan, power feed and scan tables and the flat timing report to
`build/handoff/tables/` (`scripts/README.rst`).

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, budgets and
  test plan.
- `doc/interface.rst`: every port and register, the weight format, the
  arithmetic and the behaviour under reset.
- `doc/design_review.rst`: the review table and the test or run that covers
  each case.
- `doc/model.rst`: the reference and cycle models.
- `doc/integration.rst`: the reference for the SoC's integration: ports with
  their budgets and edges, clocks, resets, scan, the power feed, the keep-out
  and the hand-off views. Its tables are generated from the final layouts
  (`make handoff-tables`, then `make doc-tables TABLE_RUN=NAME TABLE_LAYOUTS=COMMIT`).
- `doc/release_notes.rst`: what releases 1.0, 1.0.1 and 1.1 hold, the commit whose figures
  it carries, and its open items.
