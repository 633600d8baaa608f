r015: the top's repair buffers recovered (release 1.1)
=======================================================

This run takes the top's own logic from 15,447 um2 of cells in release 1.0 (r014) to 13,492 um2, with the engine's outline, pins, port budgets, clock tree and insertion delays unchanged.
The partition is not rebuilt in effect: its flow reruns to the same ``route.def`` (md5 ``54ae9c21``), and none of the causes below lies in it.
Every A/B pair below ran on the same database, one stage at a time, in a scratch folder beside the build.

Where the buffers came from
---------------------------

r014's route DEF holds 109,639 of the top's own standard cells.
By instance name and stage (cells, then cell area in um2):

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - clock tree
     - global route and after
   * - slew and capacitance buffers (``load_slew``)
     - 67 (6)
     - 65 (5)
     - 18,119 (1,506)
   * - hold buffers (``hold``)
     - 0
     - 8,625 (694)
     - 13,208 (1,085)
   * - rebuffers (``rebuffer``)
     - 15,146 (1,377)
     - 11,690 (968)
     - 11,460 (919)
   * - port buffers
     - 1,647 (122)
     - 1,640 (120)
     - 1,633 (122)
   * - clock tree
     - 0
     - 607 (110)
     - 607 (110)
   * - synthesized logic
     - 63,957 (11,617)
     - 64,102 (11,641)
     - 64,612 (11,706)
   * - all
     - 80,817 (13,122)
     - 86,729 (13,538)
     - 109,639 (15,447)

Cause 1: the router's cure of nets beside the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On global routes the design repair of r014 found 18,729 nets "into or over blocks that need sharper edges" and sharpened them to its crosstalk limit of 71.263 ps:

.. code-block:: text

   [INFO RSZ-9972] Found 18729 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 11992 instances.
   [INFO RSZ-0038] Inserted 19023 buffers in 18169 nets.

Of the 18,119 buffers left in the route DEF, 17,888 stand in the spine (13,727 beside the partitions' columns, 2,748 at the channels' mouths, 1,413 in the zones' part of the spine), 231 in the zones outside it, and none over a partition.
They are the spine's data nets, which the rule takes for nets among hardened blocks.
The A/B ran the global-route stage on r014's clock-tree database, once as released and once with the cure turned off before the design repair:

.. list-table::
   :header-rows: 1

   * - global route from r014's clock tree
     - cure on (r014)
     - cure off
   * - buffers of the design repair
     - 19,023 in 18,169 nets
     - 0
   * - endpoints that miss setup before the setup repair
     - 670 (from -211 ps)
     - 1
   * - cells the setup repair resized, threshold swaps among them
     - 11,544, 7,257
     - 6,707, 3,054
   * - hold endpoints and hold buffers after the setup repair
     - 953, 4,458
     - 1,075, 4,778
   * - SLVT share
     - 7.6%
     - 6.0%
   * - setup slack after the stage
     - +29.8 ps
     - +32.3 ps
   * - cell area
     - 15,447 um2
     - 14,081 um2

The cure is thus the cause of the 18,119 slew buffers and of most of the threshold swaps, and its loss of setup slack, which the setup repair then won back.
It is not the cause of the hold buffers of the stage: the hold repair inserted about as many without it, because the setup repair of the stage still sized 6,707 cells on paths that met (``RSZ-9969``), and the faster cells needed hold buffers again.

Cause 2: timing-driven rebuffering in global placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The A/B ran placement from r014's floorplan with the timing-driven placer allowed to change the netlist (as released), with it kept from doing so, and with only its late pass allowed:

.. list-table::
   :header-rows: 1

   * - placement from r014's floorplan
     - rebuffering (r014)
     - no rebuffering
     - late pass only
   * - rebuffers
     - 15,146
     - 3,468
     - 14,712
   * - slew buffers
     - 67
     - 5,065
     - 88
   * - setup slack after the stage, against the +25 ps aim
     - +45.5 ps
     - -21.8 ps
     - +46.6 ps
   * - cell area
     - 13,122 um2
     - 12,930 um2
     - 13,087 um2

Without it the repair of the stage misses its aim by 46.8 ps and replaces most of the rebuffers with slew buffers.
With the changes below in, the same placement without rebuffering was taken through every later stage of the 1.1 flow:

.. list-table::
   :header-rows: 1

   * - 1.1 flow from r014's floorplan
     - rebuffering (r015)
     - no rebuffering
   * - setup slack after placement, against the +40 ps margin
     - +45.5 ps
     - -21.8 ps
   * - rebuffers and slew buffers at the route
     - 11,690 and 1,169
     - 2,989 and 5,645
   * - setup slack at the route, hold at FF
     - +25.3 ps, +3.7 ps
     - +14.4 ps, +5.5 ps
   * - clock tree by the tree builder, ``clk`` and ``hclk``
     - 220.7 to 449.2 ps, 141.6 to 143.0 ps
     - 227.0 to 463.1 ps, 107.3 to 115.5 ps
   * - cell area at the route
     - 13,492 um2
     - 13,318 um2

Dropping it would save 174 um2 but miss the placement margin by 61.8 ps, take 10.9 ps of final setup slack, and move the insertion delay of ``hclk`` by about 35 ps, an interface change.
The rebuffering is what the placement's timing needs, so it stays.
A second reason keeps placement exactly as in 1.0: every trial that placed the top differently (RVT port buffers, a lower price of area in the repair) built a clock tree 47 to 58 ps longer at SS (``CTS-0901`` 271.0 to 498.2 ps and 279.0 to 505.4 ps, against 220.7 to 449.2 ps), which would change the insertion delay that the chip balances against.

Cause 3: hold padding after the fan-out of each stream bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the clock tree's hold repair, 3,017 endpoints were under the 10 ps hold margin at FF, 2,250 of them fed by a stream port (2,033 by ``nz_data``, 185 by ``vec_data``, 32 by ``nz_keep``).
A typical path needs about 50 ps at FF:

.. code-block:: text

   241.4  241.4   clock network delay (propagated)
     0.0  241.4 v input external delay
    13.7  255.7 v input15924/Y (BUFx2_ASAP7_75t_R)
   280.6  280.6   clock network delay (propagated)
     7.0  295.5   library hold time
   -39.7          slack (VIOLATED)            nz_data[876] to u_unpack.spare_data[876]

The minimum input delay of 0 counts from the mean register arrival with the early derate, and the capturing register takes its clock with the late derate, so every stream bit needs about 50 ps at FF however it is placed.
Each ``nz_data`` bit feeds two registers and each ``vec_data`` bit four, and the repair padded each register on its own branch, three ``BUFx2`` on each.
The A/B runs on r014's placement, but for the run without port buffers, which had to be placed again:

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - after the fan-out (r014)
     - without port buffers, placed again from r014's floorplan
     - ahead of the fan-out, on r014's placement
   * - hold buffers
     - 8,625
     - 8,476
     - 6,191
   * - of these ahead of the fan-out
     - 0
     - 0
     - 4,331 on 1,096 bits

Taking the port buffers out changes the hold buffers by 2%, so they are not a cause, and their size and threshold were left as the placement chose them: the repair had already made 1,535 of them ``BUFx2`` in RVT by r014's global route.
Padding ahead of the fan-out takes 28% off the stage's hold buffers.
It is limited to bits into at most four registers and stops where a buffer would leave less than 60 ps of setup slack above the stage's aim, because one buffer costs about three times at SS what it gains at FF, and the stream bits are setup-critical too (``nz_data[687]`` had 29.4 ps of setup slack at the tree).

Cause 4: hold padding of ends that meet the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair also pads ends that meet the margin narrowly.
The A/B ran r015's global-route stage on its own clock-tree database with and without padding only the ends that miss the margin, and a third time with the setup repair free to size cells on paths that meet:

.. list-table::
   :header-rows: 1

   * - global route from r015's clock tree
     - r015
     - padding ends that meet
     - setup repair on every path
   * - hold buffers of the last hold repair
     - 321
     - 4,328
     - 289
   * - cells the setup repair resized, threshold swaps among them
     - 36, 21
     - 36, 21
     - 4,891, 3,826
   * - setup slack after the stage
     - +14.0 ps
     - +14.0 ps
     - +40.8 ps
   * - SLVT share
     - 4.9%
     - 4.6%
     - 6.0%
   * - cell area
     - 13,492 um2
     - 13,840 um2
     - 13,493 um2

Padding only the ends that miss saves 4,007 buffers and 348 um2.
Sizing only failing paths costs 26.8 ps of slack on global routes for the same area, and keeps 1.1 points of SLVT and their leakage out, so it was kept, with the sign-off setup reserve judged on the signed run.

Changes
-------

- The cure of nets beside the partitions runs on the control nets alone, with every other signal net held, and is then off for the plain design repair.
  The control nets are the nets into every partition's ``rst_n``, ``scan_en`` and ``wake`` pins back to their registers, the enables of the three zone clock gates, and the whole ``scan_en`` tree, found by query.
- The global-route stage upsizes the buffer of every control net whose edge exceeds 60 ps on the global routes (1,388 steps in r015), because 279 ``scan_en`` nets were still over 71 ps once extracted.
- Data nets beside the partitions keep the library's limit of 320 ps.
- The clock-tree and global-route stages pad stream and bus input bits ahead of their fan-out before the hold repair.
- The setup repair on global routes changes the cells of failing paths alone, and every hold repair pads only ends that miss the 10 ps margin.
- The stage margins are derived from the endpoints that are critical at sign-off and kept apart from the repairs' aims, which stay at +25 ps and +10 ps (flow page, section Stage margins).

Every budget, the minimum delays of 0, OCV, uncertainty, drivers, loads and the 10 ps hold margin are as in 1.0.

Stages
------

Cells (area in um2) by class, r014 against r015:

.. list-table::
   :header-rows: 1

   * - class
     - clock tree r014
     - clock tree r015
     - global route r014
     - global route r015
     - route r015
   * - slew buffers
     - 65 (5)
     - 65 (5)
     - 18,119 (1,506)
     - 1,169 (111)
     - 1,169 (111)
   * - hold buffers
     - 8,625 (694)
     - 5,482 (409)
     - 13,208 (1,085)
     - 7,174 (541)
     - 7,174 (541)
   * - of these ahead of a fan-out
     - 0
     - 4,330
     - 0
     - 5,162
     - 5,162
   * - rebuffers
     - 11,690 (968)
     - 11,690 (968)
     - 11,460 (919)
     - 11,690 (969)
     - 11,690 (969)
   * - port buffers
     - 1,640 (120)
     - 1,640 (120)
     - 1,633 (122)
     - 1,640 (120)
     - 1,640 (120)
   * - clock tree
     - 607 (110)
     - 607 (110)
     - 607 (110)
     - 607 (110)
     - 607 (110)
   * - synthesized logic
     - 64,102 (11,641)
     - 64,102 (11,641)
     - 64,612 (11,706)
     - 64,102 (11,641)
     - 64,102 (11,641)
   * - all
     - 86,729 (13,538)
     - 83,586 (13,253)
     - 109,639 (15,447)
     - 86,382 (13,492)
     - 86,382 (13,492)

Placement is r014's, bit for bit.
The slew buffers of r015 are those of the control nets' cure (1,104) and of the placement and tree stages.

Stage slack of the top at the slow corner, and hold at FF, against the margins of the flow page:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - r014 setup
     - r015 setup
     - r014 hold FF
     - r015 hold FF
     - r015 SLVT
   * - placement
     - +40 ps
     - 45.5 ps
     - 45.5 ps
     -
     -
     - 2.8%
   * - clock tree
     - +5 ps
     - 33.6 ps
     - 33.6 ps
     - 10.0 ps
     - 10.0 ps
     - 4.7%
   * - global route
     - -5 ps
     - 29.8 ps
     - 14.0 ps
     - 10.1 ps
     - 9.9 ps
     - 4.9%
   * - detailed route and ECO
     - -5 ps
     - 32.8 ps
     - 25.3 ps
     - 7.3 ps
     - 3.7 ps
     - 4.9%

The partition's stages are r012's: 55.4, 22.3, 10.8 and 11.5 ps.
Global routing ends without overflow, the router leaves no violation, and the ECO stage found nothing to repair.

The first build of these changes left one wiring fault, which the flow's CI fails on: the router closed the clock leaf net ``clknet_leaf_60__016543_`` into a loop on M1 at (125.01, 134.847) um.
The ECO stage now routes every net with a wiring fault again on fresh global routes, and r015's route then has no fault and no router marker, with the same slack.
The signed layout is that build (top ``route.def`` md5 ``b3b819ad``).

Hold at FF falls from 9.9 ps on global routes to 3.7 ps once extracted, at ``vec_data[135]`` into ``u_pair.window[3][135]``, a path with no hold buffer whose port buffer drives a 6.6 ps wire.
The repair no longer pads the ends that meet the margin, so the ends nearest it carry less in hand into extraction than in r014.

Edges and interface
-------------------

``make check-control-edges`` on the routed top, at SS with extraction:

.. code-block:: text

     partition resets                35      60.6       41.7     0  net13068 (BUFx2_ASAP7_75t_SL)
     reset synchronizer inputs        9      69.2       20.8     0  net18260 (BUFx2_ASAP7_75t_R)
     scan enable tree              2120      67.5       51.4     0  net26467 (BUFx4f_ASAP7_75t_R)
     zone clock gate enables          8      69.2       47.6     0  _020263_ (NAND2x1_ASAP7_75t_L)
     partition wakes                 32      69.8       50.6     0  net26604 (BUFx2_ASAP7_75t_R)
     control, limit 71.0 ps        2204      69.8       51.4     0  net26604 (BUFx2_ASAP7_75t_R)
     data, limit 320.0 ps          2504     241.6       83.8     0  _016403_ (spmv_part)

Every net with a load in the spine, read the same way: 81,438 nets, worst 291.6 ps, median 36.4 ps, 18,915 over 71 ps and 1,849 over 150 ps, all within the library's 320 ps.
On r014 the same check fails with 308 control nets over 71 ps (worst 91.1 ps at ``u_part3``'s reset), and its data nets at the partition pins were at most 136.9 ps (median 57.6 ps).

``make compare-views`` against 1.0's hand-off, built from commit 0080a34: every LEF pin and shape is the same, every clock-tree arc at SS, TT and FF lies within 1.1 ps, and the insertion delays to the mean register arrival moved by at most 0.5 ps (``clk`` 423.4 ps at SS and 250.0 ps at FF with the driving cell).
The minimum period of ``clk`` read from the Liberty rose from 876.2 to 887.2 ps at SS and that of ``hclk`` from 817.5 to 861.2 ps, which follows the setup slack inside the top and stays under both periods.

Power
-----

``make check-leakage``, the top's own cells on the routed layout without activity:

.. list-table::
   :header-rows: 1

   * - leakage of the top's own cells
     - r014
     - r015
   * - SS
     - 1.0572 mW
     - 0.6563 mW
   * - TT
     - 0.1444 mW
     - 0.0846 mW

Sign-off
--------

``make signoff`` first ran in a fresh clone of commit 1818760, with an empty build folder and an empty home folder, and its top run had no verdict when that session stopped, after 22 checks had passed and none had failed.
It then ran in a fresh clone of commit 9713109 (the same build inputs, documents changed only), with an empty build folder.
Both levels rebuilt to the layouts above (partition ``route.def`` md5 ``54ae9c21``, top ``b3b819ad``), and the partition's whole run passed.
The top's whole run was stopped after 39 minutes by the kernel's out-of-memory killer (its sign-off process held 16.6 GB), because the project's own checks and the top's release bars ran beside it; the own checks that ``make signoff`` started next were stopped, since the same checks had already run on the same build.
``make release-top`` then ran the top's whole run again in the same clone, beside the release bars alone, and it passed:

.. code-block:: text

   SIGNOFF PASS spmv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 3363 s
   PASS  power        4 of 4 items passed, 7037 s
           note: each spmv_part counts with the 42.57 mW of its own run
   PASS  exceptions   3 of 3 items passed, 10317 s
   PASS  ir           2 of 2 items passed, 10581 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS spmv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 3 h 5 min, most of it in the exception audits of the two modes at SS, which run on one thread each.
Both whole runs wrote their figures to ``runs/signoff.csv``.
The logs are in ``doc/signoff/``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top r014
     - top r015
   * - setup slack, worst mode and corner
     - +19.9 ps
     - +43.4 ps
     - +37.5 ps
   * - hold slack
     - +9.5 ps
     - +9.4 ps
     - +3.6 ps (FF)
   * - power on the workload (TT)
     - 42.6 mW
     - 373.4 mW, the top's own cells 32.8 mW
     - 370.1 mW, the top's own cells 29.5 mW
   * - static IR drop, VDD and VSS, against the level's share
     - 0.41% and 0.33% of 0.75%
     - 1.81% and 1.52% of 2.25%
     - 1.81% and 1.52% of 2.25%
   * - cell area of the level's own cells
     - 3,858 um2
     - 15,447 um2
     - 13,492 um2
   * - coverage, lines and branches
     - 100% and 100%
     - 99.7% and 99.4%
     - 99.7% and 99.4%
   * - mutants caught, all and control
     - 96.7% and 80%
     - 93.3% and 90%
     - 93.3% and 90%

The top's worst setup endpoint at sign-off is ``u_dispatch.sent_last[17]``, inside the spine, and its hold at FF is set by the stream inputs, as on the global routes.
``signoff lock`` passes in the same clone.

Release bars
------------

``signoff run --release`` passed in the partition on the same build (29 checks, ``record`` among them), with its output in ``build/signoff/bars/spmv_part``.
At the top it was started right after the partition's whole run, with its output in ``build/signoff/bars/spmv_top``, and failed two checks after 3 h 21 min:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail spmv_part: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 29.501, recorded as 373.4 (within 7.47)
   SIGNOFF FAIL spmv_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed.
A top run looks for the partition's own run in ``build/signoff/*/`` and in the folders beside its own output folder.
The partition's whole run lay two levels down (``build/signoff/release/spmv_part``), where the top's whole run finds it beside its own folder, and the partition's release run had not yet been started in ``build/signoff/bars/``.
The top's release run therefore took its power without the partitions' (29.5 mW, where the whole run measures 370.1 mW), and did not take up the partition's release run that passed beside it later, so ``levels`` failed too.
A run of the ``levels`` check alone, once the partition's release run had passed, passes with its output beside it and fails with its output elsewhere.
``make release-bars`` now runs the partition's release run first and the top's beside it.
The release bars were then run again with ``make release-bars`` in a fresh clone of commit 236c9f6, with an empty build folder.
Its ``make clean-flow part-gds part-views top-gds`` rebuilt both layouts to r015's DEFs (``route.def`` md5 54ae9c21 in the partition and b3b819ad at the top), and the partition's release run passed again (29 checks) in ``build/signoff/bars/spmv_part`` before the top's was started beside it.
The top's release run passed after 2 h 56 min:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2830 s
           note: each spmv_part counts with the 42.57 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the whole run in ``runs/signoff.csv`` (power 370.1 mW, cell area 13,492 um2, setup +37.5 ps, hold +3.6 ps), and ``signoff lock`` passes in that clone.
The logs of both release runs are in ``doc/signoff/``.

While that run was going, the top's ``placement`` and ``size`` checks were run alone with ``--record``, to renew the cell area in ``runs/signoff.csv`` ahead of its ``record`` check; the whole run has since written every figure of the file.

The project's own checks ran in the same clone on its build, started beside the first top run with the targets that ``make signoff`` runs after it (``release-scripts`` and ``release-layout``), and the figures below are that run's, the same as those of the clone of 1818760:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - PASS, 8 runs, every control output known and idle after both resets
   * - scan shift
     - PASS, partition 4 chains (longest 1,156), top 40 chains (longest 2,261)
   * - SLVT share
     - PASS, 7.6% in the partition and 4.9% at the top
   * - control-net edges
     - PASS, 2,204 control nets within 71 ps, data at the partition pins within 320 ps
   * - idle power, flat standard cells
     - PASS, 3.17 mW idle against 154 mW under load, 2.1% (r014: 3.26 and 159 mW)
   * - leakage of the top's own cells
     - PASS, 0.6563 mW at SS and 0.0846 mW at TT
   * - flat timing
     - PASS, func setup +11.6 ps at SS, hold +17.7 ps at SS and +3.8 ps at FF
   * - RC correlation
     - FAIL as listed, 3 of 557 endpoints beyond 30 ps (largest -44.5 ps at ``u_inq.read_x[48]``), the same as r012 and r014
   * - layout and flow
     - PASS, utilization 59.5% and 62.6%, every stage margin met at both levels, no wiring fault

They took 47 minutes.

Hand-off
--------

``make handoff``, ``make handoff-checks`` and ``make compare-views`` ran in the same clone on the signed build.
Every view of both levels was written, the resolved constraints gave the same port slacks as the originals at both levels and in both modes (5,982 port checks at the top, 948 in the partition, within 0 ps), and each Liberty view lay within 2 ps of its layout at SS, TT and FF (3,988 port checks at the top, 632 in the partition).
The comparison with 1.0's hand-off is in section Edges and interface.

CI
--

A rehearsal of CI on commit dc1e201, in a clean clone with an empty home folder, passed: 12 passed, 0 failed, in 24.1 minutes.
A second rehearsal on commit 236c9f6, run beside the partition's release run, passed the same 12 steps in 25.7 minutes.

Not checked
-----------

The cure's rule for data nets was dropped on the evidence that no check, no part of the specification and no sound practice that this project applies asks for 71 ps on data, and that crosstalk is analysed by nothing on this machine.
The +25 ps setup reserve at sign-off stands for coupling instead.
No layout picture of the new buffers was drawn, because the placement and its picture are those of r014; pictures of the spine at global route were tried and showed no visible difference.
The top's release bars did not pass, and were not run again (section Release bars).
