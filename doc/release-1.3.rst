Release 1.3
===========

Release 1.3 of Bhilai-SpMV is the engine at commit a8d9048, signed off at both levels by run r017: one ``make signoff`` from a clean checkout of that commit, with an empty build folder.
The commits after it add ``make check-crossing``, which measures three of the figures below, and change the README, this note, the sign-off excerpts and the run records.
``signoff run --release`` passes at both levels on the same build (section Sign-off).
It takes the place of release 1.2 (commit 950eeb5, run r016) on the same chip.
Release 1.2 stays buildable from its own commit with ``make signoff``.

What changed
------------

The RTL, the constraints and the flow are those of release 1.2, and the layouts are the same.
The interface page now gives four figures of the configuration and status crossing as the block meets them:

.. list-table::
   :header-rows: 1

   * - figure
     - stated in 1.2
     - stated now
   * - wait of a configuration write on a free channel
     - 6 to 15 ``hclk`` cycles
     - 5 to 15 ``hclk`` cycles
   * - hold of a status read after ``rst_n``
     - at most 6 ``hclk`` cycles
     - at most 6 ``hclk`` cycles where ``hclk`` runs through the pulse, and 8 where it was stopped
   * - a status read after ``rst_n`` falls
     - never returns a count from before the reset
     - may return the copy from before the reset if its data phase ends at one of the first 3 ``hclk`` edges after the fall, also where ``hclk`` was stopped and those edges come after it restarts
   * - a job started after ``hresetn`` falls
     - ``nz_ready`` low from the moment the core sees the reset
     - ``nz_ready`` falls one ``clk`` cycle after the core sees the reset, so a job whose first beat is taken up to the 4th ``clk`` edge after the fall still uses the old values

The behaviour is that of release 1.2, so software and a chip that integrated 1.2 need no change.
Software that times out a status read after a core reset with ``hclk`` stopped must allow 8 wait states, and software that must never see counts from before a core reset must not read them in the first 3 ``hclk`` cycles after the fall.
The integration notes and the release note of 1.2 carry the corrected figures, and the crossing run of the top's testbench now accepts a write wait of 5.
``make check-crossing`` measures the first three on the RTL of the port and the crossing, with ``hclk`` anywhere within 1% of 2.5 ns: in run r017 writes waited 5 to 13 cycles, reads after ``rst_n`` with ``hclk`` stopped were held for at most 8, and no read after the third ``hclk`` edge returned a count from before the reset.

Interface against 1.2
---------------------

``make signoff`` rebuilt both ``route.def`` files with release 1.2's md5 sums (partition 54ae9c21, top 5013c38b) and the same extracted parasitics.
The partition's LEF and its Liberty views at SS, TT and FF are byte for byte those of r016's build, and KLayout's ``strmcmp`` finds both GDS files equal to r016's.
The pins, the timing views and the insertion delays are therefore those of release 1.2.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict in r017
     - setup and hold slack
     - static IR drop, VDD and VSS
   * - ``spmv_part``
     - SIGNOFF PASS (28 checks), and the release bars pass (29 checks)
     - +19.9 ps, +9.5 ps
     - 0.41% and 0.33% (share 0.75%)
   * - ``spmv_top``
     - SIGNOFF PASS (29 checks), and the release bars pass (30 checks)
     - +43.5 ps, +5.4 ps
     - 1.81% and 1.52% (share 2.25%)

``make signoff`` ran in a fresh clone of commit a8d9048 with an empty build folder and an empty home folder.
Every figure that the whole runs recorded in ``runs/signoff.csv`` equals release 1.2's.
``make release-bars`` ran in the same clone, the top's release run 32 minutes after the top's whole run started, and ended 35 minutes after it, with ``levels`` and ``record`` among the top's 30 checks; ``signoff lock`` passes.
The project's own checks pass on the same build, except the correlation miss that 1.0 to 1.2 list.
The run is described in run record r017.

Open items
----------

The open items of release 1.2 stand unchanged, because the design is unchanged.
The top's own cell area in sign-off is 13,803 um2, over the target of 13,500 um2 that release 1.1 set.
A side of the crossing whose clock stops just after its synchronizer sampled a request still takes that request when the clock restarts (specification, section Configuration crossing).
Crosstalk is not analysed by anything on this machine, and the top keeps its sign-off setup slack of +43.5 ps as a reserve for coupling.
Post-global-route slack on the routed partition misses its 30 ps correlation target on 3 of 557 endpoints, as in 1.0 to 1.2.
Hold at FF stays thin at the top (+5.4 ps at sign-off).
Nine mutants survive the benches.
