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

The routed top of commit d9f2add after its ECO (`make -f flow/ire_top/Makefile picture`):
the eight partitions in their slots and orientations, the top's logic in the
centre slot with the keep-out at its upper left, the west pins with the APB
band below the centre slot, and the channels that carry the broadcast and the
partial sums. The partition's own picture is `doc/images/ire_part.png`
(`make -C flow/ire_part picture`).

## Status

Both levels are **signed off**, release 1.0.1. `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 6cb7e86 gives SIGNOFF PASS with the release bars for
`ire_part` (28 checks passed) and `ire_top` (29), and the project's own checks
pass on its final layouts (runs `release-part-6cb7e86` and
`release-top-6cb7e86`, record `runs/make-signoff-6cb7e86.rst`). The lock,
which that checkout did not hold, was compared at both levels by `signoff run
--only lock`, which passed. The
partition's layout is that of release 1.0 (commit c95bc59), rebuilt
unchanged; the top was laid out again on its new pins (layouts of commit
d9f2add). Release 1.0.1 is described in `doc/release_notes.rst`, with the
items that stay open. RTL freeze is declared at commit c125629.

Open items, none of which the sign-off counts against the design:

- Mutants: each level's mutant check passes its bars with two survivors. The
  partition's two change no output, by proofs (`make formal-mutants`). At the
  top, `ire_front_steps.sv` line 31 in `u_part0` alone moves input beats at
  `s_axis_in_tready` within what the Interface specification allows, so
  neither a proof nor a test can close it, and `ire_front_sparse_encoder.sv`
  line 35 is killed by its unit bench only; see `tb/README.rst`.
- The sign-off's DRC draws its deck on a sample of windows (36 of 180 in the
  partition, 375 of 1,872 at the top); the rest of each die was not checked by
  DRC. ASAP7 has no LVS deck: the LVS traces metal and vias to the cells' pins
  and extracts no device.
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
| core clock at SS, partition | 941 ps | setup +40.9 ps, hold +8.7 ps (FF), both modes, 5 % OCV | release-part-6cb7e86 (c95bc59) |
| core clock at SS, top | 941 ps | setup +35.9 ps, hold +11.5 ps (FF), both modes, 5 % OCV | release-top-6cb7e86 (d9f2add) |
| flat timing, both levels | every partition port within its budget in all eight contexts | 328 of 328 checks; every judged port pin within budget in func and shift at SS and FF, worst `bcast_data` +101.2 ps | signoff-101 (d9f2add) |
| broadcast latency | at most 4 cycles, equal for all eight | 4 registers from the port, 3 cycles from the port register, equal for all eight | flat-first |
| rate | at most 256/N + 4 = 36 cycles a pixel | 34.26 (zeros from data), 33.37 (independent zeros) | bench `test=workload`, `test=independent`, signoff-top-53 |
| expansion lanes | 6 to 10 | 8 | bench `test=workload` |
| zeros in the workload | 45 % to 55 % | 50 % expanded, 50 % projection input | bench `test=workload` |
| partition cells | 27,000 estimated | 28,320 synthesized, 30,965 in the final netlist | release-part-6cb7e86 (c95bc59) |
| top cells | 14,000 estimated | 16,076 synthesized, 23,215 in the final netlist (fill and taps left out) | release-top-6cb7e86 (d9f2add) |
| SLVT share | at most 25 % | 5.11 % partition, 14.37 % top (final netlists, fill and tap cells left out) | own check, signoff-101 (d9f2add) |
| partition utilization | 53 % | 52.94 % on the final layout | part-53 (c95bc59) |
| partition outline | rectangle, pins in the lower half of the east edge | 143.964 x 117.18 um (16,870 um2), 205 pins there | signoff-part-53 (c95bc59) |
| top aspect and channels | 1.25; at most 12 um | 479.844 x 383.94 um (184,231 um2), 1.2498; 8.09 to 11.99 um | top-pins-101 (d9f2add) |
| keep-out and corridor | no cells or M1-M7 within 2 um; M6-M7 corridor north | blockages in place, no cell within 2 um; the top's LEF leaves both free (views check `lef-free`, `lef-cover`) | top-pins-101, signoff-101 (d9f2add) |
| port edges | inputs and APB west, output east, none north or south | every top pin on its edge and at least 12 um from the north and south edges | top-pins-101 (d9f2add) |
| routing layers | partition M1-M5, top M2-M7, M8-M9 power | as specified, 0 router violations at both levels | release-part-6cb7e86, release-top-6cb7e86 |
| static IR drop | 1.0 % partition, 1.5 % top, 2.5 % in all | partition 0.68 % VDD, 0.69 % VSS; top 1.32 % VDD, 1.22 % VSS at the SoC's M9 feed points | release-part-6cb7e86, release-top-6cb7e86 |
| power | | 51.04 mW a partition, 421.13 mW the block (workload run) | release-part-6cb7e86, release-top-6cb7e86 |
| scan | 8 chains a partition, 17 at the top | 8 chains of 862-863 flops; 17 chains of up to 3,729 registers with 64 lockup latches; all pass the shift simulation | signoff-101 (d9f2add) |
| equivalence | final netlist equal to the RTL | proved at both levels (scan held off) | release-part-6cb7e86, release-top-6cb7e86 |
| coverage and mutants | 90 %; the sign-off bars | 100 % lines and branches at both levels; 29 of 30 and 19 of 20 mutants at each level | release-part-6cb7e86, release-top-6cb7e86 |
| DRC, LVS | clean | clean at both levels, on the sampled windows above | release-part-6cb7e86, release-top-6cb7e86 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | both levels, a Liberty for each mode and corner, the top's LEF with the keep-out and corridor free; read back and timed against the layouts in each mode at every load index, 2 ps early and late: 396 of 396 | signoff-101 (d9f2add) |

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
- `doc/release_notes.rst`: what releases 1.0 and 1.0.1 hold, the commit whose figures
  it carries, and its open items.
