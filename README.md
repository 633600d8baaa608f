# Bhilai-SpMV

Bhilai-SpMV is the column-streaming sparse matrix-vector engine of the sparse-solver accelerator, built on ASAP7 at 1.1 GHz.
A matrix arrives in compressed-sparse-column order on a 1024-bit nonzero stream, each nonzero is paired with its entry of a 256-bit vector stream, routed through a crossbar to the partition that owns its row, multiplied, and added into that row's sum by a read-modify-write of a result SRAM.
The sums leave on a 512-bit drain.
Eight identical hardened partitions (`spmv_part`, four 128x64 SRAMs each) sit in two rows of four around the spine of the top level (`spmv_top`).

![spmv_top placed: partitions in two rows of four around the spine](doc/images/spmv_top.png)

**Release 1.1, signed off at both levels.** One `make signoff` from a clean checkout of commit 9713109 (run r015) gives SIGNOFF PASS at `spmv_part` (28 checks) and at `spmv_top` (29 checks), and every own check passes but the listed post-global-route correlation miss. `signoff run --release` passes at both levels (29 checks in the partition, 30 at the top), run with `make release-bars` on a clean build of commit 236c9f6, whose layouts are r015's DEFs exactly. Release 1.1 recovers the top's repair buffers: the top's own cells take 13,492 um2 in place of 15,447 um2, with the engine's outline, pins, port budgets, clock tree and insertion delays as in 1.0. The release note is [doc/release-1.1.rst](doc/release-1.1.rst).

## Targets and results

Figures come from run r015: one `make signoff` in a fresh clone of commit 9713109 with an empty build folder, whose layouts are those that commit 1818760 builds (the commits between change documents only). Its record is [runs/r015_buffer_recovery.rst](runs/r015_buffer_recovery.rst), the sign-off logs are in [doc/signoff/](doc/signoff/), and `runs/signoff.csv` holds the figures that the two whole runs recorded. The partition's layout is r012's, rebuilt to the same DEF.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | 909 ps | partition: setup +19.9 ps, hold +9.5 ps | partition sign-off, r015 |
| | | top: setup +37.5 ps, hold +3.6 ps, both modes and corners, on the partition's Liberty | top sign-off, r015 |
| | | flat across both levels: setup +11.6 ps, hold +3.8 ps at FF | `make check-flat-timing`, r015 |
| top's setup reserve for coupling, which nothing here analyses | at least +25 ps at sign-off | +37.5 ps | top sign-off, r015 |
| fabric clock | 2.5 ns | met in the same sign-off slack items | top sign-off, r015 |
| top's own cell area in sign-off | at most 13,500 um2 (1.0: 15,447 um2) | 13,492 um2, 86,382 placed standard cells (1.0: 109,639) | top sign-off, r015 |
| top's own leakage | no higher than 1.0's 1.0572 mW at SS and 0.1444 mW at TT | 0.6563 mW at SS, 0.0846 mW at TT | `make check-leakage`, r015 |
| top's own full-load power | no higher than 1.0's 32.8 mW | 29.5 mW (370.1 mW in all, each partition at 42.57 mW) | top sign-off, r015 |
| idle standard-cell power, flat | at most 15% of full load, and no more mW than 1.0's 3.26 mW | 2.1% of full load, 3.17 mW idle against 154 mW under load (1.0: 3.26 and 159 mW) | `make check-idle-power`, r015 |
| control-net edges at SS | at most 71 ps, each with a driver | every one of 2,204 nets within 69.8 ps (1.0: 308 over, up to 91.1 ps) | `make check-control-edges`, r015 |
| interface against 1.0 | LEF pins the same, clock arcs and insertion delays within 5 ps | every pin and shape the same, arcs within 1.1 ps, insertion delays within 0.5 ps | `make compare-views`, r015 |
| sustained rate, random rows | at least 12 nonzeros a cycle | 13.50 | bench run `test=workload` |
| partition shape and utilization | about 1.6:1, 62% | 72.1 x 116.6 um (1.62:1), 61.3% routed | partition sign-off, r015 |
| top floorplan | two rows of four, channels at most 12 um | die 399.6 x 324.5 um, channels 11.664 um, spine 90.2 um | `make check`, r015 |
| placed instances, flat | about 320,000 plus 32 SRAMs | 265,206 standard cells (286,130 with taps) plus 32 SRAMs (1.0: 288,463 and 309,375); see below | route DEFs, r015 |
| SLVT share | at most 35% of instances, and no higher than 1.0's 7.6% | partition 7.6%, top 4.9% (routed) | `make check-slvt`, r015 |
| static IR drop, partition share | 0.75% | 0.41% (VDD), 0.33% (VSS), SRAMs at 3 mW (estimate) | partition sign-off, r015 |
| static IR drop, top share | 2.25% | 1.81% (VDD), 1.52% (VSS), each partition at its run's power, bumps as 16 um pads | top sign-off, r015 |
| pre-route R and C against extraction, routed partition | within 5% per layer | within 2.8% on M2 to M6 | `make check-rc`, r015 |
| post-global-route slack, 500 worst endpoints | within 30 ps of extracted | 554 of 557 within; largest -44.5 ps (miss, listed) | `make check-rc`, r015 |
| cells at first synthesis | 36,000 / 32,000 planned | partition 19,393; top's own logic 63,775 | r000 |
| mutants caught | 85% of 30, 70% of 20 | partition 96.7% and 80%, top 93.3% and 90% | sign-off mutants, r015 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 99.4% | sign-off coverage, r015 |
| stage setup margins | placement +40, tree +5, global and detailed route -5, sign-off 0 ps | met at every stage of both levels | [doc/flow.rst](doc/flow.rst), r015 |

The requirements plan about 320,000 placed instances, which is 8 partitions of 36,000 cells and 32,000 in the top, the cell estimates at synthesis. From the first synthesis of both levels (r000) the same count is 8 x 19,393 + 63,775 = 218,919 cells, so the corrected plan is about 219,000 cells at synthesis. The placed layouts of r015 hold 265,206 standard cells (8 x 22,353 in the partitions and 86,382 in the top's own logic), 286,130 with taps, plus the 32 SRAMs, 21% more than at synthesis because of scan, the clock trees, hold buffers and repair. Nothing is padded or cut to meet the planned figure.

## Status

The RTL is frozen (see the specification's RTL freeze section), and both levels go from RTL to GDS with `make gds` in about five minutes.

Closed for release 1.1:
- Both levels sign off in one `make signoff` from a clean checkout of commit 9713109: SIGNOFF PASS at `spmv_part` (28 checks) and at `spmv_top` (29 checks), the top's run made again with `make release-top` in the same clone after the kernel had stopped the first for lack of memory. `signoff lock` passes.
- The release bars pass at both levels: `make release-bars` on a clean build of commit 236c9f6 (partition and top `route.def` md5 54ae9c21 and b3b819ad, the same as r015's) gives SIGNOFF PASS with `--release` at `spmv_part` (29 checks) and at `spmv_top` (30 checks, `levels` and `record` among them), the top's run in 2 h 56 min (run record r015, section Release bars).
- Every own check passes on that build, but the listed correlation miss: four-state reset, scan shift through all 44 chains, SLVT share, control-net edges, idle power, the top's leakage, flat timing, and the layout and flow checks.
- The router's cure of nets beside the partitions runs on the control nets alone; data nets keep the library's 320 ps, measured at the partition pins at 241.6 ps worst and 83.8 ps median at SS (flow page, section Edges beside the partitions). Every control net is sized for 60 ps on global routes and checked at 71 ps on the routed layout by `make check-control-edges`, in CI and in `make signoff`.
- Stream and bus input bits are padded for hold ahead of their fan-out, and hold repair pads only ends that miss the 10 ps margin: 7,174 hold buffers at the top in place of 13,208. The top's SLVT share falls from 7.6% to 4.9%, and its leakage by 38% at SS.
- The stage margins are derived from the endpoints critical at sign-off and kept apart from the repairs' aims, so that the derivation no longer feeds itself (flow page, section Stage margins).
- The engine's interface is unchanged against release 1.0: `make compare-views` finds every LEF pin and shape the same, the Liberty clock arcs within 1.1 ps and the insertion delays within 0.5 ps (release note).
- The ECO stage routes again every top net with a wiring fault (one clock leaf loop in r015).
- CI passes in a clean clone with an empty home folder: 12 steps passed and none failed in 25.7 minutes, on commit 236c9f6 (control-net check included).

Open:
- Crosstalk is not analysed by anything on this machine. The data nets beside the partitions no longer get the router's 71 ps edges, and the top keeps its sign-off setup slack of +37.5 ps as a reserve for coupling.
- Post-global-route slack correlation on the partition (in `signoff/pending`), unchanged from 1.0 because the partition is unchanged: 3 of 557 endpoints, all on the input queue's read multiplexer, whose nets extract well below the layer mean capacitance per um (correlation note).
- Hold at FF is thinner than in 1.0 (top +3.6 ps at sign-off, +3.8 ps flat, against +9.4 and +7.3 ps), because hold repair no longer pads ends that meet the margin and the ends nearest it lose up to 6 ps to extraction.
- Nine mutants survive the benches; each reason is in the testbench page, section Mutants.

The project's own checks are listed in [doc/checks.rst](doc/checks.rst).

## Release history

| release | commit | run | what changed |
|---|---|---|---|
| 1.1 | 9713109 | r015 | the top's repair buffers recovered, with the same interface; SIGNOFF PASS at both levels with `make signoff` from its commit, and the release bars passing on the same layouts |
| 1.0 | 0080a34 | r014 | first signed release; still buildable and signed with `make signoff` from its commit; superseded by 1.1 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, cases, testbenches and mutants through the sign-off command, both levels through detailed routing, equivalence, early sign-off, and the floorplan, scan, SLVT and control-edge checks |
| `make gds` | both levels from RTL to GDS under `build/flow/`, the partition first |
| `make signoff` | a clean rebuild of both levels, the whole sign-off run of each, and the project's own checks |
| `make release-bars` | `signoff run --release` on the signed build, the partition first |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level under `build/handoff/`, with the correlation note |
| `make clock-figures` | the top's clock insertion delays at SS and FF, as the integration notes give them |
| `make compare-views RELEASE_REF=DIR` | compares `build/handoff` with the hand-off of the previous release, built from its commit |
| `make equiv` | proves each routed netlist equal to the RTL |
| `make part-bench`, `make top-bench` | the testbenches through the sign-off command |
| `make model` | the Murphi models of the partition loop and the links (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Run `make release-bars` once `make signoff` has ended: a top sign-off run holds up to 17 GB, and two of them beside the own checks ran out of a 47 GB machine in r015.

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
| [doc/release-1.1.rst](doc/release-1.1.rst) | what release 1.1 changes, its interface against 1.0, and the run that signs it |
| [doc/release-1.0.rst](doc/release-1.0.rst) | what release 1.0 contains and the run that signs it |
| [doc/correlation.rst](doc/correlation.rst) | the flow's RC estimates and stage margins against sign-off, on the final layouts (also in the hand-off) |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what chip integration must provide |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
