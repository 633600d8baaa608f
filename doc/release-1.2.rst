Release 1.2
===========

Release 1.2 of Bhilai-SpMV is the engine at commit 950eeb5, signed off at both levels by run r016: one ``make signoff`` from a clean checkout of that commit, with an empty build folder.
The commits after it change documents, the testbench page and the run records only.
``signoff run --release`` passes at both levels on the same build (section Sign-off).
It takes the place of release 1.1 (commit 9713109, run r015) on the same chip, with the changes of behaviour and interface below.
Release 1.1 stays buildable from its own commit with ``make signoff``.

What changed
------------

The configuration and status crossing of the top is repaired:

- A reset of either domain alone is seen by the other side even when the other side's clock is stopped through it, and both handshakes return to idle, so the status registers no longer freeze after a core reset with ``hclk`` stopped.
- Neither side takes a request from before a reset once it has seen the reset, and neither reset changes a payload that the other side may still capture.
- Every status copy is taken up, so a read of STATUS, ERROR, DROPPED or JOBS meets its bound of 16 ``hclk`` plus 8 ``clk`` cycles whatever the write traffic.
- After ``hresetn`` alone, the first status copy is taken after the reset.

A lane dropped for VEC after ERROR.VEC was cleared sets it again.
The shift mode of both levels now times ``scan_en`` from its port at the shift period, and the partition's timing views carry its arcs.
The flow sizes every driver of the top's control nets, not only buffers, after the repairs of the global-route stage and again on extracted routes in the ECO stage.
The interface page closes eleven gaps and one false statement, and the specification's throughput section gives the pattern of the peak rate.

Behaviour against 1.1
---------------------

.. list-table::
   :header-rows: 1

   * - behaviour
     - 1.1
     - 1.2
   * - wait of a configuration write on a free channel
     - about 5 ``hclk`` cycles
     - 5 to 15 ``hclk`` cycles, until a status copy taken after the core applied the write has arrived
   * - a status read after ``rst_n``
     - no wait state
     - held until the first copy after the reset, for at most 6 ``hclk`` cycles, or 8 where ``hclk`` was stopped through the pulse
   * - age of a status read during configuration writes or clears
     - up to 258 ns in the testbench
     - within 16 ``hclk`` plus 8 ``clk`` cycles (47.3 ns)
   * - ERROR.VEC after a clear in a job that loses lanes for want of their vector beat
     - stays 0
     - set again

Software that times out a configuration write must allow the longer wait.
Nothing else that software sees has changed.

Interface against 1.1
---------------------

``make compare-views`` compared the hand-off of r016's layouts (built from the same ``route.def`` files, md5 54ae9c21 and 5013c38b) with 1.1's, built from commit a89217f, whose layouts are r015's.

.. list-table::
   :header-rows: 1

   * - view
     - compared
     - result
   * - partition LEF
     - outline and 319 pins
     - the same
   * - partition Liberty at SS, TT and FF
     - pins, clock arcs
     - the same pins and clock arcs; ``scan_en`` gains its setup arc to ``clk``
   * - top LEF
     - outline, and 1,998 pins by name, direction, use, layer and every shape
     - the same outline, pin names, directions, uses and edges; 1,621 pins moved within their edge spans (``nz_data`` up to 32.4 um with a median of 4.9 um, ``dr_data`` up to 19.0 um, the AHB-Lite pins up to 2.0 um, and the top's own scan pins up to 75 um)
   * - insertion delay to the mean register arrival, ideal edge at the pin
     - ``clk`` and ``hclk`` at SS and FF
     - ``clk`` 386.2 to 431.2 ps at SS and 237.5 to 264.1 ps at FF; ``hclk`` 122.7 to 79.9 ps at SS and 74.3 to 49.4 ps at FF

These are interface changes: a chip that integrated 1.1 must route the engine's pins again and balance its ``clk`` and ``hclk`` pins against the new insertion delays, which the integration notes give.
The top is laid out again from the repaired RTL, with the same floorplan, pin regions and flow settings; the pin placer and the clock-tree builder follow the new netlist.
The shorter tree of release 1.1 was a property of its placement (run record r015), which this netlist does not reproduce.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict in r016
     - setup and hold slack
     - static IR drop, VDD and VSS
   * - ``spmv_part``
     - SIGNOFF PASS (28 checks), and the release bars pass (29 checks)
     - +19.9 ps, +9.5 ps
     - 0.41% and 0.33% (share 0.75%)
   * - ``spmv_top``
     - SIGNOFF PASS (29 checks), and the release bars pass (30 checks)
     - +43.5 ps, +5.4 ps
     - 1.81% and 1.52% (share 2.25%)

``make signoff`` ran in a fresh clone of commit 950eeb5 with an empty build folder, and rebuilt the partition's ``route.def`` (md5 54ae9c21, r012's) and the top's (md5 5013c38b).
``make release-bars`` ran in the same clone, the partition's release run after its whole run and the top's 32 minutes after the top's whole run started, so that its ``record`` check read the figures that the whole run had written.
It gives SIGNOFF PASS at both levels (``levels`` and ``record`` among the top's 30 checks, each partition counted at the 42.57 mW of its own run), and ``signoff lock`` passes.
The project's own checks pass on the same build, except the correlation miss below, which is unchanged from 1.0: four-state reset, scan shift through all 44 chains, SLVT share, control-net edges, idle power, the top's leakage, flat timing across both levels, and the layout and flow checks.
The top's full-load power is 370.4 mW in all, 29.8 mW of it in the top's own cells (1.1: 370.1 and 29.5 mW).
The run is described in run record r016.

Open items
----------

The top's own cell area in sign-off is 13,803 um2, over the target of 13,500 um2 that release 1.1 set (1.1: 13,492 um2).
The new placement carries 3,098 more placement rebuffers than r015's, and no attempt to remove them was made in this release.
The interface changes above are open for the chip: its pins and clock balance must follow them.
A side of the crossing whose clock stops just after its synchronizer sampled a request still takes that request when the clock restarts (specification, section Configuration crossing).
Crosstalk is not analysed by anything on this machine, and the top keeps its sign-off setup slack of +43.5 ps as a reserve for coupling.
Post-global-route slack on the routed partition misses its 30 ps correlation target on 3 of 557 endpoints, as in 1.0 and 1.1, since the partition is unchanged.
Hold at FF stays thin at the top (+5.4 ps at sign-off).
