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

The routed top of commit 6926817 after its ECO (`make -f flow/ire_top/Makefile picture IMAGE_STAGE=7_eco`): the eight
partitions in their slots and orientations, the top's logic in the centre slot
with the keep-out at its upper left, the M6 to M9 grid, and the channels that
carry the broadcast and the partial sums.

## Status

The partition is **signed off**: `signoff run signoff/ire_part.toml` gives
SIGNOFF PASS on its routed layout (run `signoff-part-0337700`, repeated on
this machine's rebuild with the same figures). The top is **not signed off**:
its whole run on the routed and ECO-repaired layout (run `signoff-top-6926817`)
passes every check but one item of DRC, and gives SIGNOFF OPEN. That item is a
fault of the sign-off command, not of the layout, and stays open in
`signoff/pending` as a `tool:` row: the command draws a black-box SRAM's LEF
pins into the DRC at the partition's level but not where the SRAMs sit inside
a hardened partition at the top, so the partition's grid vias on the SRAMs' M4
supply pins stand alone there and break rule M4.W.3 (4,105 markers, all of
them such vias). The project's own check `scripts/check_blackbox_markers.py`
(`make blackbox-markers`) stands in for that rule: it holds every marker to a
partition via that lies wholly on an SRAM pin. RTL freeze is declared at
commit c125629; later RTL changes need a reason from a report, a review or a
failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, partition | 941 ps | setup +45.8 ps, hold +10.0 ps (FF), both modes, 5 % OCV | signoff-part-0337700 |
| core clock at SS, top | 941 ps | setup +40.3 ps, hold +9.2 ps (FF), both modes, 5 % OCV | signoff-top-6926817 |
| flat timing, both levels | every partition port within its budget in all eight contexts | 328 of 328 checks: setup, hold and every port's budget in both modes at SS and FF | flat-6926817 |
| broadcast latency | at most 4 cycles, equal for all eight | 4 registers from the port, 3 cycles from the port register, equal for all eight | flat-first |
| rate | at most 256/N + 4 = 36 cycles a pixel | 34.26 (zeros from data), 33.37 (independent zeros) | bench `test=workload`, `test=independent` |
| expansion lanes | 6 to 10 | 8 | bench `test=workload` |
| zeros in the workload | 45 % to 55 % | 50 % expanded, 50 % projection input | bench `test=workload` |
| partition cells | 27,000 estimated | 28,320 synthesized, 31,118 placed | signoff-part-0337700 |
| top cells | 14,000 estimated | 16,044 synthesized, 22,372 in the final layout | signoff-top-6926817 |
| SLVT share | at most 25 % | 4.4 % partition (placed), 4.75 % top (final) | ci-92ca018, own check on top-eco-margin |
| partition utilization | 53 % | 51.3 % on the final layout | signoff-part-0337700 |
| partition outline | rectangle, pins in the lower half of the east edge | 146.34 x 119.07 um (17,425 um2), 205 pins there | signoff-part-0337700 |
| top aspect and channels | 1.25; at most 12 um | 486.97 x 389.61 um (189,728 um2), 1.2499; 8.1 to 11.99 um | floorplan check |
| keep-out and corridor | no cells or M1-M7 within 2 um; M6-M7 corridor north | blockages in place, no cell within 2 um | floorplan check |
| routing layers | partition M1-M5, top M2-M7, M8-M9 power | as specified, 0 router violations at both levels | sign-off routing checks |
| static IR drop | 1.0 % partition, 1.5 % top | 0.73 % partition; top 1.25 % on VDD, 1.11 % on VSS, at the SoC's M9 feed points | signoff-part-0337700, signoff-top-6926817 |
| scan | 8 chains a partition, 17 at the top | 8 chains of 862-863 flops; 17 chains of 3,727-3,729 registers with 64 lockup latches; all pass the shift simulation | scan shift, both levels |
| equivalence | final netlist equal to the RTL | proved at both levels (scan held off) | sign-off equiv and rtl |
| coverage and mutants | 90 %; the sign-off bars | 100 % lines and branches at both levels; 29 of 30 and 19 of 20 mutants (survivors in `tb/README.rst`) | signoff-part-0337700, signoff-top-6926817 |
| DRC, LVS | clean | partition clean; top LVS clean, DRC clean but rule M4.W.3 (tool item above) | signoff-part-0337700, signoff-top-6926817 |

Figures that rest on the SRAMs (their timing, power and drop) are estimates,
because the SRAMs have typical-only views. The locked limits plan 54,000
cells for the partition and 28,000 for the top, twice the specification's
estimates; the counts above are held to the estimates of the specification's
Scope.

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
the model checks, the unit and four-state benches, the sign-off command's
design, bench, mutant and coverage checks at both levels, the partition's flow to GDS
with the placed-design check, its equivalence check and scan shift
simulation, the top's flow through placement and its equivalence check, the
sign-off command's early runs of both levels, the floorplan check, the SLVT
share and the cases of the DRC stand-in. It prints `N passed, N failed`.

`make views` writes the hand-off views of both levels to `build/handoff/`
(database, GDS, LEF, Liberty at SS and FF, netlist, SPEF and standalone SDC of
each mode, with a manifest), `make views-check` reads them back and compares
their timing with the layouts', and `make views-cases` runs that check on
views with a planted fault; see `flow/handoff/README.rst`.

`make all` builds both levels to GDS in `build/` (best made a link to a folder
under `/var/cache`), the top through its ECO stage. `make signoff` does that,
runs the sign-off command at both levels, the stand-in for the top's DRC rule
M4.W.3 (`make blackbox-markers`) and the project's own checks on the final
layouts: the four-state benches, the scan shift simulation of every
chain at both levels, the floorplan check, the SLVT share and the flat timing
of both levels (`scripts/flat_timing.sh`).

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
