r007: static IR drop of the partition
=====================================

The first whole sign-off run of the partition (on the routed database of r006) passed every check but three: structure, ir and record.
The drop on VDD was over the partition's share of the limit.

.. code-block:: text

   FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.0666 % (at most 0.75), 7.47 mV at u_bank0.u_macro (4.756, 99.024)

Each result bank is taken at 3 mW, and it reached the M6 straps only where one or two M5 core straps crossed its M4 rails, so its current passed through a few via stacks.
Six pairs of M5 straps were added over the body of each bank, in a grid of its own, clear of the pin edge, and joined to the M4 rails and the M6 straps.
That brought the worst drop to 0.76%, now at the banks' clock buffers near the north edge, where the standard cells' M1 and M2 rails ran up to 2.7 um to the nearest via.
The M5 core straps were then set at 2.7 um, half the M6 pitch.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - setup WNS at route (slow)
     - router markers
   * - core straps only (r006)
     - 1.067%
     -
     - 9.6 ps
     - 0
   * - bank straps
     - 0.763%
     -
     - 10.4 ps
     - 0
   * - bank straps, M5 at 2.7 um
     - 0.331%
     - 0.341%
     - 8.1 ps
     - 0

The figures come from ``signoff run --only grid,routing,power,ir`` on each layout.
The structure failure (tied scan outputs left with a second driver) was mended in the scan stitching, and the record figures are written once the whole run passes.
