// Bhilai-SpMV partition testbench

`timescale 1ns/1ps

module spmv_part_tb;

  import spmv_pkg::*;
  import spmv_tb_pkg::*;

  localparam int ROWS = 1024;
  localparam int WORDS = 512;
  localparam int CLEAR_CYCLES = 128;
  localparam int RESET_CYCLES = 16;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime STALL_LIMIT_NS = 20000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // partition ports
  logic                                 wake;
  logic [PORT_LANES-1:0]                lane_valid;
  logic [PORT_LANES*LOCAL_ROW_BITS-1:0] lane_row;
  logic [PORT_LANES*32-1:0]             lane_value;
  logic [PORT_LANES*32-1:0]             lane_x;
  logic                                 end_mark;
  logic                                 drain_req;
  logic [DRAIN_INDEX_BITS-1:0]          drain_index;
  logic [1:0]                           credit;
  logic                                 done;
  logic                                 ready;
  logic                                 drain_valid;
  logic [63:0]                          drain_data;
  logic                                 scan_en = 1'b0;
  logic [PART_CHAINS-1:0]               scan_in = '0;
  logic [PART_CHAINS-1:0]               scan_out;

  spmv_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .wake        (wake),
    .lane_valid  (lane_valid),
    .lane_row    (lane_row),
    .lane_value  (lane_value),
    .lane_x      (lane_x),
    .end_mark    (end_mark),
    .drain_req   (drain_req),
    .drain_index (drain_index),
    .credit      (credit),
    .done        (done),
    .ready       (ready),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int seed = 1;
  real clk_period_ns = 0.909;
  logic [31:0] random_state = 32'h9;

  // expected sums
  logic [31:0] sums [ROWS];

  // the cycle after the current one, so that wake leads it by one cycle
  logic [PORT_LANES-1:0]                next_valid = '0;
  logic [PORT_LANES*LOCAL_ROW_BITS-1:0] next_row = '0;
  logic [PORT_LANES*32-1:0]             next_value = '0;
  logic [PORT_LANES*32-1:0]             next_x = '0;
  logic                                 next_end = 1'b0;
  logic                                 next_drain = 1'b0;
  logic [DRAIN_INDEX_BITS-1:0]          next_index = '0;

  // credits held by the bench
  int credits = 0;
  int min_credits = QUEUE_DEPTH;
  bit counting = 0;

  // drain words in flight, oldest first
  logic [63:0] drain_expected [WORDS];
  int drain_word [WORDS];
  int drain_head = 0;
  int drain_tail = 0;
  logic [3:0] drain_pipe = '0;
  int drain_pipe_word [4];

  // observed outputs
  int done_pulses = 0;
  longint done_cycle = 0;
  longint ready_cycle = -1;
  longint release_cycle = 0;
  bit armed = 0;
  bit in_reset = 1;
  logic previous_done = 1'b0;
  int progress = 0;
  bit stop_traffic = 0;
  longint stop_cycle = -1;

  initial begin
    int total_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.909;
    end
    total_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    forever begin
      #((total_ps - total_ps / 2) / 1000.0);
      clk = 1'b1;
      #((total_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    wake = 1'b0;
    lane_valid = '0;
    lane_row = '0;
    lane_value = '0;
    lane_x = '0;
    end_mark = 1'b0;
    drain_req = 1'b0;
    drain_index = '0;
  end

  // stop a run that makes no progress
  initial begin
    int previous;
    realtime last_change;
    previous = 0;
    last_change = 0;
    forever begin
      #1000;
      if (progress != previous) begin
        previous = progress;
        last_change = $realtime;
      end else if ($realtime - last_change > STALL_LIMIT_NS) begin
        $display("watchdog: no progress for %0.0f ns", STALL_LIMIT_NS);
        fail("watchdog expired");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    $display("[%t] partition bench: %0d clk cycles", $realtime, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int draw(input int limit);
    return random_below(random_state, limit);
  endfunction

  // check the outputs at every edge
  always @(posedge clk) begin
    cycle++;
    if (!in_reset && armed) begin
      if ($isunknown(ready) || $isunknown(done) || $isunknown(credit) || $isunknown(drain_valid)) begin
        fail($sformatf("unknown output: ready %b done %b credit %b drain_valid %b", ready, done, credit, drain_valid));
      end

      // ready after the clear sweep, and held
      if (ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
        if (cycle - release_cycle < CLEAR_CYCLES) begin
          fail($sformatf("ready %0d cycles after rst_n release, before a 128-cycle clear sweep", cycle - release_cycle));
        end
        $display("[%t] ready %0d cycles after rst_n release", $realtime, cycle - release_cycle);
      end
      if (ready_cycle >= 0 && ready !== 1'b1) begin
        fail("ready fell outside reset");
      end
      if (ready_cycle < 0 && (credit !== 2'd0 || done !== 1'b0 || drain_valid !== 1'b0)) begin
        fail($sformatf("credit %0d done %b drain_valid %b before ready", credit, done, drain_valid));
      end

      // credits come back only for lanes sent
      if (counting) begin
        if (credit > PIPES) begin
          fail($sformatf("credit %0d above PIPES", credit));
        end
        credits += int'(credit);
        if (credit != 0) begin
          progress++;
        end
        if (credits > QUEUE_DEPTH) begin
          fail($sformatf("%0d credits held, more than the queue depth of %0d", credits, QUEUE_DEPTH));
          credits = QUEUE_DEPTH;
        end
      end

      // done is a one-cycle pulse
      if (done === 1'b1) begin
        done_pulses++;
        done_cycle = cycle;
        progress++;
        if (previous_done === 1'b1) begin
          fail("done high for more than one cycle");
        end
      end

      // drain_valid exactly three cycles after each request, with the word
      if (drain_pipe[2]) begin
        if (drain_valid !== 1'b1) begin
          fail($sformatf("drain_valid low three cycles after drain_req of word %0d", drain_pipe_word[2]));
        end else if (drain_data !== drain_expected[drain_head % WORDS]) begin
          fail($sformatf("drain word %0d (local rows %0d and %0d): drain_data %016h, expected %016h",
                         drain_pipe_word[2], 2 * drain_pipe_word[2], 2 * drain_pipe_word[2] + 1, drain_data,
                         drain_expected[drain_head % WORDS]));
        end
        drain_head++;
        progress++;
      end else if (drain_valid === 1'b1) begin
        fail("drain_valid without a drain_req three cycles before");
      end
    end
    previous_done = done;
    drain_pipe = {drain_pipe[2:0], drain_req === 1'b1 && !in_reset};
    drain_pipe_word[3] = drain_pipe_word[2];
    drain_pipe_word[2] = drain_pipe_word[1];
    drain_pipe_word[1] = drain_pipe_word[0];
    drain_pipe_word[0] = int'(drain_index);
  end

  // stop the traffic of a job at a chosen cycle
  always @(posedge clk) begin
    if (stop_cycle >= 0 && cycle >= stop_cycle) begin
      stop_traffic = 1;
    end
  end

  // move the staged cycle to the pins and stage the next one
  task automatic step(input logic [PORT_LANES-1:0] valid, input logic [PORT_LANES*LOCAL_ROW_BITS-1:0] rows,
                      input logic [PORT_LANES*32-1:0] values, input logic [PORT_LANES*32-1:0] xs,
                      input logic end_flag, input logic drain_flag, input logic [DRAIN_INDEX_BITS-1:0] index);
    @(posedge clk);
    #(DRIVE_DELAY);
    lane_valid = next_valid;
    lane_row = next_row;
    lane_value = next_value;
    lane_x = next_x;
    end_mark = next_end;
    drain_req = next_drain;
    drain_index = next_index;
    next_valid = valid;
    next_row = rows;
    next_value = values;
    next_x = xs;
    next_end = end_flag;
    next_drain = drain_flag;
    next_index = index;
    wake = valid != 0 || end_flag || drain_flag;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step('0, '0, '0, '0, 1'b0, 1'b0, '0);
    end
  endtask

  // one cycle of up to three lanes, applied to the model in lane order
  task automatic send(input int count, input int rows [3], input logic [31:0] values [3], input logic [31:0] xs [3],
                      input bit end_flag);
    logic [PORT_LANES-1:0] valid;
    logic [PORT_LANES*LOCAL_ROW_BITS-1:0] row_bits;
    logic [PORT_LANES*32-1:0] value_bits;
    logic [PORT_LANES*32-1:0] x_bits;
    while (credits < count) begin
      idle(1);
    end
    valid = '0;
    row_bits = '0;
    value_bits = '0;
    x_bits = '0;
    for (int j = 0; j < count; j++) begin
      valid[j] = 1'b1;
      row_bits[LOCAL_ROW_BITS*j +: LOCAL_ROW_BITS] = LOCAL_ROW_BITS'(rows[j]);
      value_bits[32*j +: 32] = values[j];
      x_bits[32*j +: 32] = xs[j];
      sums[rows[j]] = fp_add(sums[rows[j]], fp_mul(values[j], xs[j]));
    end
    for (int j = count; j < PORT_LANES; j++) begin
      row_bits[LOCAL_ROW_BITS*j +: LOCAL_ROW_BITS] = LOCAL_ROW_BITS'(draw(ROWS));
      value_bits[32*j +: 32] = random_step(random_state);
      x_bits[32*j +: 32] = random_step(random_state);
    end
    credits -= count;
    if (credits < min_credits) begin
      min_credits = credits;
    end
    progress++;
    step(valid, row_bits, value_bits, x_bits, end_flag, 1'b0, '0);
  endtask

  task automatic send_one(input int row, input longint value, input longint x);
    int rows [3];
    logic [31:0] values [3];
    logic [31:0] xs [3];
    rows = '{row, 0, 0};
    values = '{single_of_integer(value), 0, 0};
    xs = '{single_of_integer(x), 0, 0};
    send(1, rows, values, xs, 1'b0);
  endtask

  // wait for done and for every credit
  task automatic wait_done(input string name, input int pulses);
    where = name;
    while (done_pulses == pulses) begin
      idle(1);
    end
    idle(4);
    if (done_pulses != pulses + 1) begin
      fail($sformatf("%s: %0d done pulses for one end marker", name, done_pulses - pulses));
    end
    if (credits != QUEUE_DEPTH) begin
      fail($sformatf("%s: %0d credits held after done, expected %0d", name, credits, QUEUE_DEPTH));
    end
  endtask

  task automatic end_job(input string name);
    int pulses;
    pulses = done_pulses;
    step('0, '0, '0, '0, 1'b1, 1'b0, '0);
    wait_done(name, pulses);
  endtask

  // request every word with random gaps and compare, clearing the model behind
  task automatic drain_all(input string name, input int max_gap, input bit shuffled = 0);
    int order [WORDS];
    int other;
    int k;
    where = name;
    $display("[%t] %s: drain%s", $realtime, name, shuffled ? " in a random order" : "");
    for (int i = 0; i < WORDS; i++) begin
      order[i] = i;
    end
    if (shuffled) begin
      for (int i = WORDS - 1; i > 0; i--) begin
        other = draw(i + 1);
        k = order[i];
        order[i] = order[other];
        order[other] = k;
      end
    end
    for (int i = 0; i < WORDS; i++) begin
      k = order[i];
      drain_expected[drain_tail % WORDS] = {sums[2 * k + 1], sums[2 * k]};
      drain_tail++;
      sums[2 * k] = 32'h0;
      sums[2 * k + 1] = 32'h0;
      step('0, '0, '0, '0, 1'b0, 1'b1, DRAIN_INDEX_BITS'(k));
      if (max_gap > 0 && draw(3) == 0) begin
        idle(draw(max_gap + 1));
      end
    end
    idle(8);
    if (drain_head != drain_tail) begin
      fail($sformatf("%s: %0d drain words never returned", name, drain_tail - drain_head));
      drain_head = drain_tail;
    end
  endtask

  task automatic reset_partition(input int cycles, input bit mid_traffic);
    if (mid_traffic) begin
      #(draw(800) / 1000.0 + 0.05);
    end
    rst_n = 1'b0;
    in_reset = 1;
    counting = 0;
    drain_pipe = '0;
    #(DRIVE_DELAY);
    next_valid = '0;
    next_end = 1'b0;
    next_drain = 1'b0;
    lane_valid = '0;
    end_mark = 1'b0;
    drain_req = 1'b0;
    wake = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    in_reset = 0;
    release_cycle = cycle;
    ready_cycle = -1;
    for (int r = 0; r < ROWS; r++) begin
      sums[r] = 32'h0;
    end
    drain_head = 0;
    drain_tail = 0;
    credits = QUEUE_DEPTH;
    min_credits = QUEUE_DEPTH;
    counting = 1;
    while (ready !== 1'b1) begin
      if (cycle - release_cycle > 4 * CLEAR_CYCLES) begin
        fail("ready not set after reset");
        finish_run();
      end
      idle(1);
      progress++;
    end
  endtask

  // one row, back to back, with sums that depend on the order
  task automatic test_one_row(input int row, input int updates);
    longint start;
    longint cycles;
    int rows [3];
    logic [31:0] values [3];
    logic [31:0] xs [3];
    int count;
    int left;
    where = $sformatf("row %0d back to back", row);
    $display("[%t] row %0d: %0d updates back to back", $realtime, row, updates);
    rows = '{row, row, row};
    send_one(row, 64'd16777216, 1);
    start = cycle;
    left = updates;
    while (left > 0) begin
      count = left < 3 ? left : 3;
      for (int j = 0; j < 3; j++) begin
        values[j] = single_of_integer((draw(2) == 0) ? longint'(1 + draw(3)) : -longint'(1 + draw(3)));
        xs[j] = single_of_integer(longint'(1 + 2 * draw(2)));
      end
      send(count, rows, values, xs, 1'b0);
      left -= count;
    end
    end_job($sformatf("row %0d", row));
    cycles = done_cycle - start;
    $display("[%t] row %0d: %0d updates written in %0d cycles, fewest credits %0d", $realtime, row, updates + 1,
             cycles, min_credits);
    if (cycles > 7 * (updates + 1) + 64) begin
      fail($sformatf("one row took %0d cycles for %0d updates, more than the 7-cycle loop allows", cycles, updates + 1));
    end
    if (min_credits != 0) begin
      fail("the queue never filled");
    end
  endtask

  // One lane a cycle on one row keeps the queue from pairing its reads, so the first multiplier
  // fills every window entry in turn while the earlier updates wait for the loop.
  task automatic test_one_row_single(input int row, input int updates);
    where = $sformatf("row %0d one lane a cycle", row);
    $display("[%t] row %0d: %0d updates one lane a cycle", $realtime, row, updates);
    send_one(row, 64'd16777216, 1);
    for (int u = 0; u < updates; u++) begin
      send_one(row, (draw(2) == 0) ? longint'(1 + draw(3)) : -longint'(1 + draw(3)), longint'(1 + 2 * draw(2)));
    end
    end_job($sformatf("row %0d one lane a cycle", row));
  endtask

  // rows l and l^1 of one word, and l and l+8 of one bank, at each spacing
  task automatic test_neighbours();
    int base;
    where = "neighbours";
    $display("[%t] rows sharing a word or a bank, spaced 0 to 10 cycles", $realtime);
    for (int spacing = 0; spacing <= 10; spacing++) begin
      base = spacing == 0 ? 0 : 16 * draw(ROWS / 16);
      send_one(base, 1 + draw(7), 1 + draw(5));
      idle(spacing);
      send_one(base + 1, 1 + draw(7), 1 + draw(5));
      idle(spacing);
      send_one(base, -(1 + draw(7)), 1 + draw(5));
      idle(spacing);
      send_one(base + 8, 1 + draw(7), 1 + draw(5));
      idle(spacing);
      send_one(base + 9, 1 + draw(7), 1 + draw(5));
      idle(20);
    end
    end_job("neighbours");
  endtask

  // random rows in every bank, random lane counts and gaps
  task automatic test_random(input int lanes, input int max_gap, input string name, output bit ended);
    int rows [3];
    logic [31:0] values [3];
    logic [31:0] xs [3];
    int count;
    int left;
    where = name;
    $display("[%t] %s: %0d lanes on random rows", $realtime, name, lanes);
    left = lanes;
    ended = 0;
    while (left > 0 && !stop_traffic) begin
      count = 1 + draw(3);
      if (count > left) begin
        count = left;
      end
      for (int j = 0; j < 3; j++) begin
        rows[j] = draw(8) == 0 ? 1020 + draw(4) : draw(ROWS);
        values[j] = single_of_integer((draw(2) == 0) ? longint'(1 + draw(8)) : -longint'(1 + draw(8)));
        xs[j] = single_of_integer(longint'(1 + draw(8)));

        // every fourth operand with a full mantissa, so that every bit of the lanes is used
        if (draw(4) == 0) begin
          values[j] = {values[j][31:23], 23'(random_step(random_state))};
        end
        if (draw(4) == 0) begin
          xs[j] = {xs[j][31:23], 23'(random_step(random_state))};
        end
      end
      left -= count;
      if (left == 0 && draw(2) == 0) begin
        send(count, rows, values, xs, 1'b1);
        ended = 1;
      end else begin
        send(count, rows, values, xs, 1'b0);
      end
      if (max_gap > 0 && draw(4) == 0) begin
        idle(draw(max_gap + 1));
      end
    end
  endtask

  // operands at the edges of FP32: infinities, NaNs, zeros of both signs, subnormals, the largest
  // and smallest normals, and values just below one and below two
  function automatic logic [31:0] special_operand();
    logic [31:0] table_of [16];
    logic [31:0] word;
    table_of = '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFF81_2345, 32'h0000_0000, 32'h8000_0000,
                 32'h0000_0001, 32'h8040_0000, 32'h0080_0000, 32'h3F7F_FFFF, 32'h7F7F_FFFF, 32'h7F00_0000,
                 32'h3F00_0000, 32'h0D80_0000, 32'hBFFF_FFFF, 32'h3F80_0000};
    word = table_of[draw(16)];
    if (draw(4) == 0) begin
      word = random_step(random_state);
    end
    return word;
  endfunction

  // special operands in every pipe, each row taking two or three of them
  task automatic test_special(input int cycles, input string name);
    int rows [3];
    logic [31:0] values [3];
    logic [31:0] xs [3];
    int base;
    where = name;
    $display("[%t] %s: %0d cycles of special operands", $realtime, name, cycles);
    for (int c = 0; c < cycles; c++) begin
      base = draw(ROWS);
      for (int j = 0; j < 3; j++) begin
        rows[j] = (draw(3) == 0) ? base : draw(64);
        values[j] = special_operand();
        xs[j] = special_operand();
      end
      send(3, rows, values, xs, 1'b0);
    end

    // sums that overflow to infinity and that fall below 2^-126
    rows = '{64, 64, 65};
    values = '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h0080_0001};
    xs = '{32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000};
    send(3, rows, values, xs, 1'b0);
    rows = '{65, 66, 66};
    values = '{32'h8080_0000, 32'h0080_0000, 32'h8080_0000};
    send(3, rows, values, xs, 1'b0);
    end_job(name);
  endtask

  // finish a job whose end marker may already have gone with its last lanes
  task automatic close_job(input string name, input bit ended, input int pulses);
    if (ended) begin
      wait_done(name, pulses);
    end else begin
      end_job(name);
    end
  endtask

  initial begin
    int pulses;
    int row;
    bit ended;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h2545_F491 ^ 32'h0000_0A11;
    for (int r = 0; r < ROWS; r++) begin
      sums[r] = 0;
    end
    $display("[%t] partition bench, seed %0d", $realtime, seed);

    // reset from time zero, then an empty job reads zero everywhere
    repeat (8) @(posedge clk);
    armed = 1;
    reset_partition(RESET_CYCLES, 0);
    end_job("empty job after reset");
    drain_all("after reset", 0);

    // one row with the queue full, then the row with every address bit inverted
    row = (seed % 2 == 1) ? 0 : draw(ROWS);
    test_one_row(row, 95);
    drain_all("one row", 2);
    test_one_row(row ^ (ROWS - 1), 95);
    drain_all("inverted row", 0);
    test_one_row_single(row, 23);
    test_one_row_single(row ^ (ROWS - 1), 23);
    drain_all("one lane a cycle", 0);

    // shared words and banks
    test_neighbours();
    drain_all("neighbours", 0);

    // every bank, then a long idle stretch before the drain
    pulses = done_pulses;
    test_random(3000, 3, "random rows", ended);
    close_job("random rows", ended, pulses);
    idle(200);
    drain_all("random rows", 3);
    end_job("empty job after the drain");
    drain_all("cleared behind the read", 0);

    // special operands, drained in a random order
    test_special(400, "special operands");
    drain_all("special operands", 1, 1);

    // the same job twice gives the same words
    for (int round = 0; round < 2; round++) begin
      random_state = 32'(seed) * 32'h0101_0101 ^ 32'h0000_0B22;
      pulses = done_pulses;
      test_random(400, 0, $sformatf("repeated job %0d", round), ended);
      close_job("repeated job", ended, pulses);
      drain_all("repeated job", 0);
    end

    // reset in mid-traffic loses every sum
    random_state = 32'(seed) * 32'h0F0F_0F0F ^ 32'h0000_0C33;
    stop_traffic = 0;
    stop_cycle = cycle + 100 + draw(100);
    test_random(600, 1, "traffic before a reset", ended);
    stop_cycle = -1;
    stop_traffic = 0;
    reset_partition(RESET_CYCLES, 1);
    end_job("empty job after a reset");
    drain_all("after a reset in mid-traffic", 0);
    pulses = done_pulses;
    test_random(300, 2, "after a reset", ended);
    close_job("after a reset", ended, pulses);
    drain_all("after a reset", 1);

    finish_run();
  end

endmodule
