r003: bank pin access on the new partition outline
==================================================

The partition was placed again on the outline sized from r002 (73.008 by 116.64 um), with the outer banks at the core's edges and every bank on the 0.048 um M5 pitch.
Placement, the tree and global routing were clean, and detailed routing stopped with 647 markers, all at the pin edges of the two upright banks (``u_bank1`` at x 21.888 um, ``u_bank3`` at 64.08 um).

.. code-block:: text

   Violations left: 346 Metal Spacing on M4, 156 Short on M4, 102 Lef58EolKeepOut on M4, 14 Cut Spacing on V5, ...
   [WARNING DRT-9910] 647 violations are left after 7 rounds; this layout does not close.
   violation type: Metal Spacing
       srcs: net:_04694_ net:VSS
       bbox = (21.9230, 82.9440) - (21.9360, 82.9920) on Layer M4
   [ERROR RCX-0577] 118 faults of the layout; no parasitics are kept.

The bank pins are 0.024 um wide on M4, and the bank's own M4 supply rails start 0.048 um inside its edge.
For a mirrored bank the nearest M5 track runs 0.004 um outside the pin edge, and the router drops its via there.
For an upright bank on the pitch the nearest track runs through the pin, 0.012 um inside the edge, so the via's M4 enclosure reaches the rails.
The upright banks were moved 0.016 um east (21.904 and 64.096 um), which puts a track 0.004 um outside their pin edge, as for the mirrored ones.

.. list-table::
   :header-rows: 1

   * - upright banks at
     - router markers
     - extraction
   * - 21.888 and 64.08 um (on the M5 pitch)
     - 647
     - refused, 118 shorts
   * - 21.904 and 64.096 um
     - 0
     - clean

The run that followed is r004.
