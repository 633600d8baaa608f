# Bhilai-SpMV

Bhilai-SpMV is the column-streaming sparse matrix-vector engine of the sparse-solver accelerator, built on ASAP7 at 1.1 GHz.
A matrix arrives in compressed-sparse-column order on a 1024-bit nonzero stream, each nonzero is paired with its entry of a 256-bit vector stream, routed through a crossbar to the partition that owns its row, multiplied, and added into that row's sum by a read-modify-write of a result SRAM.
The sums leave on a 512-bit drain.
Eight identical hardened partitions (`spmv_part`, four 128x64 SRAMs each) sit in two rows of four around the spine of the top level (`spmv_top`).

![spmv_top placed: partitions in two rows of four around the spine](doc/images/spmv_top.png)

**Release 1.3, signed off at both levels.** One `make signoff` from a clean checkout of commit a8d9048 (run r017) gives SIGNOFF PASS at `spmv_part` (28 checks) and at `spmv_top` (29 checks), and every own check passes but the listed post-global-route correlation miss (so `make signoff` ends with that check's error, as in 1.0 to 1.2). In the same clone, `make release-bars` gives SIGNOFF PASS with `--release` at both levels (29 checks in the partition, 30 at the top), and `signoff lock` passes. Release 1.3 corrects four figures of the configuration and status crossing on the interface page; the RTL, the flow and the layouts are release 1.2's, so the engine's interface is unchanged. The top's own cell area is 2.2% over its target (Open, below). The release note is [doc/release-1.3.rst](doc/release-1.3.rst).

## Targets and results

Figures come from run r017: one `make signoff` in a fresh clone of commit a8d9048 with an empty build folder, and `make release-bars` in the same clone. It rebuilt release 1.2's layouts exactly, and every figure that it recorded equals r016's. Its record is [runs/r017_crossing_figures.rst](runs/r017_crossing_figures.rst), the sign-off logs are in [doc/signoff/](doc/signoff/), and `runs/signoff.csv` holds the figures that the two whole runs recorded. The partition's layout is r012's, rebuilt to the same DEF.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | 909 ps | partition: setup +19.9 ps, hold +9.5 ps | partition sign-off, r017 |
| | | top: setup +43.5 ps, hold +5.4 ps, both modes and corners, on the partition's Liberty | top sign-off, r017 |
| | | flat across both levels: setup +11.6 ps, hold +7.2 ps at FF | `make check-flat-timing`, r017 |
| scan shift at 100 MHz, `scan_en` timed | shift mode at 10 ns, setup at SS, hold at FF | `scan_en` paths: partition setup +2.44 ns, top setup +3.48 ns; flat from `scan_en` setup +3.52 ns, hold +61.2 ps at FF | sign-off and `make check-flat-timing`, r017 |
| top's setup reserve for coupling, which nothing here analyses | at least +25 ps at sign-off | +43.5 ps | top sign-off, r017 |
| fabric clock | 2.5 ns | met in the same sign-off slack items | top sign-off, r017 |
| status read age | at most 16 `hclk` plus 8 `clk` cycles (47.3 ns), whatever the write traffic | no stale read beyond it in 12 or fewer writes or clears, nor after `hresetn` | bench `+test=crossing`, r017 |
| register port wait states | writes on a free channel 5 to 15 `hclk` cycles; status reads after `rst_n` held at most 6, or 8 with `hclk` stopped | writes 5 to 13, reads with `hclk` stopped at most 8, in 4,500 trials each | `make check-crossing`, r017 |
| top's own cell area in sign-off | at most 13,500 um2 (1.0: 15,447 um2) | 13,803 um2, 88,469 placed standard cells (miss, see Open; 1.1: 13,492 um2) | top sign-off, r017 |
| top's own leakage | no higher than 1.0's 1.0572 mW at SS and 0.1444 mW at TT | 0.7502 mW at SS, 0.1011 mW at TT (1.1: 0.6563 and 0.0846 mW) | `make check-leakage`, r017 |
| top's own full-load power | no higher than 1.0's 32.8 mW | 29.8 mW (370.4 mW in all, each partition at 42.57 mW) | top sign-off, r017 |
| idle standard-cell power, flat | at most 15% of full load, and no more mW than 1.0's 3.26 mW | 2.0% of full load, 3.11 mW idle against 155 mW under load | `make check-idle-power`, r017 |
| control-net edges at SS | at most 71 ps, each with a driver | every one of 2,020 nets within 65.1 ps | `make check-control-edges`, r017 |
| sustained rate, random rows | at least 12 nonzeros a cycle | 13.50 | bench run `test=workload` |
| partition shape and utilization | about 1.6:1, 62% | 72.1 x 116.6 um (1.62:1), 61.3% routed | partition sign-off, r017 |
| top floorplan | two rows of four, channels at most 12 um | die 399.6 x 324.5 um, channels 11.664 um, spine 90.2 um | `make check`, r017 |
| placed instances, flat | about 320,000 plus 32 SRAMs | 267,293 standard cells plus 32 SRAMs; see below | route DEFs, r017 |
| SLVT share | at most 35% of instances, and no higher than 1.0's 7.6% | partition 7.6%, top 4.4% (routed) | `make check-slvt`, r017 |
| static IR drop, partition share | 0.75% | 0.41% (VDD), 0.33% (VSS), SRAMs at 3 mW (estimate) | partition sign-off, r017 |
| static IR drop, top share | 2.25% | 1.81% (VDD), 1.52% (VSS), each partition at its run's power, bumps as 16 um pads | top sign-off, r017 |
| pre-route R and C against extraction, routed partition | within 5% per layer | within 2.8% on M2 to M6 | `make check-rc`, r017 |
| post-global-route slack, 500 worst endpoints | within 30 ps of extracted | 554 of 557 within; largest -44.5 ps (miss, listed) | `make check-rc`, r017 |
| cells at first synthesis | 36,000 / 32,000 planned | partition 19,393; top's own logic 63,775 | r000 |
| mutants caught | 85% of 30, 70% of 20 | partition 96.7% and 80%, top 93.3% and 90% | sign-off mutants, r017 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.7% and 99.4% | sign-off coverage, r017 |
| stage setup margins | placement +40, tree +5, global and detailed route -5, sign-off 0 ps | met at every stage of both levels | [doc/flow.rst](doc/flow.rst), r017 |

The requirements plan about 320,000 placed instances, which is 8 partitions of 36,000 cells and 32,000 in the top, the cell estimates at synthesis. From the first synthesis of both levels (r000) the same count is 8 x 19,393 + 63,775 = 218,919 cells, so the corrected plan is about 219,000 cells at synthesis. The placed layouts of r017 (the same as r016's) hold 267,293 standard cells (8 x 22,353 in the partitions and 88,469 in the top's own logic), plus taps and the 32 SRAMs, 22% more than at synthesis because of scan, the clock trees, hold buffers and repair. Nothing is padded or cut to meet the planned figure.

## Status

The RTL is frozen (see the specification's RTL freeze section); each change to it since names the failing test that it answers. Both levels go from RTL to GDS with `make gds` in about five minutes.

Closed for release 1.3:
- Both levels sign off in one `make signoff` from a clean checkout of commit a8d9048, which rebuilt release 1.2's layouts (partition and top `route.def` md5 54ae9c21 and 5013c38b, GDS equal by `strmcmp`): SIGNOFF PASS at `spmv_part` (28 checks) and at `spmv_top` (29 checks), and every own check passes but the listed correlation miss: four-state reset, scan shift through all 44 chains, SLVT share, control-net edges, idle power, the top's leakage, flat timing, and the layout and flow checks.
- The release bars pass at both levels in the same clone: `make release-bars` gives SIGNOFF PASS with `--release` at `spmv_part` (29 checks) and at `spmv_top` (30 checks, `levels` and `record` among them), the top's run started 32 minutes after the whole run and ended 35 minutes after it. `signoff lock` passes.
- The interface page states four figures of the crossing as the block meets them: a configuration write on a free channel waits 5 to 15 `hclk` cycles; a status read after `rst_n` is held for at most 6 `hclk` cycles, or 8 where `hclk` was stopped through the pulse; a read whose data phase ends at one of the first 3 `hclk` edges after `rst_n` falls may return the copy from before the reset, also after a stop of `hclk`; and after `hresetn` falls a job can still start with the old configuration up to the 4th `clk` edge. The integration notes, the 1.2 release note and the testbench page agree, and the crossing run's least write wait is 5.
- `make check-crossing`, a new own check that CI runs from commit 9597fb5 on, measures the first three figures on the RTL of the port and the crossing (run record r017).
- CI passes in a clean clone with an empty home folder: 12 steps passed and none failed, in 31.5 minutes on commit a8d9048. With the crossing sweep as a step, 13 steps passed and none failed in 29.7 minutes on commit 9597fb5; the commit after it changes documents and run records only.
- What releases 1.0 to 1.2 closed is in their release notes and still holds.

Open:
- The top's own cell area is 13,803 um2 against the target of at most 13,500 um2 set in release 1.1: the placement of release 1.2's repaired netlist carries 14,788 placement rebuffers (1,355 um2) against r015's 11,690 (969 um2), while hold and slew buffers fell. Run record r015 found that placement misses its aim without those rebuffers; no attempt was made in releases 1.2 and 1.3.
- For a chip that integrated 1.1, the interface changed in release 1.2 and is the same in 1.3: 1,621 of the top's 1,998 pins moved within their edge spans, and the `clk` insertion delay to the mean register rose by 45.0 ps at SS and 26.6 ps at FF while `hclk` fell by about 43 ps at SS (release note 1.2, section Interface against 1.1).
- A side of the crossing whose clock stops just after its synchronizer sampled a request still takes that request when the clock restarts, before it sees the other side's reset (specification, section Configuration crossing).
- A job whose first beat is taken at the 4th `clk` edge after `hresetn` falls uses the old configuration; the interface page states it, and it rests on an argument from the RTL, not on a simulation (run record r017).
- Crosstalk is not analysed by anything on this machine. The data nets beside the partitions do not get the router's 71 ps edges, and the top keeps its sign-off setup slack of +43.5 ps as a reserve for coupling.
- Post-global-route slack correlation on the partition (in `signoff/pending`), unchanged from 1.0 because the partition is unchanged: 3 of 557 endpoints, all on the input queue's read multiplexer, whose nets extract well below the layer mean capacitance per um (correlation note).
- Hold at FF stays thin (top +5.4 ps at sign-off), because hold repair pads only ends that miss the margin.
- Nine mutants survive the benches; each reason is in the testbench page, section Mutants.

No ECO script or patch lies outside the flow: the flow's own ECO stage on the routed database is all that the layouts of 1.0 to 1.3 use.

The project's own checks are listed in [doc/checks.rst](doc/checks.rst).

## Release history

| release | commit | run | what changed |
|---|---|---|---|
| 1.3 | a8d9048 | r017 | four figures of the crossing corrected on the interface page and the crossing run's least write wait set to 5, with `make check-crossing`, which measures them, in the next commit (9597fb5); the same RTL, layouts and interface as 1.2; SIGNOFF PASS at both levels with `make signoff` from commit a8d9048, and the release bars passing on the same build |
| 1.2 | 950eeb5 | r016 | the crossing and ERROR.VEC repaired, `scan_en` timed in the shift mode, the top laid out again (pins and insertion delays changed); SIGNOFF PASS at both levels with `make signoff` from commit 950eeb5; still buildable from its commit; superseded by 1.3 |
| 1.1 | 9713109 | r015 | the top's repair buffers recovered, with the same interface; still buildable and signed with `make signoff` from its commit; superseded by 1.2 |
| 1.0 | 0080a34 | r014 | first signed release; still buildable and signed with `make signoff` from its commit; superseded by 1.1 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check, cases, the register port's wait states, testbenches and mutants through the sign-off command, both levels through detailed routing, equivalence, early sign-off, and the floorplan, scan, SLVT and control-edge checks |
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

Run `make release-bars` in the clone of `make signoff`, the top's run at least half an hour after the top's whole run has started, so that it ends after the whole run has written `runs/signoff.csv`, whose figures its `record` check reads when it ends (r016). A top sign-off run holds up to 17 GB, and two of them beside the own checks ran out of a 47 GB machine in r015.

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
| [doc/release-1.3.rst](doc/release-1.3.rst) | the crossing's figures that release 1.3 corrects, and the run that signs it |
| [doc/release-1.2.rst](doc/release-1.2.rst) | what release 1.2 changes, its behaviour and interface against 1.1, and the run that signs it |
| [doc/release-1.1.rst](doc/release-1.1.rst) | what release 1.1 changes, its interface against 1.0, and the run that signs it |
| [doc/release-1.0.rst](doc/release-1.0.rst) | what release 1.0 contains and the run that signs it |
| [doc/correlation.rst](doc/correlation.rst) | the flow's RC estimates and stage margins against sign-off, on the final layouts (also in the hand-off) |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what chip integration must provide |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [runs/](runs/) | the run table and a record of each run that decided something |
