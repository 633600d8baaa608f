r010: measured layer capacitance and routing-marker repair
===========================================================

The fit of r009 set the flow's capacitance of M2 to M6 from a least-squares fit of net capacitance over layer lengths.
On the r009 partition the same fit gave M3 8% lower than on r007, so the fit could not show the 5% that the correlation target asks.
The correlation now extracts the routed partition as sign-off does and again with each layer's capacitance tables raised 10%; the rise of the total over the step is that layer's capacitance (Own checks, section Parasitic correlation).
Measured so on r009 and on r007, the layers agree within 2% (M5 within 5%), and ``flow/tech/layer_capacitance.txt`` now holds the r009 measurement.

Both levels were built again from these values:

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (SS)
     - hold WNS (FF)
     - area um2
   * - partition, route (r009)
     - 11.6 ps
     - 9.6 ps
     - 5,034
   * - partition, route
     - 12.5 ps
     - 10.0 ps
     - 5,022
   * - top, route (r009)
     - 16.2 ps
     - 9.6 ps
     - 82,694
   * - top, route
     - 46.0 ps
     - 10.0 ps
     - 82,919

On the new partition the flow's R and C per um are within 1.8% of extraction on every layer, and global-route slack is within 30 ps of extracted slack on 516 of 518 endpoints (largest -55.7 ps).

Routing markers
---------------

Sign-off's routing check of the r009 top found markers that the router's own check passes (end-of-line keep-out, end-of-line spacing, corner spacing and minimum width, mostly on M3 and M5):

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:net40395
           bbox = (205.9560, 196.4570) - (205.9740, 196.4650) on Layer M3

The same checker, run in strips over the r010 top, finds 64.
Most are notches within one net, 2 to 20 nm, next to a via landing.
The route stage now checks the detailed routes and routes the marked nets again, with the signal nets of every cell within 1 um of a marker, for up to five rounds (three at first, with the marked nets alone):

.. list-table::
   :header-rows: 1

   * - round
     - nets of the markers only
     - with their neighbours
   * - before
     - 64
     - 64
   * - 1
     - 26
     - 23 (1,310 nets routed again)
   * - 2
     - 20
     - 3 (494 nets)
   * - 3
     - 20
     - 1 (187 nets)
   * - 4
     -
     - 0

Each round takes about two minutes for the check and under a minute for the routing, and timing moved by 0.1 ps.

The checker's result depends on its gcell grid.
The flow checked on a grid of 2.430 um, where four rounds left no marker, but sign-off's routing check lays grids of 17 um and 21.3 um over 7 (2.428 and 3.042 um), and on those it found markers again on the repaired layout, in vertical lines such as x = 14.976 um on M3 and x = 18.995 um on M2:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:net2885 net:net5809
           bbox = (18.9950, 111.0960) - (18.9950, 111.1140) on Layer M2

The same DEF checked by the flow's script on the 2.428 um grid gives the same 44 markers in the strip west of x = 42.84 um as sign-off's check.
A trial of the repair with the check on sign-off's two grids, in a scratch copy, found 259 markers before repair and did not converge in five rounds:

.. list-table::
   :header-rows: 1

   * - round
     - markers on the 2.428 and 3.042 um grids
   * - before
     - 259
   * - 1
     - 122 (6,630 nets routed again)
   * - 2
     - 103 (4,495 nets)
   * - 3
     - 86
   * - 4
     - 52
   * - 5
     - 70

That trial is not in the flow.

The whole routing check, run alone on the rebuilt r010 top (``signoff run --only routing``, 850 s), finds no violation, and its one failing item is the pending row that had listed the markers:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 850 s
           fail pending/*: nothing fails under the pending row spmv_top:routing:*: remove the row

The counts above were the raw markers of the check's first tile size (17 um).
The check runs the checker at tile sizes of 17, 21.3 and 13.1 um and keeps only a marker that shows at all three, because a tile's edge can part a via from its wire and give a false marker.
Every one of the 205 raw markers at 17 um on the rebuilt layout lies 2.0 um inside or outside a tile edge (x or y modulo 16.996 um within 0.06 um of 2.0 or 15.0 um), that is, at the edge of a tile's neighbourhood, and none shows at all three sizes.
The repair trial on two grids was therefore chasing markers of the check's tiling, which explains why it did not converge.
The row ``spmv_top:routing:*`` was removed from ``signoff/pending``.

Sign-off
--------

The partition gives SIGNOFF PASS (setup +18.3 ps, hold +9.9 ps, IR drop 0.42% on VDD and 0.33% on VSS), recorded in ``runs/signoff.csv``.
The top's whole run had reported these lines when this record was written, after about two and a quarter hours:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        48 of 48 items passed

Its routing check had found 44 markers west of x = 42.84 um and 22 between 42.84 and 120 um, and its IR drop, power and clock checks had not reported.

A second whole run of the top, on the same layout rebuilt from the r010 commit, finished in 3 hours 8 minutes and passed every check but ``levels``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 3255 s
   PASS  power        4 of 4 items passed, 7389 s
   PASS  clocks       16 of 16 items passed, 10588 s
   PASS  ir           2 of 2 items passed, 10958 s
   PASS  routing      5 of 5 items passed, 11314 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail spmv_part: no run of its own has judged this GDS; see 'signoff help levels'

The top's setup slack is +54.0 ps and its hold slack +10.0 ps, IR drop is 0.68% on VDD and 0.90% on VSS against its share of 2.25%, and its own cells draw 32.9 mW on the workload at TT.
``levels`` failed because the build folder had been emptied since the partition's own run, so no run in it had judged the rebuilt partition's GDS.
The partition's whole run was then made again on its rebuilt layout (SIGNOFF PASS, the same figures), and ``levels`` of the top, run alone beside it, passed:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 28 s

A whole top run after the partition's, which would give the single verdict, was not made in this pass.
