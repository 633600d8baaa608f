Release 1.1
===========

Release 1.1 of Bhilai-SpMV is the engine at commit 9713109, signed off at both levels by run r015: one ``make signoff`` from a clean checkout of that commit, with an empty build folder.
The layouts are those that commit 1818760 builds, since the commits between them change documents only.
``signoff run --release`` passes at both levels on a clean build of commit 236c9f6, whose layouts are r015's DEFs exactly (section Sign-off).
It is for the same chip as release 1.0 (commit 0080a34, run r014) and can take its place: the RTL, the constraints, the partition's layout, the top's placement and clock tree, and every pin and budget of the engine are those of 1.0.
Release 1.0 stays buildable from its own commit with ``make signoff``.

What changed
------------

The top's own logic carried 18,119 slew buffers, 13,208 hold buffers and 11,460 rebuffers in 1.0.
Release 1.1 recovers most of them in the layout flow alone, after showing each cause by an A/B run on the same database (run record r015):

- The router's cure of nets beside the partitions now runs on the control nets alone (the partitions' resets, scan enable and wake pins, the zone clock-gate enables and the scan enable tree), whose buffers are also sized for 60 ps on global routes. Data nets keep the library's 320 ps.
- Stream and bus input bits are padded for hold ahead of their fan-out, and the hold repair pads only ends that miss the 10 ps margin.
- The setup repair on global routes changes only the cells of failing paths.
- The ECO stage routes again every top net with a wiring fault.
- The stage margins are derived from the endpoints critical at sign-off, apart from the repairs' aims.

The rebuffers of timing-driven placement stay, because without them placement misses its aim by 46.8 ps, and because every other placement tried gave a clock tree 47 to 58 ps longer.

.. list-table::
   :header-rows: 1

   * - figure of the top's own logic
     - 1.0 (r014)
     - 1.1 (r015)
   * - cell area in sign-off
     - 15,447 um2
     - 13,492 um2
   * - placed standard cells
     - 109,639
     - 86,382
   * - slew buffers, hold buffers, rebuffers
     - 18,119, 13,208, 11,460
     - 1,169, 7,174, 11,690
   * - SLVT share
     - 7.6%
     - 4.9%
   * - leakage at SS and TT
     - 1.0572 and 0.1444 mW
     - 0.6563 and 0.0846 mW
   * - full-load power on the workload (TT)
     - 32.8 mW
     - 29.5 mW
   * - setup and hold slack at sign-off
     - +43.4 ps, +9.4 ps
     - +37.5 ps, +3.6 ps

Interface against 1.0
---------------------

``make compare-views`` compared the hand-off of r015 with 1.0's, built from commit 0080a34 in a clone of its own.

.. list-table::
   :header-rows: 1

   * - view
     - compared
     - result
   * - top LEF
     - outline, and 1,998 pins by name, direction, use, layer and every shape
     - the same
   * - partition LEF
     - outline and 319 pins
     - the same
   * - Liberty at SS, TT and FF
     - pins and directions, and the clock-tree arcs of ``clk`` and ``hclk``
     - the same pins, arcs within 1.1 ps
   * - insertion delay to the mean register arrival
     - ``clk`` and ``hclk`` at SS and FF, with the driving cell and with an ideal edge
     - within 0.5 ps (``clk`` 423.4 ps at SS and 250.0 ps at FF with the driving cell)

There is no interface change.
The minimum period that the top's Liberty gives its clock pins rose from 876.2 to 887.2 ps for ``clk`` and from 817.5 to 861.2 ps for ``hclk`` at SS, because the top keeps less setup slack inside, and both stay under their periods of 909 ps and 2.5 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict in r015
     - setup and hold slack
     - static IR drop, VDD and VSS
   * - ``spmv_part``
     - SIGNOFF PASS, and the release bars pass (29 checks)
     - +19.9 ps, +9.5 ps
     - 0.41% and 0.33% (share 0.75%)
   * - ``spmv_top``
     - SIGNOFF PASS, and the release bars pass (30 checks)
     - +37.5 ps, +3.6 ps
     - 1.81% and 1.52% (share 2.25%)

``make release-bars`` ran ``signoff run --release`` on a clean build of commit 236c9f6, whose partition and top ``route.def`` are those of r015 (md5 54ae9c21 and b3b819ad), the partition first and the top's run beside it.
It gives SIGNOFF PASS in the partition (29 checks) and at the top (30 checks, ``levels`` and ``record`` among them, each partition counted at the 42.57 mW of its own run), and ``signoff lock`` passes.
An earlier release run at the top, started before the partition's release run existed beside its output folder, had failed ``levels`` and ``record`` for that reason alone (run record r015).
The project's own checks pass on r015's build, except the correlation miss below, which is unchanged from 1.0: four-state reset, scan shift through all 44 chains, SLVT share, control-net edges, idle power, the top's leakage, flat timing across both levels (setup +11.6 ps, hold +3.8 ps at FF), and the layout and flow checks.
The run is described in run record r015.

Open items
----------

Crosstalk is not analysed by anything on this machine, and the data nets beside the partitions no longer get the router's 71 ps edges; the top's sign-off setup slack of +37.5 ps is kept as a reserve for coupling.
Post-global-route slack on the routed partition misses its 30 ps correlation target on 3 of 557 endpoints, as in 1.0, since the partition is unchanged.
Hold at FF is thinner than in 1.0, because the hold repair no longer pads ends that meet the margin.
