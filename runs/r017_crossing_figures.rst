r017: the crossing's figures on the interface page (release 1.3)
================================================================

This run signs release 1.3, whose only changes against release 1.2 are four figures of the configuration and status crossing on the interface page (with the integration notes, the 1.2 release note and the testbench page), and the least write wait that the top bench's ``wait_bounds`` sub-case accepts, which is now 5.
The RTL, the constraints and the flow are unchanged, and the flow rebuilt both layouts exactly.
A new own check, ``make check-crossing``, measures the first three figures on the RTL of the port and the crossing (commit 9597fb5, after the signed commit).

The four figures
----------------

Each figure below was false in release 1.2's documents, and each is argued here from ``spmv_cdc`` and the edges of both clocks, with ``clk`` at 909 ps and ``hclk`` at 2.5 ns.
A synchronized signal is seen at the third edge of the receiving clock after it changes (two stages, then the register that uses it), so each half of a handshake takes 1.82 to 2.73 ns into ``clk``, and 3 or 4 ``hclk`` edges into ``hclk``.

**Write wait, 5 to 15.**
The fabric side raises the request at the first ``hclk`` edge of the write's data phase (edge 1).
The core captures it at the third ``clk`` edge after that and loads the status payload with the new tag at the fourth, 2.73 to 3.64 ns after edge 1, so after edge 2.
If the status handshake is idle at that edge, the request is sampled at edge 3, synchronized at edge 4, and the copy is taken at edge 5, so ``hreadyout`` rises in the cycle after edge 5 and the write has 5 wait states.
That needs the status handshake to be ready for a new copy at exactly that ``clk`` edge, so 5 is rare, and with the testbench's exact periods ``wait_bounds`` measured 6 to 13 in run r016.
The least bound of ``wait_bounds`` is now 5, the figure that the interface page gives.

**Hold of a status read after** ``rst_n`` **with** ``hclk`` **stopped, at most 8.**
Let F be the ``hclk`` edge at which the port sees the reset, the third after ``hclk`` restarts.
At F the port clears its copies and forces the status acknowledge high.
A read whose data phase ends at F or earlier is not held (the next figure), so a held read starts its data phase at F at the earliest.
The longest case is a core that raised a status request while ``hclk`` was stopped, since that request must fall and rise again before the first copy:

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - ends after F by
   * - the core sees the acknowledge and drops its request
     - ``clk``, 3 edges
     - 1.82 to 2.73 ns
   * - the port sees the request fall and drops the acknowledge
     - ``hclk``, 3 edges after that
     - 3 or 4 ``hclk`` cycles
   * - the core sees the acknowledge fall and raises a new request with a new payload
     - ``clk``, 3 edges
     - 1.82 to 2.73 ns more
   * - the port takes the copy
     - ``hclk``, 3 edges after that
     - 6, 7 or 8 ``hclk`` cycles

Each ``hclk`` half takes 4 cycles only where the ``clk`` half before it ends 2.5 ns or more after the last ``hclk`` edge, a window of 0.23 ns in each ``clk`` half, and the window stays open with ``hclk`` anywhere within 1% of 2.5 ns.
A request that the core had already dropped, or an acknowledge that was high when ``hclk`` stopped, shortens the first half, and no third half is needed, because the forced acknowledge holds the core until the port has taken its first copy.
The held read therefore ends at F plus 8 edges at the latest, 8 wait states.
With ``hclk`` running through the pulse the bound stays at the 6 that ``wait_bounds`` checks, since the port then sees the reset while the core is still in it, and the core's request is already low when the port lets go of the acknowledge.

**Reads in the first 3** ``hclk`` **edges after** ``rst_n`` **falls.**
The port's copies and ``status_fresh`` keep their values until F, because the last stage of ``u_core_up_sync`` falls only at the second ``hclk`` edge after the fall, and between that edge and F the port lets a status read through, since it then takes the core to be in reset.
A read whose data phase ends at one of those first 3 edges returns the copy from before the reset, also where those edges come after a stop of ``hclk``.
The specification already stated that the reset is seen within 3 ``hclk`` cycles even when ``hclk`` was stopped, and the interface page now states what a read sees in that time.

**A job after** ``hresetn`` **falls.**
``fabric_up`` is the last of three stages, the first of which the pin clears at once, so ``core_link`` falls after the second ``clk`` edge, ``cfg_valid`` after the third, and ``nz_ready``, which is registered from it, after the fourth.
A first beat taken at the fourth edge therefore starts a job with the old N_ROWS and N_COLS.

None of these needed a design change.

Measured figures
----------------

``make check-crossing`` simulates ``spmv_regs`` and ``spmv_cdc`` with the top's reset synchronizers, the core side tied idle, and ``hclk`` at a random period within 1% of 2.5 ns for each trial.
It issues single writes of N_ROWS, N_COLS, ERROR and DROPPED after 40 to 80 idle cycles, and core resets in which ``hclk`` stops at a random point, ``rst_n`` is pulsed for 16 to 23 ``clk`` cycles and ``clk`` runs 200 to 400 more, followed by six reads of DROPPED and JOBS back to back from the first ``hclk`` edge.
Three seeds of 1500 trials each took about a second:

.. code-block:: text

   crossing_sweep: write waits 5: 225, 6: 619, 7: 645, 8: 632, 9: 618, 10: 568, 11: 555, 12: 444, 13: 194
   crossing_sweep: longest read hold after rst_n with hclk stopped 2: 641, 3: 1, 4: 1329, 5: 819, 6: 939, 7: 459, 8: 312
   crossing_sweep: 7072 reads returned a count from before the reset, the latest ending at hclk edge 3 after the restart
   crossing_sweep PASS: 4500 writes waited 5 to 13, 4500 reads after rst_n with hclk stopped were held for at most 8, and no count from before the reset after hclk edge 3

With a copy of ``spmv_cdc`` whose fabric link ignores the core's reset (``--swap``), the check fails as it should:

.. code-block:: text

   crossing_sweep: a read ending at hclk edge 7 after the restart returned a count from before the reset, the interface allows it up to edge 3
   crossing_sweep FAIL: 1 problem(s)

The job after ``hresetn`` falls is not simulated, since it needs the core's stream port, and rests on the argument above.

Sign-off
--------

``make signoff`` ran in a fresh clone of commit a8d9048 with an empty build folder and an empty home folder.
It rebuilt both ``route.def`` files with r016's md5 sums (partition ``54ae9c21``, top ``5013c38b``) and the same extracted parasitics, the partition's LEF and Liberty views are byte for byte r016's, and KLayout's ``strmcmp`` finds both GDS files equal to r016's (and fails when given the partition against the top).
The flow's stage reports of both levels are equal to r016's, so the rows of ``runs.csv`` repeat r016's figures.
Both whole runs passed:

.. code-block:: text

   SIGNOFF PASS spmv_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  exceptions   3 of 3 items passed, 11546 s
   PASS  routing      5 of 5 items passed, 12515 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS spmv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's whole run took 3 h 28 min, and every figure that the two runs wrote to ``runs/signoff.csv`` equals r016's, so the file is unchanged.
``make bars-part`` ran once the partition's whole run had ended, and ``make bars-top`` 32 minutes after the top's whole run had started; it took 3 h 32 min and ended 35 minutes after the whole run:

.. code-block:: text

   SIGNOFF PASS spmv_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spmv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff lock`` passes in that clone (``0 of 84 locked files are missing or changed``).
The two top runs held about 29 GB together.
The crossing run of the top's ``bench`` check passed, with ``wait_bounds`` printing:

.. code-block:: text

   wait_bounds: longest read hold after rst_n 4 to 5 wait states (limit 6), writes 6 to 13 (limits 5 to 15)

The project's own checks ran in the same clone after the whole runs, as ``make signoff`` runs them, and ended with the correlation check's listed error (``make signoff`` exit status 2, 4 h 43 min in all).
Every figure equals r016's:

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
     - PASS, 2,020 control nets within 71 ps and 2,504 data nets within 320 ps
   * - idle power, flat standard cells
     - PASS, 2.0% of full load
   * - leakage of the top's own cells
     - PASS, 0.7502 mW at SS and 0.1011 mW at TT
   * - flat timing
     - PASS, func setup +11.6 ps at SS, hold +22.3 ps at SS and +7.2 ps at FF; from ``scan_en`` in the shift mode setup +3,524.9 ps, hold +61.2 ps at FF
   * - RC correlation
     - FAIL as listed, 3 of 557 endpoints beyond 30 ps (largest -44.5 ps at ``u_inq.read_x[48]``), per-layer R and C within 2.8%
   * - layout and flow
     - PASS, utilization 59.5% and 62.6%, every stage margin met at both levels (the top's placement by 4.2 ps), no wiring fault

CI (``.ci/run`` with an empty home folder) passed in a clean clone of commit a8d9048: 12 steps passed and none failed in 31.5 minutes.
With ``make check-crossing`` as a step, CI passed in a clean clone of commit 9597fb5: 13 steps passed and none failed in 29.7 minutes.

Not checked
-----------

The job started at the fourth ``clk`` edge after ``hresetn`` rests on the argument above, not on a simulation.
The other three figures are measured on the RTL of the port and the crossing alone, not through the top's ports, and the argument and the sweep both assume that each synchronizer resolves in its two stages.
``make check-crossing`` is not part of ``make signoff``, and it came after the signed commit, so it ran on commit 9597fb5, whose RTL is the signed commit's; CI runs it from that commit on.
Everything else that r016 did not check is unchanged.
