r011: the top's routing markers are the checker's tile edges
============================================================

The r010 record listed the top as failing sign-off's routing check, on the strength of the markers that the check's first tile size had found while the whole run was still going.
The routing check was then run alone (``signoff run --only routing``) on two layouts of the top, both rebuilt from the r010 commit:

.. list-table::
   :header-rows: 1

   * - layout
     - flow markers (one tile size)
     - raw markers at 17 um
     - sign-off routing
     - setup WNS (SS)
     - hold WNS (FF)
   * - r010, with the repair rounds of the route stage
     - 0 after four rounds
     - 205
     - pass, 0 violations
     - 46.0 ps
     - 10.0 ps
   * - r011, the same flow without the repair rounds (scratch copy)
     - 64
     - not kept
     - pass, 0 violations
     - 45.9 ps
     - 10.0 ps

.. code-block:: text

   PASS  routing      5 of 5 items passed, 824 s
   figures: wire_length_um=1.1386e+06

Diagnosis
---------

The check runs OpenROAD's checker with tiles of 17, 21.3 and 13.1 um and keeps a marker only if it shows at all three sizes, because a tile's edge can part a via from its wire.
Every one of the 205 raw markers at 17 um on the r010 top lies 2.0 um inside or outside a tile edge (x or y modulo 16.996 um within 0.06 um of 2.0 or 15.0 um), at the edge of the neighbourhood that the checker reads around each tile.
The flow's own marker script checks at one tile size of 17.01 um, and all 64 markers that it found before repair lie in the same way 2.0 um from its tile edges.
None of them is a fault of the routes: the layout without any repair passes the check.

Result
------

The row ``spmv_top:routing:*`` is gone from ``signoff/pending``.
The repair rounds of the top's route stage only move wires away from the checker's tile edges.
They stay in the flow of this release, so that the layout that the whole sign-off run judged rebuilds from the committed files, and can be dropped at the next change of the top's layout (about ten minutes of the flow and of CI).
