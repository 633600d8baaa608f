r009: M7 straps, chain ports at their feet, outline at freeze
=============================================================

Four changes went into one rebuild of both levels, each from a failure of r008 or an item of RTL freeze.

- The top's M6 and M8 straps, which run the same way, are now joined by M7 straps of 0.544 um every 10.8 um.
  The stacks along their overlap had left M7 pads hundreds of um long (222 markers of M7.W.2).
- The top's own chain ports move after stitching to the free M5 track nearest each chain's end flop, in the feet of the west zone, the channels and the east zone.
  With every port at the east foot, chain 32 ran 500 um from its scan-in pin to its first flop, and the M7-strap layout of r008 missed functional setup on it by 123.8 ps.
- Layer resistance comes from the extraction rules, and M2 to M6 capacitance from a fit to the routed partition of r007.
- The partition's outline was derived again from its routed area at 62% utilization (flow page): 72.144 by 116.64 um, from 73.008.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (SS)
     - hold WNS (FF)
     - area um2
   * - partition, route (r007)
     - 8.1 ps
     - 9.0 ps
     - 5,047
   * - partition, route
     - 11.6 ps
     - 9.6 ps
     - 5,034 (61.3%)
   * - top, route (r008)
     - 19.5 ps
     - 1.2 ps
     - 83,788
   * - top, route
     - 16.2 ps
     - 9.6 ps
     - 82,694

The chain ports landed next to their chains, for example:

.. code-block:: text

   scan: scan_in[32] at 1.020 um on the south edge, u_unpack.spare_data\[688\]$_DFFE_PP_ at 0.6 um
   scan: scan_out[36] at 290.700 um on the south edge, u_drain.dr_data\[387\]$_DFFE_PP_ at 285.5 um

The router reports no wire loop any more, and the partition gives SIGNOFF PASS with setup +19.3 ps and hold +9.4 ps (recorded in ``runs/signoff.csv``).
The top's whole sign-off run passed every check that had reported when this record was written, DRC among them:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/rule/M7.W.2: nothing fails under the pending row spmv_top:drc:rule/M7.W.2: remove the row
   FAIL  crossings    8 of 9 items passed
         fail pending/*: nothing fails under the pending row spmv_top:crossings:*: remove the row
   PASS  grid         7 of 7 items passed

Both failures are rows of ``signoff/pending`` that nothing fails under any more, and both rows were removed.

The capacitance fit of this run did not hold: on the r009 partition the same fit moved M3 by 8% from r007's, so the correlation check failed again on M3 and M5.
r010 replaces the fit by a direct measurement.
