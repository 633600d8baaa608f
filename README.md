# Bhilai-SpMV

Bhilai-SpMV is the column-streaming sparse matrix-vector engine of the sparse-solver accelerator, built on ASAP7 at 1.1 GHz.
A matrix arrives in compressed-sparse-column order on a 1024-bit nonzero stream, each nonzero is paired with its entry of a 256-bit vector stream, routed through a crossbar to the partition that owns its row, multiplied, and added into that row's sum by a read-modify-write of a result SRAM.
The sums leave on a 512-bit drain.
Eight identical hardened partitions (`spmv_part`, four 128x64 SRAMs each) sit in two rows of four around the spine of the top level (`spmv_top`).

![spmv_top placed: partitions in two rows of four around the spine](doc/images/spmv_top.png)

**Status: not signed off in one run.** The partition gives SIGNOFF PASS. The top's whole run passed every check but `levels`, which had no partition run to read in the emptied build folder; after the partition's run, `levels` alone passes. A whole top run that follows the partition's, as `make signoff` does, has not been made. Post-global-route slack misses its 30 ps correlation target on 2 of 518 endpoints (see Status).

## Targets and results

Figures come from the layouts that this commit's flow builds (run r010, records in [runs/](runs/)), and the sign-off lines from whole `signoff run`s of those layouts (excerpts in [doc/signoff/](doc/signoff/)). The runs read layouts built from commit fdc3d2d; the later commits change no flow input but one comment, and the top's routed DEF rebuilt after it has the same checksum.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | 909 ps | partition: setup +18.3 ps, hold +9.9 ps (FF) | partition sign-off, r010 |
| | | top: setup +54.0 ps, hold +10.0 ps, both modes and corners, on the partition's Liberty | top sign-off, r010 |
| | | flat across both levels: setup +12.8 ps, hold +9.9 ps at FF | `make check-flat-timing`, r010 |
| fabric clock | 2.5 ns | met in the same sign-off slack items | top sign-off, r010 |
| sustained rate, random rows | at least 12 nonzeros a cycle | 13.50 | bench run `test=workload` |
| partition shape and utilization | about 1.6:1, 62% | 72.1 x 116.6 um (1.62:1), 61.2% routed | r010 |
| top floorplan | two rows of four, channels at most 12 um | die 400.9 x 324.5 um, channels 12.096 um, spine 90.2 um | r010 |
| SLVT share | at most 35% of instances | partition 9.0%, top 8.6% (routed) | `make check-slvt`, r010 |
| idle standard-cell power | at most 15% of full load | 2.0% (3.25 of 160 mW, routed netlists with parasitics) | `make check-idle-power`, r010 |
| static IR drop, partition share | 0.75% | 0.42% (VDD), 0.33% (VSS), SRAMs at 3 mW (estimate) | partition sign-off, r010 |
| static IR drop, top share | 2.25% | 0.68% (VDD), 0.90% (VSS), from 70 and 63 bump points | top sign-off, r010 |
| pre-route R and C against extraction, routed partition | within 5% per layer | within 1.8% on M2 to M6 | `make check-rc`, r010 |
| post-global-route slack, 500 worst endpoints | within 30 ps of extracted | 516 of 518 within; largest -55.7 ps (miss) | `make check-rc`, r010 |
| cells at first synthesis | 36,000 / 32,000 planned | partition 19,393; top's own logic 63,775 | r000 |
| mutants caught | 85% of 30, 70% of 20 | met at both levels | sign-off mutants |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 99.4% | sign-off coverage |
| stage setup margins | placement +15, tree -15, global route -10, route -5, sign-off 0 ps | met at every stage of both levels | [doc/correlation.rst](doc/correlation.rst) |


## Status

The RTL is frozen (see the specification's RTL freeze section), and both levels go from RTL to GDS with `make gds` in about twenty minutes.

Closed:
- `spmv_part` signs off: a whole `signoff run` gives SIGNOFF PASS, with its figures recorded in `runs/signoff.csv`.
- `spmv_top` passes 28 checks of its whole run on the r010 layout (bench, coverage, mutants, equivalence, crossings, timing in both modes at both corners, clocks, electrical, power, IR drop, placement, grid, routing, DRC and LVS among them), with its figures recorded in `runs/signoff.csv`. Its `levels` check failed in that run because the partition's own run was not yet in the build folder; run alone after it, `levels` passes.
- Sign-off's routing check finds no violation on the top. The markers that OpenROAD's checker reports at one tile size all lie 2 um from its tile edges, and the check drops them (runs/r011).
- The testbench passes on the RTL at both levels in Verilator through the sign-off command, and in the four-state simulator; the workload sustains 13.50 nonzeros a cycle.
- Mutants and coverage meet their bars at both levels; CI runs the benches with coverage and mutants, the flow through detailed routing, equivalence of both routed netlists with the RTL, early sign-off, and the floorplan, scan and SLVT checks.
- The project's own checks pass on the routed layouts: four-state reset, scan shift through all 40 chains, SLVT share, idle power and flat timing; the flow's layer R and C are within 1.8% of extraction.
- Every finding of the design review has its test or run (doc/design_review.rst).

Open:
- One whole top run after the partition's run, to give SIGNOFF PASS in a single run (about three hours).
- In `signoff/pending`: post-global-route slack on the routed partition differs from extracted slack by more than 30 ps on 2 of 518 endpoints (largest -55.7 ps). Net by net, the global routes read 8.7% more wire capacitance than extraction, a median 21% on the shortest nets, while the layers' R and C per um agree within 1.8%, so no layer value removes the excess without breaking the per-layer target (correlation note).

The project's own checks are listed in [doc/checks.rst](doc/checks.rst).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, cases, testbenches and mutants through the sign-off command, both levels through detailed routing, equivalence, early sign-off, and the floorplan, scan and SLVT checks |
| `make gds` | both levels from RTL to GDS under `build/flow/`, the partition first |
| `make signoff` | a clean rebuild of both levels, the whole sign-off run of each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level under `build/handoff/`, with the correlation note |
| `make equiv` | proves each routed netlist equal to the RTL |
| `make part-bench`, `make top-bench` | the testbenches through the sign-off command |
| `make model` | the Murphi models of the partition loop and the links (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Tools needed: the machine's `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys, Verilator, Python 3 with NumPy, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).
`build/` may be a link to a cache folder; every result rebuilds from the committed files.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | structure, pipelines, clocking, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, streams, registers, arithmetic, resets and the partition interface |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the Murphi models and their counterexamples |
| [doc/flow.rst](doc/flow.rst) | the flow, technology set-up, constraints, outlines and stage margins |
| [doc/checks.rst](doc/checks.rst) | the project's own checks and how they measure |
| [doc/correlation.rst](doc/correlation.rst) | the flow's RC estimates and stage margins against sign-off, on the final layouts (also in the hand-off) |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what chip integration must provide |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
