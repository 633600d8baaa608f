# Bhilai-SpMV

Bhilai-SpMV is the column-streaming sparse matrix-vector engine of the sparse-solver accelerator, built on ASAP7 at 1.1 GHz.
A matrix arrives in compressed-sparse-column order on a 1024-bit nonzero stream, each nonzero is paired with its entry of a 256-bit vector stream, routed through a crossbar to the partition that owns its row, multiplied, and added into that row's sum by a read-modify-write of a result SRAM.
The sums leave on a 512-bit drain.
Eight identical hardened partitions (`spmv_part`, four 128x64 SRAMs each) sit in two rows of four around the spine of the top level (`spmv_top`).

![spmv_top placed: partitions in two rows of four around the spine](doc/images/spmv_top.png)

**Release 1.0, signed off.** One `make signoff` from a clean checkout of commit 0080a34 (run r014) gives SIGNOFF PASS at `spmv_part` and at `spmv_top`, and `signoff run --release` passes at both levels on that build. Every own check passes except post-global-route slack correlation, which misses its 30 ps target on 3 endpoints and stands in `signoff/pending` (see Status). The release note is [doc/release-1.0.rst](doc/release-1.0.rst).

## Targets and results

Figures come from run r014: the layouts that commit 0080a34 builds, signed in one `make signoff` from a fresh clone with an empty build folder (record in [runs/r014_top_grid.rst](runs/r014_top_grid.rst), sign-off logs in [doc/signoff/](doc/signoff/)). The partition's layout is r012's, rebuilt to the same DEF. Later commits change only documents, records and the clock-figure script.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | 909 ps | partition: setup +19.9 ps, hold +9.5 ps | partition sign-off, r014 |
| | | top: setup +43.4 ps, hold +9.4 ps, both modes and corners, on the partition's Liberty | top sign-off, r014 |
| | | flat across both levels: setup +11.6 ps, hold +7.3 ps at FF | `make check-flat-timing`, r014 |
| fabric clock | 2.5 ns | met in the same sign-off slack items | top sign-off, r014 |
| sustained rate, random rows | at least 12 nonzeros a cycle | 13.50 | bench run `test=workload` |
| partition shape and utilization | about 1.6:1, 62% | 72.1 x 116.6 um (1.62:1), 61.3% routed | partition sign-off, r014 |
| top floorplan | two rows of four, channels at most 12 um | die 399.6 x 324.5 um, channels 11.664 um, spine 90.2 um | `make check`, r014 |
| placed instances, flat | about 320,000 plus 32 SRAMs | 288,463 standard cells (309,375 with taps) plus 32 SRAMs; first synthesis 218,919 (8 x 19,393 + 63,775); planned 320,000, corrected to 352,000 with the top's 64,000 | route DEFs, r014; r000 |
| SLVT share | at most 35% of instances | partition 7.6%, top 7.6% (routed) | `make check-slvt`, r014 |
| idle standard-cell power | at most 15% of full load | 2.1% (routed netlists with parasitics) | `make check-idle-power`, r014 |
| static IR drop, partition share | 0.75% | 0.41% (VDD), 0.33% (VSS), SRAMs at 3 mW (estimate) | partition sign-off, r014 |
| static IR drop, top share | 2.25% | 1.81% (VDD), 1.52% (VSS), each partition at its run's 42.57 mW, bumps as 16 um pads | top sign-off, r014 |
| pre-route R and C against extraction, routed partition | within 5% per layer | within 2.8% on M2 to M6 | `make check-rc`, r014 |
| post-global-route slack, 500 worst endpoints | within 30 ps of extracted | 554 of 557 within; largest -44.5 ps (miss) | `make check-rc`, r014 |
| cells at first synthesis | 36,000 / 32,000 planned | partition 19,393; top's own logic 63,775 | r000 |
| mutants caught | 85% of 30, 70% of 20 | partition 96.7% and 80%, top 93.3% and 90% | sign-off mutants, r014 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 99.4% | sign-off coverage |
| stage setup margins | placement +25, tree +10, global and detailed route -5, sign-off 0 ps | met at every stage of both levels | [doc/flow.rst](doc/flow.rst), r014 |


## Status

The RTL is frozen (see the specification's RTL freeze section), and both levels go from RTL to GDS with `make gds` in about ten minutes.

Closed:
- Both levels sign off: one `make signoff` from a clean checkout (r014) gives SIGNOFF PASS at `spmv_part` (28 checks) and at `spmv_top` (29 checks, `levels` and `ir` among them), with the figures in `runs/signoff.csv`. The release bars (`signoff run --release`) pass at both levels on the same build (30 checks at the top, 29 in the partition).
- The top's IR drop is 1.81% on VDD and 1.52% on VSS against its 2.25% share, with each partition at its own run's power. The grid has M7 every 5.4 um per net, so that a partition's thin M6 supply pins meet a via stack every 5.4 um, M9 every 10.8 um, and bumps with 16 um pads at 43.2 um per net (integration notes, section Power).
- The top's channels are 11.664 um, within the 12 um limit, and the layout check fails on a wider one.
- The flow is a small library: shared placement, global and detailed route and views in `flow/lib/`, and each level's setup, floorplan with power grid, clock and ECO files. The ECO stage repairs only what extraction shows, and said there was nothing to repair at either level in r014.
- Stage margins derived from every signed run are met at every stage of both levels.
- `make handoff` gives GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode constraints that stand alone, for both levels; the resolved constraints give the same port slacks without the sign-off helper, and each level's Liberty agrees with its layout within 2 ps.
- CI passes in a clean clone with an empty home folder in about 25 minutes.

Open:
- Post-global-route slack correlation (in `signoff/pending`), after three attempts: 3 of 557 endpoints, all on the input queue's read multiplexer, whose nets extract well below the layer mean capacitance per um (correlation note).
- Placement's margin: with r012 added its derivation would rise from +25 to +40 ps, because placement now repairs up to its margin and the tree stage gives part of that back; the rule for that stage is not settled, and raising the repair target would change both layouts (run record r012).
- Nine mutants survive the benches; each reason is in the testbench page, section Mutants.

The project's own checks are listed in [doc/checks.rst](doc/checks.rst).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, cases, testbenches and mutants through the sign-off command, both levels through detailed routing, equivalence, early sign-off, and the floorplan, scan and SLVT checks |
| `make gds` | both levels from RTL to GDS under `build/flow/`, the partition first |
| `make signoff` | a clean rebuild of both levels, the whole sign-off run of each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level under `build/handoff/`, with the correlation note |
| `make clock-figures` | the top's clock insertion delays at SS and FF, as the integration notes give them |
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
| [doc/release-1.0.rst](doc/release-1.0.rst) | what release 1.0 contains and the run that signs it |
| [doc/correlation.rst](doc/correlation.rst) | the flow's RC estimates and stage margins against sign-off, on the final layouts (also in the hand-off) |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what chip integration must provide |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
