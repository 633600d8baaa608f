Correlation note
================

On the final layouts of Bhilai-SpMV (run r015 of release 1.1, whose partition is r012's layout), the flow's layer resistance and capacitance agree with sign-off's extraction within 2.8%, and every stage of both levels meets its written setup margin.
Post-global-route slack misses its 30 ps target on 3 of the partition's 557 worst endpoints, after three attempts.
The methods are described in Own checks (section Parasitic correlation) and in Implementation flow (section Stage margins).

Layer resistance and capacitance
--------------------------------

``make check-rc`` measured these on the routed partition of r012, R in ohm per um and C in fF per um:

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
     - 25,912
     - 29.71
     - 29.77
     - 0.998
     - 0.1856
     - 0.1866
     - 0.995
   * - M3
     - 46,436
     - 31.29
     - 31.31
     - 0.999
     - 0.1536
     - 0.1528
     - 1.005
   * - M4
     - 34,065
     - 18.04
     - 18.03
     - 1.000
     - 0.1735
     - 0.1731
     - 1.002
   * - M5
     - 23,939
     - 18.99
     - 18.99
     - 1.000
     - 0.1626
     - 0.1672
     - 0.972
   * - M6
     - 17,152
     - 11.88
     - 11.88
     - 1.000
     - 0.1705
     - 0.1674
     - 1.018

The capacitance estimates are the measurement on r009, so the table also shows how far one layout's capacitance moves in a later one (at most 2.8%, on M5).

Global-route slack
------------------

``make check-rc`` times the partition's global-route database on its global-route estimates and the routed database on the extraction, both at SS, and compares the 500 worst endpoints of each:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints compared
     - 557 (the 500 worst of each stage)
   * - worst slack, global route and extracted
     - 10.8 ps and 19.0 ps
   * - mean difference, global route less extracted
     - -9.4 ps
   * - mean absolute difference
     - 10.4 ps
   * - largest difference
     - -44.5 ps (``u_inq.read_x[48]$_DFFE_PP_/D``)
   * - share within 30 ps
     - 99.5% (3 endpoints outside)

On r010 the largest difference was -55.7 ps (``u_inq.read_value[16]``), with the global-route estimate pessimistic on every net of that ten-cell path by 19 to 42% in wire capacitance.
Written out as SPEF and compared net by net with the extraction, the global routes of the whole r010 partition read 8.7% more wire capacitance in total, and the excess falls with the size of the net:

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
No layer value can take that out without moving the layer figures outside 5%. The next section shows that length is not the cause on the endpoints that fail.

Attempts on the global-route slack
----------------------------------

Three changes to the flow's estimates have been tried against the 30 ps target, each judged by ``make check-rc`` on the routed partition:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - R and C per um against extraction
     - endpoints outside 30 ps
     - largest difference
   * - r009
     - layer resistance from the extraction rules, M2 to M6 capacitance from a least-squares fit to r007
     - M3 and M5 outside 5%, because the fit moved M3 by 8% from one layout to the next
     - not recorded
     - not recorded
   * - r010
     - M2 to M6 capacitance measured layer by layer on the extraction of r009
     - within 1.8%
     - 2 of 518
     - -55.7 ps
   * - r013
     - short signal nets timed on their placement estimate after global routing
     - within 1.5%
     - 10 of 514
     - -53.2 ps

In r013, a scratch build, the global-route stage and the check called a procedure in place of ``estimate_parasitics -global_routing``.
It estimated every net from the global routes and then read the placement (Steiner) estimate, with the flow's layer values, over each signal net whose guides span at most 48 routing cells in width plus height.
Clock nets keep their global-route estimate.
The limit of 48 cells comes from the nets of the r010 partition, compared one by one with extraction:

.. list-table::
   :header-rows: 1

   * - span of the guides, routing cells
     - nets
     - global route over extraction, median
     - placement over extraction, median
   * - up to 4
     - 9,102
     - 1.23
     - 1.19
   * - 5 to 8
     - 7,051
     - 1.16
     - 1.08
   * - 9 to 16
     - 3,596
     - 1.12
     - 1.04
   * - 17 to 32
     - 1,564
     - 1.16
     - 1.10
   * - 33 to 48
     - 693
     - 1.11
     - 0.99
   * - 49 to 96
     - 897
     - 1.05
     - 0.92
   * - above 96
     - 235
     - 1.01
     - 0.91

Up to 48 cells the placement estimate is the closer one, and above that it falls below extraction, which would make the global-route stage optimistic.
A limit of 2 cells, timed on the global-route database of r010, gave the same figures as r010 (2 endpoints outside, largest -55.7 ps), because those nets carry 0.05 fF each on average.

Timed on the global-route database of r010, the new estimate moved the mean difference from -10.7 to -4.0 ps and left one endpoint outside 30 ps (``u_inq.read_value[16]``, -45.7 ps).
The partition was then routed again from the clock tree of r010 with the new estimate in the global-route stage, which is r013:

.. list-table::
   :header-rows: 1

   * - figure
     - r010
     - r013
   * - setup WNS at global route, before repair
     - 4.8 ps
     - 13.1 ps
   * - setup WNS at global route
     - 10.1 ps
     - 13.1 ps
   * - setup WNS at detailed route (the flow's extraction)
     - 12.5 ps
     - 13.0 ps
   * - setup WNS on the extraction of the check
     - 18.1 ps
     - 16.0 ps
   * - hold WNS at FF, global and detailed route
     - 10.4 ps and 10.0 ps
     - 9.8 ps and 10.4 ps
   * - area
     - 5,022 um2
     - 5,030 um2
   * - mean difference, global route less extracted
     - -10.7 ps
     - -4.2 ps
   * - mean absolute difference
     - 11.0 ps
     - 5.0 ps
   * - largest difference
     - -55.7 ps (``u_inq.read_value[16]``)
     - -53.2 ps (``u_inq.read_value[19]``)
   * - endpoints outside 30 ps
     - 2 of 518
     - 10 of 514

The layout changed.
Setup repair at global route found no violation in r013, where in r010 it had resized 4,709 cells, and hold repair inserted 497 buffers instead of 302.
The top was not routed again with the new estimate, and no sign-off run was made on r013.

Every endpoint outside 30 ps in r013 ends a path of the input queue's read multiplexer (``u_inq.read_value`` and ``u_inq.read_x``), which runs from ``u_inq.read_pointer`` through long buffered nets across the partition.
On these nets the global routes are at most 13% longer than the detailed routes, but on every net above 1 fF extraction finds 8 to 47% less capacitance per um than the layer means, which points to wires with few neighbours.
For example, one net of ``u_inq.read_value[19]`` is 16.5 um of M4 alone and extracts at 0.092 fF per um, against 0.1735 fF per um for M4 as a whole.
Over all nets of 1 to 10 fF in r010, the extracted capacitance per um of detailed route lies between 0.90 and 1.09 of the layer means for half of them, and between 0.76 and 1.24 for 90%.
A path that runs in sparse wiring for ten cells therefore gathers more than 30 ps, and no layer value or better length takes that out.
With every signal net on its placement estimate, r013 still had 3 endpoints outside 30 ps (largest -46.0 ps), and that estimate is optimistic on long nets.
On the layout of r012, built by the committed flow, the check gives 3 endpoints outside 30 ps with either estimate (largest -44.5 ps with the global routes alone, -42.3 ps with short nets on their placement estimate), and the mean difference moves from -9.4 to -2.2 ps.

The change was not taken into the flow.
On the routed partition it missed the target on more endpoints than the plain estimate (10 against 2), and on the same layout it gained 2.2 ps on the worst endpoint, while it adds a pass over a SPEF of every net to each estimate.
The miss stays listed in ``signoff/pending``, with the figures of the signed layout and this cause.


Stage margins
-------------

Each stage's worst setup slack at SS on the final layouts (partition r012, top r015), against the margin that Implementation flow derives for it from the endpoints that are critical at sign-off:

.. list-table::
   :header-rows: 1

   * - stage
     - repair aim
     - margin
     - partition WNS
     - top WNS
   * - placement
     - +25 ps
     - +40 ps
     - 55.4 ps
     - 45.5 ps
   * - clock tree
     - +10 ps
     - +5 ps
     - 22.3 ps
     - 33.6 ps
   * - global route
     -
     - -5 ps
     - 10.8 ps
     - 14.0 ps
   * - detailed route and ECO
     -
     - -5 ps
     - 11.5 ps
     - 25.3 ps
   * - sign-off
     -
     - 0 ps
     - +19.9 ps
     - +37.5 ps

Hold slack at FF was 3.7 ps or more at every stage after the clock tree, at both levels, and at sign-off +9.5 ps in the partition and +3.6 ps at the top.
The stage figures come from the stage reports of the flow (``setup margin ... met by``), and the sign-off figures from the whole sign-off run of each level in ``make signoff``.
The margins come from ``scripts/stage_margins`` on both levels of r015, whose largest losses to sign-off were the partition's 35.5 ps from placement and 2.4 ps from the clock tree.
Since release 1.1 the repairs aim for fixed figures of their own, so a new margin changes no layout.
