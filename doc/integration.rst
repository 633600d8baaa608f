Chip integration
================

Bhilai-SpMV is delivered as a routed top ``spmv_top`` that contains eight instances of the hardened partition ``spmv_part``.
You place the top as one block beside its HBM stack.
The partition views are delivered as well, so that you can time the top flat or swap in a newer partition.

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
     - not delivered
   * - Liberty
     - ``spmv_part_ss.lib``, ``spmv_part_tt.lib``, ``spmv_part_ff.lib``
     - not delivered
   * - netlist
     - ``spmv_part.v``
     - ``spmv_top.v``, with ``spmv_part`` as a cell
   * - parasitics
     - ``spmv_part.spef``
     - ``spmv_top.spef``
   * - constraints
     - ``spmv_part_func.sdc``, ``spmv_part_shift.sdc``
     - ``spmv_top_func.sdc``, ``spmv_top_shift.sdc``

The kit has one set of extraction rules, so each level has one SPEF, and you read it at SS, TT and FF.
The constraint files source ``sdc.tcl`` of the sign-off installation for their port budgets, and your timer must be able to read it.
Both netlists are proved equal to the RTL by ``make equiv``, with scan held off and the partitions compared at their pins at the top.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - clock
     - budget outside the block
   * - nonzero stream
     - ``nz_valid``, ``nz_ready``, ``nz_data[1023:0]``, ``nz_keep[15:0]``, ``nz_last``
     - west
     - ``clk``
     - 455 ps input delay
   * - vector stream
     - ``vec_valid``, ``vec_ready``, ``vec_data[255:0]``, ``vec_last``
     - west
     - ``clk``
     - 410 ps input delay
   * - drain
     - ``dr_valid``, ``dr_ready``, ``dr_data[511:0]``, ``dr_last``
     - east
     - ``clk``
     - 365 ps output delay
   * - AHB-Lite
     - ``hsel``, ``haddr[11:0]``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - south, under the west zone
     - ``hclk``
     - 1.25 ns each way
   * - clocks and resets
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - ``clk`` at the central channel, the resets under the west zone
     - own
     - asynchronous assertion
   * - scan
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - south
     - every clock at 10 ns
     - shift mode only

Port delays count from the mean clock arrival at the block's registers.
The core clock runs at 909 ps (1.1 GHz) and the fabric clock at 2500 ps (400 MHz), and the two are asynchronous.
Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with 5 fF of load, so you must keep the real drivers and loads within these.

Partition pins
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``clk``, ``rst_n``, ``wake``
     - input
     - 1
   * - ``lane_valid``
     - input
     - 3
   * - ``lane_row``
     - input
     - 30
   * - ``lane_value``, ``lane_x``
     - input
     - 96
   * - ``end_mark``, ``drain_req``
     - input
     - 1
   * - ``drain_index``
     - input
     - 9
   * - ``credit``
     - output
     - 2
   * - ``done``, ``ready``, ``drain_valid``
     - output
     - 1
   * - ``drain_data``
     - output
     - 64
   * - ``scan_en``
     - input
     - 1
   * - ``scan_in``, ``scan_out``
     - input, output
     - 4

The partition is 72.144 by 116.64 um, and its signal pins lie on M3 and M5 along the south edge.
Each of its ports keeps at most 35% of the 909 ps period inside the partition, and the top drives each input from a register and takes each output into one.
The partition's Liberty views are timed against that split.

Clocks and resets
-----------------

``clk`` enters at the central channel of the top and is buffered by the top's own tree to the ``clk`` pin of each partition.
``hclk`` serves only the configuration port and its crossing into the core.
``rst_n`` must be held low for at least 16 ``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles, with the clock running.
Both resets may be asserted asynchronously.
Their release is synchronized inside the block, once at the top and again in each partition.

Power
-----

The partition has VDD and VSS pins on its M6 straps, which start 0.666 um above its outline and repeat every 2.7 um, alternating between the nets.
The top reaches them through an M8 and M9 mesh over the die, whose M8 straps at 5.4 um lie over the M6 pins of both rows of partitions, and through M7 straps every 10.8 um that cross both and drop to the M6 pins by vias.
The top's feed points are every other M9 strap of each rail, every 43.2 um, and they are written to ``build/flow/spmv_top/power_sources.toml``.
You must connect the chip grid to these M9 straps.
The IR-drop limit of 3% per rail is shared between the top and the partition, since their drops add.

What you provide
----------------

You must provide the following:

- ``clk`` at 1.1 GHz and ``hclk`` at 400 MHz, with the uncertainty inside the 25 ps setup and 8 ps hold that the constraints assume
- the two resets at the lengths above
- stream sources and a drain sink that meet the port delays above
- a chip power grid on M9 over the feed points, and M8 and M9 kept free of signal routes over the block
- ``scan_en`` held low in functional mode, and scan chains stitched to the chip's test controller
