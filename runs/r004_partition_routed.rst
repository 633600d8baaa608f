r004: partition routed on the new outline
=========================================

With the bank places of r003, the partition went from synthesis to GDS and views in under two minutes, with no overflow at global routing and no router marker.
The design area at routing is 5,015 um2 on a core of 8,312 um2, which is 60.3% against the target of 62%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (slow, fast)
     - area
   * - placement
     - 38.0 ps
     -
     - 4,882 um2
   * - clock tree
     - 6.7 ps
     - 24.9, 10.0 ps
     - 4,996 um2
   * - global route
     - 11.3 ps
     - 26.2, 10.0 ps
     - 5,015 um2
   * - detailed route, extracted
     - 16.0 ps
     - 26.2, 10.3 ps
     - 5,015 um2
   * - sign-off layout checks
     - 21.5 ps
     - 10.1 ps
     -

The tree has 4,623 sinks, with an insertion delay of 219.9 to 230.2 ps and 10.3 ps of skew at the slow corner by the tree builder's estimate.
Hold repair after the tree added 927 buffers, mostly on the bank inputs and the scan paths.

The sign-off run ``--only slack,electrical,clocks,placement,routing`` passed every item of those groups.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   figures: die_area_um2=8515.7 core_area_um2=8312 cell_area_um2=3842.1 ... setup_slack_ns=0.02147 hold_slack_ns=0.01014

Slack through the banks rests on their typical-only view and is an estimate.
The grid, IR drop, DRC, LVS and the other groups were not run.
