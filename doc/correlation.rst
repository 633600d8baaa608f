Correlation note
================

On the final layouts of Bhilai-SpMV (run r010), the flow's layer resistance and capacitance agree with sign-off's extraction within 1.8%, and every stage of both levels meets its written setup margin.
Post-global-route slack misses its 30 ps target on 2 of the partition's 518 worst endpoints.
The methods are described in Own checks (section Parasitic correlation) and in Implementation flow (section Stage margins).

Layer resistance and capacitance
--------------------------------

``make check-rc`` measured these on the routed partition of r010, R in ohm per um and C in fF per um:

.. list-table::
   :header-rows: 1

   * - layer
     - wire um
     - R estimate
     - R extracted
     - ratio
     - C estimate
     - C extracted
     - ratio
   * - M2
     - 25,277
     - 29.71
     - 29.78
     - 0.998
     - 0.1856
     - 0.1856
     - 1.000
   * - M3
     - 46,510
     - 31.29
     - 31.31
     - 0.999
     - 0.1536
     - 0.1526
     - 1.007
   * - M4
     - 33,629
     - 18.04
     - 18.03
     - 1.001
     - 0.1735
     - 0.1727
     - 1.005
   * - M5
     - 23,460
     - 18.99
     - 18.99
     - 1.000
     - 0.1626
     - 0.1655
     - 0.982
   * - M6
     - 16,921
     - 11.88
     - 11.88
     - 1.000
     - 0.1705
     - 0.1701
     - 1.002

The capacitance estimates are the measurement on r009, so the table also shows how far one layout's capacitance moves in the next (at most 1.8%, on M5).

Global-route slack
------------------

``make check-rc`` times the partition's global-route database on its global-route estimates and the routed database on the extraction, both at SS, and compares the 500 worst endpoints of each:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints compared
     - 518 (the 500 worst of each stage)
   * - worst slack, global route and extracted
     - 10.1 ps and 18.1 ps
   * - mean difference, global route less extracted
     - -10.7 ps
   * - mean absolute difference
     - 11.0 ps
   * - largest difference
     - -55.7 ps (``u_inq.read_value[16]$_DFFE_PP_/D``)
   * - share within 30 ps
     - 99.6% (2 endpoints outside)

The global-route estimate is pessimistic on every net of the largest path, by 19 to 42% in wire capacitance.
Ten cells deep, that adds up to 55.7 ps.
Written out as SPEF and compared net by net with the extraction, the global routes of the whole partition read 8.7% more wire capacitance in total, and the excess falls with the size of the net:

.. list-table::
   :header-rows: 1

   * - extracted wire capacitance of the net
     - nets
     - global route over extraction, median
   * - below 0.5 fF
     - 14,823
     - 1.21
   * - 0.5 to 5 fF
     - 7,010
     - 1.11 to 1.13
   * - 5 to 10 fF
     - 928
     - 1.07
   * - above 10 fF
     - 444
     - 1.01

Since the layers' R and C per um agree within 1.8%, the excess is length, and it is largest on the shortest nets, where the global routes' way of reaching the pins within their 0.57 um routing cells counts for most.
No layer value can take that out without moving the layer figures outside 5%, so the two endpoints outside 30 ps stand as a miss in ``signoff/pending``.

Stage margins
-------------

Each stage's worst setup slack at SS on the final layouts, against the margin that Implementation flow derives for it:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - partition WNS
     - top WNS
   * - placement
     - +15 ps
     - 29.2 ps
     - 28.0 ps
   * - clock tree
     - -15 ps
     - 18.0 ps
     - 28.7 ps
   * - global route
     - -10 ps
     - 10.1 ps
     - 39.8 ps
   * - detailed route
     - -5 ps
     - 12.5 ps
     - 46.0 ps
   * - sign-off
     - 0 ps
     - 18.3 ps
     - 54.0 ps

Hold slack at FF was 9.9 ps or more at every stage after the clock tree, at both levels, and at sign-off 9.9 ps in the partition and 10.0 ps at the top.
The stage figures come from the stage reports of the flow (``setup margin ... met by``), and the sign-off figures from the whole sign-off run of each level.
