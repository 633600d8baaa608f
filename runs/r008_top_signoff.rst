r008: first whole sign-off run of the top
=========================================

The top was rebuilt on the routed partition of r007 (setup +19.5 ps at SS and hold +1.2 ps at FF by the flow's timer) and given a whole ``signoff run``.
These are the verdict lines that had arrived when this record was written:

.. code-block:: text

   PASS  size, design, bench (16 of 16), coverage, equiv, rtl, gatesim (24 of 24), mutants, lvs, placement
   PASS  power, electrical, parasitics, slack (48 of 48), corners, grid
   FAIL  structure    unread_input: hburst[0], hburst[1], hburst[2], hmastlock, hprot[0] and 20 more
   FAIL  crossings    unlisted/func: 213 crossings with no [[crossing]] entry
   FAIL  drc          rule/M7.W.2: 222 of 'Max. horizontal width of M7 : 640nm'

The unread inputs are AHB-Lite fields that the interface ignores, and the crossings are the handshakes of the configuration and status paths, the payloads they qualify, and the address-phase registers that take ``hresetn`` as a synchronous reset.
Both are now described in the top's configuration, but the run was not repeated.

The DRC markers sit on the power grid.
M6 and M8 straps run the same way, and the stack between them covers their whole overlap, so its M7 pads are hundreds of um long against a maximum horizontal width of 640 nm.
A variant with M7 straps of 0.544 um every 10.8 um across the M6 and M8 straps was laid out in a scratch copy.
Its route stage missed setup by 123.8 ps on the recovery path from ``rst_n`` (five hold buffers and four slew buffers on the pin, 40% of the period of input delay), and its DRC run was not finished, so the variant is not in the flow.

.. list-table::
   :header-rows: 1

   * - grid
     - setup WNS at route (slow)
     - hold WNS at route (fast)
     - M7.W.2 markers
   * - stacks M6 to M8 (committed)
     - 19.5 ps
     - 1.2 ps
     - 222
   * - M7 straps across
     - -123.8 ps (rst_n recovery)
     - 6.2 ps
     - not run

The static IR drop of the top, its routing, clocks and timing checks were still running at the time of this record.
