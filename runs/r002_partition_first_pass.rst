r002: first full pass of the partition on the first outline
===========================================================

The placed partition of r001 (86.4 by 138.24 um) was taken through the clock tree, global routing and detailed routing, to measure how much its area grows after placement.

Clock tree
----------

The first tree hung the four result banks' clock pins (``rclk``, ``wclk``) on the nearest leaf net of the register tree after the tree was built.
Each bank clock pin loads its net with 25 fF, so the two banks that shared a leaf were clocked about 100 ps after the registers, and hold into the banks failed by up to 68 ps.

.. code-block:: text

   192.7         network latency u_clear.drain_data[20]$_DFFE_PP_/CLK
           319.0 network latency u_bank3.u_macro/rclk
   [INFO RSZ-0046] Found 725 endpoints with hold violations.
        0 |       0 |       0 |  ... | -67.596 | -14157.287 | u_bank3.u_macro/wen_in
   [INFO RSZ-0032] Inserted 1373 hold buffers.

Each bank was then given a BUFx8 of its own beside its clock pins, fed from the net that drives the nearest leaf buffer, so that the bank sits at the same depth of the tree as the registers.
Its late arrival fell from 319 to 270 ps, and the hold buffers from 1,373 to 966.

.. list-table::
   :header-rows: 1

   * - bank clock
     - latest bank arrival
     - hold endpoints
     - hold buffers
     - setup WNS after repair
   * - on a leaf net
     - 319.0 ps
     - 725
     - 1,373
     - 10.1 ps
   * - own buffer from the parent net
     - 270.0 ps
     - 593
     - 966
     - 21.6 ps

Routing
-------

With the bank buffers, the pass reached detailed routing without overflow and routed with no router marker.
Extracted, it met setup by 17.9 ps at the slow corner and hold by 8.8 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - area
     - utilization
     - setup WNS
   * - placement
     - 4,895 um2
     - 41.8%
     - 34.8 ps
   * - clock tree
     - 5,026 um2
     - 42.9%
     - 21.6 ps
   * - global route
     - 5,052 um2
     - 43.2%
     - 14.4 ps
   * - detailed route
     - 5,052 um2
     - 43.2%
     - 17.9 ps

The area grew 3.2% from placement to routing (4.2% of the standard cells), which sizes the new outline in the flow page.
No sign-off check was run on this outline.
