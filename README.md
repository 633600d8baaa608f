# Bhilai-SpMV

Bhilai-SpMV is the column-streaming sparse matrix-vector engine of the sparse-solver accelerator, built on ASAP7 at 1.1 GHz.
A matrix arrives in compressed-sparse-column order on a 1024-bit nonzero stream, each nonzero is paired with its entry of a 256-bit vector stream, routed through a crossbar to the partition that owns its row, multiplied, and added into that row's sum by a read-modify-write of a result SRAM.
The sums leave on a 512-bit drain.
Eight identical hardened partitions (`spmv_part`, four 128x64 SRAMs each) sit in two rows of four around the spine of the top level (`spmv_top`).

![spmv_top routed](doc/images/spmv_top.png)

**Status: not signed off.** The partition gives SIGNOFF PASS; the top is routed and its sign-off items are open (see Status).

## Targets and results

Figures come from the layouts built from this commit's flow, by the runs named in the last column (records in [runs/](runs/)).
"Partition sign-off" is the whole `signoff run` of `spmv_part` that gave SIGNOFF PASS (verdict lines in [doc/signoff/spmv_part.txt](doc/signoff/spmv_part.txt)).

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | 909 ps | partition: setup +13.7 ps, hold +8.8 ps (FF) | partition sign-off |
| | | top: setup and hold slack of the whole sign-off run pass (48 items), on the partition's Liberty | top sign-off, r008 |
| | | flat across both levels: setup +8.2 ps, hold -2.7 ps at FF (miss) | `make check-flat-timing` |
| fabric clock | 2.5 ns | met in the same sign-off slack items | top sign-off, r008 |
| sustained rate, random rows | at least 12 nonzeros a cycle | 13.50 | bench run `test=workload` |
| partition shape and utilization | about 1.6:1, 62% | 73.0 x 116.6 um (1.60:1), 60.6% routed | partition sign-off, r004 |
| top floorplan | two rows of four, channels at most 12 um | die 404.4 x 324.5 um, channels 12.096 um, spine 90.2 um | r005 |
| SLVT share | at most 35% of instances | partition 8.2%, top 10.1% (routed) | `make check-slvt` |
| idle standard-cell power | at most 15% of full load | 1.3% (placed netlists, no wire parasitics, estimate) | `make check-idle-power` |
| static IR drop, partition share | 0.75% | 0.34% (VSS), 0.33% (VDD), SRAMs at 3 mW (estimate) | partition sign-off, r007 |
| static IR drop, top share | 2.25% | not judged yet (the run had not reached it) | |
| pre-route R and C against extraction, routed partition | within 5% per layer | M2 to M6 outside 5% (miss, see `signoff/pending`) | `make check-rc` |
| post-global-route slack, 500 worst endpoints | within 30 ps of extracted | worst 22.5 ps | `make check-rc` |
| cells at first synthesis | 36,000 / 32,000 planned | partition 19,393; top's own logic 63,775 | r000 |
| mutants caught | 85% of 30, 70% of 20 | partition 28 of 30, 16 of 20; top 26 of 30, 18 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | partition 100%, top 99.7% and 99.4% | sign-off coverage |
| stage setup margins | placement +15, tree -15, global route -10, route -5, sign-off 0 ps | met at both levels | [doc/flow.rst](doc/flow.rst) |


## Status

The RTL, reference model, testbenches and Murphi models are complete at full size, and both levels go from RTL to GDS with `make gds` in about five minutes.

Closed:
- `spmv_part` signs off: a whole `signoff run` gives SIGNOFF PASS (27 checks, figures in `runs/signoff.csv`).
- The testbench passes on the RTL at both levels in Verilator through the sign-off command, and in the four-state simulator; the workload sustains 13.50 nonzeros a cycle.
- Mutants and coverage meet their bars at both levels; CI runs the benches with mutants, the flow through detailed routing, equivalence of both routed netlists with the RTL, early sign-off, and the floorplan, scan and SLVT checks.
- Every finding of the design review has its test or run (doc/design_review.rst).

Open (each stands in `signoff/pending`):
- `spmv_top` is not signed off. Its first whole run fails DRC on the power grid (M7 pads of the M6 to M8 stacks, rule M7.W.2), and failed structure and crossings on entries that have since been written but not run again. Its IR drop, routing and clocks checks had not finished when this commit was made.
- Flat timing across the levels misses functional hold at FF by 2.7 ps.
- The router's own wiring check finds one wire loop on a top-level signal net (no open, no router marker).
- The flow's per-layer wire RC is outside 5% of extraction on M2 to M6.
- Idle power is measured on placed netlists only, without wire parasitics.
- The RTL is not yet frozen, and the outlines of the first routed pass stand (doc/flow.rst).

The design is therefore not signed off. The project's own checks are listed in [doc/checks.rst](doc/checks.rst).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, cases, testbenches and mutants through the sign-off command, both levels through detailed routing, equivalence, early sign-off, and the floorplan, scan and SLVT checks |
| `make gds` | both levels from RTL to GDS under `build/flow/`, the partition first |
| `make signoff` | a clean rebuild of both levels, the whole sign-off run of each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level under `build/handoff/` |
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
| [doc/checks.rst](doc/checks.rst) | the project's own checks and their figures |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what chip integration must provide |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
