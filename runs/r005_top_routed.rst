r005: top routed on the routed partition's views
================================================

The top was laid out on the new floorplan (404.352 by 324.54 um), with the partitions by the abstract LEF and the SS, TT and FF Liberty of r004.
It reached detailed routing without overflow, routed with no router marker, and took about three minutes from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (slow, fast)
     - area
   * - placement
     - 17.3 ps
     -
     - 81,200 um2
   * - clock tree
     - 7.6 ps
     - 27.3, 10.0 ps
     - 81,926 um2
   * - global route
     - 4.9 ps
     - 24.3, 10.1 ps
     - 84,017 um2
   * - detailed route, extracted
     - 27.3 ps
     - 18.9, 8.4 ps
     - 84,017 um2
   * - sign-off layout checks
     - 38.8 ps
     - 8.9 ps (fast)
     -

The areas include the eight partitions (68,349 um2 with their halos).

The core clock enters at the foot of the central channel, and the tree puts each partition's clock pin about 225 ps ahead of the top's registers, which is the partition's own insertion delay at the slow corner.
The top's registers are clocked about 415 to 490 ps after the port (early and late, with OCV), with the partitions' registers among them.
At global routing the timing before repair read 42 ps worse than after the tree, mostly on spine paths, and repair on the global routes recovered it.

.. code-block:: text

   [INFO CTS-0901]  Latency 240.3 - 472.0 ps, skew 231.6 ps, largest slew at a register 43.6 ps, wire 31941 um
   grt_before: setup WNS -42.1 ps, TNS -327.5 ps at the slow corner
   grt_before: hold WNS -15.3 ps, TNS -718.0 ps at the fast corner
   [INFO RSZ-0032] Inserted 8767 hold buffers.      (after the tree)
   [INFO RSZ-0032] Inserted 5890 hold buffers.      (on the global routes)

Hold repair is the largest cost of the top.
The stream inputs carry a minimum input delay of 0 from the mean clock arrival, while their registers are clocked up to 90 ps later on the late side with OCV over a 460 ps tree, so each input needs several buffers.
The top's standard cells grew from 12,851 to 15,668 um2 (22%) between placement and routing, which the zones hold without trouble.

The flow's own report first counted two broken supply grids at the top, because its supply nets have no ports and ``check_power_grid`` stopped with PSM-0025.
The flow now checks a level without supply ports with ``-dont_require_terminals``, and both grids pass.

The sign-off run ``--only slack,electrical,clocks,placement,routing`` passed placement (4 of 4 items), slack (48 of 48) and electrical (13 of 13), with 38.8 ps of setup slack on ``clk`` at SS and 8.9 ps of hold at FF.
Its clocks and routing groups were still running after 90 minutes, most of it in the timer's audit of each mode and corner, and their verdict is not part of this record.

Slack at the top rests on the partition's Liberty, not on flat timing, and flat timing across the levels was not run.
