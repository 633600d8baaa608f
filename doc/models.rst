Protocol models
===============

Two Murphi models check the rules by which a partition orders its updates and by which the top talks to its partitions.
They are checked with Rumur at the smallest sizes at which requests collide, and the findings below are part of the specification.
You run them with ``make model``, which needs the ``rumur`` package and a C compiler and takes about three and a half minutes.
``make model-fault`` runs two deliberately broken copies and passes only if each gives its expected counterexample.
Both targets are defined in ``model/murphi/model.mk`` and write to ``build/murphi``.

Every verifier is generated with two threads and compiled with ``cc -O2 -mcx16 -pthread``.
Idle fields (an empty stage's row, index and data) are undefined so that empty slots do not multiply the states.

Scheduler and read-modify-write loop
------------------------------------

``spmv_rmw.m`` follows one partition cycle by cycle from the crossbar port to the banks.
Each rule firing is one ``clk`` edge, and its arguments are the lanes that arrive at that edge.
The model holds:

- the input queue, written with up to 3 lanes an edge and read by up to ``PIPES`` products an edge,
- the multiplier as a delay stage of ``PIPES`` slots,
- the scheduler's window in age order, each entry with its row, its index in the row's order and its hazard bits,
- the issue history, which is the first six loop stages of both pipes,
- the loop stages from edge 0 to edge 6 for each pipe, with the write at edge 7,
- the banks, each word with two halves.

A word's read at edge 1 returns the array as it was before any write at the same edge, and a write changes only its own half.
Data is abstract.
Update k of a row (counted in stream order within the row) must read k from its half and writes k + 1, so a lost, repeated or reordered update always shows as a wrong read.

.. list-table:: Model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - pipes
     - 2
     - ``PIPES`` (2)
   * - banks
     - 2
     - 4
   * - local rows
     - 3 (rows 0 and 1 share a word, row 2 is in the other bank)
     - 1,024
   * - input queue
     - 3 entries
     - 32 entries
   * - multiplier
     - 1 stage
     - 3 stages
   * - window
     - 4 entries
     - 8 entries
   * - hazard window
     - 6 cycles
     - 6 cycles
   * - updates per job
     - 6
     - unbounded

The checker asserts these properties:

- every pick is outside the hazard window of its row, against the full issue history,
- the two picks of a cycle are different entries, and their banks differ,
- no pick overtakes an older update of its row in the queue or the window,
- every read returns its row's value with every earlier update applied,
- two reads never meet one bank at one edge, and neither do two writes,
- the write data of update k is k + 1,
- every update is held in exactly one place (queue, multiplier, window or one pipe's stage) until it is written, and never afterwards,
- the window stays in age order and never overflows, and the queue never overflows,
- every entry's hazard bits equal a direct compare of its row against the issue history,
- the oldest waiting update issues within 6 cycles, so no update starves,
- when the job's last update is written, every row holds its full count, and no state other than a finished job lacks a successor (deadlock).

The checked run explores 1,597,595 states in about 145 s and about 120 MB.

Links between the top and the partitions
----------------------------------------

``spmv_links.m`` models two partitions and the top's side of their ports, one rule firing per ``clk`` edge.
The top holds a dispatch buffer and a credit counter for each partition, the broadcast slot and the port register as two output stages, three register stages on the credit return, the done capture registers, the drain request logic and a skid buffer.
Each partition holds its clock enable flop, the clear sweep, the queue, the work behind it as two stages, its credit and done output registers, the end marker flag and the drain read pipeline.
Lanes are counted, not identified.
A message that a state does not expect stops the check with an error: lanes, an end marker or a drain request while the partition's clock is stopped, lanes into a full queue or before the banks are cleared, a second end marker or done, a drain request before done, and a drain reply in any cycle other than 3 cycles after its request.

.. list-table:: Model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - partitions
     - 2
     - 8
   * - lanes a cycle
     - 3
     - 3
   * - queue depth and starting credits
     - 3
     - 32
   * - credit loop
     - 8 cycles
     - at most 8 cycles
   * - lanes per partition and job
     - at most 4
     - unbounded
   * - work behind the queue
     - 2 stages
     - multiplier, window and loop
   * - drain words
     - 3
     - ceil(N_ROWS/16)
   * - drain request to reply at the pins
     - 3 cycles
     - 3 cycles
   * - skid buffer
     - 2 words
     - sized to the request loop
   * - clear sweep
     - 2 cycles
     - 128 cycles

The credit loop counts the dispatch decision, the slot, the port register, the queue write, the pop with its credit register and three top stages before the counter.
The stream can take lanes in any cycle of an open job and can end the nonzero and vector streams in either order, and the drain sink can stall in any cycle.
The checker asserts these properties:

- the top's credits never exceed the queue depth, and credits plus lanes and credits in flight always equal the depth,
- every accepted lane is in exactly one place until it is written, so no lane is lost or repeated, and at the end of a job every partition has written exactly the lanes that it was sent,
- the top requests a drain word only after every partition's done has been captured, and never in a cycle with lanes or an end marker,
- every drain reply comes exactly 3 cycles after its request, and the skid buffer never overflows,
- every job drains and the next one starts, because no state lacks a way forward (deadlock).

R4 is covered because the stream may stop sending to one partition long before ``nz_last``, so that partition's clock stops, and its end marker must still be clocked in.
The checked run explores 1,092,332 states in about 45 s and under 60 MB.

Decisions recorded in the specification
---------------------------------------

The plan leaves these points open, and the models fix them as stated.
The RTL must follow them or the models must be changed with it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - point
     - rule
   * - pick order
     - The first pick is the oldest eligible entry. The second is the oldest eligible entry in another bank. The older pick goes to pipe 0.
   * - hazard state
     - Each entry holds registered hazard state for the issues 2 to 6 cycles back, and the pick adds a live compare against the issue register (last cycle's picks). The model keeps five bits, and a countdown loaded with 5 is equivalent. A new entry's state is computed from the issue history in the cycle before it enters.
   * - window entry
     - A product enters the window and can be picked at the next edge at the earliest. No product bypasses the window.
   * - queue pop
     - The queue pops into the multiplier only while the waiting entries, the products in flight and the new pops fit in the window, counted from registered state. Picks of the same cycle free no space until the next cycle.
   * - lane capture
     - The model writes lanes from the pins straight into the queue. An input register in front of the queue is equally correct if its valid bits count as work, but it adds a cycle to the credit loop.
   * - clock enable
     - The gate is open in the cycle after ``wake`` and in the cycle after that, which the enable flop gets by sampling ``lane_valid``, ``end_mark`` and ``drain_req`` at the pins or by a second register on ``wake``. It is also held by the clear sweep, a non-empty queue, window or loop stage, an end marker that has not yet produced done, and the drain read pipeline. The credit and done registers need no term of their own, because the work that set them keeps the clock for one more cycle.
   * - end marker
     - The top sends the end marker to every partition in the first cycle in which both ``nz_last`` and ``vec_last`` have been taken and no lane waits for credits. It may share a cycle with the last lanes.
   * - drain requests
     - The top requests a word only while the buffered words and the requests in flight are fewer than the skid buffer's size.

Findings
--------

The models found one fault in the plan's rules.
The plan sets the partition's enable from ``wake`` and from its own work, and ``wake`` is 1 only in the cycle before a message.
Read that way, nothing holds the clock in the cycle after an isolated message is captured.
For lanes and the end marker this costs a cycle.
For a drain request it breaks the stated latency, because the reply reaches the pins 4 cycles after the request instead of 3 and the top merges it with the wrong beat.
An isolated request occurs whenever the sink stalls long enough to fill the skid buffer and then takes one beat.
The fix is the enable rule in the table above, and ``make model-fault`` keeps the failing variant.

The shortest trace in the model:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - event
   * - 0 to 3
     - clear sweep, both partitions report ready
   * - 4, 5
     - one lane for partition 0 and two for partition 1, ``vec_last`` at 4
   * - 8
     - ``nz_last``
   * - 9 to 14
     - end marker in the slot at 9 and at the pins at 10, both done pulses captured at 13, both clocks stopped, drain from 14
   * - 15, 16
     - two drain requests, both replies 3 cycles later, the skid buffer full with the sink stalled
   * - 21
     - the sink takes one beat
   * - 22 to 24
     - the third request goes alone, reaches the pins at 23 and is captured at 24
   * - 24 to 27
     - the enable is low in cycle 24, so the reply reaches the pins at 27 instead of 26

The fault run of the scheduler model shortens the hazard window to 5 cycles.
Two lanes for local row 0, 6 cycles apart at an idle partition, then issue 6 cycles apart.
The second read meets the first write at the same edge, gets the old value and loses the first update (``read misses an earlier update of its row``).
This shows that the 6-cycle window is needed because a same-edge read returns the old word.

Testbench cases
---------------

Each counterexample becomes a directed case of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - case
     - lanes
     - expected result
   * - row hazard edge
     - N_ROWS 16, N_COLS 16. Beat 0 has one lane (row 0, column 0, value 1.0). Then ``g`` beats with ``nz_keep`` of zero. Then one lane (row 0, column 1, value 2.0) with ``nz_last``. x is 1.0 everywhere. Repeat for ``g`` from 0 to 10, and again with the second lane on row 8 (local row 1, the other half of the word).
     - y[0] is 3.0 (0x40400000) in every run, and 2.0 at y[8] with 1.0 at y[0] in the second set. Every other entry is +0.0.
   * - isolated drain request
     - N_ROWS 48, N_COLS 8, one lane for each of rows 0 to 7 (value 1.0, column 0), x[0] of 2.0. Hold ``dr_ready`` low for 20 cycles after ``dr_valid`` rises, then raise it for one cycle in every 8 until ``dr_last``.
     - Three drain beats, y[0] to y[7] of 2.0 and +0.0 elsewhere, ``dr_last`` on the third, no beat repeated. A partition-side assertion checks that ``drain_valid`` follows ``drain_req`` by exactly 3 cycles.

What the models leave out
-------------------------

The models check ordering, ownership and deadlock, not arithmetic, and hold no FP32 values.
The scheduler model has a 1-stage multiplier, a 4-entry window and a 3-entry queue. A 3-stage multiplier took the state space past 3 million states and past five minutes, so it was cut down. Because the multiplier only delays products in order, the shorter pipe gives the window every arrival pattern that the longer one can.
It also leaves out ``PIPES`` of 1, rows in different words of one bank, the drain and the clear-behind-read writes, reset, and clock gating.
The links model counts lanes instead of naming them, so the order of lanes within a partition is left to the scheduler model and to the crossbar tests of R1.
It models reset only as the starting state, with no reset during a job, and leaves out the AHB port, the configuration copy, the pairing of the vector stream and the dispatch rule across 16 lanes (R1, R10).
Its skid buffer holds 2 words, which checks the request rule but not the throughput of the drain.
