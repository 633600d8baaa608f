Bhilai-SpMV interface
=====================

Bhilai-SpMV computes y = A x for a sparse matrix A streamed in compressed-sparse-column order.
You feed it the matrix on the nonzero stream and the vector x on the vector stream, and it returns y on the drain.
Configuration and status are on an AHB-Lite slave port clocked by the fabric clock ``hclk``.
Everything else runs on the core clock ``clk`` (909 ps).
This page gives every rule that you need to drive the block or to verify it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low; release must be synchronous to ``hclk``
   * - ``nz_valid``, ``nz_ready``
     - in, out
     - 1
     - nonzero stream handshake
   * - ``nz_data``
     - in
     - 1024
     - 16 lanes of 64 bits
   * - ``nz_keep``
     - in
     - 16
     - lane present
   * - ``nz_last``
     - in
     - 1
     - last beat of the job
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1
     - vector stream handshake
   * - ``vec_data``
     - in
     - 256
     - eight FP32 entries of x
   * - ``vec_last``
     - in
     - 1
     - last vector beat of the job
   * - ``dr_valid``, ``dr_ready``
     - out, in
     - 1
     - drain handshake
   * - ``dr_data``
     - out
     - 512
     - sixteen FP32 entries of y
   * - ``dr_last``
     - out
     - 1
     - last drain beat of the job
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan chains (see Scan)

Every stream uses the usual valid/ready rule.
A beat is transferred at a rising edge of ``clk`` where valid and ready are both 1.
A source must hold valid and its data until the beat is taken, and the block never takes back a ready that it has raised except in reset.
Each ready output comes from a register, except that the reset forces it low at once (see Resets).

Nonzero stream
--------------

Lane i of a beat is ``nz_data[64i+63:64i]`` and is present when ``nz_keep[i]`` is 1.

.. list-table::
   :header-rows: 1

   * - bits of the lane
     - field
   * - 31:0
     - value, FP32
   * - 47:32
     - row, all 16 bits compared with N_ROWS
   * - 63:48
     - column

A job is the sequence of beats up to and including the beat with ``nz_last``.
The last beat may have ``nz_keep`` of zero, and so may any other beat.
A job that contains no present lane is legal, takes its whole vector, and drains zeros.

Within a job, columns must never decrease from lane to lane (in lane order) and from beat to beat.
The block does not trust this.
It keeps the highest column that it has accepted so far in the job, and a present lane is dropped when any of these holds:

- its row is N_ROWS or more (ERROR.ROW),
- its column is N_COLS or more (ERROR.COL),
- its column is below the highest column accepted so far in the job (ERROR.ORDER),
- its column lies in a vector beat that never arrived because ``vec_last`` came early (ERROR.VEC), judged only for a lane that passes the other three checks.

The highest accepted column starts at 0 in every job, and a lane whose column equals it is accepted.
Lanes are judged in order, so a lane is compared with the earlier lanes of its own beat too.
Absent lanes and lanes dropped for ROW, COL or ORDER never change the highest accepted column.
A lane dropped for VEC has already raised it, because the column checks are made before the vector's length is known.
A dropped lane adds one to DROPPED, however many of the conditions hold, and sets the ERROR bit of every condition that holds.
A drop is counted in DROPPED and ERROR after its beat is taken (a VEC drop after ``vec_last``) and before the job's first drain beat.
The first three conditions are judged against the N_ROWS and N_COLS that the job sampled.

The nonzeros of a job are applied to their rows in stream order: beat by beat, and within a beat in lane order.
Two lanes of one beat may name the same row, and the later lane is added after the earlier one.
Because FP32 addition is not associative, this order is part of the result, and the drain is bit-exact to it.

Vector stream
-------------

Beat k of a job's vector carries x[8k] to x[8k+7], entry i at ``vec_data[32i+31:32i]``.
A job's vector must have exactly ceil(N_COLS/8) beats, the last one marked by ``vec_last``.
Vector beats are accepted only while a job is open: from the cycle after the job's first nonzero beat is accepted until its ``vec_last`` is taken.
``vec_ready`` is therefore low between jobs.

If ``vec_last`` comes on an earlier beat, ERROR.VEC is set (even when no lane is dropped), and every later lane of the job whose column lies beyond the received beats is dropped and counted.
If the vector is longer, ERROR.VEC is set when beat ceil(N_COLS/8) - 1, the last expected, is taken without ``vec_last``, and the block takes and discards beats up to ``vec_last``.
In both cases the next job starts in step with its own vector.

Job end and drain
-----------------

A job ends when both its ``nz_last`` beat and its ``vec_last`` beat have been taken and every accepted lane has been added to its row.
``nz_ready`` is low from the ``nz_last`` beat until the job's last drain beat is taken.
The drain then sends ceil(N_ROWS/16) beats.
Beat k carries y[16k] to y[16k+15], entry i at ``dr_data[32i+31:32i]``, and ``dr_last`` marks the last beat.
Entries of the last beat whose rows are N_ROWS or more read as +0.0 (0x00000000).
A row that received no accepted lane reads +0.0.
The block clears every row as it is drained, so each job starts from +0.0 in every row.
``dr_ready`` may fall in any cycle, and ``dr_valid`` and ``dr_data`` then hold.

Arithmetic
----------

Arithmetic is IEEE 754 binary32 with round to nearest, ties to even, with these exceptions:

- a subnormal input is read as zero of the same sign,
- the product x times value is rounded to 24 significant bits with an unbounded exponent, and then replaced by zero of the same sign if its magnitude is below 2^-126,
- the product is rounded before it is added,
- a sum whose magnitude is below 2^-126 is replaced by zero of the same sign,
- every NaN result is 0x7FC00000, and a NaN input gives 0x7FC00000,
- sums start at +0.0.

So 0x3F7FFFFF times 0x00800000 gives +0.0 (the exact product 2^-126 - 2^-150 rounds to 2^-126 only if the exponent were bounded).
Overflow gives infinity of the right sign, infinity times zero gives NaN, and the sum of two infinities of opposite sign gives NaN.
An exact zero sum of two nonzero terms is +0.0, and -0.0 plus -0.0 is -0.0.

Registers
---------

Registers are 32 bits wide at word addresses of ``haddr``.
N_ROWS and N_COLS hold the value minus one, so every field value is legal.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x53504D56
     - constant
   * - 0x004
     - N_ROWS
     - RW
     - 0x00001FFF
     - 12:0, number of rows minus one (1 to 8192 rows)
   * - 0x008
     - N_COLS
     - RW
     - 0x0000FFFF
     - 15:0, number of columns minus one (1 to 65536 columns)
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - 0 READY, 1 BUSY, 2 ERROR
   * - 0x010
     - ERROR
     - RW1C
     - 0x00000000
     - 0 ROW, 1 COL, 2 ORDER, 3 VEC, sticky
   * - 0x014
     - DROPPED
     - RO, write clears
     - 0x00000000
     - 31:0, lanes dropped, saturating
   * - 0x018
     - JOBS
     - RO
     - 0x00000000
     - 31:0, jobs whose last drain beat was taken, wrapping

Bits not listed read 0 and ignore writes.
Addresses not listed read 0, ignore writes and respond OKAY to aligned transfers of up to a word.
READY is 1 when the core is out of reset, every partition has cleared its banks and the core holds a copy of the configuration.
After ``hresetn``, READY is 0 from the moment the core sees the reset until the new copy arrives.
BUSY is 1 from the first nonzero beat of a job until its last drain beat is taken.
ERROR in STATUS is the OR of the ERROR register's bits.

Each job samples N_ROWS and N_COLS when its first nonzero beat is accepted and keeps them to its end.
A write to N_ROWS or N_COLS during a job therefore applies to the next job.

The core keeps its own copy of N_ROWS and N_COLS.
A write to N_ROWS, N_COLS, ERROR or DROPPED is sent to the core, and its data phase is held with ``hreadyout`` low until the core has applied it and a copy of the core's state taken after that has arrived.
A job whose first beat is taken after such a write has completed is therefore sure to use the new value.
While ``rst_n`` holds the core in reset, such a write completes without waiting, since the core takes a full copy when it leaves reset.
The port learns of the core reset through a synchronizer, so a write that starts within 3 ``hclk`` cycles of ``rst_n`` falling may still wait for up to 3 more.
A write to a free channel waits 5 to 15 ``hclk`` cycles.

STATUS, ERROR, DROPPED and JOBS are copies of the core's state, refreshed continuously, and every copy is taken up whatever the write traffic.
A read returns the core's state as it was at most 16 ``hclk`` cycles plus 8 ``clk`` cycles earlier, counted back from the ``hclk`` edge that ends its data phase, in edges of each clock.
While the core is in reset they read as zero.
After either reset, a read of them is held with ``hreadyout`` low until the first copy of the core's state taken after the reset has arrived (after ``rst_n``, for at most 6 ``hclk`` cycles where ``hclk`` runs through the pulse, and 8 where it was stopped), so that a read never returns the reset value of a count that the core has kept, nor a count from before a core reset.
The exception is a read whose data phase ends at one of the first 3 ``hclk`` edges after ``rst_n`` falls, which may still return the copy from before the reset, also where ``hclk`` was stopped through the whole pulse and those edges come after it restarts.
A clear of ERROR or DROPPED that meets a new error or drop in the same core cycle is applied first, so the new event is kept.
A copy that was taken before a clear never restores the cleared bits.

AHB-Lite transfers
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - transfer
     - response
   * - IDLE or BUSY, or ``hsel`` low
     - OKAY, no wait state, no effect
   * - read, byte, halfword or word, aligned
     - OKAY, the whole word on ``hrdata``, no wait state but after a reset (see Registers)
   * - write, byte, halfword or word, aligned, to N_ROWS, N_COLS, ERROR or DROPPED
     - OKAY once the core has applied it (see Registers); only the addressed byte lanes are written
   * - write to ID, STATUS, JOBS or an unlisted address
     - OKAY, no wait state, no effect
   * - ``hsize`` above word, or an address not aligned to ``hsize``
     - ERROR at once, the usual two-cycle response, no effect

``hburst``, ``hprot`` and ``hmastlock`` are ignored, so bursts are taken as single transfers.
A transfer starts in a cycle where ``hsel``, ``hready`` and ``htrans[1]`` are 1.
Back-to-back transfers are allowed, and a read that follows a write to the same register returns the written value.
A write of ERROR clears each bit written as 1.
A write of DROPPED of any size and data clears the whole counter.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - two lanes of one beat, or of different beats, on one row
     - added in stream order, the later lane after the earlier one
   * - lanes on rows l and l+1 of one partition (the two halves of one word) close together
     - each half is written alone under the write mask, so neither sum is disturbed
   * - lanes on different rows of one bank
     - the partition issues them in different cycles, in any order, because the rows are independent
   * - a lane that follows an earlier lane of its row within the read-modify-write loop
     - it waits until the earlier sum is written, so it reads the new sum
   * - the drain's clear of a word and the next job's first lane to it
     - cannot meet, since ``nz_ready`` is low until the last drain beat is taken
   * - a write of N_ROWS or N_COLS during a job
     - applies to the next job
   * - a write of N_ROWS or N_COLS while an earlier copy is still on its way to the core
     - waits, and the core ends with the later value
   * - a write of ERROR or DROPPED that meets a new error or drop
     - the clear is applied first and the new event is kept
   * - an AHB read of a register during another's write wait
     - cannot meet, since AHB-Lite has one transfer in its data phase at a time
   * - ``rst_n`` during a configuration copy
     - the copy is dropped, and the core fetches a new one after release
   * - ``hresetn`` during a configuration copy
     - the core discards the interrupted copy and fetches the reset values after release
   * - ``rst_n`` and ``hresetn`` together
     - both of the above, in either order of release

Resets
------

Both resets are active low and are asserted asynchronously.
Each is released inside the block through a synchronizer of its own domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - ``nz_ready``, ``vec_ready`` and ``dr_valid`` fall at once. Every lane, sum, error bit and count of the core is lost. After release, every partition clears its banks (128 cycles) and the core fetches a full copy of the configuration. ``nz_ready`` stays low until both are done. The AHB registers keep their values.
   * - ``hresetn`` alone
     - 8 ``hclk`` cycles
     - The registers return to their reset values and the AHB port forgets any transfer. The core sees the reset within 3 ``clk`` cycles of its fall (READY falls then) and lowers ``nz_ready`` one cycle later, so a job whose first beat is taken up to the 4th ``clk`` edge after the fall still uses the old values. After release the core fetches a full copy of the reset configuration, and between jobs ``nz_ready`` stays low until the copy arrives. A running job keeps the values that it sampled. The core's error bits and counts are kept.
   * - both
     - the longer of the two
     - both of the above

An AHB transfer may start in the first ``hclk`` cycle after ``hresetn`` rises.
Its address phase is always taken, and its data phase is held with ``hreadyout`` low until the rest of the port has left reset.
The first beat on a stream can be taken in the first cycle in which the ready rises.
The minimum length counts edges of the reset's own clock, which must run while its reset is asserted; the other clock may run or stop.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``nz_*``
     - ``clk``
     - 455 ps
     - 455 ps
   * - ``vec_*``
     - ``clk``
     - 410 ps
     - 410 ps
   * - ``dr_*``
     - ``clk``
     - 365 ps
     - 365 ps
   * - AHB-Lite
     - ``hclk``
     - 1.25 ns
     - 1.25 ns

Every stream input is registered at the edge of the block, and every stream output comes from a register.

Scan
----

``scan_en`` at 1 shifts every chain by one bit at each rising edge of its clock, and at 0 the chains capture.
``scan_in[4p+c]`` and ``scan_out[4p+c]`` are chain c of partition ``u_part<p>`` (p from 0 to 7, c from 0 to 3).
Chains 32 to 38 hold the top's core-clock registers and chain 39 its fabric-clock registers.
The chains invert: a bit enters at ``scan_in`` and appears at ``scan_out`` inverted once for each odd number of inversions along the chain, which the scan test reads from the netlist.
Synchronizer and reset-synchronizer registers are on no chain.

Partition interface
-------------------

``spmv_part`` is hardened once and placed eight times.
Every input goes straight to a register, and every output comes from a register.
The top drives each input from a register and takes each output into a register, so that each side of the boundary uses at most 35% of the period.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, asserted asynchronously and released at a ``clk`` edge; the partition synchronizes its release again
   * - ``wake``
     - in
     - 1
     - 1 in every cycle that is followed by a cycle in which ``lane_valid``, ``end_mark`` or ``drain_req`` is not zero
   * - ``lane_valid``
     - in
     - 3
     - lane present
   * - ``lane_row``
     - in
     - 30
     - local row of lane j at bits 10j+9:10j
   * - ``lane_value``
     - in
     - 96
     - FP32 matrix value of lane j at bits 32j+31:32j
   * - ``lane_x``
     - in
     - 96
     - FP32 vector entry of lane j at bits 32j+31:32j
   * - ``end_mark``
     - in
     - 1
     - end of the job, after the lanes of the same cycle
   * - ``drain_req``
     - in
     - 1
     - read drain word ``drain_index``
   * - ``drain_index``
     - in
     - 9
     - drain beat k
   * - ``credit``
     - out
     - 2
     - queue entries freed in this cycle, 0 to PIPES
   * - ``done``
     - out
     - 1
     - one-cycle pulse when every lane received before the end marker has been written
   * - ``ready``
     - out
     - 1
     - the banks are cleared after reset
   * - ``drain_valid``
     - out
     - 1
     - drain word valid
   * - ``drain_data``
     - out
     - 64
     - local row 2k at bits 31:0, local row 2k+1 at bits 63:32
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - four scan chains

Lanes of one cycle are in stream order from lane 0 to lane 2, and cycles are in stream order.
The top never sends a partition more lanes than it holds credits for.
Each partition starts with 32 credits (its queue depth) after reset, and the top counts them.
When ``drain_req`` is 1 at the pins in cycle t, ``drain_valid`` is 1 at the pins in cycle t+3 with that word, and the word is then cleared.
The top issues drain requests only after every partition has pulsed ``done``, and never in a cycle with lanes or an end marker.
Local row l is in bank l[2:1], word l[9:3], half l[0].
