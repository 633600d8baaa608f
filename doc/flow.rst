Implementation flow
===================

Bhilai-SpMV is built in two levels on ASAP7 at 909 ps.
The partition ``spmv_part`` is hardened once, and the top ``spmv_top`` places it eight times around its spine.
Each level runs the same stages, driven by make, and every stage saves a database and a DEF under ``build/flow/LEVEL/``.
The tools that run each step are listed in the README of the tools folder.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - what it builds
   * - ``make tech``
     - the technology set-up in ``build/flow/tech/``
   * - ``make part-synth``, ``make top-synth``
     - ``synth/netlist.v`` of a level
   * - ``make part-floorplan``, ``make top-floorplan``
     - ``floorplan.odb`` and ``floorplan.def``
   * - ``make part-place``, ``make top-place``
     - ``place.odb`` and ``place.def``, with ``reports/place.txt``
   * - ``make part-views``
     - the partition's abstract LEF and its Liberty at SS, TT and FF
   * - ``make synth``, ``make floorplan``, ``make place``
     - the stage at both levels
   * - ``make pictures``
     - ``build/flow/spmv_part.png`` and ``build/flow/spmv_top.png``
   * - ``make check``
     - the floorplan and scan check of both placed levels

A stage is redone when the content of its inputs changes, not their dates.
Each stage has a stamp (``STAGE.sha``) that holds a hash of its inputs, and make rewrites the stamp only when that hash changes.
The inputs of a stage are its scripts, the shared procedures, its constraints, the technology set-up and the result of the stage before it.
The top's stages also take the partition's views, so a new partition placement carries through to the top.

Technology set-up
-----------------

``flow/tech/make_tech.tcl`` writes the set-up from the installed kit at build time.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tech.tcl``
     - paths of the LEFs and of the Liberty files per corner, the site, tap, tie and fill cells, and the routing layers per level
   * - ``cells.txt``, ``dont_use.txt``
     - the usable cells, and the fractional-drive cells (``xp33``, ``xp5``, ``x1p5`` and the like) that no step may use
   * - ``synth_dont_use.txt``
     - the barred cells, the scan flops and the flops without a scan twin, for synthesis
   * - ``tracks.tcl``
     - routing tracks from the LEF pitches
   * - ``rc.tcl``
     - layer and via resistance and capacitance

Cells come in three threshold flavours.
RVT holds the wrappers' clock gate, LVT is used freely, and SLVT is capped at 35% of the standard-cell instances.
Synthesis picks flavours by timing and leakage, and after setup repair the placement step moves the SLVT cells with the most slack back to their LVT twins until the share is at the cap.
Each placement report gives the share of each flavour.

Signals route on M2 to M6 in the partition and on M2 to M7 at the top, with M1 for pin access; clocks take M4 and up.
M8 and M9 carry power only.
The kit gives M8 and M9 no resistance, so the set-up takes it from the extraction rules (8.45 and 8.89 milliohm per um at minimum width), and scales their capacitance from the rules by the ratio of M7's correlated value to its own rule value.

Constraints
-----------

Each level has one file per mode in ``constraints/LEVEL/``, in ps and fF.

.. list-table::
   :header-rows: 1

   * - file
     - clocks
     - scan_en
   * - ``func.sdc``
     - ``clk`` 909 ps; at the top also ``hclk`` 2500 ps, asynchronous
     - 0
   * - ``shift.sdc``
     - every clock at 10 ns
     - 1

Both modes carry 25 ps of setup and 8 ps of hold uncertainty, a 5% derate early and late on cells and nets, and 10% on the result banks, which have only a typical view.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
Port delays count from the mean clock arrival at the registers (``at_mean_arrival``).
The partition's ports get 65% of the period outside, because the top drives each input from a register and takes each output into one, and each side of the boundary keeps at most 35%.
The top's crossings between ``clk`` and ``hclk`` are bounded by ``set_max_delay -ignore_clock_latency`` and have no hold check, each with its reason in the file.

The layout steps read ``func.sdc`` and then free ``scan_en``, so that the scan paths get hold repair and ``scan_en`` gets a buffer tree.
Its setup, which the shift mode checks at 10 ns, is cut in the flow's session only.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - die
     - 86.4 by 138.24 um
     - 457.92 by 367.74 um
   * - core
     - 85.32 by 137.16 um, 0.54 um inside the die
     - 456.84 by 366.66 um, 0.54 um inside the die
   * - macros
     - four result banks at the north edge, two facing pairs (MY, R0, MY, R0), pins towards each pair's 12.96 um channel
     - eight partitions in two rows of four, 12.096 um apart, top row R0 and bottom row MX, around a 90.18 um spine
   * - pins
     - south edge on M3 and M5: lanes in the middle, drain on the west side, credit, control and scan on the east side
     - streams on the west edge at the spine, drain on the east edge, AHB-Lite and both resets under the west zone, ``clk`` at the central channel, each partition's scan ports at the foot of the channel beside it, and ``scan_en`` and the top's own chains at the east end of the south edge
   * - keep-outs
     - rows cut 1.08 um around each bank
     - rows cut 0.54 um around each partition, and no rows in the channels, which are also blocked
   * - grid
     - M1 and M2 rails, M5 and M6 straps at 5.4 um with VDD and VSS half a pitch apart, supply pins on M6
     - the same in the zones and spine, and an M8 and M9 mesh over the die, whose M8 straps lie over the partitions' M6 pins in both rows
   * - utilization target at routing
     - 62%
     - 70% ceiling, of which the partitions take 57%

The M6 straps of the partition start 0.666 um above its outline and repeat every 2.7 um, alternating VDD and VSS.
With the spine at 90.18 um, a strap of the mirrored bottom row then lies at the same height, modulo 5.4 um, as one of the same net in the top row, so one set of M8 straps at 5.4 um reaches every partition by stacked vias.

Scan
----

After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` scan flop of the same drive and flavour, keeping its name, and every clock gate takes ``scan_en`` as its test enable.
Flops with an asynchronous reset, which are the synchronizers and reset synchronizers, have no scan twin and stay off the chains.
After a first global placement the chains are stitched by place.
The flops of each clock are split into strips from west to east, one a chain, and each chain runs up the west half of its strip and down the east half, so that both of its ends are near the south edge.
Each ``scan_out`` is driven by a buffer of its own.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
   * - partition
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
   * - top
     - ``scan_in[38:32]`` to ``scan_out[38:32]``
     - ``clk``
   * - top
     - ``scan_in[39]`` to ``scan_out[39]``
     - ``hclk``

``scan_in[31:0]`` and ``scan_out[31:0]`` go straight to the partitions' own chains.

Stage margins
-------------

Each stage must leave at least the setup slack below, at SS with OCV and uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - clocks and wires
     - setup margin
   * - synthesis
     - ideal clocks, estimated layout
     - 0 ps by the synthesis estimate
   * - placement
     - ideal clocks, placement estimates
     - -45 ps
   * - clock tree
     - propagated clocks, placement estimates
     - -25 ps
   * - global route
     - propagated clocks, global-route estimates
     - -10 ps
   * - signed layout
     - extracted parasitics
     - 0 ps

The placement margin is negative because its estimates leave out the repair that follows the clock tree, and the later stages tighten it to 0 ps at sign-off.
Each stage's report states whether its margin was met (``STAGE: setup margin ... met``).
The margins after placement are checked once those stages are in the flow.

Checking a placed layout
------------------------

``scripts/check_layout.tcl`` reads a placed DEF and the level's settings, and checks utilization, keep-outs, macro places and orientations, pin edges and layers, the routing layers against the level's limit, and every chain from ``scan_in`` to ``scan_out``.
It prints a PASS or FAIL line for each item and exits with 1 on any failure.
You run it on both levels with ``make check``.
