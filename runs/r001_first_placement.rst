r001: first placement of both levels
====================================

Both levels were placed on the first outlines of the plan, the partition at 86.4 by 138.24 um and the top at 457.92 by 367.74 um, with ideal clocks at the slow corner.
Placement met its setup margin of -45 ps with room to spare at both levels, and no clock tree or routing was run.

.. code-block:: text

   spmv_part  Design area 4895 um^2 42% utilization.
              place: worst slack 34.8 ps, total 0.0 ps
   spmv_top   Design area 108627 um^2 65% utilization.
              place: worst slack 20.2 ps, total 0.0 ps

The partition's worst path ran through the first multiplier stage (``g_pipe[0].u_fmul.s1_part`` to ``s2_full``), and its placed cells filled 41.8% of a core that the plan had sized for 62% at routing.
The outline was therefore too large, but it could not be sized again before the growth from placement to routing had been measured, which r002 does.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - TNS
     - area
     - utilization
   * - ``spmv_part``
     - 34.8 ps
     - 0
     - 4,895 um2
     - 41.8%
   * - ``spmv_top``
     - 20.2 ps
     - 0
     - 108,627 um2
     - 65%

Hold, the clock tree, routing and every sign-off check were left unchecked by this run.
