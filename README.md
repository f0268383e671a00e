# Dereham-IRE

Dereham-IRE is a sparse-activation inverted-residual convolution engine for a
phone NPU, in ASAP7 at 941 ps. It computes one layer of 1x1 expansion, ReLU6,
3x3 depthwise convolution, ReLU6, 1x1 projection, requantization and residual
add, with INT8 weights and unsigned 8-bit activations. Eight copies of one
hardened partition (`ire_part`, 16 expanded channels each) sit around the top
level (`ire_top`), which broadcasts pixels and weights, sums the partial sums
and sequences the rows. Interfaces are AXI4-Stream for pixels, residual,
weights and output, and APB3 for configuration.

![The top level after placement: eight partitions around the centre slot](doc/images/ire_top_place.png)

The top after placement (`make -f flow/ire_top/Makefile picture`): the eight
partitions in their slots, the top's logic in the centre slot with the
keep-out at its upper left, and the leaf and capture registers in the
channels beside each partition's pin field.

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-inserted and placed; the clock trees, routing, GDS and the whole
sign-off runs are the next work. Figures below come from commit 92ca018 in a
clean clone (run `ci-92ca018`, the CI script on this machine), unless the
table names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C | partition +34.4 ps, top -23.1 ps WNS after placement (TNS -32.2 ps, one path) | ci-92ca018, `3_place` |
| placed timing at this stage | WNS no worse than -47 ps | met at both levels | ci-92ca018 |
| rate | at most 256/N + 4 = 36 cycles a pixel | 34.26 (zeros from data), 33.37 (independent zeros) | bench `test=workload`, `test=independent` |
| expansion lanes | 6 to 10 | 8 | bench `test=workload` |
| zeros in the workload | 45 % to 55 % | 50 % expanded, 50 % projection input | bench `test=workload` |
| partition cells | 27,000 estimated | 28,328 synthesized, 32,649 placed | ci-92ca018 |
| top cells | 14,000 estimated | 16,013 synthesized | ci-92ca018 |
| SLVT share | at most 25 % | 4.37 % partition, 4.16 % top (placed) | ci-92ca018, `make vt-share` |
| partition utilization | 53 % | 50.8 % placed, before the tree and repair | ci-92ca018 |
| partition outline | rectangle, pins in the lower half of the east edge | 146.34 x 119.07 um, 205 pins there | ci-92ca018, `make floorplan-check` |
| top aspect | 1.25 | 486.97 x 389.61 um, 1.2499 | ci-92ca018 |
| channels | at most 12 um | 11.99 um vertical, 8.1 um horizontal | ci-92ca018 |
| keep-out and corridor | no cells or M1-M7 within 2 um; M6-M7 corridor north | blockages in place; no cell within 2 um after placement | ci-92ca018 |
| equivalence | placed netlist equal to the RTL | partition and top proved, scan held off | ci-92ca018, `make equiv-part equiv-top` |
| mutants | sign-off bar | passed, five survivors being answered | ci-92ca018 |
| static IR drop | 1.0 % partition, 1.5 % top | not measured yet | |
| setup and hold after routing, both modes and corners | no negative slack | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |
| flat timing across both levels | every partition port within budget in all eight contexts | not run yet | |

The locked limits plan 54,000 cells for the partition and 28,000 for the top,
twice the specification's estimates; the counts above are held to the
estimates of the specification's Scope.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Python reference model and cycle model |
| `tests/` | unit benches, four-state benches, model checks and cases the own checks must fail on |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | each level's layout scripts for OpenROAD-flow-scripts |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks (floorplan, placed design, SLVT share, CI) |
| `doc/` | specification, interface, review table, model and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tests are run by `make ci` (CI calls it through `.ci/run`, which first
installs the Python packages the model checks use). It needs the installed
tools that `tools/README.rst` lists, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, and the sign-off command `signoff`, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off. `make ci` runs, in order: lint,
the model checks, the unit and four-state benches, the sign-off command's
design, bench and mutant checks, the partition's flow through placement, the
placed-design check, the equivalence checks of both levels, the partition's
views and the top's flow through placement, the sign-off command's early runs
of both levels, the floorplan check, and the SLVT share. It prints
`N passed, N failed` and takes about nine minutes on 15 cores.

`make part-place part-views top-place` builds both levels through placement
into `build/`, which is best made a link to a folder under `/var/cache`.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, budgets and
  test plan.
- `doc/interface.rst`: every port and register, the weight format, the
  arithmetic and the behaviour under reset.
- `doc/design_review.rst`: the review table and the test or run that covers
  each case.
- `doc/model.rst`: the reference and cycle models.
- `doc/integration.rst`: notes for the SoC's integration.
