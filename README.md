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

The routed top of commit b72d452 (`make -f flow/ire_top/Makefile picture`):
the eight partitions in their slots and orientations, the top's logic in the
centre slot with the keep-out at its upper left, the west pins with the APB
band below the centre slot, and the channels that carry the broadcast and the
partial sums. The partition's own picture is `doc/images/ire_part.png`
(`make -C flow/ire_part picture`).

## Status

Release 1.1.1 signs off both levels with the release bars. Release 1.1's top
failed DRC rule M4.W.3 on 4,040 markers, each the 0.12 x 0.096 um M4
enclosure of a partition's grid via over an SRAM's M4 supply pin: 0.096 um
is an even multiple of M4's minimum width, which the rule refuses on its own,
and at the top the SRAMs are empty cells, so nothing drawn merged with it.
The partition's grid now draws each via on a macro pin with the same two cuts
and a 0.12 x 0.072 um M4 enclosure, legal with or without the pin
(`runs/macro-pin-vias-111.rst`), and the `tool:` row for the rule and its
stand-in are gone. The partition's ring is back at the usual 0.54 um (die
139.158 x 113.13 um, 15,743 um2, within the new goal of 15,450 to 16,100
um2), and the top follows at 465.426 x 372.87 um.

On the layouts of commit b72d452, `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit cf94562, beside the lock, gave SIGNOFF PASS at both
levels: the partition with 29 checks passed and the top with 30, and every own check, the views' check and the tables passed, in 7,894 s (`runs/release-cf94562.rst`). The top's DRC drawn
alone with seeds 1, 2 and 3 and with the default draw found no marker of any judged rule, M4.W.3 included, on 358 of the die's 1,786 windows each, as the release run's own draw did (`runs/top-drc-111.rst`). Nothing is
pending in `signoff/pending` but the project's own row on planned cell
counts. Releases 1.0.1 and 1.1 stay buildable from tags `v1.0.1` and `v1.1`
(`make all` ran through from a clean clone of `v1.1` in 564 s, run
`tag-v1.1-build`, and from one of `v1.0.1` in run `tag-v1.0.1-build`); the releases are described in `doc/release_notes.rst`.

The sign-off counts every partition at `u_part0`'s power, 42.95 mW, and
gives the block 351.11 mW. Measured one by one (`make power-eight`), the
eight partitions draw 42.95 to 43.08 mW, 344.16 mW together; with the top's
own logic (7.49 mW, the sign-off's block figure less eight times
`u_part0`'s) the block draws 351.65 mW (goal at most 379.0 mW).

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
- The locked limits plan 54,000 cells for the partition and 28,000 for the
  top, twice the estimates of the requirements' Scope; `signoff/pending`
  keeps this as the project's own row, and the table below reports the
  counts against the estimates.
- The views' check times the layout with the router that writes the views,
  compares clock-to-output at the tables' load points only, and is not in CI;
  the partition's abstract still obstructs its whole outline.

| target | specification | measured | run (commit of the layouts) |
|---|---|---|---|
| core clock at SS, partition | 941 ps | setup +49.6 ps, hold +8.2 ps (FF), both modes, 5 % OCV | release-part-cf94562 (b72d452) |
| core clock at SS, top | 941 ps | setup +48.5 ps, hold +9.3 ps (FF), both modes, 5 % OCV | release-top-cf94562 (b72d452) |
| flat timing, both levels | every partition port within its budget in all eight contexts | 328 of 328 checks; every judged port pin within budget in func and shift at SS and FF, worst `bcast_data` +76.9 ps | release-cf94562 (b72d452) |
| broadcast latency | at most 4 cycles, equal for all eight | 4 registers from the port, 3 cycles from the port register, equal for all eight | flat-first |
| rate | at most 256/N + 4 = 36 cycles a pixel | 34.26 (zeros from data), 33.37 (independent zeros) | bench `test=workload`, `test=independent`, signoff-top-53 |
| expansion lanes | 6 to 10 | 8 | bench `test=workload` |
| zeros in the workload | 45 % to 55 % | 50 % expanded, 50 % projection input | bench `test=workload` |
| partition cells | 27,000 estimated | 22,262 synthesized (28,320 in 1.0.1), 26,105 in the final layout | release-part-cf94562 (b72d452) |
| top cells | 14,000 estimated | 12,704 synthesized (16,076 in 1.0.1) | release-top-cf94562 (b72d452) |
| SLVT share | at most 25 % | 5.16 % partition, 10.50 % top (final netlists, fill and tap cells left out) | own check, release-cf94562 (b72d452) |
| partition utilization | 53 % | 53.13 % on the final layout | release-part-cf94562 (b72d452) |
| partition outline | rectangle, pins in the lower half of the east edge | 139.158 x 113.13 um (15,743 um2; core 138.078 x 112.05 um, ring 0.54 um), 205 pins there | release-part-cf94562 (b72d452) |
| top aspect and channels | 1.25; at most 12 um | 465.426 x 372.87 um (173,543 um2), 1.2482; 8.36 to 11.99 um | release-cf94562 (b72d452) |
| keep-out and corridor | no cells or M1-M7 within 2 um; M6-M7 corridor north | blockages in place, no cell within 2 um (floorplan check 14 of 14); the top's LEF leaves both free (views check `lef-free`, `lef-cover`) | release-cf94562 (b72d452) |
| port edges | inputs and APB west, output east, none north or south | every top pin on its edge and at least 12 um from the north and south edges (`scripts/pin_plan.py`) | release-cf94562 (b72d452) |
| routing layers | partition M1-M5, top M2-M7, M8-M9 power | as specified, 0 router violations at both levels | release-part-cf94562, release-top-cf94562 (b72d452) |
| static IR drop | 1.0 % partition, 1.5 % top, 2.5 % in all | partition 0.58 % VDD, 0.60 % VSS; top 1.15 % VDD, 1.31 % VSS | release-part-cf94562, release-top-cf94562 (b72d452) |
| power | at most 45.9 mW a partition, 379.0 mW the block | 42.95 mW a partition (`u_part0`; all eight 42.95 to 43.08 mW); the block 351.11 mW as the sign-off counts it, 351.65 mW from the eight measured partitions and the top's own 7.49 mW (workload run) | release-part-cf94562, release-top-cf94562, power-eight-111 (b72d452) |
| scan | 8 chains a partition, 17 at the top; every gate open in shift | all chains pass the shift simulation; capture with `scan_en` low: 39 of 46 gates closed in the partition and 357 of 417 in the block, every register behind them holds its value | release-cf94562 (b72d452) |
| equivalence | final netlist equal to the RTL | proved at both levels | release-part-cf94562, release-top-cf94562 (b72d452) |
| coverage and mutants | 90 %; the sign-off bars | partition 100 % lines and branches, mutants 29 of 30 and 19 of 20; top 99.81 % lines and 99.75 % branches, mutants 30 of 30 and 17 of 20 | release-part-cf94562, release-top-cf94562 (b72d452) |
| DRC, LVS | clean | both levels clean on their sampled windows (partition 36 of 168 windows; top 358 of 1,786 windows in each of four draws), M4.W.3 included; LVS clean | release-part-cf94562, release-top-cf94562, top-drc-111-seed1 to -seed3 (b72d452) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | both levels, a Liberty for each mode and corner, the top's LEF with the keep-out and corridor free; read back and timed against the layouts in each mode at every load index, 2 ps early and late: 396 of 396; 19 of 19 planted cases fail | release-cf94562, views-cases-111 (b72d452) |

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
with the placed-design check, its equivalence check, scan shift
simulation and the check of its grid vias on the SRAM pins with its planted case, the top's flow through placement and its equivalence check, the
sign-off command's early runs of both levels, the floorplan check, the SLVT
share and the cases that the own checks must fail on. It prints `N passed, N
failed`.

`make all` builds both levels to GDS in `build/` (best made a link to a folder
under `/var/cache`), the top through its ECO stage. `make signoff`
(`scripts/signoff_all.sh`) does that, runs the sign-off command at both
levels, checks that the committed feed points are those of the layout, runs
the project's own checks on the final layouts (the four-state benches, the
scan shift simulation of every chain at both levels, the floorplan check, the
SLVT share, the grid vias on macro pins (`make macro-pin-vias`) and the flat timing of both levels with every partition port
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
- `doc/release_notes.rst`: what releases 1.0, 1.0.1, 1.1 and 1.1.1 hold, the commit whose figures
  it carries, and its open items.
