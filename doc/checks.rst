Own checks
==========

Four short scripts check the targets of Bhilai-SpMV that the sign-off command does not measure: the state after reset from an unknown start, the scan chains, the share of SLVT cells and the idle power.
Each prints its progress and ends with one ``PASS`` or ``FAIL`` line, with exit status 0 or 1.
A check that cannot run fails: a missing database, netlist, tool or report line is a failure, never a skip.
The scripts read the flow's results in ``build/flow/LEVEL/`` and keep their own files in ``build/checks/``.

Running the checks
------------------

``scripts/checks.mk`` gives one make target for each script.
``CHECK_LAYOUT`` names the layout database that the checks read (``place`` by default), and the sign-off run sets it to the final one.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - target
     - script
     - figure
     - limit
   * - ``check-reset-x``
     - ``scripts/reset_xcheck``
     - control outputs after both resets, in 8 runs
     - never unknown, idle until ready
   * - ``check-scan``
     - ``scripts/scan_shift``
     - wrong bits at the scan outputs
     - none, on every chain
   * - ``check-slvt``
     - ``scripts/slvt_share``
     - SLVT share of the standard cells, per level
     - 35%
   * - ``check-idle-power``
     - ``scripts/idle_power``
     - idle standard-cell power over full-load power
     - 15%

The simulator and the netlist writer are called through ``tools/hooks/sim_run`` and ``tools/hooks/sim_netlist``.
A layout database is written out as a netlist in ``build/checks/netlists/`` when it is newer than the last one written.
The kit has cell models for RVT alone, so the scripts copy them once for each flavour into ``build/checks/cells/``.
Netlists run with the cell models and without their timing (``specify``) blocks, and the result banks run with ``sim/fakeregfile_128x64.sv``.

Reset from an unknown start
---------------------------

``scripts/reset_xcheck`` runs a four-state simulation of each level in its own harness (``tests/harness/reset_part_tb.sv`` and ``tests/harness/reset_top_tb.sv``).
Every register and every data input starts unknown.
The harness asserts ``rst_n`` for exactly 16 ``clk`` cycles and, at the top, ``hresetn`` for 8 ``hclk`` cycles, released at an ``hclk`` edge, with no valid input and ``scan_en`` at 0.
It then samples the control outputs between clock edges for 400 cycles of each domain.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - level
     - outputs, never unknown
     - idle values
   * - ``spmv_part``
     - ``credit``, ``done``, ``ready``, ``drain_valid``
     - ``credit``, ``done`` and ``drain_valid`` at 0, ``ready`` at 0 for 128 cycles and then risen
   * - ``spmv_top``
     - ``nz_ready``, ``vec_ready``, ``dr_valid``, ``dr_last``, ``hreadyout``, ``hresp``
     - ``vec_ready``, ``dr_valid``, ``dr_last`` and ``hresp`` at 0, ``hreadyout`` at 1, ``nz_ready`` at 0 for 128 cycles and then risen

Each level runs four times: on the RTL, on the synthesized netlist, on the layout's netlist, and on the layout's netlist after random data has been shifted into every chain in the shift mode.
The last run starts the gated registers from known but wrong values, so it shows that the synchronized reset opens every clock gate, as it must.
The shift lasts as many cycles as the level's own netlist has scan flops, which is longer than any chain.

On the current design, all eight runs pass on the placed and on the routed layouts, with ``ready`` rising 131 cycles after the release of ``rst_n`` in the partition and ``nz_ready`` after 135 cycles at the top.
The check was seen to fail on a copy of ``rtl/spmv_part.sv`` without the reset of ``done``:

.. code-block:: text

   scripts/reset_xcheck --level spmv_part --run rtl --swap rtl/spmv_part.sv=build/checks/bad/spmv_part.sv
     unknown 0 cycles after release: credit 00 done x ready 0 drain_valid 0
   reset_xcheck FAIL: 1 problem(s)

Scan shift
----------

``scripts/scan_shift`` reads the level's stitched netlist, and the partition's at the top, and follows every chain from ``scan_in`` to ``scan_out`` through buffers, inverters and the partitions' own chains.
Every scan flop inverts, because ASAP7 scan flops have only QN, so the parity of a chain is its length plus its inverters.
A chain that forks, loops or ends anywhere but its own ``scan_out`` fails before any simulation.
``tests/harness/scan_shift_tb.sv`` then holds ``scan_en`` at 1, clocks every clock at 10 ns, shifts random bits into every chain, and compares each ``scan_out`` with its ``scan_in`` exactly one chain length earlier, inverted where the chain inverts, for 256 bits.

On the placed and routed layouts, the partition has 4 chains of 1153 to 1156 flops and the top has 40 chains: 32 through the partitions, 7 of 2255 to 2261 core-clock flops and 1 of 148 fabric-clock flops.
Every one of the 52,937 scan flops is on a chain, and every bit compares.
The check was seen to fail on a copy of the partition's netlist in which the scan enable of the flop ``done`` was tied to 0:

.. code-block:: text

   scripts/scan_shift --level spmv_part --netlist build/checks/bad/spmv_part_place.v
     chain 2: length 1156, 144 of 256 bits wrong, first at bit 2
   scan_shift FAIL: 1 problem(s)

SLVT share
----------

``scripts/slvt_share`` counts the standard cells of each level's layout DEF by threshold flavour (``_R``, ``_L`` and ``_SL``) and fails when SLVT is over 35% of them.
Taps, fillers, decaps, banks and partitions are left out of the count, because they carry no logic, and the top is counted without its partitions, which are counted at their own level.
``--file`` counts a DEF or netlist of your choice instead.

SLVT is 7.4% of 21,242 cells in the placed partition and 8.2% of 22,514 cells in the routed one, and at the top 2.6% of 78,724 placed cells and 10.1% of 108,212 routed cells.
The check was seen to fail on a copy of the partition's netlist with its LVT and its first 10,000 RVT cells renamed to SLVT (74.2%).

Idle power
----------

``scripts/idle_power`` runs the workload of the top-level testbench (the first line of ``tb/runs.txt``) on the layout's netlists of both levels.
That run prints the power windows ``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``.
The script runs the workload again once for each window, through ``tests/harness/power_window_tb.sv``, which dumps the nets of the top and of each partition from the start of the window to its end.
It names each net in the dump by the cell pin that drives it, because the timer finds activity by pin.
OpenSTA then reads each window's activity and reports power at the typical corner (TT libraries, clocks at 909 ps and 2.5 ns).
The standard-cell power is the total less the result banks, and the check fails when idle power is over 15% of full-load power.

On the placed netlists, standard cells take 91.2 mW under full load and 1.16 mW idle, which is 1.3%.
Note that this figure is an estimate, because the placed netlist has no clock tree and the script reads no wire capacitance.
The figure is final only on the final netlist.

The check was seen to fail on copies of the placed netlists with every clock gate forced open, because the registers behind inferred gates then load in every cycle and the workload run fails (``idle_power: workload run failed``).
With only the partitions' entry gates and the top's three zone gates forced open, the workload still passes and idle power rises from 1.3% to 13.7% of full load (12.4 mW against 90.2 mW), which is still within the limit, so the limit itself has not yet been seen to trip.

Flat timing
-----------

``make check-flat-timing`` runs ``scripts/flat_timing``, which times the whole design with every partition opened, since the sign-off run times the top on the partition's Liberty view alone.
The script writes each level's netlist from its routed database into ``build/timing/netlists/`` through ``tools/hooks/sim_netlist``, when the database is newer than the netlist.
OpenSTA then links ``spmv_top`` with ``spmv_part`` as a module and reads the top's ``route.spef`` and, with ``-path``, the partition's ``route.spef`` for each of ``u_part0`` to ``u_part7``.
It reads the kit's Liberty of one corner and the result banks' Liberty, and the top's constraints of one mode, with the clocks propagated and the port delays counted from the mean clock arrival, as in sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - FF
   * - ``func``
     - setup and hold
     - hold
   * - ``shift``
     - setup and hold
     - hold

Each mode and corner runs in a session of its own, four at once with one thread each, and leaves its log and its worst paths in ``build/timing/``.
The flow extracts one RC set for ASAP7, so each level's ``route.spef`` is read at both corners, and the script says so in its output.
For every check it prints WNS and TNS, and the worst path through a pin of any partition, which is a path across the boundary in one direction or the other.
The check fails on negative slack in any session, and on a session that stops, times out after 40 minutes or leaves out a figure.

Parasitic correlation
---------------------

``make check-rc`` runs ``scripts/rc_correlation`` on the routed partition.
It holds the flow's estimates to the extraction that sign-off reads, in two ways.

The first part compares the resistance and capacitance per um of each routing layer.
The script sums, for every signal net of ``route.def``, the wire length on each layer and the vias on each cut, and reads the net's total capacitance and summed resistance from ``route.spef``.
A least-squares fit over all nets then gives the extracted resistance and capacitance per um of each layer, with a term for each via cut, and the script divides the values of ``build/flow/tech/rc.tcl`` (the ``set_layer_rc`` lines) by the fit.
Clock nets with a non-default rule are left out, because their spacing differs.
M1 carries only via landings in the DEF and is not judged.

The second part compares endpoint slack.
The partition's ``grt.odb`` is timed with parasitics estimated from its global routes (``estimate_parasitics -global_routing``), and its ``route.odb`` with ``route.spef``, both at SS with ``constraints/spmv_part/func.sdc`` and the clocks propagated.
Each session runs in the layout tool through ``tools/hooks/layout_run`` and writes the worst setup slack of every endpoint.
The script takes the 500 worst endpoints of each session and compares the two slacks of each.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - estimated over extracted R and C per um, M2 to M6
     - within 5%
   * - global-route slack less extracted slack, 500 worst endpoints of each stage
     - within 30 ps at every endpoint

``--skip-slack`` runs the first part alone, and ``--def``, ``--spef`` and ``--rc`` name other inputs.

On the current routed partition the check fails on the layer figures and passes on slack.
The fit of 22,975 signal nets gives these values, with R in ohm per um and C in fF per um:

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
     - 23,797
     - 46.23
     - 29.64
     - 1.560
     - 0.1845
     - 0.1899
     - 0.972
   * - M3
     - 47,851
     - 36.33
     - 31.26
     - 1.162
     - 0.1540
     - 0.1675
     - 0.919
   * - M4
     - 34,902
     - 20.31
     - 18.04
     - 1.126
     - 0.1894
     - 0.1760
     - 1.076
   * - M5
     - 26,501
     - 19.30
     - 19.00
     - 1.016
     - 0.1716
     - 0.1872
     - 0.917
   * - M6
     - 17,232
     - 11.86
     - 11.88
     - 0.999
     - 0.1761
     - 0.1647
     - 1.070

The via resistances of the fit come within 1.5% of the set-up's (17.1 against 17.2 ohm on V1 to V3, 11.6 against 11.8 on V4 and V5), which shows that the fit separates the layers.
Over all nets the estimate gives 0.930 of the extracted capacitance and 1.095 of the resistance, so the per-layer errors largely cancel.
The resistance of M2 to M4 and the capacitance of M3 to M6 are outside 5%, so the set-up's layer values must be refitted to the extraction rules before the check can pass.

The slack part compared 516 endpoints, the 500 worst of each stage:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst slack, global route and extracted
     - 8.1 ps and 8.1 ps
   * - mean difference, global route less extracted
     - -3.4 ps
   * - mean absolute difference
     - 4.6 ps
   * - largest difference
     - -22.5 ps (``u_inq.read_x[42]$_DFFE_PP_/D``)
   * - share within 30 ps
     - 100%

The check was also seen to fail on a missing input (``--spef build/timing/missing.spef``), with ``rc_correlation FAIL: 1 problem(s)``.

Flat timing run time
--------------------

A flat session reads the netlists in about 20 s and the nine SPEF files in about 3 minutes, and then spends more than 10 minutes in the constraints, because the port delays are set from the mean clock arrival of every register clock pin in the design, partitions included.
The partition's SPEF leaves 211 drivers unannotated, all of them ``CON`` outputs of full adders that drive no net.
The flat check was seen to fail with ``sta`` missing from the path (``flat_timing: sta is not installed``, then ``flat_timing FAIL: 1 problem(s)``).
On the current layout the sessions gave these figures, in ps, so the check fails on hold in the functional mode at FF:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - hold TNS
   * - ``func`` SS
     - 8.2
     - not yet recorded
     - not yet recorded
   * - ``func`` FF
     -
     - -2.7
     - -8.1
   * - ``shift`` SS
     - 4892.2
     - 31.1
     - 0.0
   * - ``shift`` FF
     -
     - 11.9
     - 0.0

The worst hold path through a partition's pins runs from ``u_core_reset.stage2`` to the reset synchronizer of ``u_part5`` (198.0 ps at FF).
