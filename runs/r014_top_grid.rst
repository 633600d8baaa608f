r014: top grid for the partitions' current, and one clean sign-off
===================================================================

This run changes the top's power grid and its bumps, and is the layout that ``make signoff`` signed from a clean checkout.
The partition, the RTL, the constraints and every other flow input are as in r012.

Cause of the r012 miss
----------------------

In r012 the top's static IR drop read 3.16% on VDD and 3.89% on VSS against its 2.25% share, and the eight worst nodes were the eight partition centres.
The current file of that run shows where the analysis puts a partition's current.
It is split over the partition's M6 supply pins and enters each pin at its middle, which is the partition's centre column, about 2.5 mA a pin:

.. code-block:: text

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
   M6,78.8400,21.8700,M6,81.8640,21.8700,2.021e-03
   M6,165.2400,21.8700,M6,165.6720,21.8700,2.756e-03

From there it runs along the pin, 0.288 um wide (about 1.3 ohm per um), to the nearest M7 stack.
With M7 every 10.8 um per net (VDD at x = 78.84 um plus multiples of 10.8 um, as the file shows), the centre of ``u_part3`` lay 6.0 um and 4.8 um from the VDD stacks on either side.
By the pin's resistance alone, 2.5 mA over those two runs in parallel is about 9 mV of the 22.1 mV (an estimate, not a figure of the analysis).
In the partition the current enters every pin along its length from the M5 straps, every 2.7 um, so the drop along a pin between two stacks is well under 1 mV.
Neither level's analysis counts that part correctly, because the partition's own run feeds its pins as ideal sources.
The fix is in the grid, not in the configuration: stacks closer together shorten the pin's run in the analysis and in the layout alike.

Change
------

.. list-table::
   :header-rows: 1

   * - item
     - r012
     - r014
   * - M7 straps, 0.544 um
     - every 10.8 um per net
     - every 5.4 um per net
   * - M9 straps, 1.6 um
     - every 21.6 um per net
     - every 10.8 um per net
   * - bumps
     - 70 VDD and 70 VSS at 43.2 um, each taken as one 1.6 um point
     - 70 VDD and 63 VSS at 43.2 um per net, staggered, each a 16 um pad taken as nine points 2 um apart along its strap

The staggered array keeps 27 um between the centres of neighbouring VDD and VSS bumps, so 16 um pads fit.
M7 is the top's highest signal layer, and global routing now finds 2.62 million M7 resources in place of 3.09 million, of which 4.0% are used.

Trials
------

Each trial ran the IR check alone on a layout built in a scratch copy, with the partition's power of 42.574 mW given as ``power.macro_mw`` in a scratch copy of the configuration, since the IR check run alone does not find the partition's own run.
The first three rows are from r012's record.

.. list-table::
   :header-rows: 1

   * - layout and bumps
     - VDD
     - VSS
   * - r012, one point a bump
     - 3.16%
     - 3.89%
   * - r012, nine points a bump over 16 um
     - 2.66%
     - 2.58%
   * - M9 every 10.8 um, nine points a bump
     - 2.54%
     - 2.45%
   * - r014: M7 every 5.4 um, M9 every 10.8 um, staggered 16 um pads
     - 1.81%
     - 1.52%

In the r014 trial the partition centres are still the worst nodes (12.7 mV at ``u_part3``), and every other node is within 3.7 mV on VDD and 3.8 mV on VSS.
The same build passed ``drc``, ``lvs`` and ``routing`` run alone (1,539 s, 709 s and 1,474 s).

Stages
------

The top's stages on the new grid, against r012 and the stage margins; the partition is r012's layout, rebuilt to the same ``route.def`` (md5 ``54ae9c21``):

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - top r012
     - top r014
   * - placement
     - +25 ps
     - 47.2 ps
     - 45.5 ps
   * - clock tree
     - +10 ps
     - 16.8 ps
     - 33.6 ps
   * - global route
     - -5 ps
     - 24.5 ps
     - 29.8 ps
   * - detailed route and ECO
     - -5 ps
     - 33.3 ps
     - 32.8 ps
   * - hold at FF, final
     -
     - 8.6 ps
     - 7.3 ps
   * - area
     -
     - 82,945 um2
     - 82,985 um2

Global routing ends without overflow, the router leaves no violation, and the ECO stage found nothing to repair.
The clock tree came out shorter on the new placement: the core clock's latest sink at SS is 465.8 ps against 508.6 ps, and the fabric clock's tree has five levels where it had seven (``make clock-figures``, whose figures the integration notes now give).
With r014 the derivation of the stage margins changes nothing beyond what r012 showed: the top lost 2.1 ps from placement to sign-off and gained from every later stage.

Sign-off
--------

``make signoff`` ran once in a fresh clone of commit 0080a34, with an empty build folder and an empty home folder: the partition's whole run, the top's whole run and the project's own checks.
Both levels rebuilt to the ``route.def`` of the scratch build of the trials above (top md5 ``cd3350a8``).

.. code-block:: text

   SIGNOFF PASS spmv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 3182 s
   PASS  power        4 of 4 items passed, 11206 s
           note: each spmv_part counts with the 42.57 mW of its own run
   PASS  ir           2 of 2 items passed, 11734 s
           note: static, with ideal supplies: VDD at the 630 points of power.sources; VSS at the 567 points of power.sources
   PASS  routing      5 of 5 items passed, 12143 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS spmv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top r012
     - top r014
   * - setup slack, worst mode and corner
     - +19.9 ps
     - +43.0 ps
     - +43.4 ps
   * - hold slack
     - +9.5 ps
     - +8.4 ps
     - +9.4 ps
   * - power on the workload (TT)
     - 42.6 mW
     - 373.7 mW
     - 373.4 mW, each partition at 42.57 mW
   * - static IR drop, VDD and VSS, against the level's share
     - 0.41% and 0.33% of 0.75%
     - 3.16% and 3.89% of 2.25% (fail)
     - 1.81% and 1.52% of 2.25%
   * - wire length
     - 156,770 um
     - 1,130,050 um
     - 1,136,600 um

The sum of the two levels' drops is 2.22% on VDD and 1.85% on VSS, within 3%.
``runs/signoff.csv`` holds the figures of this run, and ``doc/signoff/`` its two logs.

Own checks
----------

The project's own checks ran in the same ``make signoff``, after both whole runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``check-reset-x``)
     - PASS, 8 runs, every control output known and idle after both resets
   * - scan shift (``check-scan``)
     - PASS, partition 4 chains (longest 1156), top 40 chains (longest 2261)
   * - SLVT share (``check-slvt``)
     - PASS, 7.6% in the partition and 7.6% at the top (8.7% in r012)
   * - idle power (``check-idle-power``)
     - PASS, 2.1% of full load
   * - flat timing (``check-flat-timing``)
     - PASS, func setup +11.6 ps at SS, hold +10.3 ps at SS and +7.3 ps at FF
   * - RC correlation (``check-rc``)
     - FAIL as listed, 3 of 557 endpoints beyond 30 ps (largest -44.5 ps at ``u_inq.read_x[48]``), the same as r012
   * - layout and flow (``check``, ``flow-ci``)
     - PASS, channels 11.664 um, every stage margin met at both levels

``make signoff`` therefore ends with an error, on the one listed miss, as it did in r012.
The flat-timing sessions ran alone this time and none ran out of memory.

Hand-off
--------

``make handoff`` and ``make handoff-checks`` then ran in the same clone.
Every view of both levels was written, the resolved constraints gave the same port slacks as the originals at both levels and in both modes (5,982 port checks at the top, 948 in the partition, within 0 ps), and each Liberty view lay within 2 ps of its layout at SS, TT and FF (3,988 port checks at the top, 632 in the partition).
The top's Liberty gives its ``clk`` pin a clock-tree path of 333.2 to 406.1 ps at SS and 209.2 to 260.8 ps at FF for an ideal edge, against 373.6 to 447.1 ps and 227.4 to 267.9 ps in r012, in line with the shorter tree.

Release bars
------------

``signoff run --release`` ran at both levels on the signed build of the same clone, with its own output folder outside ``build/signoff``, beside the whole top run (partition with 3 jobs once its whole run had passed, top with 2 jobs).

.. code-block:: text

   SIGNOFF PASS spmv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared each level's figures with ``runs/signoff.csv`` as the whole runs had written it, and passed.
The logs are ``doc/signoff/spmv_part_release.txt`` and ``doc/signoff/spmv_top_release.txt``.

CI
--

A rehearsal of CI on commit 2110f76, in a clean clone with an empty home folder, passed: 11 passed, 0 failed, in 1,491 s.

Not checked
-----------

The IR figures rest on the SRAMs' estimated 3 mW each, and the top's analysis injects each partition's current at the middle of its supply pins, which overstates the drop at the partition centres (every other node is within 3.8 mV).
No own analysis with the partitions' current spread along their pins was made, because the check passes as the command measures it.
