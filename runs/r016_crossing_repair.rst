r016: the crossing repaired and the scan enable timed (release 1.2)
===================================================================

This run repairs the top's configuration and status crossing and one error bit of the pairing unit, times ``scan_en`` in the shift mode of both levels, and lays the top out again.
The partition's RTL and layout are unchanged: its flow rebuilds the same ``route.def`` (md5 ``54ae9c21``), and only its timing views gain the arcs of ``scan_en``.

Faults and the tests that show them
-----------------------------------

Each fault below is shown by a sub-case of ``+test=crossing`` in the top bench (run 12 of ``tb/runs.txt``, ``+seed=13``), which fails on the RTL of release 1.1 (commit a89217f) and passes on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - fault
     - sub-case
     - failed checks on 1.1
     - a line that 1.1 prints
   * - after ``rst_n`` with ``hclk`` stopped, the status copies freeze until ``hresetn``
     - ``frozen_status``
     - 145
     - ``counts after rst_n with hclk stopped: DROPPED read 0000000a, expected 00000000``
   * - the same with a configuration request pending when ``hclk`` stops
     - ``pending_request``
     - 60
     - ``[N_ROWS write, hclk stopped in cycle 0 of the data phase, then rst_n] counts after rst_n: DROPPED read 00000001, expected 00000000``
   * - a VEC drop after ERROR.VEC is cleared does not set it again
     - ``vec_after_clear``
     - 2
     - ``vec_after_clear job 0: ERROR read 00000000, expected 00000008``
   * - configuration writes stop the status copies
     - ``config_writes``
     - 15
     - ``JOBS read 00000020 48.4 ns after the last drain beat, the newest stale read ends 58.4 ns after it, limit 47.3 ns``
   * - clears stop the status copies
     - ``status_clears``
     - 6
     - ``JOBS read 00000008 240.7 ns after the last drain beat, the newest stale read ends 258.2 ns after it, limit 47.3 ns``
   * - after ``hresetn`` alone, the first copy can be as old as the reset
     - ``first_copy``
     - 4
     - ``STATUS read 00000006 63.5 ns after the last drain beat, the newest stale read ends 81.0 ns after it, limit 47.3 ns``

``clock_stopped`` (``clk`` stopped through ``hresetn``) passes on both, and ``wait_bounds`` holds the wait states that the interface page now gives.

Cause and repair of the crossing
--------------------------------

The fabric side learnt of a core reset only through a synchronizer clocked by ``hclk`` and cleared by ``hresetn``, so a core reset with fewer than two ``hclk`` edges inside it was never seen, and the tags that keep a copy from before a clear out of the registers stayed apart for ever.
The core also took, after its own reset, a request raised before it.
Every configuration transfer opened a window in which the fabric discarded every status copy, so transfers in a row starved the copies without bound.
After ``hresetn`` the core kept its request and payload from before the reset, which the fabric then took as its first copy.
The assertion of each reset reached registers of the other domain that the interface says are kept (``dropped``, ``error_bits``, ``cfg_rows_m1``, ``cfg_cols_m1``) through a synchronizer that the pin cleared at once, and the core's reset changed its status payload while the fabric could still capture it.

The repair (commit 71aa605, with the VEC bit in commit 3f674db):

- Each side learns of the other side's reset through ``spmv_partner_sync``: the other reset pin clears the first stage at once, and two more stages in the side's own clock bring the assertion to its logic, so the reset is seen even when that clock was stopped through it, and every enable changes only at an edge of its own clock.
- A side runs its handshakes only while both are out of reset. While either is in reset, the requester drops its request and the responder holds its acknowledge high, so the next transfer starts only after both sides have returned to idle, and no request from before a reset is taken once the reset is seen.
- The four data synchronizers are cleared by neither reset, and both payloads change only when a request is raised, never by a reset.
- The fabric side takes up every status copy. Each configuration request carries a tag bit that the core keeps and returns in its copies, and a write completes once a copy with its tag has arrived, so no copy from before a clear can restore the cleared bits. The first copy after a reset of either side sets the tag that the fabric expects.
- The core's request for a full copy of the configuration travels in the status copy instead of a synchronizer of its own.
- ``spmv_pair`` sets the VEC error from every lane that is lost for want of its vector beat.

A write on a free channel now waits 6 to 15 ``hclk`` cycles, against about 5 before, because it completes on a status copy.
A sweep of 400 writes at seven ``clk`` phases measured 8 to 13, and ``wait_bounds`` measured 6 to 13; status reads after ``rst_n`` were held for 2 to 5 cycles, within the 6 that the interface page gives.

Stopped clocks
~~~~~~~~~~~~~~

One case is left by design.
A side whose clock stops just after its synchronizer has sampled a request still takes that request at the first edges after the clock restarts, before its partner synchronizer shows the reset, because the stages of a stopped clock hold their samples.
The specification states it (section Configuration crossing).
With both clocks running, a transfer in flight is discarded by the side that was not reset.

The assertion of one reset in the other domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No simulation shows this fault, so the argument rests on the netlist and the crossing report.
In the routed netlist of the top, ``hresetn`` reaches the ``clk`` domain at one pin only, the RESETN of ``u_cdc.u_fabric_up_sync.stage0`` (a ``DFFASRHQNx1``), whose output goes only to ``stage1`` of the same synchronizer; ``stage1`` and ``stage2`` are cleared by ``rst_n``.
``rst_n`` reaches the ``hclk`` domain only at ``u_cdc.u_core_up_sync.stage0`` in the same way.
The sign-off crossing check lists, in both modes, exactly these two reset crossings into the other domain, and classifies every other path from ``hclk`` into ``clk`` as a synchronizer of a request or acknowledge, or as a payload bit qualified by one:

.. code-block:: text

   mode   from                     clock         to                              clock  entry
   func   hresetn                  asynchronous  u_cdc.u_fabric_up_sync.stage0   clk    reset/rst_n
   func   rst_n                    asynchronous  u_cdc.u_core_up_sync.stage0     hclk   reset/rst_n
   shift  hresetn                  asynchronous  u_cdc.u_fabric_up_sync.stage0   clk    reset/hresetn
   shift  rst_n                    asynchronous  u_cdc.u_core_up_sync.stage0     hclk   reset/hresetn
   func   u_cdc.config_payload[4]  hclk          u_cdc.dropped[0]                clk    qualified/u_cdc.config_payload
   func   u_cdc.config_req         hclk          u_cdc.u_config_req_sync.stage1  clk    synchroniser/u_cdc.config_ack

From ``hclk`` into ``clk`` the report has 132 payload bits, 4 synchronizers and 2 reset synchronizer paths, and from ``clk`` into ``hclk`` 146, 4 and 2, over both modes, and no other crossing (``PASS crossings 11 of 11 items passed``).

The enable of ``dropped``, ``error_bits`` and the configuration copy is ``capture``, the AND of ``core_rst_n``, the last stage of the fabric's reset synchronizer, the last stage of the request's synchronizer and the core's own acknowledge, which are all registers clocked by ``clk``.
A fall of ``hresetn`` therefore changes that enable only at a ``clk`` edge, two edges after it is caught, and the payload that the enable takes is held unchanged by the fabric through its reset.
The same holds the other way for the fabric's status registers and the core's status payload.

The scan enable
---------------

Both levels' shift modes held ``scan_en`` at 1 by case analysis, so no check was made from the port to a scan-enable pin or a clock gate's test enable.
The shift mode now sets no case analysis on it, and its input delays (40% of the shift period at the top, 65% in the partition) apply.
The partition's timing views now keep the setup and hold arcs of its ``scan_en`` pin, which the flow had cut, so the top's shift mode times the path into each partition.
The flow still cuts the setup in its own functional session, and the comment there now says so truly.
``make check-flat-timing`` reports the worst ``scan_en`` paths and fails when the shift mode times none; run on the same netlists with the shift constraints of 1.1, it failed as it should:

.. code-block:: text

   flat_timing: shift ss setup: no path from scan_en is timed
   flat_timing: shift ss hold: no path from scan_en is timed
   flat_timing: shift ff hold: no path from scan_en is timed
   flat_timing FAIL: 3 problem(s)

In the whole sign-off runs of r016 the worst setup of the shift mode is now a path from ``scan_en`` at both levels, with the shift period's 10 ns:

.. code-block:: text

   spmv_part  setup/shift/SS  2.4399 ns (at least 0), scan_en to u_rmw.write_value[75]$_DFF_P_/SE
   spmv_top   setup/shift/SS  3.4794 ns (at least 0), scan_en to u_part4/scan_en
   spmv_top   setup/shift/FF  4.7374 ns (at least 0), scan_en to u_cdc.status_jobs[28]$_DFFE_PP_/SE

The path into ``u_part4`` is timed on the partition's new ``scan_en`` arc.
Hold in the shift mode is set by functional paths at both levels, as in the functional mode (+9.5 ps in the partition and +5.4 ps at the top, at FF), so every hold path from ``scan_en`` has more.
Flat timing across both levels gives the worst paths from ``scan_en`` in the shift mode, and finds none in the functional mode:

.. code-block:: text

   flat_timing: result shift ss setup scan_en 3524.9 to u_cdc.status_jobs[28]$_DFFE_PP_/SE
   flat_timing: result shift ss hold scan_en 152.0 to u_drain.stored_data[5][254]$_DFFE_PP_/SE
   flat_timing: result shift ff hold scan_en 61.2 to u_drain.stored_data[5][254]$_DFFE_PP_/SE
   flat_timing: result func ss setup scan_en none

Layout
------

The partition's flow rebuilds r012's layout exactly.
The top is laid out again from the repaired netlist with the floorplan, pin regions and settings of r015, and with the flow changes below.

The free-running synchronizer flops are plain ``DFFHQN`` cells now, which the scan swap took for scan flops with an unconnected scan input (eight unconstrained endpoints in the first build).
The swap now leaves the instances that match ``*sync*stage*`` alone, as the stitching always did, and ``make check`` counts 14 synchronizer flops, none of them scan flops.

The first routed top then failed the control-edge check on seven nets, up to 91.7 ps against its 71 ps:

.. code-block:: text

   scan enable tree: net11642 slew 91.70 ps over 71.0 ps at u_unpack.spare_data[429]$_DFFE_PP_/SE, driven by rebuffer11642/Y (BUFx4f_ASAP7_75t_R)
   partition wakes: _001768_ slew 75.40 ps over 71.0 ps at _065178_/A, driven by u_port7.wake$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   control_edges FAIL: 7 problem(s), 116 s

The global-route stage upsized only buffers, from a list that lacked ``BUFx4f``, and so skipped the four ``scan_en`` nets that the new placement gave to ``BUFx4f`` drivers and the three wake nets driven by a scan flop or an inverter.
The sizing now steps buffers, inverters and scan flops through their drive strengths (2,235 steps).
One net was still over, at 72.8 ps, because the stage's repairs had added a ``BUFx2`` buffer to the ``scan_en`` tree after the sizing, so the stage sizes again after its repairs (41 more steps).
That net then read 56.4 ps on the global routes and 71.5 ps extracted, so the ECO stage now sizes the driver of every control net whose extracted edge exceeds 66 ps, with no other repair, and routes those nets again: four nets, eight routed again, with the timing unchanged.
A first form of that ECO ran the whole repair of the stage as well, which touched 28,111 nets and took the top's SLVT share from 4.4% to 7.3%, and was dropped.
Every one of the 2,020 control nets is now within 65.1 ps.

.. list-table::
   :header-rows: 1

   * - top, flow figures
     - r015
     - r016
   * - setup WNS at placement, tree, global route, route
     - +45.5, +33.6, +14.0, +25.3 ps
     - +44.2, +11.7, +13.8, +21.7 ps
   * - hold WNS at FF after the tree, global route, route
     - +10.0, +9.9, +3.7 ps
     - +10.0, +9.5, +7.2 ps
   * - global-route overflow, router markers, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - design area at route (macros included)
     - 81,030 um2
     - 81,341 um2
   * - SLVT share of the top's cells at route
     - 4.9%
     - 4.4%
   * - ``clk`` insertion, earliest and latest sink at SS (tree report)
     - 205.3 and 471.7 ps
     - 260.0 and 531.8 ps

Every stage margin is met (placement +40, tree +5, global and detailed route -5 ps).
The ``clk`` tree is about 55 ps longer than r015's.
Run record r015 found that every placement it tried other than r015's gave a tree 47 to 58 ps longer, and the new netlist's placement is one of those.
The pin placer also follows the netlist, so 1,621 of the top's 1,998 pins moved within their edge spans (release note 1.2, section Interface against 1.1).

Sign-off
--------

``make signoff`` ran in a fresh clone of commit 950eeb5 with an empty build folder and an empty home folder.
It rebuilt the partition's ``route.def`` (md5 ``54ae9c21``) and the top's (md5 ``5013c38b``, the same as the working build's), and both whole runs passed:

.. code-block:: text

   SIGNOFF PASS spmv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  exceptions   3 of 3 items passed, 10666 s
   PASS  routing      5 of 5 items passed, 11705 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS spmv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run took 3 h 15 min.
``make bars-part`` ran in the same clone once the partition's whole run had written its figures, and ``make bars-top`` 32 minutes after the top's whole run had started, since the ``record`` check reads ``runs/signoff.csv`` when it ends (a partition release run in which the file was edited while it ran failed ``record`` on the edited figure).
The top's release run took 3 h 9 min and ended 22 minutes after the whole run:

.. code-block:: text

   SIGNOFF PASS spmv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff lock`` passes in that clone.
The two top runs held about 28 GB together, with the memory of the machine at 47 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top r015
     - top r016
   * - setup slack, worst mode and corner
     - +19.9 ps
     - +37.5 ps
     - +43.5 ps
   * - hold slack
     - +9.5 ps
     - +3.6 ps (FF)
     - +5.4 ps (FF)
   * - power on the workload (TT)
     - 42.6 mW
     - 370.1 mW, the top's own cells 29.5 mW
     - 370.4 mW, the top's own cells 29.8 mW
   * - static IR drop, VDD and VSS, against the level's share
     - 0.41% and 0.33% of 0.75%
     - 1.81% and 1.52% of 2.25%
     - 1.81% and 1.52% of 2.25%
   * - cell area of the level's own cells
     - 3,858 um2
     - 13,492 um2
     - 13,803 um2
   * - timed endpoints, exceptions
     - 25,774, 1 (r015: 20,698, 2)
     - 72,602, 12
     - 90,413, 13
   * - coverage, lines and branches
     - 100% and 100%
     - 99.7% and 99.4%
     - 99.7% and 99.4%
   * - mutants caught, all and control
     - 96.7% and 80%
     - 93.3% and 90%
     - 93.3% and 90%

The timed endpoints rise at both levels because the shift mode now times the scan-enable pins of every scan flop, and the case analysis that it dropped was counted as an exception in the partition; the top's new exception is the port bound of ``rst_n`` into ``hclk``.
The top's own cell area is over the target of 13,500 um2 that release 1.1 set.
By instance name, the new placement carries 14,788 placement rebuffers (1,355 um2) against r015's 11,690 (969 um2), while its hold buffers (6,675, 497 um2) and slew buffers (814, 77 um2) are fewer than r015's (7,174 and 1,169), and its synthesized logic takes 11,645 um2 against 11,632.
No attempt to lower the rebuffering was made in this job.

The project's own checks ran in the same clone after the whole runs, with the targets that ``make signoff`` runs, which then ended with the correlation check's listed error (``make signoff rc=2``, 4 h 19 min in all):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - PASS, 8 runs, every control output known and idle after both resets
   * - scan shift
     - PASS, partition 4 chains (longest 1,156), top 40 chains (longest 2,261)
   * - SLVT share
     - PASS, 7.6% in the partition and 4.4% at the top
   * - control-net edges
     - PASS, 2,020 control nets within 65.1 ps, data at the partition pins within 320 ps
   * - idle power, flat standard cells
     - PASS, 3.11 mW idle against 155 mW under load, 2.0%
   * - leakage of the top's own cells
     - PASS, 0.7502 mW at SS and 0.1011 mW at TT (r015: 0.6563 and 0.0846 mW)
   * - flat timing
     - PASS, func setup +11.6 ps at SS, hold +22.3 ps at SS and +7.2 ps at FF; from ``scan_en`` in the shift mode setup +3,524.9 ps, hold +61.2 ps at FF
   * - RC correlation
     - FAIL as listed, 3 of 557 endpoints beyond 30 ps (largest -44.5 ps at ``u_inq.read_x[48]``), per-layer R and C within 2.8%, the same as r012 to r015
   * - layout and flow
     - PASS, utilization 59.5% and 62.6%, every stage margin met at both levels (the top's placement by 4.2 ps), no wiring fault

CI (``.ci/run`` with an empty home folder) passed in a clean clone of commit 950eeb5: 12 steps passed and none failed in 29.8 minutes.
The new crossing run also passes in the four-state simulator.

Not checked
-----------

The crossing repair is checked by the bench's sweeps and by the argument above, not by a model checker; the Murphi models cover the partition loop and the links to the partitions only.
The stopped-clock case above is by design and is not tested as a failure.
No simulation shows a metastable split, so the fault of the reset assertions rests on the netlist argument.
The top's pins and insertion delays changed against release 1.1, and no attempt was made to keep them.
Crosstalk is not analysed, as before.
