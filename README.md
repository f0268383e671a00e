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

The routed top of commit 2722b9f (`make -f flow/ire_top/Makefile picture`):
the eight partitions in their slots and orientations, the top's logic in the
centre slot with the keep-out at its upper left, the west pins with the APB
band below the centre slot, and the channels that carry the broadcast and the
partial sums. The partition's own picture is `doc/images/ire_part.png`
(`make -C flow/ire_part picture`).

## Status

Release 1.2 places spare cells in both levels, so that a functional fix
after tape-out can be made in the metal masks alone, and adds the stage that
makes such a change on a copy of the released database (`flow/eco/`, the
specification's sections Spare cells and Changes in metal). The partition
holds 37 groups of RVT spares (795 cells, 71.3 um2) and the top 45 (787
cells, 74.3 um2); every register has a group's centre within 19.44 um in the
partition (rule 20 um) and 27.05 um at the top (rule 30 um) (`make spares`,
`runs/spares-12.rst`). The mix comes from three sample fixes at each level,
each worked through as a minimal patch and proven equal to its resynthesized
design (`make eco-samples`, `runs/eco-samples.rst`). The partition's outline
is derived at 53 % with the spares: 139.698 x 113.67 um (15,879.5 um2, goal
15,450 to 16,250 um2), and the top follows at 467.046 x 373.41 um.

On the layouts of commit 2722b9f, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of that commit, beside the lock, gave SIGNOFF PASS at both levels: the partition with 29 checks passed and the top with 30, and every own check, the views' check and the tables passed, in 7,070 s
(`runs/release-2722b9f.rst`). The base layers of both levels are committed
as digests in `eco/base`, and the stage's first step rebuilds the release and
stops on any difference. Its rehearsal on copies (an inverter pair into one
register's data input and a spare flip-flop cloning one register, at each
level, the partition's carried through the top) moved no untouched net,
kept the partition's views within 0.01 ps of the release, and timed flat
328 of 328. Its sign-off passed at both levels, run from the committed
patches in order, the partition's run read by the top's: SIGNOFF PASS at
the partition (30 passed, run `rehearsal-part-12b`) and at the top (31
passed, `levels` against that partition run, run `rehearsal-top-12b`),
`frozen` counting 1 cell added, 1 removed, none moved and 9 nets rerouted
at each level (`runs/eco-rehearsal-12.rst`). No sign-off row is pending. Each release's commit is named
beside its tag in `doc/release_notes.rst`, since a checkout may come without
tags.

The sign-off counts every partition at `u_part0`'s power, 42.96 mW, and
gives the block 351.22 mW (goal at most 379.0 mW); the spares add leakage
only. Measured one by one (`make power-eight`, run
`power-eight-12`), the eight partitions draw 42.96 to 43.09 mW, 344.20 mW
together; with the top's own logic (7.54 mW, the sign-off's block figure less
eight times `u_part0`'s) the block draws 351.74 mW.

Open items:

- Mutants: each level's mutant check passes its bars. The partition's two
  survivors (25 and 102) change no output, by proofs (`make
  formal-mutants`). At the top, `ire_front_steps.sv` line 31 in `u_part0`
  alone moves input beats at `s_axis_in_tready` within what the Interface
  specification allows, so neither a proof nor a test can close it; see
  `tb/README.rst`. The top's draw on the gated RTL holds survivors
  96, 103 and 108 in single partitions, as in release 1.1: 103 and 108 are
  one mutant of `ire_front_sparse_encoder.sv` line 50, which the encoder's
  unit bench kills; survivor 96 (`ire_psum_store.sv` line 215) changes no
  port of the store, by a proof in `make formal-mutants`, and breaks the
  store's bypass assertion, which a directed case of `back_tb` reaches on
  every run.
- The sign-off's DRC draws its deck on a sample of windows; the rest of each
  die was not checked by DRC. Four draws of the top's windows (the release
  run's and seeds 1 to 3) cover 358 of 1,786 windows each, and about 870 distinct windows together
  (fingerprinted by file size, `runs/top-drc-111.rst`); the other half of the
  die was checked by no draw. ASAP7 has no LVS deck: the LVS
  traces metal and vias to the cells' pins and extracts no device.
- Figures that rest on the SRAMs (their timing, power and drop) are
  estimates, because the SRAMs have typical-only views and a stated power.
- The top's setup fell from +48.5 ps to +31.9 ps with the spares, on the
  weight input path `s_axis_wgt_tdata[62]`. Traced with `make -f
  flow/ire_top/Makefile port-trace` on this release and a rebuild of 1.1.1
  (`runs/spares-12.rst`): the clock tree moved reference and capture alike;
  the loss is in the input's hold chain, whose first buffer now sits 19 um
  from the pin, and its larger cells. The chain's five buffers leave +52.8 ps
  of hold at FF, more than needed, in both releases; the released layout
  keeps them.
- The rehearsal (`runs/eco-rehearsal-12.rst`): a taken spare
  flip-flop stays outside the scan chains. The sample patches are proven on
  the synthesized netlists, not on the final ones (`runs/eco-samples.rst`).
- The views' check times the layout with the router that writes the views,
  compares clock-to-output at the tables' load points only, and is not in CI;
  the partition's abstract still obstructs its whole outline.

| target | specification | measured | run (commit of the layouts) |
|---|---|---|---|
| core clock at SS, partition | 941 ps | setup +54.7 ps, hold +9.8 ps (FF), both modes, 5 % OCV | release-part-2722b9f (2722b9f) |
| core clock at SS, top | 941 ps | setup +31.9 ps, hold +9.7 ps (FF), both modes, 5 % OCV | release-top-2722b9f (2722b9f) |
| flat timing, both levels | every partition port within its budget in all eight contexts | 328 of 328 checks; every judged port pin within budget in func and shift at SS and FF, worst `bcast_data` +83.9 ps | release-2722b9f (2722b9f) |
| broadcast latency | at most 4 cycles, equal for all eight | 4 registers from the port, 3 cycles from the port register, equal for all eight | flat-first |
| rate | at most 256/N + 4 = 36 cycles a pixel | 34.26 (zeros from data), 33.37 (independent zeros) | bench `test=workload`, `test=independent`, signoff-top-53 |
| expansion lanes | 6 to 10 | 8 | bench `test=workload` |
| zeros in the workload | 45 % to 55 % | 50 % expanded, 50 % projection input | bench `test=workload` |
| partition cells | 27,000 planned, at most 1.5 times that synthesized | 22,262 synthesized (28,320 in 1.0.1), 26,925 in the final layout, 795 of them spares | release-part-2722b9f (2722b9f) |
| top cells | 14,000 planned, at most 1.5 times that synthesized | 12,689 synthesized (16,076 in 1.0.1), 21,710 in the final layout, 787 of them spares | release-top-2722b9f (2722b9f) |
| SLVT share | at most 25 % | 6.53 % partition, 8.18 % top (final netlists, fill and tap cells left out) | own check, release-2722b9f (2722b9f) |
| partition utilization | 53 % | 53.14 % on the final layout, spares included | release-part-2722b9f (2722b9f) |
| partition outline | rectangle, pins in the lower half of the east edge | 139.698 x 113.67 um (15,879.5 um2; core 138.618 x 112.59 um, ring 0.54 um), 205 pins there | release-part-2722b9f (2722b9f) |
| top aspect and channels | 1.25; at most 12 um | 467.046 x 373.41 um (174,400 um2), 1.2508; 8.08 to 11.99 um | release-2722b9f (2722b9f) |
| keep-out and corridor | no cells or M1-M7 within 2 um; M6-M7 corridor north | blockages in place, no cell within 2 um (floorplan check 14 of 14); the top's LEF leaves both free (views check `lef-free`, `lef-cover`) | release-2722b9f (2722b9f) |
| port edges | inputs and APB west, output east, none north or south | every top pin on its edge and at least 12 um from the north and south edges (`scripts/pin_plan.py`) | release-2722b9f (2722b9f) |
| routing layers | partition M1-M5, top M2-M7, M8-M9 power | as specified, 0 router violations at both levels | release-part-2722b9f, release-top-2722b9f (2722b9f) |
| static IR drop | 1.0 % partition, 1.5 % top, 2.5 % in all | partition 0.59 % VDD, 0.59 % VSS; top 1.18 % VDD, 1.38 % VSS | release-part-2722b9f, release-top-2722b9f (2722b9f) |
| power | at most 45.9 mW a partition, 379.0 mW the block | 42.96 mW a partition (`u_part0`; all eight 42.96 to 43.09 mW); the block 351.22 mW as the sign-off counts it, 351.74 mW from the eight measured partitions and the top's own 7.54 mW (workload run) | release-part-2722b9f, release-top-2722b9f, power-eight-12 (2722b9f) |
| scan | 8 chains a partition, 17 at the top; every gate open in shift | all chains pass the shift simulation; capture with `scan_en` low: 40 of 46 gates closed in the partition and 330 of 417 in the block, every register behind them holds its value; spare flip-flops are in no chain | release-2722b9f (2722b9f) |
| equivalence | final netlist equal to the RTL | proved at both levels | release-part-2722b9f, release-top-2722b9f (2722b9f) |
| coverage and mutants | 90 %; the sign-off bars | partition 100 % lines and branches, mutants 29 of 30 and 19 of 20; top 99.81 % lines and 99.75 % branches, mutants 30 of 30 and 17 of 20 | release-part-2722b9f, release-top-2722b9f (2722b9f) |
| DRC, LVS | clean | both levels clean on their sampled windows (partition 36 of 168 windows; top 358 of 1,786 windows); LVS clean | release-part-2722b9f, release-top-2722b9f (2722b9f) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | both levels, a Liberty for each mode and corner, the top's LEF with the keep-out and corridor free; read back and timed against the layouts in each mode at every load index, 2 ps early and late: 396 of 396; 19 of 19 planted cases fail | release-2722b9f, views-cases-12 (2722b9f) |
| spare cells | a group within 20 um of every register in the partition, 30 um at the top | 37 groups (795 cells, 71.3 um2), worst register 19.44 um; 45 groups (787 cells, 74.3 um2), worst 27.05 um; ties on every input, outputs open, no flop on a clock or chain (`make spares`) | spares-12 (2722b9f) |
| change in metal | base layers as released, untouched wiring held, views within 1 ps | rehearsal at both levels: digests equal, 0 untouched nets moved, views within 0.01 ps, `frozen` 1 added, 1 removed, 0 moved, 9 nets rerouted at each level, flat 328 of 328; sign-off PASS at the partition (30 passed) and at the top (31 passed, `levels` against that partition run) | rehearsal-part-12b, rehearsal-top-12b, rehearsal-flat-12b (2722b9f) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Python reference model and cycle model |
| `tests/` | unit benches, four-state benches, model checks and cases the own checks must fail on |
| `constraints/` | SDC by level and mode (`func`, `shift`), and each level's layout SDC |
| `flow/` | each level's layout scripts for OpenROAD-flow-scripts, the spare stage, the top's repair stage (`7_eco`), the stage for changes in metal (`flow/eco`), the hand-off views |
| `eco/` | the base-layer digests of the release, the sample fixes and the rehearsal's patches |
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
with the placed-design check, its equivalence check, scan shift
simulation, the check of its grid vias on the SRAM pins, the spare check, the base-layer digest check and the minimal-patch tool, each with its planted cases, the top's flow through placement and its equivalence check, the
sign-off command's early runs of both levels, the floorplan check, the SLVT
share and the cases that the own checks must fail on. It prints `N passed, N
failed`.

`make all` builds both levels to GDS in `build/` (best made a link to a folder
under `/var/cache`), the top through its ECO stage. `make signoff`
(`scripts/signoff_all.sh`) does that, runs the sign-off command at both
levels, checks that the committed feed points are those of the layout, runs
the project's own checks on the final layouts (the four-state benches, the
scan shift simulation of every chain at both levels, the floorplan check, the
SLVT share, the grid vias on macro pins (`make macro-pin-vias`), the spare groups (`make spares`) and the flat timing of both levels with every partition port
against its budget), and builds and checks the hand-off views and tables.
Each step is timed in `build/signoff_all/summary.txt`. `make signoff
SIGNOFF_FLAGS=--release` runs the sign-off command with its release bars.

`make eco-samples` works the sample fixes of `eco/samples` through as minimal
patches. The stage for changes in metal is described in `flow/eco/README.rst`:
`make eco-base-part` and `make eco-base-top` rebuild the release and compare
it with the committed digests, `make eco-rehearsal-top` runs the rehearsal on
copies at both levels, `make eco-flat` times it flat, and
`signoff/ire_part_eco.toml` and `signoff/ire_top_eco.toml` sign it off:
`signoff run signoff/ire_part_eco.toml` first and `signoff run
signoff/ire_top_eco.toml` after it, since the top's `levels` and power read
the partition's run in `build/signoff/ire_part_eco`.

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
- `doc/release_notes.rst`: what releases 1.0, 1.0.1, 1.1, 1.1.1 and 1.2 hold, each tag's commit, the commit whose figures
  it carries, and its open items.
