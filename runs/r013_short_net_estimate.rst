r013: short nets on their placement estimate after global routing
=================================================================

The correlation target asks that post-global-route slack on the routed partition's 500 worst endpoints lie within 30 ps of extracted slack.
r010 missed it on 2 of 518 endpoints, and net by net its global routes read a median 21% more wire capacitance than extraction on nets below 0.5 fF.
This scratch build tried the third attempt at that cause, in the estimate itself: after ``estimate_parasitics -global_routing``, every signal net whose guides span at most 48 routing cells (width plus height) was given its placement (Steiner) estimate instead, read from a SPEF that ``estimate_parasitics -placement -spef_file`` wrote, and clock nets kept their global routes.
The global-route stage and the check both used it, and the partition was routed again from the clock tree of r010.

.. list-table::
   :header-rows: 1

   * - figure
     - r010
     - r013
   * - setup WNS at global route, before and after repair
     - 4.8 and 10.1 ps
     - 13.1 and 13.1 ps
   * - mean difference, global route less extracted
     - -10.7 ps
     - -4.2 ps
   * - largest difference
     - -55.7 ps (``u_inq.read_value[16]``)
     - -53.2 ps (``u_inq.read_value[19]``)
   * - endpoints outside 30 ps
     - 2 of 518
     - 10 of 514
   * - R and C per um against extraction
     - within 1.8%
     - within 1.5%

The estimate removed most of the mean error, and setup repair at global route no longer resized 4,709 cells that extraction did not need.
The endpoints outside 30 ps did not go, because their cause is not length.
All of them end paths of the input queue's read multiplexer, whose nets above 1 fF extract 8 to 47% below the layer mean capacitance per um (one net of ``read_value[19]`` is 16.5 um of M4 alone at 0.092 fF per um, against 0.1735 for M4), which points to wires with few neighbours.

On the layout of r012, which the committed flow builds, the check gives 3 endpoints outside 30 ps with the flow's estimate (largest -44.5 ps at ``u_inq.read_x[48]``) and 3 with this one (largest -42.3 ps).
The change was not taken into the flow, and the miss stays listed in ``signoff/pending``.
The Correlation note, section Attempts on the global-route slack, gives the span table that set the limit of 48 cells and the three attempts side by side.
