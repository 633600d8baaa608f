Bhilai-SpMV specification
=========================

Bhilai-SpMV is the column-streaming sparse matrix-vector engine of the sparse-solver accelerator.
It computes y = A x for a matrix A that arrives in compressed-sparse-column order, on ASAP7 at 1.1 GHz.
The chip carries four engines, one beside each HBM stack.
Each FP32 nonzero multiplies its column's vector entry, and the product is added into the row that the nonzero names by a read-modify-write of a result SRAM.
When the matrix ends, the sums are drained in row order and the result SRAMs are cleared behind the read.

The ports, registers, stream rules, arithmetic and resets are given in the Bhilai-SpMV interface page, which is part of this specification.
This page gives the structure, the pipelines, the clocking, the floorplan and the budgets.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - item
     - name
     - notes
   * - top level
     - ``spmv_top``
     - signoff configuration ``signoff/spmv_top.toml``
   * - partition
     - ``spmv_part``
     - hardened once, placed eight times as ``u_part0`` to ``u_part7``
   * - core clock
     - ``clk``
     - 909 ps, top and partitions
   * - fabric clock
     - ``hclk``
     - 2.5 ns, asynchronous to ``clk``, top only
   * - resets
     - ``rst_n``, ``hresetn``
     - active low, asserted asynchronously, released through a synchronizer in their own domain
   * - modes
     - ``func``, ``shift``
     - ``shift`` runs every clock at 10 ns, with ``scan_en`` at 1 while the chains shift
   * - sizing parameter
     - ``PIPES``
     - multiply-accumulate pipes per partition in ``spmv_pkg``, 2 (range 1 to 2)

The partitions are instantiated by name, not in a generate loop, so that instance paths have no escaped names.

Data flow
---------

A nonzero takes this path, west to east along the spine and then into its partition:

1. ``spmv_unpack`` registers the nonzero beat at the west edge in a two-entry buffer, so that ``nz_ready`` comes from a register and a beat can still be taken every cycle.
   It applies the drop rules of the interface page against the job's sampled N_ROWS and N_COLS and the highest column accepted so far.
2. ``spmv_pair`` holds a window of 32 vector entries (four vector beats) and gives each lane its x by column.
   A lane whose x has not arrived waits, and a beat may leave in parts, lanes in order, so that a beat that spans more columns than the window still progresses.
   After ``nz_last`` it consumes the rest of the job's vector up to ``vec_last`` and checks its length.
3. ``spmv_dispatch`` holds two paired beats.
   Each cycle it fills one broadcast slot of 16 lanes with an age bit on each position.
   It first chooses the older beat's waiting lanes, in lane order for each partition.
   Position i then carries lane i of the newer beat if the position is free, the newer lane's partition P has nothing of the older beat left after this choice, and every lower-numbered newer lane for P goes in the same slot or has gone already.
   It sends a partition at most 3 lanes a cycle and never more than that partition's credits.
4. The broadcast slot (16 lanes of global row, value and x, with valid and age bits) runs east along the spine.
   ``spmv_xbar_port``, one for each partition, sits in the spine under its partition and compacts that partition's lanes onto its 3 output lanes, registered, older lanes first and each class in lane order.
   Per-row order therefore holds from the stream to the queue.
5. Each partition returns one credit per entry that leaves its input queue.
   The credit loop, from dispatch to the queue and back, is at most 8 cycles, and the queue of 32 entries covers it at 3 lanes a cycle.
6. The end marker follows the job's last lanes into every partition, once pairing has consumed and checked the job's ``vec_last``.
   Each partition pulses ``done`` when its last sum is written.
7. ``spmv_drain`` at the east end waits for ``done`` from all eight partitions, then requests word k from every partition, merges the eight 64-bit words into one 512-bit beat, and holds returning words in a skid buffer sized to the request loop, so that ``dr_ready`` can fall in any cycle.
8. ``spmv_regs`` is the AHB-Lite slave on ``hclk``, and ``spmv_cdc`` moves the configuration to ``clk`` and the status back by request and acknowledge handshakes.

Row r (below N_ROWS) belongs to partition r[2:0] and is local row l = r[12:3].
In a partition, l sits in bank l[2:1], word l[9:3], half l[0] (bits 31:0 for an even l).
Drain beat k therefore reads word k[8:2] of bank k[1:0] in every partition, and entry i of the beat comes from partition i mod 8, half i/8.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - unit
     - job
     - size
   * - ``spmv_inq``
     - input queue, 3 writes and ``PIPES`` reads a cycle
     - 32 entries of local row, value and x
   * - ``spmv_fmul`` (x ``PIPES``)
     - FP32 multiply
     - 3 stages
   * - ``spmv_sched``
     - window of waiting updates, hazard check and pick
     - 8 entries
   * - ``spmv_rmw``
     - bank steering of reads and writes
     -
   * - ``spmv_fadd`` (x ``PIPES``)
     - FP32 accumulate add
     - 3 stages
   * - ``spmv_sram_128x64`` (x 4)
     - wrapper of ``fakeregfile_128x64``, 1R1W, 64-bit write mask
     - 128 words
   * - ``spmv_clear``
     - clear sweep after reset, clear-behind-read in the drain
     - 128 cycles

The read-modify-write loop is registered at every edge:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - issue registered (row, product, pipe)
   * - 1
     - bank read address and enable at the SRAM
   * - 2
     - read data registered
   * - 3, 4, 5
     - FP32 add stages
   * - 6
     - write data, address and mask registered
   * - 7
     - write edge at the SRAM

The loop is 7 cycles, the limit that the requirements set.
A row issued at edge 0 can be read again at the first read edge after edge 7, so a waiting update must not issue while its row matches any issue of the previous 6 cycles in either pipe.
The scheduler's history holds exactly those issues (6 cycles x ``PIPES``).
Two picks in one cycle have different banks, so their writes, 7 cycles later, also differ.

Rows l and l^1 share a word, and a read of that word can meet the masked write of the other half at the same edge.
The SRAM model returns the old word to such a read, and only the other half is used, so the result does not depend on it.
The kit's own model of the macro has other ports and ORs writes, so the project uses its own model, written from the macro's Liberty pins, in simulation and at sign-off.

A waiting update can be picked only if no older waiting update has the same row.
With that rule, the queue and the crossbar keep per-row order, and every sum is applied in stream order, so the results are bit-exact to the reference model.
The pick is one cycle because hazard bits are kept for each window entry and updated from the rows issued in the last cycle.
The critical path is then one 10-bit compare, an AND and a two-of-eight priority pick.

Arithmetic
----------

The arithmetic rules are those of the interface page.
The product is rounded to 24 significant bits with an unbounded exponent before the flush test, so that a product just below 2^-126 is flushed even where a bounded rounding would reach 2^-126.
The reference model (``model/spmv_model.py``) implements the same rules with integer arithmetic.

Job sequence
------------

After ``rst_n``, every partition clears its four banks (128 cycles), and ``nz_ready`` stays low until all eight report ready and the core holds a copy of the configuration.
A job starts with its first accepted nonzero beat and samples N_ROWS and N_COLS then.
It ends when both streams have delivered their last beat and every accepted lane has been added.
The drain then sends ceil(N_ROWS/16) beats and clears each word after it is read.
``nz_ready`` stays low from ``nz_last`` until the last drain beat is taken, so jobs never overlap.

Throughput
----------

The peak rate is 8 x ``PIPES`` nonzeros a cycle, on beats that give each partition ``PIPES`` lanes in different banks with no row repeated within the read-modify-write loop.
The sustained bench workload, with rows scattered at random, must average 12 (three quarters of 8 x ``PIPES``).
A queueing model of this structure (random rows, random lanes, 3 lanes a partition a cycle, 32-entry queues, an 8-cycle credit loop, a 6-cycle row hazard) sustains about 14.5 nonzeros a cycle, and a second model of the same dispatch rule gives 13.4 to 13.9.
With one beat in flight instead of two, the same model gives about 8.8, and with 16-entry queues about 11.2, which is why both sizes are as they are.
In the dispatch model, with unlimited queue room, a beat pattern that puts 4 lanes on one partition and 2 on six others gives exactly 12. When the same partition is heavy in every beat, the block is bound by that partition's pipes, about 8 nonzeros a cycle at ``PIPES`` = 2.
The vector stream also bounds the rate at 8 times the nonzeros per column, so the bench workload has at least 16 nonzeros per column on average.

The testbench measures the rate on one job whose sources are always valid, from the first to the last accepted nonzero beat, so that no drain falls inside the count.
It prints ``FIGURE sustained_nz_per_cycle N``.
The workload has 8192 rows drawn uniformly at random.

Clock gating
------------

Each partition has one clock gate at its clock entry.
Its enable register is not gated but is balanced with the gated registers in the clock tree, because it samples partition inputs and port registers must lie within 30 ps of their mean clock arrival.
The enable path then has about 570 ps (909 ps less the uncertainty, the insertion delay from the gate to the leaves and the gate's setup), so it is only a few gates deep.

The top raises ``wake`` one cycle ahead of anything that it sends to a partition (lanes, the end marker, a drain request).
The partition's enable is set by ``wake``, by work in the queue, the window or any loop stage, by a drain or clear in progress, by any output register that is not idle, and by the synchronized reset.
Every register behind a gate is therefore clocked while reset is asserted, and every output returns to its idle value before the clock stops.

The top has one gate for each zone (pairing and dispatch, spine ports, drain), with enables from registers and at most a few gates after them, because those gates sit near the root.
Register-level gates are inferred by synthesis below them.
Every gate's test enable is ``scan_en``.

Resets
------

``rst_n`` and ``hresetn`` each pass through a reset synchronizer of their own domain, which asserts at once and releases after two edges.
``nz_ready``, ``vec_ready`` and ``dr_valid`` are forced low by the core synchronizer's asynchronously asserted output, so that no transfer is taken in the cycle a reset starts.
Each partition takes the top's synchronized core reset and synchronizes its release again.
All functional registers have synchronous resets or none, so that ASAP7 scan flops, which have no asynchronous reset, can replace them.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles for ``hresetn``.
The core reset must cover the two synchronizers (top and partition), the opening of every clock gate through its enable register, and the deepest pipeline that must be cleared, which together take under 10 cycles.
The fabric reset must cover its synchronizer and the port's own registers, which take 3 cycles.
The effect of each reset alone is given in the interface page.

Configuration crossing
----------------------

The ``hclk`` side holds N_ROWS and N_COLS, and the core holds a copy.
A copy is sent after every release of ``rst_n`` and of ``hresetn``, and after every configuration write, by a request that crosses into ``clk`` through a two-stage synchronizer and is held until its acknowledge returns the same way.
The core sends copies of its status back by a second handshake of the same kind, one after another, and the fabric side takes up every copy.
Each configuration request carries a tag bit that the core keeps when it applies the request and returns in every status copy.
A write to N_ROWS, N_COLS, ERROR or DROPPED is held with ``hreadyout`` low until a status copy with the write's tag has arrived, so that a job started after the write completes is sure to use the new value, and no copy taken before a clear can restore the cleared bits.

Each side learns of the other side's reset through a three-stage synchronizer whose first stage the other reset pin clears at once, so the reset is seen at an edge of the side's own clock, within 3 of its cycles, even when that clock was stopped through the reset.
A side runs its handshakes only while it and its partner are both out of reset.
While either is in reset, the requester of each handshake drops its request and the responder holds its acknowledge high, so that the next transfer starts only after both sides have returned to idle.
A reset of either domain alone therefore brings both sides of every handshake back to their idle state, and the side that was not reset discards a transfer that it had not taken when it saw the reset.
Where that side's clock stopped just after its synchronizer had sampled a request, the request is taken at the first edges after the clock restarts, before the reset is seen.
The first status copy after a reset of either side also sets the tag that the fabric side expects.
Payloads change only when a request is raised, and neither reset changes them, so every capture sees a stable word.

Scan
----

Each partition has 4 chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
The top has 7 chains of core-clock registers and one chain of fabric-clock registers, and passes each partition's chains straight to its own pins (``scan_in[4p+c]``).
Chains never mix clock domains, and synchronizer and reset-synchronizer registers are on no chain.
The flops are replaced by scan flops after the floorplan, and the chains are stitched by location after a first global placement.
ASAP7's scan flop has only an inverted output, so a chain inverts.

Floorplan
---------

The partition's first outline is sized from the cell estimate.
About 4,600 flops at 0.36 um2 as scan flops and 31,000 other cells at about 0.12 um2, with 281 um2 for each SRAM, give 6,500 um2 at synthesis.
Scan, the tree, hold buffers (about five on each SRAM input) and repair add 8 to 24% on ASAP7, so the first outline is sized for 62% of the routed area: about 11,900 um2, 86 um wide and 138 um tall (1.6:1).
The outline is derived again from the routed area of the first full pass at RTL freeze.

The partition's pins are on its south edge in its own coordinates, on M3 and M5, with the lane inputs in the middle and the drain and credit pins beside them.
The four SRAMs sit at the north edge in a row of two facing pairs, with their pins towards the channel between each pair, and the adders and write steering are placed between and below them.
The input queue sits at the pin edge, then the multipliers and the scheduler.

The top places the partitions in two rows of four, 12 um apart, around a spine of about 90 um that runs east to west.
The top row uses R0 and the bottom row MX, so that every partition's pins face the spine.
The broadcast slot is about 1,250 bits and the drain adds up to 384 bits at the east end, so the spine needs about 1,650 east-west tracks.
Over 90 um, M4 and M6 give about 3,280 tracks, less the M6 straps (about 14%) and the router's 25% reserve, about 2,300, so through traffic takes about 72% and leaves room for the ports' own wiring, credits, clock, reset and scan.

The west zone (about 45 um) holds the input registers, pairing and dispatch, with the ``nz_*`` and ``vec_*`` pins on the west edge close to the spine, and the AHB slave and crossing at its south end, under the ``h*`` pins on the south edge.
The east zone (about 30 um) holds the drain merge under the ``dr_*`` pins.
``clk``, ``rst_n``, ``hresetn`` and the scan pins are on the south edge, ``clk`` at the middle so that its trunk runs up the central channel to the spine.
The die is about 457 by 366 um, and the channels hold no logic.

At RTL freeze the outlines were derived again from the routed layouts, as the flow page shows.
The partition is 72.144 by 116.64 um (8,415 um2), from its routed area of 5,047 um2 at 62% utilization, and routes at 61.3% (run r009).
The top's die is 399.6 by 324.54 um (129,686 um2), from the partitions, three channels of 11.664 um, a spine of 90.18 um, a west zone of 45.792 um and an east zone of 30.24 um (run r012).
The channels are the widest that the 0.432 um column pitch allows within the 12 um limit for plain channels.
Up to run r011 they were 12.096 um, over that limit, in a die of 400.896 by 324.54 um.

Routing and power
-----------------

Partitions route signals on M1 to M6 and the top on M1 to M7.
The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top has the same lower grid in its zones and spine, M7 straps every 5.4 um per net, and an M8 and M9 mesh over the die.
The M7 straps join the M6 and M8 straps, which run the same way, and reach the partitions' M6 pins by vias.
The top is fed from bumps, which sign-off is given as its power sources.
The IR-drop limit of 3% per rail is shared as 2.25% for the top and 0.75% for the partition, because their drops add.
Each SRAM is taken at 3 mW, an estimate.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - figure
   * - ``nz_*``
     - 455 ps input delay and output delay, registered at the west edge
   * - ``vec_*``
     - 410 ps each way
   * - ``dr_*``
     - 365 ps each way, registered at the east edge
   * - AHB-Lite
     - 1.25 ns each way on ``hclk``
   * - partition ports
     - register to register across the boundary, each side taking at most 35% of the period, so the partition's own constraints give 65% of the period to the outside
   * - clock uncertainty
     - 25 ps setup, 8 ps hold, in every mode
   * - OCV
     - 5% early and late on cells and nets, 10% on the SRAMs, which have only a typical view
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold
   * - SLVT
     - at most 35% of instances, LVT free, no fractional-drive cells
   * - idle power
     - standard cells at most 15% of full load, with the clock running and no valid input
   * - SRAM power
     - 3 mW each, an estimate
   * - cells
     - 36,000 per partition and 32,000 in the top's own logic, counted at the first synthesis

The plan's 320,000 instances are these estimates, 8 x 36,000 + 32,000.
The first synthesis of both levels (r000) gave 19,393 cells in the partition and 63,775 in the top's own logic, so the corrected plan is 8 x 19,393 + 63,775 = 218,919 cells at synthesis.
Release 1.1 places 265,206 standard cells flat (8 x 22,353 and 86,382 in the top's own logic), 286,130 with taps, plus the 32 SRAMs.

Each flow stage carries a written setup margin that the signed run must meet.
The margins are derived from the endpoints that are critical at sign-off, over the runs of the current flow, and are given in the flow page with the repairs' own aims.

RTL freeze
----------

The RTL is frozen from run r009 on.
Its line and branch coverage in the sign-off command's bench runs is 100% in the partition and at least 99% at the top, against a bar of 90%, and CI measures coverage on every landing from here.
A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, which its commit and run record name.
