Own checks
==========

Nine short scripts check the targets of Bhilai-SpMV that the sign-off command does not measure: the state after reset from an unknown start, the scan chains, the share of SLVT cells, the edges of the top's control nets, the idle power, the top's own leakage, timing across both levels at once, the flow's parasitic estimates against extraction, and the wait states of the register port that the interface page gives.
Each prints its progress and ends with one ``PASS`` or ``FAIL`` line, with exit status 0 or 1.
A check that cannot run fails: a missing database, netlist, tool or report line is a failure, never a skip.
The scripts read the flow's results in ``build/flow/LEVEL/`` and keep their own files in ``build/checks/`` and ``build/timing/``.

Running the checks
------------------

``scripts/checks.mk`` gives one make target for each script.
``CHECK_LAYOUT`` names the layout database that the first five read (``place`` by default), and ``make signoff`` sets it to ``route``; the next three always read the routed layouts, and ``check-crossing`` reads the RTL alone.
``check-control-edges`` reads the stage's extraction as well, so it needs a routed stage, and CI runs it with ``CHECK_LAYOUT=route``.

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
   * - ``check-control-edges``
     - ``scripts/control_edges``
     - worst slew of the top's control nets and of the data nets at the partition pins, at SS
     - 71 ps and 320 ps
   * - ``check-idle-power``
     - ``scripts/idle_power``
     - idle standard-cell power over full-load power
     - 15%
   * - ``check-leakage``
     - ``scripts/top_leakage``
     - leakage of the top's own cells at SS and at TT
     - release 1.0's figures
   * - ``check-flat-timing``
     - ``scripts/flat_timing``
     - setup and hold slack of both levels timed flat, each mode and corner
     - not negative
   * - ``check-rc``
     - ``scripts/rc_correlation``
     - the flow's R and C per um of each layer against extraction, and global-route slack against extracted slack
     - 5% and 30 ps
   * - ``check-crossing``
     - ``scripts/crossing_sweep``
     - wait states of single configuration writes, and of status reads after ``rst_n`` with ``hclk`` stopped, over random ``hclk`` periods within 1% of 2.5 ns and random stop points, on the RTL of the port and the crossing
     - 5 to 15, at most 8, and no count from before the reset after the third ``hclk`` edge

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

On the routed layouts of r010, SLVT is 9.0% of 22,320 cells in the partition and 8.6% of 108,568 cells at the top.
The check was seen to fail on a copy of the partition's netlist with its LVT and its first 10,000 RVT cells renamed to SLVT (74.2%).

Control net edges
-----------------

``scripts/control_edges`` holds the control nets of the routed top to a sharp edge at the slow corner.
A slow edge is open to crosstalk from the wires beside it, and a glitch on a control net reaches a whole partition or the whole top.
A glitch on ``scan_en`` takes every flop onto its scan input and opens every clock gate.
The router's design repair sharpens the nets beside the partitions to its crosstalk limit of 71.263 ps, and every control net must keep a driver and a worst slew of at most 71.0 ps (``LIMIT``) even where the repair no longer reaches it.

The script finds the control nets by query on the loaded layout.
Every trace passes through buffers and inverters alone and stops at the first other cell or at a port.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - group
     - nets
   * - partition resets
     - from the ``rst_n`` pin of every partition back to its reset synchronizer
   * - reset synchronizer inputs
     - from the data and reset pins of each synchronizer that drives a partition reset back to the previous register or the port ``rst_n``
   * - scan enable tree
     - from the port ``scan_en`` forward to every load, the partitions' ``scan_en`` pins included
   * - zone clock gate enables
     - from the enable pin of the gate cell in ``u_front_gate``, ``u_spine_gate`` and ``u_drain_gate`` back to the gate that forms the enable
   * - partition wakes
     - from the ``wake`` pin of every partition back to its register in the crossbar port
   * - data
     - every other net with a pin on a partition (the lane, drain, credit and scan chain nets), except the clock, whose tree has its own limit

The synchronizers are the ``spmv_reset_sync`` instances of ``rtl/spmv_top.sv``, and the enable pin is the pin of the gate cell that ``rtl/spmv_clkgate.sv`` connects to ``enable``.
The ties inside a synchronizer have no edge and are listed but not measured.
A partition reset that starts anywhere but at a synchronizer register fails, and so does a partition pin that no trace reaches.

OpenROAD reads the kit's LEF and SS Liberty, the partition's views in ``spmv_part/views/``, the top's DEF and SPEF of the stage, and ``constraints/spmv_top/func.sdc``, with the clocks propagated.
The functional mode holds ``scan_en`` at 0 by case analysis, so the script lifts that case, as the flow does, to time the tree.
For each net it takes the worst rise or fall slew over all its load pins and output ports, and the cell that drives it.
A net driven by an input port alone counts as driven by the port's driving cell (``BUFx4_ASAP7_75t_R`` in the constraints), and the report names those nets.

.. list-table::
   :header-rows: 1

   * - group
     - limit
   * - control nets
     - 71.0 ps, with a driver and extracted parasitics
   * - data nets at the partition pins
     - 320 ps (``DATA_LIMIT``), the library's own limit, which the sign-off command also checks

The check also fails on a group that is found empty, on a net without a load, on a missing input, on a line of the session that it cannot read, and on a session that stops or runs past 15 minutes.
The report, with the count, worst net, driver cell and median of each group, goes to ``build/checks/control_edges.txt``, and every net with its slew and driver to ``build/checks/control_edges_nets.txt``.
``--flow`` reads another build folder, and ``--def`` reads another top DEF with the stage's SPEF, such as a faulty copy.
The check takes about 2.5 minutes on 4 threads.

On the routed top of release 1.0 (r014) the check fails, with 308 of 2,195 control nets over 71 ps.
Of these, 284 are driven by ``BUFx2`` cells of the design repair, most of them with 8 or 9 loads, and on all but a few the slew at the driver's own output is already over the limit, so the cause is the drive and not the wire.
The flow of release 1.1 therefore sizes the buffers of every control net for 60 ps on the global routes (flow page, section Edges beside the partitions), and the routed top of r015 passes.

.. list-table::
   :header-rows: 1

   * - group
     - nets (r014)
     - worst, ps (r014)
     - over (r014)
     - nets (r015)
     - worst, ps (r015)
     - median, ps (r015)
     - over (r015)
   * - partition resets
     - 24
     - 91.1
     - 1
     - 35
     - 60.6
     - 41.7
     - 0
   * - reset synchronizer inputs
     - 16
     - 45.7
     - 0
     - 9
     - 69.2
     - 20.8
     - 0
   * - scan enable tree
     - 2,116
     - 84.2
     - 304
     - 2,120
     - 67.5
     - 51.4
     - 0
   * - zone clock gate enables
     - 7
     - 80.4
     - 1
     - 8
     - 69.2
     - 47.6
     - 0
   * - partition wakes
     - 32
     - 88.6
     - 2
     - 32
     - 69.8
     - 50.6
     - 0
   * - data at the partition pins
     - 2,504
     - 136.9
     - 0
     - 2,504
     - 241.6
     - 83.8
     - 0

The check was seen to fail on a copy of that DEF in which ``rebuffer21262``, the driver of the reset net of ``u_part3``, was changed from ``BUFx3_ASAP7_75t_SL`` to ``BUFx2_ASAP7_75t_R``, the weakest buffer of the cell list.
That net went from 61.7 ps to 110.3 ps, one failure more than the 308 of the released layout:

.. code-block:: text

   scripts/control_edges --flow FLOW --def COPY
     partition resets: net20513 slew 110.29 ps over 71.0 ps at u_part3/rst_n, driven by rebuffer21262/Y (BUFx2_ASAP7_75t_R)
   control_edges FAIL: 309 problem(s), 133 s

Idle power
----------

``scripts/idle_power`` runs the workload of the top-level testbench (the first line of ``tb/runs.txt``) on the layout's netlists of both levels.
That run prints the power windows ``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``.
The script runs the workload again once for each window, through ``tests/harness/power_window_tb.sv``, which dumps the nets of the top and of each partition from the start of the window to its end.
It names each net in the dump by the cell pin that drives it, because the timer finds activity by pin.
OpenSTA then reads each window's activity and reports power at the typical corner (TT libraries, clocks at 909 ps and 2.5 ns).
On a routed layout it also reads each level's ``route.spef``, the partition's once for each of ``u_part0`` to ``u_part7``, and propagates the clocks through the built trees.
The standard-cell power is the total less the result banks, and the check fails when idle power is over 15% of full-load power.

On the routed netlists of r010, with each level's parasitics, standard cells take 160 mW under full load (sequential 52.9, combinational 74.2, clock 33.4 mW) and 3.25 mW idle, which is 2.0%.
On the placed netlists, without a clock tree or wire capacitance, the same runs gave 91.2 mW and 1.16 mW (1.3%).

The check was seen to fail on its limit with copies of the routed netlists in which the scan enable of the partitions' entry gates and of the top's three zone gates was tied to 1, so that those gates stay open while the registers behind them keep their own enables:

.. code-block:: text

   scripts/idle_power --layout route --swap build/checks/netlists/spmv_top_route.v=COPY_TOP --swap build/checks/netlists/spmv_part_route.v=COPY_PART
   idle_power: idle 55.000 mW is 34.0% of load 162.000 mW, over 15%
   idle_power FAIL: 1 problem(s)

Idle power then rises from 3.25 mW to 55 mW, mostly in the clock trees behind the open gates.

On placed netlists with every clock gate forced open, the workload run itself fails, because the registers behind inferred gates then load in every cycle.

Top leakage
-----------

``scripts/top_leakage`` reads the top's routed DEF with the kit's Liberty of one corner and the partition's views of the same corner, in an OpenROAD session for SS and one for TT, and reports the leakage column of ``report_power``, which needs no activity.
The partitions and banks count as macros and are left out, so the figure is that of the top's own standard cells.
The check fails where either figure is above release 1.0's, which the same script read from a build of commit 0080a34 (r014): 1.0572 mW at SS and 0.1444 mW at TT.
It also fails on a session that stops, runs past 15 minutes or prints no power table.
On r015 it reads 0.6563 mW at SS and 0.0846 mW at TT.
The check was seen to fail on a copy of r015's DEF in which every RVT cell of the top was changed to its SLVT twin:

.. code-block:: text

   top_leakage: FAIL ss: 6.5795 mW is above release 1.0's 1.0572 mW
   top_leakage: FAIL tt: 1.0576 mW is above release 1.0's 0.1444 mW

Flat timing
-----------

``make check-flat-timing`` runs ``scripts/flat_timing``, which times the whole design with every partition opened, since the sign-off run times the top on the partition's Liberty view alone.
The script writes each level's netlist from its routed database into ``build/timing/netlists/`` through ``tools/hooks/sim_netlist``, when the database is newer than the netlist.
OpenSTA then links ``spmv_top`` with ``spmv_part`` as a module and reads the top's ``route.spef`` and, with ``-path``, the partition's ``route.spef`` for each of ``u_part0`` to ``u_part7``.
It reads the kit's Liberty of one corner and the result banks' Liberty, and the top's constraints of one mode, with the clocks propagated.

The top's port delays count from the mean clock arrival at the top's own registers, as in the top's sign-off, where the partitions are macros and take no part in the mean.
Before it reads the constraints, the session finds the top's register nearest that mean with the sign-off helper's latency query, leaving out every register inside a partition, and gives it to the SDC as ``port_reference``.
With the partitions' registers in the mean, the reference moves earlier, because the partitions' registers are clocked earlier than most of the top's, and input hold at FF then read -2.7 ps (r008) against a reference that the top's port budgets do not use.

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
For every check it prints WNS and TNS, the worst path through a pin of any partition, which is a path across the boundary in one direction or the other, and the worst path from ``scan_en``, to a flop of either level or a clock gate's test enable.
The check fails on negative slack in any session, on a session that stops, times out after 40 minutes or leaves out a figure, and on a shift session that times no path from ``scan_en``, since the functional mode holds it at 0 and only the shift mode times it.
It was seen to fail with ``sta`` missing from the path (``flat_timing: sta is not installed``), on the whole-design reference above (``func ff hold: WNS -2.7 ps``), and with the shift constraints of release 1.1, which held ``scan_en`` at 1 (``shift ss setup: no path from scan_en is timed``, run record r016).

On the routed layouts of r010, after the repair of routing markers, every session passes, with these figures in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - worst slack across a partition's pins
   * - ``func`` SS
     - 12.8
     - 26.2
     - 88.6 (setup), 303.1 (hold)
   * - ``func`` FF
     -
     - 9.9
     - 174.5
   * - ``shift`` SS
     - 5425.3
     - 32.8
     - 9179.6 (setup), 303.1 (hold)
   * - ``shift`` FF
     -
     - 12.1
     - 174.5

The worst paths across a partition's pins are the reset from ``u_core_reset.stage2`` to each partition's reset synchronizer.
The sessions took 6 to 11 minutes each on a loaded machine, most of it in reading the nine SPEF files and in the constraints.
The partition's SPEF leaves 122 drivers unannotated, all of them ``CON`` outputs of full adders that drive no net.

Parasitic correlation
---------------------

``make check-rc`` runs ``scripts/rc_correlation`` on the routed partition.
It holds the flow's estimates to the extraction that sign-off makes, in two ways.

The first part measures the resistance and capacitance per um of each routing layer.
The script extracts ``route.def`` in OpenROAD as sign-off does, with the kit's extraction rules and the via resistance of ``build/flow/tech/rc.tcl``, and the total capacitance of that extraction equals the total of sign-off's own SPEF.
It extracts the layout five more times, each with the capacitance tables of one layer of M2 to M6 raised by 10%, in a copy of the rules in ``build/timing/``.
Extraction is linear in those tables, so the rise of the nets' total capacitance over the 10% step is the capacitance of that layer's wires, and divided by the layer's wire length in the DEF it gives the extracted capacitance per um.
Resistance per um comes from a least-squares fit of every net's summed resistance over its wire length on each layer and its vias on each cut, which separates the layers well (the cuts come out within 5% of the set-up's via resistance).
The script divides the values of ``rc.tcl`` (the ``set_layer_rc`` lines) by these.
Clock nets with a non-default rule are left out, because their spacing differs, and M1, which carries only via landings, is not judged.

An earlier version fitted capacitance by least squares too.
That fit moved by up to 8% between two layouts of the same partition, more than the 5% that the check must resolve, while the direct measurement agreed within 2% on M2 to M4 and M6 and within 5% on M5.
``--write-capacitance FILE`` writes the measured values, and ``flow/tech/layer_capacitance.txt`` was written so from the routed partition of r009.

The second part compares endpoint slack.
The partition's ``grt.odb`` is timed with parasitics estimated from its global routes (``estimate_parasitics -global_routing``), and its ``route.odb`` with the extraction of the first part, both at SS with ``constraints/spmv_part/func.sdc`` and the clocks propagated.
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

``--skip-slack`` runs the first part alone, and ``--def``, ``--rules`` and ``--rc`` name other inputs.
The check was seen to fail on the kit's own layer values (M2 resistance 1.56 of extraction, r007) and on a missing input.

The figures of the final layouts are in the Correlation note.

Release interface
-----------------

A new release of the engine may change the layout inside it, but the chip places, connects and balances the engine from its hand-off views, so these must stay as they were.
``scripts/compare_views`` reads two hand-off folders as ``make handoff`` writes them and compares every level that both contain.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - view
     - compared
     - limit
   * - LEF
     - the macro's ``SIZE``, ``ORIGIN`` and ``CLASS``, and every pin by name with its direction, use and every port shape (layer and ``RECT``, ``POLYGON``, ``PATH`` or ``VIA`` coordinates), with the definitions of the vias that the power pins place
     - exactly
   * - Liberty at SS, TT and FF
     - the pins and their directions
     - exactly
   * - Liberty at SS, TT and FF
     - the minimum and maximum clock-tree path of each clock pin (``clk``, and ``hclk`` at the top), rise and fall, at every index point
     - 5 ps
   * - Liberty at SS, TT and FF
     - the minimum pulse width and minimum period of each clock pin
     - shown only
   * - clock figures
     - insertion delay to the mean register arrival from ``clk`` and ``hclk`` at SS and FF, with the driving cell and with an ideal edge at the pins
     - 5 ps

The limit is 5 ps because the chip balances each engine's ``clk`` pin against its insertion delay, and any change of that delay appears as skew at the engine's stream ports.
Where the index points of two tables differ, the new table is read at the old points by linear interpolation, and the row says so.
The pulse-width and period checks follow the timing inside the level, so a change there is shown as ``internal`` and does not fail.
Obstructions, antenna figures and the arcs of the data pins are not compared, because they follow the layout inside the engine and each release's own sign-off holds its port budgets.

The script prints a table for each view with the old value, the new value and the difference, and lists every difference by pin name, layer and shape.
A level, view, corner, pin, arc or figure that only one side has fails, and so does a line that the script cannot read.

Running the check
~~~~~~~~~~~~~~~~~

The reference is the hand-off of the previous release, built from that release's commit in a clone of its own.
For release 1.0, check out commit 0080a34 and run ``make gds views sdc`` and ``make handoff`` there, which took 362 s and 4 s on 8 threads.
That commit has no ``make clock-figures``, so you run it from commit 83b4a2c, which adds the target and changes no flow file, on the same build folder (20 s), and keep its output.

.. code-block:: text

   make compare-views RELEASE_REF=REF/build/handoff RELEASE_CLOCK_FIGURES=REF_CLOCK_FIGURES

The target compares ``build/handoff`` against ``RELEASE_REF`` and stops with a message when ``RELEASE_REF`` is not set.
With ``RELEASE_CLOCK_FIGURES`` it also measures the current layout's clock figures, as ``make clock-figures`` does, and compares them with the saved ones.
Reading both hand-offs takes about 15 s, most of it in the top's LEF.

Release 1.0 compared with itself passes, reading the clock-tree arcs and insertion delays given in Chip integration, section Clocks.
The check was seen to fail on a copy of that hand-off in which the top's pin ``nz_data[0]`` was moved up by one M4 track (48 nm) and the first point of the rising maximum clock-tree path of ``clk`` at SS was raised by 6 ps:

.. code-block:: text

   compare_views: spmv_top: pin nz_data[0] M4 RECT 0 178.272 0.084 178.296 only in the old LEF
   compare_views: spmv_top: pin nz_data[0] M4 RECT 0 178.32 0.084 178.344 only in the new LEF
   compare_views: spmv_top ss: clk max_clock_tree_path cell_rise at 0: 406.13 ps became 412.13 ps, +6.00 ps beyond 5 ps
   compare_views FAIL: 3 difference(s) or problem(s), in 14.3 s
