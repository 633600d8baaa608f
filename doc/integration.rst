Chip integration
================

Bhilai-SpMV is delivered as one routed block, ``spmv_top``, which contains eight instances of the hardened partition ``spmv_part`` and 32 result SRAMs.
The chip carries four engines, one beside each HBM stack, and you place each engine as a macro.
An engine takes the matrix and the vector on its west edge, returns the results on its east edge, and is configured over AHB-Lite from its south edge.
It routes signals on M1 to M7 and carries its supply mesh on M8 and M9.

Measured figures in these notes name the run that made them.
Most come from run r016 (release 1.2), the layout of the current outline, which signs off at both levels.
Its floorplan and pin regions are those of r014 (release 1.0), while its placement, clock tree and pin positions follow the repaired netlist, and its three channels between partitions are 11.664 um wide (27 site columns of 0.432 um), within the specification's 12 um.
In r010 the channels were 12.096 um wide, in a die 400.896 um wide of the same height, so the partition columns and the pins on the south edge lay up to 1.3 um further east.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - die
     - 399.6 by 324.54 um, origin at the south-west corner
   * - core
     - 0.54 um inside the die on every side
   * - partitions
     - two rows of four, 72.144 by 116.64 um each, west edges at x 45.792, 129.6, 213.408 and 297.216 um, the north row upright at y 207.36 um and the south row mirrored (MX) at y 0.54 um
   * - channels
     - three in each row, 11.664 um wide, with no cells and no rows
   * - spine
     - y 117.18 to 207.36 um, between the rows, with the west zone (45.792 um) and the east zone (30.24 um) beside the partitions
   * - signal layers
     - M1 to M7, with M1 for pin access only
   * - supply layers
     - M8 and M9 over the whole die, with M1, M2, M5, M6 and M7 below them

Keep your own signal routes off M8 and M9 over the engine, because its mesh covers the die on both layers.

Pins
----

Every signal pin lies on the edge that the table gives.
Pins on the west and east edges use M4 and M6, and pins on the south edge use M3 and M5, at least 0.144 um apart.
The placer chooses the exact place of each pin within its span, and the GDS gives it.

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 10 20

   * - group
     - ports
     - edge
     - layers
     - span (um)
   * - nonzero stream
     - ``nz_valid``, ``nz_ready``, ``nz_data[1023:0]``, ``nz_keep[15:0]``, ``nz_last``
     - west
     - M4, M6
     - y 102.4 to 222.4
   * - vector stream
     - ``vec_valid``, ``vec_ready``, ``vec_data[255:0]``, ``vec_last``
     - west
     - M4, M6
     - y 74.4 to 102.4
   * - drain
     - ``dr_valid``, ``dr_ready``, ``dr_data[511:0]``, ``dr_last``
     - east
     - M4, M6
     - y 106.4 to 218.4
   * - AHB-Lite and resets
     - ``hclk``, ``hresetn``, ``rst_n``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - south
     - M3, M5
     - x 2.0 to 44.0
   * - core clock
     - ``clk``
     - south
     - M3, M5
     - x 206.9 to 208.3
   * - chains of ``u_part0`` and ``u_part4``
     - ``scan_in`` and ``scan_out`` 0 to 3 and 16 to 19
     - south
     - M3, M5
     - x 118.2 to 129.4
   * - chains of ``u_part1`` and ``u_part5``
     - ``scan_in`` and ``scan_out`` 4 to 7 and 20 to 23
     - south
     - M3, M5
     - x 202.0 to 206.5
   * - chains of ``u_part2`` and ``u_part6``
     - ``scan_in`` and ``scan_out`` 8 to 11 and 24 to 27
     - south
     - M3, M5
     - x 285.8 to 297.0
   * - chains of ``u_part3`` and ``u_part7``, scan enable
     - ``scan_in`` and ``scan_out`` 12 to 15 and 28 to 31, ``scan_en``
     - south
     - M3, M5
     - x 369.8 to 398.2
   * - the engine's own chains
     - ``scan_in`` and ``scan_out`` 32 to 39
     - south
     - M3, M5
     - x 1.0 to 44.8, 118.2 to 129.4, 202.0 to 213.2, 285.8 to 297.0 or 369.8 to 398.2

The spans of the engine's own chain ports are the feet of the west zone, the three channels and the east zone, where a wire from the south edge reaches the spine.
After the chains are stitched, each of these ports moves to the free track nearest the end flop of its chain.

Clocks
------

``clk`` runs at 909 ps (1.1 GHz) and ``hclk`` at 2.5 ns (400 MHz), and the two are asynchronous.
``clk`` enters at the foot of the central channel, and its trunk runs up the channel to the spine.
The engine's tree, built from LVT buffers (``BUFx4`` to ``BUFx12``), brings it to the top's registers and to the ``clk`` pin of every partition, and each partition has a tree of its own behind that pin.
``hclk`` serves only the AHB-Lite port and its side of the configuration crossing, with a small tree under the west zone.

The insertion delay from each clock pin of the engine on the routed layout of r016 is as follows, in ps (``make clock-figures``).
Release 1.2 lays the top out again, so its ``clk`` tree is about 45 ps longer at SS than release 1.1's and its ``hclk`` tree about 40 ps shorter (release note 1.2, section Interface against 1.1).

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 16 20 20

   * - clock
     - corner
     - earliest sink
     - latest sink
     - mean at the top's registers
     - registers on port paths
   * - ``clk``
     - SS
     - 242.8
     - 517.5
     - 468.5
     - 458.3 to 481.4
   * - ``clk``
     - FF
     - 139.4
     - 303.3
     - 276.5
     - 269.7 to 283.8
   * - ``hclk``
     - SS
     - 88.6
     - 108.6
     - 98.7
     - 97.4 to 101.3
   * - ``hclk``
     - FF
     - 50.8
     - 63.0
     - 56.9
     - 55.6 to 58.3

Every figure in the table counts from the input of the ``BUFx4_ASAP7_75t_R`` that the constraints place at each clock pin, as at every input.
The earliest and latest sinks carry the 5% early and late derates, and equal the route stage's clock report.
The mean and the port registers take each register midway between its early and late arrival, as the port budgets do, and were measured on the routed layout and its extracted parasitics.
Behind its ``clk`` pin, each partition adds 176.6 to 251.0 ps at SS and 100.6 to 143.8 ps at FF to its registers and SRAMs, with a mean of 198.6 ps and 114.4 ps at its registers (r012, whose partition layout r016 keeps).
The engine's tree balances each partition's pin against that delay.
The pins receive the clock at 220.3 to 229.5 ps at SS and 135.4 to 148.7 ps at FF, so the partitions' registers lie at a mean of 418.9 to 428.1 ps at SS and 249.8 to 263.1 ps at FF, 3 to 12 ps ahead of the top's mean at SS and 1 to 14 ps ahead of it at FF (r016, for an ideal edge at the pin).

Balancing four engines
~~~~~~~~~~~~~~~~~~~~~~

Treat each engine's ``clk`` pin as a sink whose insertion delay is the mean at the top's registers, counted from the pin.
For an ideal edge at the pin it is 431.2 ps at SS and 264.1 ps at FF (r016; 386.2 and 237.5 ps in release 1.1), and an edge with a transition time of 20 ps adds about 5 ps at SS.
The means in the table above are larger, by 37.3 ps at SS and 12.4 ps at FF, because they also count the driver that the constraints place at the pin.
Bring ``clk`` to the pins of the four engines at the same time, and clock the registers that drive and receive an engine's streams at that pin's arrival plus the mean.
Check the balance at both corners, because setup at SS uses the maximum budgets below and hold at FF uses the minimum of zero.
A chip tree of the same LVT buffers tracks the engine's tree best from SS to FF.
The engine's Liberty views do not carry the mean.
For an ideal edge and without OCV derate, the clock-tree path of their ``clk`` pin gives the earliest register of either level as its minimum and the latest register of the top as its maximum.
For a rising edge these are 383.3 and 455.3 ps at SS and 232.7 and 279.0 ps at FF (r016; 333.0, 407.0, 209.1 and 259.8 ps in release 1.1).
A tree builder that balances the pin from these arcs alone will therefore not aim at the mean, so you must give it the pin's insertion delay yourself.
The engines exchange no signals, so skew between them matters only where they share a source.
Balance the AHB-Lite master against the ``hclk`` pins in the same way, with 79.9 ps at SS and 49.4 ps at FF from the pin for an ideal edge (r016; 122.7 and 74.3 ps in release 1.1).

Port budgets
------------

Every port delay, input or output, counts from the clock arrival at a reference register.
It is the top-level register nearest the mean clock arrival of all top-level registers at every corner, and the handed-off constraints name its clock pin.
The partitions' registers take no part in that mean.
Sign-off holds every register on a port path within 30 ps of the mean, so the mean stands for each of them.
Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a load of 5 fF, and the clocks carry 25 ps of setup and 8 ps of hold uncertainty.
You must keep the real drivers, loads and clock uncertainty within these.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - ports
     - clock
     - input delay, maximum and minimum
     - output delay, maximum and minimum
   * - ``nz_*``
     - ``clk``
     - 455 ps, 0
     - 455 ps, 0
   * - ``vec_*``
     - ``clk``
     - 410 ps, 0
     - 410 ps, 0
   * - ``dr_*``
     - ``clk``
     - 365 ps, 0
     - 365 ps, 0
   * - AHB-Lite
     - ``hclk``
     - 1.25 ns, 0
     - 1.25 ns, 0
   * - ``rst_n``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``clk``
     - 363.6 ps (40%), 0
     - 363.6 ps (40%), 0
   * - ``hresetn``, ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``
     - 1.0 ns (40%), 0
     - 1.0 ns (40%), 0
   * - every port in scan shift
     - its clock at 10 ns
     - 4.0 ns (40%), 0
     - 4.0 ns (40%), 0

A maximum input delay is the time that you may take outside the engine.
For the nonzero stream, the data must be at the pin 455 ps after the clock edge reaches the engine's mean register arrival, and the engine keeps the rest of the period for the path from the pin to its registers.
A maximum output delay is the time that the engine leaves you, from the pin to your capture register, counted to the next edge at the same mean arrival.

A minimum input delay of zero means that the engine's hold checks assume that an input does not change before the clock edge reaches its mean register arrival.
The source must therefore launch new data no earlier than that moment.
If you clock the source register together with the engine's registers, its clock-to-output delay and the wire give the margin.
If its clock arrives earlier, the difference must be covered by the clock-to-output delay and the wire, or by delay that you add on your side, at FF in particular.
A minimum output delay of zero works the other way.
An output changes no earlier than the mean register arrival, so the register that receives it must not be clocked later than that moment plus the wire delay less its own hold time.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - minimum length
     - release
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - at any time, because the engine synchronizes the release at the top and again in each partition
   * - ``hresetn``
     - 8 ``hclk`` cycles, with ``hclk`` running
     - synchronous to ``hclk``, as AHB-Lite requires, within the input budget above, because the port's address-phase registers take the pin directly

Both resets are active low and may be asserted at any time.
You may assert and release them in either order, apart or together, and the other clock may run or stop meanwhile.
``nz_ready``, ``vec_ready`` and ``dr_valid`` fall as soon as ``rst_n`` is asserted.
After ``rst_n`` is released, every partition clears its banks (128 cycles) and the core fetches a copy of the configuration, and ``nz_ready`` stays low until both are done.
STATUS.READY tells you when the engine can take a job.
An AHB-Lite transfer may start in the first ``hclk`` cycle after ``hresetn`` rises, and its data phase waits until the port has left reset.
What each reset clears and keeps is given in the Bhilai-SpMV interface, section Resets.

Scan
----

The engine has 40 chains, all of which shift at 10 ns (100 MHz) while ``scan_en`` is 1.
``scan_en`` is also the test enable of every clock gate, so every gate is open while it is 1.
You must hold it at 0 in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 36 30 12 22

   * - chains
     - ports
     - clock
     - flops in a chain (r016)
   * - four in each partition ``u_part<p>``, chain c
     - ``scan_in[4p+c]``, ``scan_out[4p+c]``
     - ``clk``
     - 1153 to 1156
   * - seven of the top's core-clock registers
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - ``clk``
     - 2256 to 2261
   * - one of the top's fabric-clock registers
     - ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``
     - 151

``clk`` and ``hclk`` must both run at 10 ns during shift, and a chain never mixes the two.
Loading the longest chain takes 2261 shifts, or 22.6 us.
Synchronizer and reset-synchronizer registers are on no chain.
ASAP7's scan flop has only an inverted output, so a chain inverts once for each of its flops and inverters, and its polarity must be taken from the netlist.

Registers
---------

The configuration and status registers, their fields and reset values, and the AHB-Lite responses are given in the Bhilai-SpMV interface, sections Registers and AHB-Lite transfers.
The engine decodes ``haddr[11:0]``, so each engine needs a window of 4 KB at a base address that you choose, with its own ``hsel``.
Writes to N_ROWS, N_COLS, ERROR and DROPPED wait with ``hreadyout`` low until the core has applied them (5 to 15 ``hclk`` cycles on a free channel), and status reads wait after a reset, so your bus must allow wait states.

Power
-----

The engine has one supply pair, VDD and VSS, and no supply pins at its edges.
You feed it from above, on its M9 straps.
The straps are 1.6 um wide and run north to south, VDD at x = 3.24 um plus multiples of 10.8 um and VSS at x = 8.64 um plus multiples of 10.8 um.
The engine expects bumps with 16 um pads at 43.2 um per net, in a staggered array, each pad over one strap of its own net:

.. list-table::
   :header-rows: 1
   :widths: 12 44 34 10

   * - net
     - x (um)
     - y (um)
     - bumps
   * - VDD
     - 3.24 + 43.2 i, for i from 0 to 9
     - 21.6 + 43.2 j, for j from 0 to 6
     - 70
   * - VSS
     - 30.24 + 43.2 i, for i from 0 to 8
     - 43.2 + 43.2 j, for j from 0 to 6
     - 63

Sign-off takes each bump as nine feed points 2 um apart along the strap, over the 16 um that its pad covers, and the figures below hold only for a pad that joins the strap over that length.
The flow writes the points to ``build/flow/spmv_top/power_sources.toml``.

Below M9, M8 straps at 5.4 um lie over the M6 supply straps of both rows of partitions, and M7 straps of 0.544 um, every 5.4 um per net, join the M6 and M8 straps where they cross.
Each partition has its supply pins on M6, straps of 0.288 um across its core that start 0.666 um above its outline and alternate between VSS and VDD every 2.7 um (21 VDD and 22 VSS shapes).

The limit on static IR drop is 3% of the supply on each rail for the engine as a whole.
The drops of the two levels add, so the limit is shared as 2.25% for the top, from the feed points to every cell and partition pin, and 0.75% for the partition, from its M6 pins to its cells.
Each analysis takes its own supply points as ideal.
The drop in your bumps, package and grid up to the feed points is outside these figures, and you must budget it yourself.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - level
     - limit
     - VDD
     - VSS
     - fed from
   * - top
     - 2.25%
     - 1.81%
     - 1.52%
     - the bumps above
   * - partition
     - 0.75%
     - 0.41%
     - 0.33%
     - its M6 pins
   * - sum
     - 3%
     - 2.22%
     - 1.85%
     -

The sum is an upper bound, because the worst points of the two levels need not lie together.
All IR figures are from the sign-off runs of r016 at the typical corner (the same as releases 1.0 and 1.1), on the workload of each level's testbench, and are estimates, since they rest on the SRAM power below.
At the top, each partition draws the power of its own sign-off run, 42.6 mW, and the engine draws 370.4 mW in all (370.1 mW in release 1.1), of which the top's own cells take 29.8 mW.
The top's analysis puts a partition's current into each of its M6 supply pins at the middle, so its worst nodes are the partition centres (12.7 mV on VDD at ``u_part3``).

Result SRAMs
------------

Each partition holds four ``fakeregfile_128x64`` macros of the kit, 128 words of 64 bits with one read and one write port and a 64-bit write mask, so an engine holds 32.
The kit gives them only a typical timing view, an abstract LEF and no layout.
They remain black boxes in the GDS at the size and pins of their LEF, so your DRC and LVS see them the same way.

These figures rest on the typical-only view and are estimates:

- every timing path that starts or ends at an SRAM, which is derated by 10% early and late instead of 5%, at SS and at FF alike
- the partition's setup and hold slack and its timing views, where such paths are involved
- every power figure, with each SRAM taken at 3 mW (12 mW in a partition, 96 mW in an engine)
- the IR drop at both levels

Timing results
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - check
     - setup WNS
     - hold WNS
     - run
   * - engine sign-off, both modes at SS and FF, partitions by their timing views
     - +43.5 ps
     - +5.4 ps
     - r016
   * - partition sign-off
     - +19.9 ps (estimate)
     - +9.5 ps (estimate)
     - r016 (the layout of r012)
   * - both levels timed flat, ``func`` mode
     - +11.6 ps (SS)
     - +7.2 ps (FF)
     - r016

The flat figures come from the project's own check, described in Own checks, section Flat timing.

Hand-off views
--------------

``make handoff`` collects the views of the last layout run into ``build/handoff/LEVEL/``.
Run ``make gds views`` first, because the target only copies and writes from the routed databases.
Each folder has a ``manifest.txt`` with the source database, the RTL commit and a SHA-256 sum for every file.

.. list-table::
   :header-rows: 1

   * - file
     - partition
     - top
   * - GDS
     - ``spmv_part.gds``
     - ``spmv_top.gds``, with the partition GDS in each of its places
   * - abstract LEF
     - ``spmv_part.lef``
     - ``spmv_top.lef``
   * - Liberty
     - ``spmv_part_ss.lib``, ``spmv_part_tt.lib``, ``spmv_part_ff.lib``
     - ``spmv_top_ss.lib``, ``spmv_top_tt.lib``, ``spmv_top_ff.lib``
   * - netlist
     - ``spmv_part.v``
     - ``spmv_top.v``, with ``spmv_part`` as a cell
   * - parasitics
     - ``spmv_part.spef``
     - ``spmv_top.spef``
   * - constraints
     - ``spmv_part_func.sdc``, ``spmv_part_shift.sdc``
     - ``spmv_top_func.sdc``, ``spmv_top_shift.sdc``

You place the engine from its abstract LEF and time it as a cell from its Liberty, or open it with its netlist and SPEF and the partition's Liberty for each of the eight instances.
Each Liberty view is written from the routed layout at its corner.
Its clock-to-output arcs carry no OCV derate, so you must apply the 5% cell derate to the engine as its constraints do.
The kit has one set of extraction rules, so each level has one SPEF, and you read it at SS, TT and FF.
The constraint files are written from the final layout with every port delay naming the clock pin of its reference register, so your timer can read them without the sign-off installation.
How the views and constraints are written and checked is described in Implementation flow, section Routing and GDS.
Both netlists are proved equal to the RTL by ``make equiv``, with scan held off and the partitions compared at their pins at the top.
The pins of the partition are listed in the Bhilai-SpMV interface, section Partition interface.

What you provide
----------------

For each engine, you must provide the following:

- ``clk`` at 1.1 GHz and ``hclk`` at 400 MHz, balanced against the insertion delays above, with jitter and skew inside the 25 ps setup and 8 ps hold uncertainty
- the two resets at the lengths above, with ``hresetn`` released synchronously to ``hclk``
- stream sources and a drain sink that meet the port budgets at SS and at FF
- an AHB-Lite window of 4 KB and a bus that allows wait states
- a bump with a 16 um pad at every place in the table of section Power, within the part of the IR budget that is left to you, and no signal routes of your own on M8 and M9 over the engine
- ``scan_en`` held at 0 in functional operation, and the 40 chains connected to the chip's test controller
