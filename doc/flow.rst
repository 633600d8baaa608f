Implementation flow
===================

Bhilai-SpMV is built in two levels on ASAP7 at 909 ps.
The partition ``spmv_part`` is hardened once, and the top ``spmv_top`` places it eight times around its spine.
Each level runs the same stages, driven by make, and every stage saves a database and a DEF under ``build/flow/LEVEL/``.
The tools that run each step are listed in the README of the tools folder.

The stages that both levels share are in ``flow/lib/`` (``place.tcl``, ``grt.tcl``, ``drt.tcl`` and the views), with the procedures they repeat in ``common.tcl`` and ``scan.tcl``.
Each level keeps four files of its own in ``flow/LEVEL/``: ``setup.tcl`` (outline, macros, pins, grid, chains and stage settings), ``floorplan.tcl`` (outline, macro places, keep-outs, power grid and pins), ``cts.tcl`` (the clock tree and the repair after it) and ``eco.tcl`` (the repair of the routed database).
Make passes the level to a shared stage as ``FLOW_LEVEL``, and the stage reads that level's settings.
A tool's own settings for a step stand in its hooks folder (``LEVEL_repair.tcl``), which a stage sources where the tool has one.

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
   * - ``make part-cts``, ``make top-cts``
     - ``cts.odb`` and ``cts.def``, the clock tree with setup and hold repaired
   * - ``make part-grt``, ``make top-grt``
     - ``grt.odb`` and ``grt.def``, global routes with repair on them
   * - ``make part-drt``, ``make top-drt``
     - ``drt.odb``, ``drt.def`` and ``drt.spef``, routed in detail, filled and extracted
   * - ``make part-route``, ``make top-route``
     - ``route.odb``, ``route.def`` and ``route.spef``, the final database after the ECO stage
   * - ``make part-gds``, ``make top-gds``
     - ``final.gds``
   * - ``make part-views``, ``make top-views``, ``make views``
     - a routed level's abstract LEF and its Liberty at SS, TT and FF
   * - ``make sdc``
     - each level's constraints of each mode as the timer resolves them on the final layout, in ``build/flow/LEVEL/sdc/``
   * - ``make handoff-checks``
     - the resolved constraints read back without the sign-off helper, and each level's Liberty against its layout
   * - ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make grt``, ``make route``, ``make gds``
     - the stage at both levels
   * - ``make flow-ci``
     - both levels through detailed routing, judged from the flow's reports
   * - ``make pictures``
     - ``build/flow/spmv_part.png`` and ``build/flow/spmv_top.png``
   * - ``make doc-pictures``
     - the pictures in ``doc/images/``, made from those by ImageMagick
   * - ``make check``
     - the floorplan and scan check of both placed levels

A stage is redone when the content of its inputs changes, not their dates.
Each stage has a stamp (``STAGE.sha``) that holds a hash of its inputs, and make rewrites the stamp only when that hash changes.
The inputs of a stage are its scripts, the shared procedures, its constraints, the technology set-up and the result of the stage before it.
The top's stages also take the partition's views, which are written from the routed partition, so a new partition layout carries through to the top.
On this machine the partition runs from synthesis to GDS in about 3 minutes and the top in about 10, most of it in detailed routing.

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
Every layer's resistance comes from the extraction rules at minimum width (29.7 ohm per um on M2, 11.9 on M6, and 8.45 and 8.89 milliohm per um on M8 and M9, to which the kit gives none).
The capacitance of M2 to M6 comes from ``flow/tech/layer_capacitance.txt``, a least-squares fit of each layer's capacitance per um to the extraction of the routed partition, which ``scripts/rc_correlation --write-capacitance`` writes.
M7 keeps the kit's correlated capacitance, and M8 and M9 take the rules' value scaled by M7's ratio of correlated to rule value.
The kit's own values had M2 resistance 56% above extraction and capacitance up to 8% off on M3 to M6 (r007).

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
     - timed from its port

Both modes carry 25 ps of setup and 8 ps of hold uncertainty, a 5% derate early and late on cells and nets, and 10% on the result banks, which have only a typical view.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
Neither level sets a slew limit on clock paths (``set_max_transition -clock_path``), so the clock trees are held to Liberty's slew limits, which sign-off's electrical check reads at every corner and mode.
Port delays count from the mean clock arrival at the registers (``at_mean_arrival``).
The partition's ports get 65% of the period outside, because the top drives each input from a register and takes each output into one, and each side of the boundary keeps at most 35%.
The top's crossings between ``clk`` and ``hclk`` are bounded by ``set_max_delay -ignore_clock_latency`` and have no hold check, each with its reason in the file.

The shift mode sets no case analysis on ``scan_en``, so its paths to the scan flops and to the clock gates' test enables are timed at 10 ns, setup at SS and hold at both corners, and the capture paths with them.
The layout steps read ``func.sdc`` and then free ``scan_en``, so that the scan paths get hold repair and ``scan_en`` gets a buffer tree.
Its setup, which the shift mode checks at 10 ns, is cut in the flow's session only.
The partition's timing views keep the setup and hold arcs of its ``scan_en`` pin, so that the top's shift mode times the path into every partition as well.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - die
     - 72.144 by 116.64 um
     - 399.6 by 324.54 um
   * - core
     - 71.064 by 115.56 um, 0.54 um inside the die
     - 398.52 by 323.46 um, 0.54 um inside the die
   * - macros
     - four result banks at the north edge (y 82.08 um), two facing pairs (MY at 0.576 um, R0 at 21.904, MY at 41.904, R0 at 63.232), pins towards each pair's 12.968 um channel, the outer banks at the core's edges
     - eight partitions in two rows of four at x 45.792, 129.6, 213.408 and 297.216 um, 11.664 um apart, top row R0 at y 207.36 um and bottom row MX at 0.54 um, around a 90.18 um spine
   * - pins
     - south edge on M3 and M5: lanes from 16.2 to 59.04 um, drain from 2.88 to 16.2 um, credit, control and scan from 59.04 to 69.696 um
     - streams on the west edge at the spine, drain on the east edge, AHB-Lite and both resets under the west zone, ``clk`` at the central channel, each partition's scan ports at the foot of the channel beside it, ``scan_en`` at the east end of the south edge, and each of the top's own chains at the foot nearest its end flops
   * - keep-outs
     - rows cut 1.08 um around each bank
     - rows cut 0.54 um around each partition, and no rows in the channels, which are also blocked
   * - grid
     - M1 and M2 rails, M5 and M6 straps at 5.4 um with VDD and VSS half a pitch apart, supply pins on M6
     - the same in the zones and spine, M7 straps across the die every 5.4 um per net, and an M8 and M9 mesh over the die, whose M8 straps lie over the partitions' M6 pins in both rows
   * - utilization target at routing
     - 62%
     - 70% ceiling, of which the partitions take 52%

The M6 straps of the partition start 0.666 um above its outline and repeat every 2.7 um, alternating VDD and VSS.
With the spine at 90.18 um, a strap of the mirrored bottom row then lies at the same height, modulo 5.4 um, as one of the same net in the top row, so one set of M8 straps at 5.4 um lies over the M6 straps of every partition.
The rule holds for any partition height, because only the spine and the strap offset enter it.
M6 and M8 both run east to west, and M7 straps of 0.544 um, VDD and VSS each every 5.4 um, join them where they cross.
A stack along the whole overlap of an M6 and an M8 strap would leave M7 pads hundreds of um long, against the deck's 640 nm maximum width of M7 (222 markers of M7.W.2 in r008).
The vias between M6 and M7 take V6 cuts at 0.34 by 0.08 um, and the vias between M8 and M9 cuts at 0.114 um, because pdngen's default arrays set the cuts closer than the deck allows.

A partition's M6 supply pins are 0.288 um wide, about 1.3 ohm per um.
The IR analysis puts a partition's current into each of these pins at its middle, so the drop along the pin to the nearest M7 stack counts in full at the top.
With M7 every 10.8 um per net that path was up to 5.4 um long, and the partition centres read 3.16% on VDD in r012 against 1.14% everywhere else.
M7 every 5.4 um per net halves it, at the cost of 20% of M7's tracks, the top's highest signal layer.
M9 straps of 1.6 um every 10.8 um per net spread each bump's current over more M8 straps (M9 has 0.25 ohm per um at that width).

The top is fed from bumps with 16 um pads at 43.2 um per net, in a staggered array: VSS bumps sit half a pitch from VDD's in y, and on the VSS strap 27 um east of a VDD bump.
A pad covers 16 um of the M9 strap under it, so sign-off takes each bump as nine feed points 2 um apart along that strap.
The floorplan step writes them to ``build/flow/spmv_top/power_sources.toml``, and they stand in the top's sign-off configuration as its power sources.

The upright banks stand 0.016 um off the 0.048 um M5 pitch.
Their pins are 0.024 um wide at the bank's edge, and the bank's M4 supply rails start 0.048 um inside it.
On the pitch, the nearest M5 track runs through the pin, and the via that the router drops there touches the rails (647 markers in r003).
At 0.016 um off, a track runs 0.004 um outside the pin edge, as it does for the mirrored banks.

Partition outline
~~~~~~~~~~~~~~~~~

The first outline, 86.4 by 138.24 um, placed at 41.8% (4,895 um2 on a core of 11,702 um2, run r001).
Its first full pass (r002) took it to 5,052 um2 at routing, which is 3.2% over placement.
The outline is sized for that routed area at 62% utilization, with 2% more for the repair that a denser placement needs:

   core area = 1.02 x 5,052 um2 / 0.62 = 8,311 um2

At 1.6:1 that is 72.1 by 115.3 um.
The die's width is a multiple of 0.432 um (sites and the M3 and M5 pitch) and its height of 2.16 um (rows and the M4 pitch), so the core becomes 71.928 by 115.56 um (8,312 um2, 1.61:1) in a die of 73.008 by 116.64 um.
The four banks take 33.44 um of the width, the two channels between facing banks 25.9 um, and the gap between the pairs 12.5 um.
Routed on this outline, the partition has 5,015 um2, or 60.3% (r004).

At RTL freeze the outline was derived again from the routed area, 5,047 um2 on the core above (r007):

   core area = 5,047 um2 / 0.62 = 8,140 um2

On the 0.432 um and 2.16 um grids, two outlines lie just above that: 72.144 by 116.64 um (core 8,212 um2, 1.63:1) and 73.008 by 114.48 um (core 8,157 um2, 1.58:1).
The first is used, because it keeps the banks' row and the top's height, and only the east pair of banks moves 0.864 um west with the edge.
Routed on this outline, the partition has 5,034 um2, or 61.3% (r009).

Top outline
~~~~~~~~~~~

The top follows from the partition's size, the channels and the spine.
A plain channel may be at most 12 um wide, and the partitions' columns stay on the 0.432 um pitch of sites and pin tracks, so the widest channel within the limit is 27 pitches, 11.664 um:

   width = 45.792 + 4 x 72.144 + 3 x 11.664 + 30.24 = 399.6 um

   height = 2 x 116.64 + 90.18 + 2 x 0.54 = 324.54 um

The die is 129,686 um2.
Up to r011 the channels were 12.096 um (28 pitches), over the limit, and the die was 400.896 um wide.
The layout check measures every channel between the placed partitions and fails on one wider than 12 um (it failed on the 12.096 um channels of r010).

The spine stays at 90.18 um, because its height is set by the tracks that the broadcast slot and the drain take across it, and not by the partitions.
The west zone (45.8 um) and the east zone (30.2 um) keep their widths.
``flow/spmv_top/setup.tcl`` derives the columns, rows, die and pin spans from these figures, and the floorplan step stops if the partition's LEF has another size.

Scan
----

After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` scan flop of the same drive and flavour, keeping its name, and every clock gate takes ``scan_en`` as its test enable.
The synchronizers and reset synchronizers (instances matching ``*sync*stage*``) keep their own flops and stay off the chains.
After a first global placement the chains are stitched by place.
The flops of each clock are split into strips from west to east, one a chain, and each chain runs up the west half of its strip and down the east half, so that both of its ends are near the south edge.
Each ``scan_out`` is driven by a buffer of its own.
At the top, each of the own chains' ports then moves to the free M5 track nearest its chain's end flop within the feet of the west zone, the three channels and the east zone, where a wire from the south edge reaches the spine.
With all of them at the east foot, chain 32 ran 500 um from its scan-in pin to its first flop, and one layout missed functional setup on that path by 123.8 ps (r008).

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

Clock trees
-----------

Both levels build their trees from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with ``BUFx12`` at the root), estimate clock wires by M5's resistance and capacitance, and bound the skew at 20 ps.
The tree builder balances the branches behind clock gates against the rest, so the partition's enable register (``wake_q``, ``busy_q``), which is clocked ahead of the root gate and samples the partition's ports, lands among the gated registers.

The tree builder would put the result banks on a tree of their own, clocked early.
The partition therefore takes the banks' ``rclk`` and ``wclk`` off the clock net before the tree and hangs them on the register tree after it.
Each bank gets a ``BUFx8`` of its own beside its clock pins, fed from the net that drives the nearest leaf buffer, because a bank clock pin loads its net with 25 fF and a bank on a leaf net came about 100 ps late (r002).

The top's ``clk`` enters at the foot of the central channel, which holds no cells, and its trunk runs up the channel to the spine.
Each partition's ``clk`` pin is a sink whose Liberty gives the partition's own insertion delay, and the tree balances the pin against it.
``hclk`` has a tree of its own under the west zone.

After the tree, every step reads the constraints again with the tree built, so that the port delays count from the mean clock arrival, and then repairs setup at the slow corner and hold at the slow and fast corners, with a hold margin of 10 ps.
The margin covers the 4 to 6 ps by which hold inside a partition reads worse in flat timing than alone, and the difference between the flow's extraction and sign-off's.
``scan_en`` is left free in the flow, so it gets a buffer tree like any other net.

At the top, the stream and bus inputs need about 50 ps of data delay at FF, because their minimum input delay of 0 counts from the mean register arrival with the early derate while the capturing register takes its clock with the late one.
Each ``nz_data`` bit feeds two registers and each ``vec_data`` bit four, so the clock-tree and global-route stages pad every input bit into at most four registers with one chain of ``BUFx2`` ahead of its fan-out, up to the hold margin, before the hold repair (``flow_pad_inputs``).
The padding stops where one more buffer would leave less than 60 ps of setup slack above the stage's aim, because a buffer costs about three times at SS what it gains at FF and these bits are setup-critical too.
Every hold repair pads only ends that miss the margin, and the setup repair on global routes changes only the cells of failing paths, since otherwise it sizes thousands of cells on paths that meet and the faster cells need hold buffers again (run record r015).

In the table, the tree builder's figures are its own estimate at the clock-tree stage.
The routed figures come from the route stage's clock report, which counts from the input of the driver that the constraints place at each clock pin and carries the 5% early and late derates.

.. list-table::
   :header-rows: 1

   * - figure, slow corner (r012)
     - partition
     - top
   * - sinks
     - 4,623 registers and 4 banks
     - 15,831 core-clock registers and 8 partitions, 158 fabric-clock registers
   * - insertion delay by the tree builder
     - 209.2 to 216.0 ps
     - 267.2 to 491.6 ps on ``clk``, the earliest at a partition's ``clk`` pin, and 203.3 to 206.1 ps on ``hclk``
   * - skew by the tree builder
     - 6.8 ps
     - 2.9 ps on ``hclk``
   * - insertion delay, routed
     - 176.6 to 251.0 ps, the latest at a bank's ``rclk``
     - 234.4 to 508.6 ps on ``clk``, the earliest at a partition's ``clk`` pin, and 184.5 to 214.1 ps on ``hclk``

The top's tree builder reports a skew of 224.4 ps on ``clk``, because it counts the partitions' pins, which it clocks early by their own insertion delay.

Edges beside the partitions
---------------------------

The router's design repair has a cure for nets that switching neighbours could disturb, with an edge limit of 71.263 ps.
Among hardened blocks it takes every spine net beside the partitions for such a net, and in release 1.0 it sharpened 18,729 of them with 19,023 buffers, which cost the top 1,506 um2 of cells, 7,257 threshold swaps and their hold buffers (run record r015).
No check, no part of the specification and no practice of this project asks for 71 ps on data nets, and nothing on this machine analyses crosstalk, so the flow keeps the cure for the control nets alone.

Control nets are those where one glitch reaches a whole partition or the whole top: the nets into every partition's ``rst_n``, ``scan_en`` and ``wake`` pins back to their registers, the enables of the three zone clock gates back to the gate that forms them, and the whole ``scan_en`` tree, since a glitch there takes every flop onto its scan input and opens every clock gate.
The global-route stage finds them by query (``flow_control_nets``), runs the cure with every other signal net held, and then upsizes the driver of each control net whose edge on the global routes exceeds 60 ps, one drive strength at a time, because 279 ``scan_en`` nets of 8 or 9 loads were still over 71 ps once extracted.
The drivers are the buffers of the ``scan_en`` tree and the inverters and scan flops that drive the wake nets, and the stage sizes them again after its setup and hold repairs, which add buffers to those trees.
The global routes still underestimate a few of them, so the ECO stage sizes the driver of every control net whose extracted edge exceeds 66 ps, with no other repair, and routes those nets again (four nets in r016).
``make check-control-edges`` holds every control net of the routed top to a driver and 71 ps at SS with extraction.

Data nets keep the library's own limit of 320 ps, which sign-off's electrical check also holds.
On the routed top of r015, at SS with extraction:

.. list-table::
   :header-rows: 1

   * - nets
     - limit
     - count
     - worst
     - median
   * - control nets
     - 71 ps
     - 2,204
     - 69.8 ps
     - 51.4 ps
   * - data nets at the partition pins
     - 320 ps
     - 2,504
     - 241.6 ps
     - 83.8 ps
   * - every net with a load in the spine, control nets among them
     - 320 ps
     - 81,438
     - 291.6 ps
     - 36.4 ps

In release 1.0 the control nets reached 91.1 ps (308 of 2,195 over 71 ps), and the data nets at the partition pins 136.9 ps (median 57.6 ps).
The slowest data edges at the partition pins are the partitions' drain outputs into the spine, whose drivers lie inside the partition; in the spine, 1,849 nets are over 150 ps and 18,915 over the router's 71 ps.
Crosstalk is not analysed, and the top keeps at least +25 ps of setup slack at sign-off as a reserve for it.

Routing and GDS
---------------

Global routing uses the level's signal layers, M2 to M6 in the partition and M2 to M7 at the top, and the stage repairs setup and hold on the global routes in an incremental session, so that the routes follow the changed cells.
Detailed routing (``drt``) starts from those routes, and the stage then runs the antenna check (ASAP7 has no antenna rules, so it finds nothing), fills every row with filler cells of all three flavours, saves the database, extracts the parasitics with the kit's rules into ``drt.spef``, and times both corners on it.

The ECO stage (``flow/LEVEL/eco.tcl``) reads the routed database with that extraction at both corners.
At the top it first routes again, on fresh global routes, every net whose metal the wiring check faults (opens, dead ends, rings and joints), and extracts again, because r015's router closed one clock leaf net into a loop on M1.
It then sizes the drivers of control nets whose extracted edge exceeds 66 ps (see Edges beside the partitions), and counts setup and hold misses at each corner and slew, capacitance and fan-out violations.
When there are none, it prints ``eco: nothing to repair`` and saves the database unchanged as ``route``.
Otherwise it takes the fillers out, repairs on incremental global routes, takes the wires off every net whose pins changed or whose cells were added, resized or moved, routes those nets again in detail, fills, extracts again and saves ``route``.
Either way ``route.odb``, ``route.def`` and ``route.spef`` are the final database, which the GDS, the views, sign-off and the project's own checks read.

Up to r011 the top's route stage also ran rounds that routed again the nets of markers that OpenROAD's own routing checker reported.
Every one of those markers lay 2.0 um from an edge of the checker's tiles, none showed at the other tile sizes that sign-off's routing check uses, and that check passed the top without the rounds (r011), so they were removed.

``flow/lib/gds.py`` merges the kit's cell layouts into the routed DEF in KLayout.
The result banks have no layout and stay black boxes, and the top takes the partition's own GDS in each of its eight places.

``make views`` writes each routed level's abstract LEF, and its Liberty at SS, TT and FF, each corner in a session of its own (``flow/lib/views.tcl``); the top's views load the partition's of the same corner.
With several corners in one session the fast view would take the slow clock-to-output.
Each view is timed from a copy of the constraints without ``set_driving_cell``, which the model would otherwise count into every arc.

The mode constraints count port delays from the mean clock arrival through the sign-off helper (``at_mean_arrival``), which a chip team does not have.
``make sdc`` (``scripts/resolve_sdc.tcl``) reads each level's final database with its SPEF at both corners, applies the mode's constraints on the built tree, and writes them with ``write_sdc``, so that each port delay names its reference register's clock pin.
``make check-sdc`` reads every written file back in a session without the helper and compares the worst setup and hold slack of every port, at SS and at FF, with the original, and fails on any difference.
``make check-models`` times each level's ports on the layout and through its Liberty in a wrapper, at each corner with every port budget at 0, and fails where the two differ by more than 2 ps.
The Liberty's clock-to-output arcs carry no OCV derate, so the chip's timer must apply the 5% cell derate to the block as the constraints do.
The written files come from a session with both corners loaded, in which the helper can pick another reference register than in sign-off's one-corner sessions, so a port's slack there can differ from sign-off's by up to about 16 ps at the top.

Flow CI
-------

``make flow-ci`` takes both levels through detailed routing, and ``scripts/flow_ci.tcl`` then reads each level's ``reports/route_checks.txt`` and the stage logs.
It fails on any of these:

- an unconstrained endpoint or unclocked register pin, by ``check_setup``
- a constraint that matches nothing, by the timer's warnings in any stage's log
- a placement fault, or a macro that is not fixed inside the core
- a supply pin on no net, or a supply grid that is not connected
- a signal net without wiring, or a wiring fault
- a router marker, setup slack below 0 at the slow corner, hold slack below 0 at either corner, or a stage that missed its setup margin (below), unless ``signoff/pending`` lists it

The rows that ``signoff/pending`` may hold for the flow are ``flow-LEVEL-drc``, ``flow-LEVEL-setup``, ``flow-LEVEL-hold``, ``flow-LEVEL-margin`` and ``flow-LEVEL-wiring``, each with its figure and cause.
``make signoff`` runs the same verdict on the final databases after the sign-off runs.

Stage margins
-------------

Each stage must leave at least the setup slack below at the slow corner, with OCV and uncertainty, and its report prints its worst slack against the margin (``cts: setup margin 5 ps met by 28.6 ps``).
``make flow-ci`` fails on a stage that missed its margin.
The repairs of placement and the clock tree aim for a setup slack of their own, which is a setting of the flow and not the margin.

.. list-table::
   :header-rows: 1

   * - stage
     - clocks and wires
     - repair aim
     - setup margin
   * - synthesis
     - ideal clocks, estimated layout
     -
     - 0 ps by the synthesis estimate
   * - placement
     - ideal clocks, placement estimates
     - +25 ps
     - +40 ps
   * - clock tree
     - propagated clocks, placement estimates
     - +10 ps
     - +5 ps
   * - global route
     - propagated clocks, global-route estimates
     - the repair's own
     - -5 ps
   * - detailed route and ECO
     - propagated clocks, the flow's extraction
     - only misses
     - -5 ps
   * - sign-off
     - sign-off's extraction
     -
     - 0 ps

Every stage lists the setup slack of every endpoint at the slow corner (``reports/STAGE_endpoints.txt``), and ``scripts/stage_margins`` matches them to sign-off's own table of the same layout.
It takes the 200 endpoints that are worst at sign-off, reads their worst slack at the end of each stage, and calls the difference to sign-off's worst slack the stage's loss.
A stage's margin is the largest loss over the runs of the current flow, rounded up to a multiple of 5 ps, so that a stage that leaves its margin reaches sign-off without a setup miss in every such run.

Up to release 1.0 each stage's margin was the loss of worst slack from that stage to sign-off over every recorded run, and placement and the clock tree also repaired up to their margins.
That rule fed itself: placement repaired up to its margin, the clock tree and hold buffers took back part of it, and the larger loss raised the margin again (r012's partition lost 35.5 ps from 55.4 ps).
From release 1.1 the aims stay fixed, so a new margin changes no layout and cannot raise its own loss, and only runs of the flow as it now stands count.
The loss still reflects the aim that the runs were made with, which the table states.
In both runs below the worst endpoint of every stage is among sign-off's 200 worst, so the matched slack is the stage's worst slack.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - clock tree
     - global route
     - detailed route and ECO
     - sign-off
   * - r015 partition
     - 55.4 (+35.5)
     - 22.3 (+2.4)
     - 10.8 (-9.1)
     - 11.5 (-8.4)
     - 19.9
   * - r015 top
     - 45.5 (+8.0)
     - 33.6 (-3.9)
     - 14.0 (-23.5)
     - 25.3 (-12.2)
     - 37.5

Slack of the 200 endpoints worst at sign-off, at the end of each stage, in ps, with the loss to sign-off in brackets (a negative loss is a gain).
The partition's layout is r012's, rebuilt unchanged.

The placement margin is the largest, because the clock tree and its hold repair come after it and the partition lost 35.5 ps from placement to sign-off.
The global route and detailed route margins are below zero, because both levels gain from global route to sign-off, from the global routes' length, which reads more wire capacitance than extraction (Correlation note, section Global-route slack), and from sign-off's own extraction and timing.
The records of r004 to r014 give the losses under the old rule and flow.

Checking a placed layout
------------------------

``scripts/check_layout.tcl`` reads a placed DEF and the level's settings, and checks utilization, keep-outs, macro places and orientations, pin edges and layers, the routing layers against the level's limit, and every chain from ``scan_in`` to ``scan_out``.
It prints a PASS or FAIL line for each item and exits with 1 on any failure.
You run it on both levels with ``make check``.
