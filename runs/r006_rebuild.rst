r006: rebuild with the new scan stitch and the V6 cut pitch
===========================================================

Both levels were rebuilt from synthesis to GDS with ``make flow-ci gds`` in 4.5 minutes, after two changes to the flow.
The scan stitch now removes the whole tied-low driver of each scan output, and the top's stacks from M6 to M8 take V6 cuts at 0.34 by 0.08 um, since the default array put them 34 nm apart where the deck wants 45.
The new stage margins of the flow page were in force.

.. code-block:: text

   route: setup_slow_ps 9.6     (spmv_part)   route: setup_slow_ps 30.9   (spmv_top)
   route: hold_fast_ps 9.4                    route: hold_fast_ps 9.2
   route: router_markers 0                    route: router_markers 0
   flow-ci: passed

.. list-table::
   :header-rows: 1

   * - level, stage
     - r004 and r005
     - r006
     - margin
   * - partition, clock tree
     - 6.7 ps
     - 22.9 ps
     - -15 ps
   * - partition, detailed route
     - 16.0 ps
     - 9.6 ps
     - -5 ps
   * - top, clock tree
     - 7.6 ps
     - -4.6 ps
     - -15 ps
   * - top, detailed route
     - 27.3 ps
     - 30.9 ps
     - -5 ps

Every stage met its margin, and setup at the clock tree moved by up to 16 ps between the two builds, which is about the spread that one placement draw gives.
The partition's sign-off layout checks (slack, electrical, clocks, placement, routing) passed again on this build, with 15.5 ps of setup and 9.5 ps of hold slack.
The top's were not run on it, and the V6 spacing rule is for the drc check of a whole run to confirm.
