Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show.
A second round worked further cases through the plan and the requirements.
Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``), cases of the reference model (``tests/cases/NAME``), or flow runs recorded in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Older beat has lanes 0 to 3 for partition 1 and lane 3 waits under the 3-lane cap; the newer beat's lane 10 (row 5, -1.0) then overtakes its lane 3 (row 5, +1.0), and with row 5 at 2^24 the sum is 0x4B800000 instead of 0x4B7FFFFF.
     - serious
     - A newer lane for P goes only if every lower-numbered newer lane for P goes in the same slot or has gone, and P has no older lane left; the slot carries an age bit and each port orders older lanes first.
     - case ``r1_order`` in run ``directed``; bit-exact drains in every run
   * - R2
     - A one-entry unpack buffer with ``nz_ready`` from a register takes a beat every second cycle.
     - serious
     - Two-entry buffer in ``spmv_unpack``.
     - run ``workload`` (always-valid source, rate figure) and run ``backpressure``
   * - R3
     - The kit's model of ``fakeregfile_128x64`` is single-port and ORs writes, so clear-behind-read leaves sums in place; a same-edge read of a shared word is undefined.
     - minor
     - The project's own model from the Liberty pins, masked overwrite, old data on a same-edge read, named as the macro model at sign-off.
     - case ``r3_shared_word`` (rows l and l^1 close together, the job twice)
   * - R4
     - A partition whose last lane came at cycle 100 gates its clock by 116 and never sees the end marker at 140, so the drain never starts.
     - minor
     - The top raises ``wake`` one cycle ahead of lanes, the end marker and drain requests, and the window and every loop stage count as work.
     - case ``r4_tail``
   * - R5
     - Gated registers get no edge while the synchronous reset is asserted, and keep power-up or scan values.
     - serious
     - The synchronized reset opens every gate, and the minimum reset length covers the enable latency and the deepest pipeline.
     - four-state reset simulation from all-X and after random scan data; gate simulation from random starts
   * - R6
     - Comparing a lane's column with the previous lane's: columns 100, 5, 6, 101 drop lane 1, keep lane 2, and then wait for x[6], which the window has passed.
     - serious
     - Compare each present lane with the highest column accepted so far in the job; absent and dropped lanes do not count.
     - case ``r6_column_order``
   * - R7
     - ``rst_n`` alone returns the core's copy of the configuration to reset values while the AHB registers keep the written ones; edge values 0 and 8192 hang or alias.
     - serious
     - Fields hold the value minus one; after ``rst_n`` the core fetches a full copy and holds ``nz_ready`` low until it arrives.
     - run ``reset_core``; case ``r7_limits``
   * - R8
     - N_COLS 64 but 9 vector beats: every x of the next job shifts by 8 columns with no error.
     - serious
     - ``vec_last``; a length mismatch sets ERROR.VEC, lanes without x are dropped and counted, and pairing resynchronizes at ``vec_last``.
     - case ``r8_vector_length``
   * - R9
     - ``rst_n`` asserted mid-traffic: the ready registers keep their value to the next edge, and the source counts a beat that the reset loses.
     - serious
     - ``nz_ready``, ``vec_ready`` and ``dr_valid`` are forced low by the asynchronously asserted reset-synchronizer output.
     - runs ``reset_core`` and ``reset_both`` with the source-side monitor
   * - R10
     - Lanes 0 to 3 on partition 0 and two lanes on each of partitions 1 to 6: the first dispatch rule gave 8 nonzeros a cycle.
     - serious
     - The rule of R1, judged after the older lanes are chosen (12.0 on this pattern).
     - case ``r10_pattern`` (bit-exact); run ``workload`` rate figure; see M1
   * - R11
     - 1,650 bits of through traffic over a 70 um spine use 92% of M4 and M6 after straps and the router's reserve.
     - serious
     - Spine of about 90 um (about 72%).
     - top global-route overflow over the spine, then the routed run
   * - R12
     - The partition gate's enable register, clocked ahead of the gate, samples partition inputs and sits 160 to 200 ps before the gated port registers.
     - serious
     - The enable register is ungated but balanced with the gated registers, leaving about 570 ps for the enable path.
     - sign-off clocks check on ``spmv_part`` at SS and FF
   * - R13
     - A 10,530 um2 core gives 61.7% at synthesis and 66 to 74% after scan, the tree and hold buffers.
     - serious
     - First outline 86 by 138 um, derived again from the routed area at RTL freeze.
     - ``utilisation_pct`` of the routed partition
   * - R14
     - At one nonzero per column the vector stream caps the rate at 8, and a drain inside the count costs over 540 cycles.
     - minor
     - The workload has at least 16 nonzeros per column, and the rate is counted within one job.
     - run ``workload`` rate figure

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - N_ROWS 16, the host writes 8192 and gets OKAY, and a beat taken two cycles later still samples 16 while the copy is in the synchronizer, so 1 beat drains instead of 512.
     - serious
     - A configuration write is held with ``hreadyout`` low until the core acknowledges its copy, and completes at once while the core is in reset.
     - run ``config`` (stream starts at the write's OKAY)
   * - S2
     - ``hresetn`` alone returns the registers to reset values while the core keeps the old copy, and a pulse during a transfer can leave the core a mixture of old and reset bits.
     - serious
     - The core fetches a full copy after every release of ``hresetn`` and discards an interrupted transfer; between jobs ``nz_ready`` stays low until the copy arrives.
     - run ``reset_fabric`` (reset in each cycle of a transfer)
   * - S3
     - A job with N_COLS 65536 and its only nonzero in column 0 ends at once, the next job samples N_COLS 8, and the first job's 8,191 remaining vector beats are judged against 1.
     - serious
     - The end marker waits until pairing has consumed and checked ``vec_last``, and vector beats are taken only while a job is open.
     - case ``late_columns``
   * - S4
     - A write in the first ``hclk`` cycle after ``hresetn`` rises, on a shared bus with ``hready`` high, is missed by address registers still in reset and answered OKAY.
     - serious
     - The address-phase registers are cleared only while the ``hresetn`` pin is low, and a captured transfer's data phase is held until the rest of the port leaves reset.
     - run ``reset_fabric`` with ``hready`` driven by another slave
   * - S5
     - 0x3F7FFFFF times 0x00800000 is 0x00800000 if rounded with a bounded exponent and then flushed, but +0 if rounded to 24 bits first.
     - minor
     - The product is rounded to 24 significant bits with an unbounded exponent and then flushed below 2^-126.
     - case ``fp_edge``

Found by the reference model
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The R10 pattern sends a quarter of all lanes to partition 0, whose two pipes retire at most 2 a cycle, so once its queue is full the whole engine runs at 8 nonzeros a cycle. The 12.0 of R10 holds for the dispatch rule alone, with unlimited credits.
     - minor
     - None needed: the floor of 12 applies to the random-row workload, where no partition gets more than its share. The R10 pattern is judged bit-exact and its rate is only printed.
     - case ``r10_pattern``; rate model ``model/spmv_rate.py`` (13.5 on the workload, 8.1 on the pattern)
   * - M2
     - Trial synthesis of the top gives about 64,000 cells against the plan's 32,000, because about 16,000 register bits follow from the plan's buffer and slot widths.
     - minor
     - None to the widths, which the throughput needs. The count is recorded, and the top stays within the specification's ceiling of 64,000.
     - ``runs/r000_first_synthesis.rst``; sign-off size check

Release 1.1
-----------

The plan of release 1.1, which recovers the top's repair buffers, was reviewed against the released 1.0 layouts and logs in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A shorter clock tree moves the insertion delay of 385.7 ps at SS and 237.2 ps at FF that the chip balances each engine's ``clk`` pin against, and the difference comes off the 455, 410 and 365 ps outside budgets at SS, or lets drain data change early at FF.
     - serious
     - The insertion delays and the Liberty clock-tree arcs are interface figures, kept within 5 ps of 1.0's, and the LEF is compared pin by pin. The placement stays 1.0's, because every other placement tried gave a tree 47 to 58 ps longer.
     - ``make compare-views`` against 1.0's hand-off (r015: arcs within 1.1 ps, insertion delays within 0.5 ps, LEF the same)
   * - J2
     - The 18,729 nets that the router sharpens are spine nets beside the partitions, not nets over them, and the 15,146 rebuffers come from timing-driven placement, not from the repair aimed at the placement margin.
     - serious
     - Each cause is shown by an A/B run on the same database before any fix.
     - run record r015, sections Cause 1 to Cause 4
   * - J3
     - With the edge repair bounded, weakly driven static nets (the partitions' resets, ``scan_en``, the zone gate enables and the wake signals) sit beside spine wires that switch every cycle, and nothing here analyses crosstalk.
     - serious
     - The control nets keep the router's cure and are sized for 60 ps on global routes; data nets keep the library's 320 ps; the top keeps at least +25 ps of sign-off setup slack as a reserve.
     - ``make check-control-edges`` in CI and in ``make signoff`` (fails on 1.0's layout and on a weakened copy); sign-off slack of r015
   * - J4
     - Placement repairs up to its margin and the tree's hold repair gives part of it back, so the old rule would raise the margin from the loss that the margin itself causes.
     - serious
     - The repairs' aims are fixed settings, and the margins are derived apart from them from the endpoints critical at sign-off.
     - ``scripts/stage_margins`` on r015 (flow page, section Stage margins); ``make flow-ci``
   * - J5
     - Buffers replaced by upsized or threshold-swapped drivers meet a cell count while area, leakage and standby power rise.
     - serious
     - The target is the top's own cell area in sign-off (at most 13,500 um2), with leakage at SS and TT, full-load and idle power and the SLVT share each no higher than 1.0's.
     - sign-off size and power of r015, ``make check-leakage``, ``make check-idle-power``, ``make check-slvt``
