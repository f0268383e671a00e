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

The routed top of commit 6cbf9e4 (`make -f flow/ire_top/Makefile picture`):
the eight partitions in their slots and orientations, the top's logic in the
centre slot with the keep-out at its upper left, the west pins with the APB
band below the centre slot, and the channels that carry the broadcast and the
partial sums. The partition's own picture is `doc/images/ire_part.png`
(`make -C flow/ire_part picture`).

## Status

Release 1.3 mends three defects of the top's own logic and lays the top out
again; the partition's layout is release 1.2's, its base layers equal to the
committed digest. A layer now ends with its last drain, so
`IRQ_STATUS.DONE` is set within 5 `pclk` cycles of the last output beat for
every shape (single-row layers of width 56 or more took up to 22). No
register takes the output of a synchronizer that the other domain's reset
clears (the interrupt synchronizer, still cleared by `presetn`, feeds only
the `irq` pin), so a core reset never sets `DONE` for an abandoned layer and
an APB reset at the end of the start's wait never hangs the engine (`runs/top-rtl-mends-13.rst`,
Specification, section Clock domains and resets). New tests catch each
defect on the old RTL: `tests/unit/top_layer_end_tb.sv`,
`tests/unit/top_apb_reset_skew_tb.sv` and the structural check `make
reset-crossings`. The Interface specification closes eleven gaps, and the
locked limits now plan 27,000 cells for the partition and 14,000 for the top.

On the layouts of commit 6cbf9e4, `make signoff SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS at both levels, the partition with 28 checks passed and
the top with 29, and every own check, the views' check and the tables
passed, in 4,961 s (`runs/signoff-6cbf9e4.rst`). Flat timing passed 328 of
328 with every partition port within its budget. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit ac39c6a, beside the
lock, rebuilt the same layouts byte for byte and gave SIGNOFF PASS at both
levels with the release bars (29 and 30 passed), in 5,708 s
(`runs/release-ac39c6a.rst`). No sign-off row is
pending. Each release's commit is named beside its tag in
`doc/release_notes.rst`, since a checkout may come without tags.

Release 1.2 placed spare cells in both levels, so that a functional fix
after tape-out can be made in the metal masks alone, and added the stage that
makes such a change on a copy of the released database (`flow/eco/`, the
specification's sections Spare cells and Changes in metal). The partition
holds 37 groups of RVT spares (795 cells, 71.3 um2) and the top 44 (770
cells, 72.81 um2); every register has a group's centre within 19.44 um in
the partition (rule 20 um) and 29.33 um at the top (rule 30 um) (`make
spares`). The partition's outline is 139.698 x 113.67 um (15,879.5 um2, goal
15,450 to 16,250 um2), and the top's 467.046 x 373.41 um. The base layers of
both levels are committed as digests in `eco/base`, the top's for the layout
of release 1.3, and the stage's first step rebuilds the release and stops
on any difference. The sample fixes (`make eco-samples`,
`runs/eco-samples.rst`) and the stage's rehearsal on copies, signed off at
both levels (`runs/eco-rehearsal-12.rst`), were made for release 1.2's RTL
and layouts and run at commit d6a8fb0; they stay in the tree outside CI, and
`eco/samples/top_drain.patch` no longer applies to the mended sequencer.

The sign-off counts every partition at `u_part0`'s power, 42.95 mW, and
gives the block 350.80 mW (goal at most 379.0 mW), which leaves 7.21 mW for
the top's own logic. The eight partitions were last measured one by one at
release 1.2 (`make power-eight`, run `power-eight-12`): 42.96 to 43.09 mW.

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
- The top's worst setup path is still the weight input
  (`s_axis_wgt_tdata[53]`, +44.9 ps on the layout of release 1.3). Release
  1.2 traced its loss with `make -f flow/ire_top/Makefile port-trace`
  (`runs/spares-12.rst`) to the input's hold chain, whose five buffers leave
  more hold at FF than needed; the layout keeps them.
- The tests of the reset crossings: the skew bench draws each
  synchronizer's wire skews once a run (16 lanes); the structural check
  counts only resets that elaboration turns into a reset pin, which errs
  towards false failures; `top_sequencer_tb` cannot see the step-credit term
  of the layer's end; `top_apb_tb` keeps a start pending when `pclk` stands
  still through a whole core reset, which the clock rules do not allow.
- The rehearsal (`runs/eco-rehearsal-12.rst`): a taken spare
  flip-flop stays outside the scan chains. The sample patches are proven on
  the synthesized netlists, not on the final ones (`runs/eco-samples.rst`).
- The views' check times the layout with the router that writes the views,
  compares clock-to-output at the tables' load points only, and is not in CI;
  the partition's abstract still obstructs its whole outline.

| target | specification | measured | run (commit of the layouts) |
|---|---|---|---|
| core clock at SS, partition | 941 ps | setup +54.7 ps, hold +9.8 ps (FF), both modes, 5 % OCV | signoff-part-13 (6cbf9e4; the partition's layout is 2722b9f's) |
| core clock at SS, top | 941 ps | setup +44.9 ps, hold +10.3 ps (FF), both modes, 5 % OCV | signoff-top-13 (6cbf9e4) |
| flat timing, both levels | every partition port within its budget in all eight contexts | 328 of 328 checks; every judged port pin within budget in func and shift at SS and FF, worst `bcast_data` +76.9 ps | flat-13 (6cbf9e4) |
| broadcast latency | at most 4 cycles, equal for all eight | 4 registers from the port, 3 cycles from the port register, equal for all eight | flat-first |
| rate | at most 256/N + 4 = 36 cycles a pixel | 34.26 (zeros from data), 33.37 (independent zeros) | bench `test=workload`, `test=independent`, signoff-top-53 |
| expansion lanes | 6 to 10 | 8 | bench `test=workload` |
| zeros in the workload | 45 % to 55 % | 50 % expanded, 50 % projection input | bench `test=workload` |
| partition cells | 27,000 planned, at most 1.5 times that synthesized | 22,254 synthesized, buffers and ties aside (28,320 in 1.0.1), 26,925 in the final layout, 795 of them spares | signoff-part-13 (6cbf9e4) |
| top cells | 14,000 planned, at most 1.5 times that synthesized | 12,185 synthesized, buffers and ties aside (16,076 in 1.0.1), 21,055 in the final layout, 770 of them spares | signoff-top-13 (6cbf9e4) |
| SLVT share | at most 25 % | 6.53 % partition, 10.51 % top (final netlists, fill and tap cells left out) | own check, flat-13 (6cbf9e4) |
| partition utilization | 53 % | 53.14 % on the final layout, spares included | signoff-part-13 (6cbf9e4; layout of 2722b9f) |
| partition outline | rectangle, pins in the lower half of the east edge | 139.698 x 113.67 um (15,879.5 um2; core 138.618 x 112.59 um, ring 0.54 um), 205 pins there | signoff-part-13 (6cbf9e4; layout of 2722b9f) |
| top aspect and channels | 1.25; at most 12 um | 467.046 x 373.41 um (174,400 um2), 1.2508; 8.08 to 11.99 um | signoff-top-13 (6cbf9e4) |
| keep-out and corridor | no cells or M1-M7 within 2 um; M6-M7 corridor north | blockages in place, no cell within 2 um (floorplan check 14 of 14); the top's LEF leaves both free (views check `lef-free`, `lef-cover`) | signoff-top-13 (6cbf9e4) |
| port edges | inputs and APB west, output east, none north or south | every top pin on its edge and at least 12 um from the north and south edges (`scripts/pin_plan.py`) | signoff-top-13 (6cbf9e4) |
| routing layers | partition M1-M5, top M2-M7, M8-M9 power | as specified, 0 router violations at both levels | signoff-part-13, signoff-top-13 (6cbf9e4) |
| static IR drop | 1.0 % partition, 1.5 % top, 2.5 % in all | partition 0.59 % VDD, 0.59 % VSS; top 1.18 % VDD, 1.38 % VSS | signoff-part-13, signoff-top-13 (6cbf9e4) |
| power | at most 45.9 mW a partition, 379.0 mW the block | 42.95 mW a partition (`u_part0`; all eight 42.96 to 43.09 mW at release 1.2); the block 350.80 mW as the sign-off counts it, 7.21 mW of it the top's own logic (workload run) | signoff-part-13, signoff-top-13 (6cbf9e4), power-eight-12 (2722b9f) |
| scan | 8 chains a partition, 17 at the top; every gate open in shift | all chains pass the shift simulation; capture with `scan_en` low: 40 of 46 gates closed in the partition and 333 of 417 in the block, every register behind them holds its value; spare flip-flops are in no chain | flat-13 (6cbf9e4) |
| equivalence | final netlist equal to the RTL | proved at both levels | signoff-part-13, signoff-top-13 (6cbf9e4) |
| coverage and mutants | 90 %; the sign-off bars | partition 100 % lines and branches, mutants 29 of 30 and 19 of 20; top 99.81 % lines and 99.75 % branches, mutants 30 of 30 and 17 of 20 | signoff-part-13, signoff-top-13 (6cbf9e4) |
| DRC, LVS | clean | both levels clean on their sampled windows (partition 36 of 168 windows; top 358 of 1,786 windows); LVS clean | signoff-part-13, signoff-top-13 (6cbf9e4) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | both levels, a Liberty for each mode and corner, the top's LEF with the keep-out and corridor free; read back and timed against the layouts in each mode at every load index, 2 ps early and late: 396 of 396; 19 of 19 planted cases fail | signoff-top-13 (6cbf9e4), views-cases-12 (2722b9f) |
| spare cells | a group within 20 um of every register in the partition, 30 um at the top | 37 groups (795 cells, 71.3 um2), worst register 19.44 um; 44 groups (770 cells, 72.81 um2), worst 29.33 um; ties on every input, outputs open, no flop on a clock or chain (`make spares`) | flat-13 (6cbf9e4) |
| change in metal | base layers as released, untouched wiring held, views within 1 ps | rehearsal at both levels: digests equal, 0 untouched nets moved, views within 0.01 ps, `frozen` 1 added, 1 removed, 0 moved, 9 nets rerouted at each level, flat 328 of 328; sign-off PASS at the partition (30 passed) and at the top (31 passed, `levels` against that partition run); made on release 1.2's layouts at commit d6a8fb0 | rehearsal-part-12b, rehearsal-top-12b, rehearsal-flat-12b (2722b9f) |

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
the model checks, the unit and four-state benches, the structural check of
reset crossings (`make reset-crossings`) with its cases, the bench with the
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
