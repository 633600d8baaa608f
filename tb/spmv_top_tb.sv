// Bhilai-SpMV top testbench

`timescale 1ns/1ps

module spmv_top_tb;

  import spmv_pkg::*;
  import spmv_tb_pkg::*;

  // table sizes, with room at the end for the bench's own probe job
  localparam int NZ_DEPTH = 16384;
  localparam int VEC_DEPTH = 32768;
  localparam int DR_DEPTH = 4096;
  localparam int MAX_JOBS = 64;
  localparam int PROBE_JOB = MAX_JOBS;
  localparam int PROBE_NZ = NZ_DEPTH - 4;
  localparam int PROBE_VEC = VEC_DEPTH - 4;
  localparam int PROBE_DR = DR_DEPTH - 520;

  localparam realtime HCLK_HALF = 1.25;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam realtime STALL_LIMIT_NS = 40000.0;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // streams
  logic          nz_valid;
  logic          nz_ready;
  logic [1023:0] nz_data;
  logic [15:0]   nz_keep;
  logic          nz_last;
  logic          vec_valid;
  logic          vec_ready;
  logic [255:0]  vec_data;
  logic          vec_last;
  logic          dr_valid;
  logic          dr_ready;
  logic [511:0]  dr_data;
  logic          dr_last;

  // AHB-Lite
  logic          hsel;
  logic [11:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic          hmastlock;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;

  // scan held off
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  spmv_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .nz_valid  (nz_valid),
    .nz_ready  (nz_ready),
    .nz_data   (nz_data),
    .nz_keep   (nz_keep),
    .nz_last   (nz_last),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_last  (vec_last),
    .dr_valid  (dr_valid),
    .dr_ready  (dr_ready),
    .dr_data   (dr_data),
    .dr_last   (dr_last),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  spmv_tb_stream_source #(.WIDTH(1041), .DEPTH(NZ_DEPTH), .SALT(32'h0000_A001)) u_nz (
    .clk     (clk),
    .valid   (nz_valid),
    .ready   (nz_ready),
    .payload ({nz_last, nz_keep, nz_data})
  );

  spmv_tb_stream_source #(.WIDTH(257), .DEPTH(VEC_DEPTH), .SALT(32'h0000_B002)) u_vec (
    .clk     (clk),
    .valid   (vec_valid),
    .ready   (vec_ready),
    .payload ({vec_last, vec_data})
  );

  spmv_tb_drain_sink #(.DEPTH(DR_DEPTH)) u_sink (
    .clk      (clk),
    .dr_valid (dr_valid),
    .dr_ready (dr_ready),
    .dr_data  (dr_data),
    .dr_last  (dr_last)
  );

  spmv_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  spmv_tb_monitor u_mon (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .nz_valid  (nz_valid),
    .nz_ready  (nz_ready),
    .nz_keep   (nz_keep),
    .nz_last   (nz_last),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_last  (vec_last),
    .dr_valid  (dr_valid),
    .dr_ready  (dr_ready),
    .dr_data   (dr_data),
    .dr_last   (dr_last),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // run options
  string test_name = "directed";
  string case_list = "smoke";
  string cases_dir = "tests/cases";
  int seed = 1;
  real clk_period_ns = 0.909;
  real hclk_phase_ns = 0.3;
  logic [31:0] random_state = 32'h3;

  // job table of the loaded case
  string case_name = "";
  int jobs_in_case = 0;
  logic [31:0] job_rows_m1 [MAX_JOBS + 1];
  logic [31:0] job_cols_m1 [MAX_JOBS + 1];
  int job_nz_first [MAX_JOBS + 1];
  int job_nz_beats [MAX_JOBS + 1];
  int job_vec_first [MAX_JOBS + 1];
  int job_vec_beats [MAX_JOBS + 1];
  int job_dr_first [MAX_JOBS + 1];
  int job_dr_beats [MAX_JOBS + 1];
  logic [3:0] job_error [MAX_JOBS + 1];
  logic [31:0] job_dropped [MAX_JOBS + 1];
  real job_min_rate [MAX_JOBS + 1];
  int job_lanes [MAX_JOBS + 1];
  logic [255:0] jobs_file [MAX_JOBS + 1];

  // state that the checks follow
  longint jobs_expected = 0;
  bit job_aborted = 0;
  int jobs_run = 0;
  longint job_start_cycle = 0;
  longint job_end_cycle = 0;
  longint core_resets = 0;
  int current_job = 0;

  // clocks
  bit clk_stopped = 0;
  bit hclk_stopped = 0;

  initial begin
    int total_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.909;
    end
    total_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    forever begin
      #((total_ps - total_ps / 2) / 1000.0);
      if (clk_stopped) begin
        wait (!clk_stopped);
        #((total_ps - total_ps / 2) / 1000.0);
      end
      clk = 1'b1;
      #((total_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    hclk_phase_ns = 0.1 + ((phase_seed * 37) % 2300) / 1000.0;
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);

      // stop low, restart after a full low half
      if (hclk_stopped) begin
        wait (!hclk_stopped);
        #(HCLK_HALF);
      end
    end
  end

  // time of the last drain beat taken
  realtime last_drain_at = 0;

  always @(posedge clk) begin
    if (dr_valid === 1'b1 && dr_ready === 1'b1 && dr_last === 1'b1) begin
      last_drain_at = $realtime;
    end
  end

  // stop a run that makes no progress
  initial begin
    longint previous;
    longint current;
    realtime last_change;
    previous = 0;
    last_change = 0;
    forever begin
      #1000;
      current = u_nz.accepted + u_vec.accepted + u_sink.received + u_ahb.transfers_done + core_resets;
      if (current != previous) begin
        previous = current;
        last_change = $realtime;
      end else if ($realtime - last_change > STALL_LIMIT_NS) begin
        fail($sformatf("watchdog: no handshake and no AHB transfer for %0.0f ns (nz %0d vec %0d drain %0d taken)",
                       STALL_LIMIT_NS, u_nz.accepted, u_vec.accepted, u_sink.received));
        finish_run();
      end
    end
  end

  // print the verdict and stop
  task automatic finish_run();
    $display("[%t] %s: %0d jobs run, %0d clk cycles", $realtime, test_name, jobs_run, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // seed the bench's generator and those of the sources, the sink and the AHB master
  function automatic void seed_all(input int value);
    random_state = 32'(value) * 32'h2545_F491 ^ 32'h0000_5EED;
    u_nz.seed(value);
    u_vec.seed(value + 1);
    u_sink.seed(value + 2);
    u_ahb.seed(value + 3);
  endfunction

  function automatic int draw(input int limit);
    return random_below(random_state, limit);
  endfunction

  // wait to a point clear of the hclk edge
  task automatic after_hclk();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // case files
  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  // cases that the bench builds itself, with sums from its own FP32 model
  logic [31:0] built_x [64];
  logic [31:0] built_sums [MAX_ROWS];
  logic [1040:0] built_beat;
  int built_nz = 0;
  int built_vec = 0;
  int built_dr = 0;
  int built_column = 0;
  int built_lanes = 0;

  function automatic void clear_built_beat();
    for (int w = 0; w < 32; w++) begin
      built_beat[32*w +: 32] = random_step(random_state);
    end
    built_beat[1040:1024] = '0;
  endfunction

  // start a job whose vector is built_x
  function automatic void begin_built_job(input int rows, input int cols);
    int job;
    int beats;
    logic [255:0] vector;
    job = jobs_in_case;
    beats = (cols + 7) / 8;
    job_rows_m1[job] = 32'(rows - 1);
    job_cols_m1[job] = 32'(cols - 1);
    job_nz_first[job] = built_nz;
    job_vec_first[job] = built_vec;
    job_vec_beats[job] = beats;
    job_dr_first[job] = built_dr;
    job_min_rate[job] = 0.0;
    for (int k = 0; k < beats; k++) begin
      for (int e = 0; e < 8; e++) begin
        vector[32*e +: 32] = built_x[8 * k + e];
      end
      u_vec.beats[built_vec] = {k == beats - 1, vector};
      built_vec++;
    end
    for (int r = 0; r < rows; r++) begin
      built_sums[r] = 32'h0;
    end
    built_column = 0;
    built_lanes = 0;
    clear_built_beat();
  endfunction

  function automatic void put_lane(input int lane, input int row, input int column, input logic [31:0] value);
    built_beat[64*lane +: 64] = {16'(column), 16'(row), value};
    built_beat[1024 + lane] = 1'b1;
  endfunction

  // apply a beat to the model in lane order and store it
  function automatic void push_beat(input bit last);
    int row;
    int column;
    for (int lane = 0; lane < 16; lane++) begin
      if (built_beat[1024 + lane]) begin
        row = int'(built_beat[64*lane + 32 +: 16]);
        column = int'(built_beat[64*lane + 48 +: 16]);
        if (column < built_column) begin
          fail($sformatf("built case %s: column %0d after %0d", case_name, column, built_column));
        end
        built_column = column;
        built_sums[row] = fp_add(built_sums[row], fp_mul(built_beat[64*lane +: 32], built_x[column]));
        built_lanes++;
      end
    end
    built_beat[1040] = last;
    u_nz.beats[built_nz] = built_beat;
    built_nz++;
    clear_built_beat();
  endfunction

  // expected drain of the job, then its record
  function automatic void end_built_job();
    int job;
    int rows;
    int beats;
    logic [511:0] drain;
    job = jobs_in_case;
    rows = int'(job_rows_m1[job]) + 1;
    beats = (rows + 15) / 16;
    for (int k = 0; k < beats; k++) begin
      for (int e = 0; e < 16; e++) begin
        drain[32*e +: 32] = (16 * k + e < rows) ? built_sums[16 * k + e] : 32'h0;
      end
      u_sink.expected[built_dr] = {k == beats - 1, drain};
      built_dr++;
    end
    job_nz_beats[job] = built_nz - job_nz_first[job];
    job_dr_beats[job] = beats;
    job_error[job] = 4'b0000;
    job_dropped[job] = 32'h0;
    job_lanes[job] = built_lanes;
    jobs_in_case++;
  endfunction

  // every pairing of special operands in every lane, so in both pipes of every partition, then
  // a second product on every row for the adders
  function automatic void build_special_values();
    logic [31:0] xs [16];
    logic [31:0] values [16];
    xs = '{32'h7F80_0000, 32'hFF80_0000, 32'h7F81_2345, 32'h0000_0000, 32'h8000_0000, 32'h0000_0001,
           32'h3F00_0000, 32'h0D80_0000, 32'h3F7F_FFFF, 32'h4040_0000, 32'h7F00_0000, 32'hBFC0_0000,
           32'h3F80_0000, 32'h0080_0000, 32'h7F7F_FFFF, 32'h3F40_0000};
    values = '{32'h7F80_0000, 32'hFF80_0000, 32'hFFC1_2345, 32'h0000_0000, 32'h8000_0000, 32'h8000_0003,
               32'h3E80_0000, 32'h2180_0000, 32'h3F7F_FFFF, 32'hC040_0000, 32'h7F00_0000, 32'h3FC0_0000,
               32'h0080_0000, 32'h7F7F_FFFF, 32'h4000_0000, 32'hBF00_0000};
    for (int c = 0; c < 16; c++) begin
      built_x[c] = xs[c];
      built_x[16 + c] = xs[(5 * c + 3) % 16];
    end
    begin_built_job(4096, 32);
    for (int b = 0; b < 256; b++) begin
      for (int i = 0; i < 16; i++) begin
        put_lane(i, 16 * b + i, b / 16, values[(b + i) % 16]);
      end
      push_beat(1'b0);
    end
    for (int b = 0; b < 256; b++) begin
      for (int i = 0; i < 16; i++) begin
        put_lane(i, 16 * b + (i + 5) % 16, 16 + b / 16, values[(3 * b + i) % 16]);
      end
      push_beat(b == 255);
    end
    end_built_job();
  endfunction

  // beats and rate floor of the second crowding job
  localparam int COVERED_BEATS = 9000;
  localparam real COVERED_MIN_RATE = 6.0;

  // partitions run out of credits one after the other, then pairs of beats in which a newer
  // lane sits in the slot of an older lane that is still waiting, then a job of beats crowded
  // onto a few partitions that must keep its rate
  function automatic void build_crowding();
    int waiting;
    int target;
    int crowded;
    int other;
    int later;
    int pairs;
    pairs = 3500;
    for (int c = 0; c < 8; c++) begin
      built_x[c] = single_of_integer(c + 1);
    end
    begin_built_job(1024, 8);

    // every lane of a beat on one partition
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 10; b++) begin
        for (int i = 0; i < 16; i++) begin
          put_lane(i, 8 * draw(8) + p, 0,
                   draw(16) == 0 ? single_of_integer(64'd16777216) : single_of_integer(longint'(draw(15)) - 7));
        end
        push_beat(1'b0);
      end
    end

    // The fourth lane of the crowded partition waits at position waiting, where the next beat
    // puts the first lane of the target partition.
    for (int n = 0; n < pairs; n++) begin
      waiting = 3 + n % 13;
      target = n % 8;
      crowded = (target + 1 + (n / 8) % 7) % 8;
      other = 0;
      for (int i = 0; i < 16; i++) begin
        if (i < 3 || i == waiting) begin
          put_lane(i, 8 * draw(128) + crowded, 1 + (7 * n) / pairs, single_of_integer(longint'(draw(15)) - 7));
        end else begin
          put_lane(i, 8 * draw(128) + (crowded + 1 + other / 2) % 8, 1 + (7 * n) / pairs,
                   single_of_integer(longint'(draw(15)) - 7));
          other++;
        end
      end
      push_beat(1'b0);
      other = 0;
      later = 0;
      for (int i = 0; i < 16; i++) begin
        if (i == waiting || (i > waiting && later < 2)) begin
          put_lane(i, 8 * draw(128) + target, 1 + (7 * n) / pairs, single_of_integer(longint'(draw(15)) - 7));
          later += int'(i > waiting);
        end else begin
          put_lane(i, 8 * draw(128) + (target + 1 + other % 7) % 8, 1 + (7 * n) / pairs,
                   single_of_integer(longint'(draw(15)) - 7));
          other++;
        end
      end
      push_beat(n == pairs - 1);
    end
    end_built_job();

    // Each beat gives most of its lanes to two to four partitions, so that an older beat still
    // has lanes to send where the newer beat puts lanes of other partitions, at every position.
    begin_built_job(1024, 8);
    for (int n = 0; n < COVERED_BEATS; n++) begin
      int position [16];
      int first;
      int heavy;
      int used;
      int count;
      for (int i = 0; i < 16; i++) begin
        position[i] = i;
      end
      for (int i = 15; i > 0; i--) begin
        int other_position;
        int swap;
        other_position = draw(i + 1);
        swap = position[i];
        position[i] = position[other_position];
        position[other_position] = swap;
      end
      first = draw(8);
      heavy = 2 + draw(3);
      used = 0;
      for (int h = 0; h < heavy && used < 16; h++) begin
        count = (h == heavy - 1) ? 16 - used : 3 + draw(4);
        for (int c = 0; c < count && used < 16; c++) begin
          put_lane(position[used], 8 * draw(128) + (first + h) % 8, (8 * n) / COVERED_BEATS,
                   single_of_integer(longint'(draw(15)) - 7));
          used++;
        end
      end
      push_beat(n == COVERED_BEATS - 1);
    end
    end_built_job();
    job_min_rate[jobs_in_case - 1] = COVERED_MIN_RATE;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int nz_total;
    int vec_total;
    int dr_total;
    int nz_sum;
    int vec_sum;
    int dr_sum;
    folder = {cases_dir, "/", name};
    case_name = name;
    where = name;
    jobs_in_case = 0;
    if (name == "special_values" || name == "crowding") begin
      built_nz = 0;
      built_vec = 0;
      built_dr = 0;
      if (name == "special_values") begin
        build_special_values();
      end else begin
        build_crowding();
      end
      $display("[%t] case %s, built by the bench: %0d jobs, %0d nonzero beats, %0d vector beats, %0d drain beats",
               $realtime, name, jobs_in_case, built_nz, built_vec, built_dr);
      return;
    end
    if (!readable({folder, "/jobs.hex"}) || !readable({folder, "/nz.hex"})
        || !readable({folder, "/vec.hex"}) || !readable({folder, "/dr.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, folder));
      return;
    end
    for (int j = 0; j <= MAX_JOBS; j++) begin
      jobs_file[j] = '0;
    end
    $readmemh({folder, "/jobs.hex"}, jobs_file);
    jobs_in_case = int'(jobs_file[0][31:0]);
    nz_total = int'(jobs_file[0][63:32]);
    vec_total = int'(jobs_file[0][95:64]);
    dr_total = int'(jobs_file[0][127:96]);
    if (jobs_in_case > MAX_JOBS || nz_total > PROBE_NZ || vec_total > PROBE_VEC || dr_total > PROBE_DR) begin
      fail($sformatf("case %s: %0d jobs, %0d nonzero, %0d vector and %0d drain beats exceed the bench's tables",
                     name, jobs_in_case, nz_total, vec_total, dr_total));
      jobs_in_case = 0;
      return;
    end
    u_nz.load({folder, "/nz.hex"});
    u_vec.load({folder, "/vec.hex"});
    u_sink.load({folder, "/dr.hex"});
    nz_sum = 0;
    vec_sum = 0;
    dr_sum = 0;
    for (int j = 0; j < jobs_in_case; j++) begin
      job_rows_m1[j] = jobs_file[j + 1][31:0];
      job_cols_m1[j] = jobs_file[j + 1][63:32];
      job_nz_beats[j] = int'(jobs_file[j + 1][95:64]);
      job_vec_beats[j] = int'(jobs_file[j + 1][127:96]);
      job_dr_beats[j] = int'(jobs_file[j + 1][159:128]);
      job_error[j] = jobs_file[j + 1][163:160];
      job_min_rate[j] = 0.0;
      job_dropped[j] = jobs_file[j + 1][223:192];
      job_lanes[j] = int'(jobs_file[j + 1][255:224]);
      job_nz_first[j] = nz_sum;
      job_vec_first[j] = vec_sum;
      job_dr_first[j] = dr_sum;
      nz_sum += job_nz_beats[j];
      vec_sum += job_vec_beats[j];
      dr_sum += job_dr_beats[j];
    end
    if (nz_sum != nz_total || vec_sum != vec_total || dr_sum != dr_total) begin
      fail($sformatf("case %s: job records do not add up to the header", name));
    end
    $display("[%t] case %s: %0d jobs, %0d nonzero beats, %0d vector beats, %0d drain beats",
             $realtime, name, jobs_in_case, nz_total, vec_total, dr_total);
  endtask

  // probe job for a configuration, built from small integers
  task automatic make_probe(input int rows, input int cols);
    logic [1040:0] beat;
    logic [255:0] vector;
    logic [511:0] drain;
    longint sums [2];
    int lane;
    int column;
    int dropped;
    logic [3:0] error_bits;
    int beats;

    // one vector beat with x[i] = i + 1
    for (int i = 0; i < 8; i++) begin
      vector[32*i +: 32] = single_of_integer(i + 1);
    end
    u_vec.beats[PROBE_VEC] = {1'b1, vector};

    // lanes in column order
    beat = '0;
    lane = 0;
    dropped = 0;
    error_bits = 4'b0000;
    column = (cols - 1 < 7) ? cols - 1 : 7;
    sums[0] = 3;
    sums[1] = 5 * (column + 1);
    if (rows == 1) begin
      sums[0] = round_single(3 + 5 * (column + 1));
    end
    beat[64*lane +: 64] = {16'd0, 16'd0, single_of_integer(3)};
    lane++;
    beat[64*lane +: 64] = {16'(column), 16'(rows - 1), single_of_integer(5)};
    lane++;
    if (rows < 8192) begin
      beat[64*lane +: 64] = {16'(column), 16'(rows), single_of_integer(7)};
      lane++;
      dropped++;
      error_bits |= ERROR_ROW;
    end
    if (cols > 8) begin
      beat[64*lane +: 64] = {16'(cols - 1), 16'd0, single_of_integer(9)};
      lane++;
      dropped++;
      error_bits |= ERROR_VEC;
    end else begin
      beat[64*lane +: 64] = {16'(cols), 16'd0, single_of_integer(11)};
      lane++;
      dropped++;
      error_bits |= ERROR_COL;
    end
    beat[1040] = 1'b1;
    beat[1024 +: 16] = 16'((1 << lane) - 1);
    u_nz.beats[PROBE_NZ] = beat;

    // expected drain
    beats = (rows + 15) / 16;
    for (int k = 0; k < beats; k++) begin
      drain = '0;
      if (k == 0) begin
        drain[31:0] = single_of_integer(sums[0]);
      end
      if (rows > 1 && k == (rows - 1) / 16) begin
        drain[32*((rows - 1) % 16) +: 32] = single_of_integer(sums[1]);
      end
      u_sink.expected[PROBE_DR + k] = {k == beats - 1, drain};
    end

    job_rows_m1[PROBE_JOB] = 32'(rows - 1);
    job_cols_m1[PROBE_JOB] = 32'(cols - 1);
    job_nz_first[PROBE_JOB] = PROBE_NZ;
    job_nz_beats[PROBE_JOB] = 1;
    job_vec_first[PROBE_JOB] = PROBE_VEC;
    job_vec_beats[PROBE_JOB] = 1;
    job_dr_first[PROBE_JOB] = PROBE_DR;
    job_dr_beats[PROBE_JOB] = beats;
    job_error[PROBE_JOB] = error_bits;
    job_min_rate[PROBE_JOB] = 0.0;
    job_dropped[PROBE_JOB] = 32'(dropped);
    job_lanes[PROBE_JOB] = lane;
  endtask

  function automatic string job_label(input int job);
    if (job == PROBE_JOB) begin
      return $sformatf("probe job (N_ROWS %0d N_COLS %0d)", job_rows_m1[job] + 1, job_cols_m1[job] + 1);
    end
    return $sformatf("%s job %0d", case_name, job);
  endfunction

  // register access
  task automatic configure(input int job);
    u_ahb.write(ADDR_N_ROWS, job_rows_m1[job]);
    u_ahb.write(ADDR_N_COLS, job_cols_m1[job]);
  endtask

  task automatic clear_status();
    u_ahb.write(ADDR_ERROR, 32'h0000_000F);
    u_ahb.write(ADDR_DROPPED, 32'h0000_0000);
  endtask

  // wait out the staleness of the status copies
  task automatic settle();
    repeat (20) @(posedge hclk);
    repeat (10) @(posedge clk);
  endtask

  task automatic check_status(input logic [3:0] error_expected, input logic [31:0] dropped_expected,
                              input string name);
    settle();
    u_ahb.read_check(ADDR_ERROR, {28'h0, error_expected}, 32'hFFFF_FFFF, {name, ": ERROR"});
    u_ahb.read_check(ADDR_DROPPED, dropped_expected, 32'hFFFF_FFFF, {name, ": DROPPED"});
    u_ahb.read_check(ADDR_JOBS, 32'(jobs_expected), 32'hFFFF_FFFF, {name, ": JOBS"});
    u_ahb.read_check(ADDR_STATUS, {29'h0, error_expected != 0, 1'b0, 1'b1}, 32'hFFFF_FFFF, {name, ": STATUS"});
  endtask

  // flow control of the sources and the sink
  function automatic void set_flow(input int nz_percent, input int vec_percent, input int dr_percent);
    u_nz.valid_percent = nz_percent;
    u_vec.valid_percent = vec_percent;
    u_sink.ready_percent = dr_percent;
  endfunction

  // start the streams of a job and expect its drain
  function automatic void start_job(input int job);
    current_job = job;
    u_sink.expect_beats(job_dr_first[job], job_dr_beats[job], job_label(job));
    u_nz.start(job_nz_first[job], job_nz_beats[job]);
    u_vec.start(job_vec_first[job], job_vec_beats[job]);
    job_aborted = 0;
    job_start_cycle = cycle;
  endfunction

  function automatic void abort_job();
    u_nz.abort();
    u_vec.abort();
    u_sink.abort();
    job_aborted = 1;
  endfunction

  // wait for the last drain beat, then check the status registers
  task automatic finish_job(input int job);
    string name;
    real rate;
    name = job_label(job);
    while (!u_sink.complete() && !job_aborted) begin
      @(posedge clk);
    end
    if (job_aborted) begin
      $display("[%t] %s: aborted by a reset", $realtime, name);
      return;
    end
    job_end_cycle = cycle;
    #(DRIVE_DELAY);
    if (!u_nz.idle() || !u_vec.idle()) begin
      fail($sformatf("%s: last drain beat taken with %0d nonzero and %0d vector beats not yet taken", name,
                     u_nz.end_beat - u_nz.next_beat, u_vec.end_beat - u_vec.next_beat));
      u_nz.abort();
      u_vec.abort();
    end
    jobs_expected++;
    jobs_run++;

    // rate from the first to the last nonzero beat, where the case sets a floor
    if (job_min_rate[job] > 0.0) begin
      rate = real'(u_mon.job_lanes) / real'(u_mon.job_last_nz_cycle - u_mon.job_first_cycle + 1);
      $display("[%t] %s: %0.2f nonzeros a cycle", $realtime, name, rate);
      if (rate < job_min_rate[job]) begin
        fail($sformatf("%s: %0.2f nonzeros a cycle, below %0.1f", name, rate, job_min_rate[job]));
      end
    end
    check_status(job_error[job], job_dropped[job], name);
    $display("[%t] %s: done in %0d cycles, %0d drain beats compared", $realtime, name,
             job_end_cycle - job_start_cycle, job_dr_beats[job]);
  endtask

  task automatic run_job(input int job, input bit write_config);
    where = job_label(job);
    $display("[%t] %s: N_ROWS %0d N_COLS %0d, %0d nonzero, %0d vector and %0d drain beats", $realtime,
             job_label(job), job_rows_m1[job] + 1, job_cols_m1[job] + 1, job_nz_beats[job],
             job_vec_beats[job], job_dr_beats[job]);
    clear_status();
    if (write_config) begin
      configure(job);
    end
    start_job(job);
    finish_job(job);
  endtask

  // resets
  task automatic assert_fabric_reset();
    #(draw(2300) / 1000.0 + 0.1);
    hresetn = 1'b0;
    u_ahb.shared_bus = 0;
  endtask

  // release at an hclk edge once the minimum length has passed
  task automatic release_fabric_reset(input realtime asserted_at, input int cycles);
    @(posedge hclk);
    while ($realtime - asserted_at < cycles * 2.0 * HCLK_HALF) begin
      @(posedge hclk);
    end
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    realtime asserted_at;
    assert_fabric_reset();
    $display("[%t] hresetn asserted for %0d cycles, after %0d nonzero, %0d vector and %0d drain beats of the job",
             $realtime, cycles, u_nz.next_beat - job_nz_first[current_job], u_vec.next_beat - job_vec_first[current_job],
             u_sink.next_beat - u_sink.first_beat);
    asserted_at = $realtime;
    release_fabric_reset(asserted_at, cycles);
  endtask

  // registers after hresetn: reset values, and the core's counts kept
  task automatic check_fabric_reset_values(input logic [3:0] error_kept, input logic [31:0] dropped_kept,
                                           input string name);
    u_ahb.read_check(ADDR_N_ROWS, N_ROWS_RESET, 32'hFFFF_FFFF, {name, ": N_ROWS after hresetn"});
    u_ahb.read_check(ADDR_N_COLS, N_COLS_RESET, 32'hFFFF_FFFF, {name, ": N_COLS after hresetn"});
    u_ahb.read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {name, ": ID after hresetn"});
    settle();
    u_ahb.read_check(ADDR_ERROR, {28'h0, error_kept}, 32'hFFFF_FFFF, {name, ": ERROR kept through hresetn"});
    u_ahb.read_check(ADDR_DROPPED, dropped_kept, 32'hFFFF_FFFF, {name, ": DROPPED kept through hresetn"});
    u_ahb.read_check(ADDR_JOBS, 32'(jobs_expected), 32'hFFFF_FFFF, {name, ": JOBS kept through hresetn"});
  endtask

  // split the case list at commas
  function automatic int split_cases(input string list, output string names [16]);
    int total;
    int first;
    total = 0;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first && total < 16) begin
          names[total] = list.substr(first, i - 1);
          total++;
        end
        first = i + 1;
      end
    end
    return total;
  endfunction

  // byte lanes that a write of this size and offset touches
  function automatic logic [31:0] lane_mask(input logic [2:0] size, input logic [1:0] offset);
    case (size)
      3'd0: return 32'h0000_00FF << (8 * offset);
      3'd1: return 32'h0000_FFFF << (8 * offset);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit bad_transfer(input logic [2:0] size, input logic [1:0] offset);
    return size > 3'd2 || (size == 3'd1 && offset[0]) || (size == 3'd2 && offset != 2'd0);
  endfunction

  // data placed on the byte lanes of a narrow write, with noise on the others
  function automatic logic [31:0] lane_data(input logic [31:0] value, input logic [2:0] size,
                                            input logic [1:0] offset);
    logic [31:0] mask;
    mask = lane_mask(size, offset);
    return ((value << (8 * offset)) & mask) | (random_step(random_state) & ~mask);
  endfunction

  task automatic wait_ready();
    logic [31:0] value;
    for (int i = 0; i < 400; i++) begin
      u_ahb.read(ADDR_STATUS, value);
      if (value[0] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.READY never set after reset");
  endtask

  // write a job's configuration with narrow transfers
  task automatic configure_narrow(input int job);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_N_ROWS, lane_data(job_rows_m1[job], 3'd0, 2'd0),
               1'b0, 1'b0, 32'h0, -1, 0);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_N_ROWS + 12'd1, lane_data(job_rows_m1[job] >> 8, 3'd0, 2'd1),
               1'b0, 1'b0, 32'h0, -1, 0);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_N_COLS, lane_data(job_cols_m1[job], 3'd1, 2'd0),
               1'b0, 1'b0, 32'h0, -1, 0);
    u_ahb.execute();
  endtask

  // sustained rate and power windows
  task automatic test_workload(input string name);
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;
    longint first;
    longint last;
    real rate;
    int base;
    load_case(name);
    if (jobs_in_case == 0) begin
      return;
    end
    where = job_label(0);
    set_flow(100, 100, 100);
    clear_status();
    configure(0);
    base = u_nz.accepted;
    start_job(0);
    while (u_nz.accepted - base < job_nz_beats[0] / 8) begin
      @(posedge clk);
    end
    load_start = $realtime;
    while (u_nz.accepted - base < (job_nz_beats[0] * 7) / 8) begin
      @(posedge clk);
    end
    load_end = $realtime;
    finish_job(0);

    first = u_mon.job_first_cycle;
    last = u_mon.job_last_nz_cycle;
    rate = real'(u_mon.job_lanes) / real'(last - first + 1);
    if (u_mon.job_lanes != job_lanes[0]) begin
      fail($sformatf("%0d present lanes taken, the case holds %0d", u_mon.job_lanes, job_lanes[0]));
    end
    $display("[%t] %0d nonzeros in %0d cycles from the first to the last nonzero beat", $realtime,
             u_mon.job_lanes, last - first + 1);
    if (rate < 12.0) begin
      $display("[%t] sustained rate %0.2f is below 12 nonzeros a cycle", $realtime, rate);
    end

    // idle with the clock running and no valid input
    wait_clk(100);
    idle_start = $realtime;
    wait_clk(400);
    idle_end = $realtime;

    $display("FIGURE sustained_nz_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", job_end_cycle - job_start_cycle);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // every job of every case, bit-exact
  task automatic test_directed(input string names [16], input int count, input bit backpressure);
    for (int c = 0; c < count; c++) begin
      load_case(names[c]);
      for (int j = 0; j < jobs_in_case; j++) begin
        if (backpressure) begin
          set_flow(20 + draw(76), 20 + draw(76), 10 + draw(86));
          wait_clk(draw(40));
        end else begin
          set_flow(100, 100, 100);
        end
        run_job(j, 1);
      end
    end
  endtask

  // configuration written just before a job, and during the job before
  task automatic test_config(input string names [16], input int count);
    int configured;
    for (int c = 0; c < count; c++) begin
      load_case(names[c]);
      configured = -1;
      for (int j = 0; j < jobs_in_case; j++) begin
        where = job_label(j);
        $display("[%t] %s: N_ROWS %0d N_COLS %0d, configuration %s", $realtime, job_label(j),
                 job_rows_m1[j] + 1, job_cols_m1[j] + 1,
                 configured == j ? "written during the job before" : "written just before the first beat");
        set_flow(100, 100, 100);
        clear_status();
        if (configured != j) begin
          if (j % 4 == 1) begin
            configure_narrow(j);
          end else begin
            configure(j);
          end
        end
        start_job(j);
        if (j + 1 < jobs_in_case && j % 2 == 0) begin
          // hold the drain so that the write lands inside the job
          u_sink.ready_percent = 0;
          while (u_nz.next_beat == job_nz_first[j]) begin
            @(posedge clk);
          end
          wait_clk(draw(12));
          if (j % 4 == 2) begin
            configure_narrow(j + 1);
          end else begin
            configure(j + 1);
          end
          settle();
          u_ahb.read_check(ADDR_STATUS, 32'h3, 32'h3, {job_label(j), ": STATUS.BUSY while the drain is held"});
          u_sink.ready_percent = 100;
          configured = j + 1;
        end
        finish_job(j);
      end
    end
  endtask

  // one random transfer against the register model
  task automatic push_random(inout logic [31:0] rows_model, inout logic [31:0] cols_model, input bit shared);
    logic [11:0] addresses [10];
    logic [11:0] addr;
    logic [2:0] size;
    logic [1:0] offset;
    logic [1:0] trans;
    logic write;
    logic [31:0] data;
    logic [31:0] expected;
    bit bad;
    int pick;
    addresses = '{ADDR_ID, ADDR_N_ROWS, ADDR_N_COLS, ADDR_STATUS, ADDR_ERROR, ADDR_DROPPED, ADDR_JOBS,
                   12'h01C, 12'h400, 12'hFFC};
    addr = addresses[draw(10)];
    pick = draw(16);
    size = (pick == 0) ? 3'(3 + draw(5)) : 3'(draw(3));
    offset = 2'(draw(4));
    if (draw(3) != 0) begin
      offset = 2'd0;
    end
    pick = draw(20);
    trans = (pick == 0) ? HTRANS_IDLE : (pick == 1) ? HTRANS_BUSY : (pick < 6) ? HTRANS_SEQ : HTRANS_NONSEQ;
    write = draw(2) == 1;
    data = random_step(random_state);
    if (shared && draw(4) == 0) begin
      u_ahb.push(1'b0, HTRANS_NONSEQ, write, size, addr | 12'(offset), data, 1'b0, 1'b0, 32'h0, -1, draw(4));
      return;
    end
    if (!trans[1]) begin
      u_ahb.push(1'b1, trans, write, size, addr | 12'(offset), data, 1'b0, 1'b0, 32'h0, 0, 0);
      return;
    end
    bad = bad_transfer(size, offset);
    case (addr)
      ADDR_ID: expected = ID_VALUE;
      ADDR_N_ROWS: expected = rows_model;
      ADDR_N_COLS: expected = cols_model;
      ADDR_STATUS: expected = 32'h1;
      ADDR_JOBS: expected = 32'(jobs_expected);
      default: expected = 32'h0;
    endcase
    if (write && !bad && addr == ADDR_N_ROWS) begin
      rows_model = ((rows_model & ~lane_mask(size, offset)) | (data & lane_mask(size, offset))) & N_ROWS_MASK;
    end
    if (write && !bad && addr == ADDR_N_COLS) begin
      cols_model = ((cols_model & ~lane_mask(size, offset)) | (data & lane_mask(size, offset))) & N_COLS_MASK;
    end
    u_ahb.push(1'b1, trans, write, size, addr | 12'(offset), data, bad, !write, expected,
               (write && (addr == ADDR_N_ROWS || addr == ADDR_N_COLS || addr == ADDR_ERROR
                          || addr == ADDR_DROPPED)) || bad ? -1 : 0, 0);
  endtask

  task automatic test_ahb(input string name);
    logic [31:0] rows_model;
    logic [31:0] cols_model;
    logic [31:0] value;
    logic [3:0] error_left;
    logic [11:0] unlisted [5];
    int job;

    // reset values, then READY
    where = "AHB reset values";
    u_ahb.read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_ahb.read_check(ADDR_N_ROWS, N_ROWS_RESET, 32'hFFFF_FFFF, "N_ROWS reset value");
    u_ahb.read_check(ADDR_N_COLS, N_COLS_RESET, 32'hFFFF_FFFF, "N_COLS reset value");
    wait_ready();
    settle();
    u_ahb.read_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after reset");
    u_ahb.read_check(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR reset value");
    u_ahb.read_check(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF, "DROPPED reset value");
    u_ahb.read_check(ADDR_JOBS, 32'h0, 32'hFFFF_FFFF, "JOBS reset value");
    rows_model = N_ROWS_RESET;
    cols_model = N_COLS_RESET;
    unlisted = '{12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};

    for (int shared = 0; shared < 2; shared++) begin
      u_ahb.shared_bus = shared != 0;
      where = shared ? "AHB on a shared bus" : "AHB with hready tied to hreadyout";
      $display("[%t] %s", $realtime, where);

      // reads of every size return the whole word at once
      for (int offset = 0; offset < 4; offset++) begin
        u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd0, ADDR_ID + 12'(offset), 32'h0, 1'b0, 1'b1, ID_VALUE, 0, 0);
      end
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd1, ADDR_ID, 32'h0, 1'b0, 1'b1, ID_VALUE, 0, 0);
      u_ahb.push(1'b1, HTRANS_SEQ, 1'b0, 3'd1, ADDR_ID + 12'd2, 32'h0, 1'b0, 1'b1, ID_VALUE, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd0, ADDR_N_COLS + 12'd3, 32'h0, 1'b0, 1'b1, cols_model, 0, 0);
      u_ahb.execute();

      // unlisted addresses and read-only registers ignore writes without wait states
      for (int i = 0; i < 5; i++) begin
        u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, unlisted[i], 32'hFFFF_FFFF, 1'b0, 1'b0, 32'h0, 0, 0);
        u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, unlisted[i], 32'h0, 1'b0, 1'b1, 32'h0, 0, 0);
      end
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_ID, 32'h0, 1'b0, 1'b0, 32'h0, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, 1'b0, 32'h0, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_JOBS, 32'hFFFF_FFFF, 1'b0, 1'b0, 32'h0, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_ID, 32'h0, 1'b0, 1'b1, ID_VALUE, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_STATUS, 32'h0, 1'b0, 1'b1, 32'h1, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_JOBS, 32'h0, 1'b0, 1'b1, 32'h0, 0, 0);
      u_ahb.execute();

      // whole and narrow writes, each read back in the next cycle
      rows_model = 32'hFFFF_FFFF & N_ROWS_MASK;
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_ROWS, 32'hFFFF_FFFF, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      rows_model = 32'h0;
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_ROWS, 32'hFFFF_E000, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      cols_model = 32'h0;
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_COLS, 32'hFFFF_0000, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_COLS, 32'h0, 1'b0, 1'b1, cols_model, 0, 0);
      rows_model = 32'h0000_0034;
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_N_ROWS, 32'hA5A5_A534, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      rows_model = 32'h0000_1234;
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_N_ROWS + 12'd1, 32'h5A5A_F25A, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_N_ROWS + 12'd2, 32'hFFFF_0000, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_N_ROWS + 12'd3, 32'hFF00_0000, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      cols_model = 32'h0000_BE00;
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_N_COLS + 12'd1, 32'h0000_BE77, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_COLS, 32'h0, 1'b0, 1'b1, cols_model, 0, 0);
      cols_model = 32'h0000_BEEF;
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_N_COLS, 32'h1234_BEEF, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_SEQ, 1'b0, 3'd1, ADDR_N_COLS + 12'd2, 32'h0, 1'b0, 1'b1, cols_model, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_N_COLS + 12'd2, 32'hFFFF_0000, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_COLS, 32'h0, 1'b0, 1'b1, cols_model, 0, 0);
      u_ahb.execute();

      // oversize and unaligned transfers give ERROR and change nothing
      for (int size = 3; size < 8; size++) begin
        u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'(size), ADDR_N_ROWS, 32'hFFFF_FFFF, 1'b1, 1'b0, 32'h0, -1, 0);
        u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'(size), ADDR_N_COLS, 32'h0, 1'b1, 1'b0, 32'h0, -1, 0);
      end
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_N_ROWS + 12'd1, 32'hFFFF_FFFF, 1'b1, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_N_ROWS + 12'd3, 32'hFFFF_FFFF, 1'b1, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_COLS + 12'd1, 32'hFFFF_FFFF, 1'b1, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_COLS + 12'd2, 32'hFFFF_FFFF, 1'b1, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_COLS + 12'd3, 32'h0, 1'b1, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd1, ADDR_ID + 12'd1, 32'h0, 1'b1, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, 12'h01E, 32'h0, 1'b1, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_COLS, 32'h0, 1'b0, 1'b1, cols_model, 0, 0);
      u_ahb.execute();

      // IDLE, BUSY and unselected transfers change nothing
      u_ahb.push(1'b1, HTRANS_IDLE, 1'b1, 3'd2, ADDR_N_ROWS, 32'h0000_0777, 1'b0, 1'b0, 32'h0, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_COLS, 32'h0000_0100, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b1, HTRANS_BUSY, 1'b1, 3'd2, ADDR_N_ROWS, 32'h0000_0555, 1'b0, 1'b0, 32'h0, 0, 0);
      u_ahb.push(1'b1, HTRANS_SEQ, 1'b0, 3'd2, ADDR_N_COLS, 32'h0, 1'b0, 1'b1, 32'h0000_0100, 0, 0);
      u_ahb.push(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_ROWS, 32'h0000_0333, 1'b0, 1'b0, 32'h0, -1, 3);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, rows_model, 0, 0);
      u_ahb.push(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_COLS, 32'h0000_0444, 1'b0, 1'b0, 32'h0, -1, 2);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_ROWS, 32'h0000_0021, 1'b0, 1'b0, 32'h0, -1, 0);
      u_ahb.push(1'b0, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b0, 32'h0, -1, 1);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, 32'h0000_0021, 0, 0);
      u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_COLS, 32'h0, 1'b0, 1'b1, 32'h0000_0100, 0, 0);
      u_ahb.execute();
      rows_model = 32'h0000_0021;
      cols_model = 32'h0000_0100;

      // random transfers against the model
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 40; i++) begin
          push_random(rows_model, cols_model, shared != 0);
        end
        u_ahb.execute();
      end
    end
    u_ahb.shared_bus = 0;

    // ERROR is cleared bit by bit, DROPPED by any write
    load_case(name);
    job = -1;
    for (int j = 0; j < jobs_in_case; j++) begin
      if (job < 0 && job_error[j][0] + job_error[j][1] + job_error[j][2] + job_error[j][3] >= 2
          && job_dropped[j] != 0) begin
        job = j;
      end
    end
    if (job < 0) begin
      fail($sformatf("case %s has no job with two ERROR bits", name));
      return;
    end
    set_flow(100, 100, 100);
    run_job(job, 1);
    where = "ERROR and DROPPED clearing";
    error_left = job_error[job];
    u_ahb.write(ADDR_ERROR, 32'h0000_0000);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_ERROR + 12'd1, 32'hFFFF_FF00, 1'b0, 1'b0, 32'h0, -1, 0);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd3, ADDR_ERROR, 32'hFFFF_FFFF, 1'b1, 1'b0, 32'h0, -1, 0);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_DROPPED + 12'd1, 32'hFFFF_FFFF, 1'b1, 1'b0, 32'h0, -1, 0);
    u_ahb.execute();
    settle();
    u_ahb.read_check(ADDR_ERROR, {28'h0, error_left}, 32'hFFFF_FFFF, "ERROR after writes that clear nothing");
    u_ahb.read_check(ADDR_DROPPED, job_dropped[job], 32'hFFFF_FFFF, "DROPPED after an ERROR transfer");
    for (int b = 0; b < 4; b++) begin
      if (error_left[b]) begin
        u_ahb.write(ADDR_ERROR, 32'hFFFF_FFF0 | (32'h1 << b));
        error_left[b] = 1'b0;
        settle();
        u_ahb.read_check(ADDR_ERROR, {28'h0, error_left}, 32'hFFFF_FFFF, $sformatf("ERROR after clearing bit %0d", b));
        u_ahb.read_check(ADDR_STATUS, {29'h0, error_left != 0, 2'b01}, 32'hFFFF_FFFF,
                         $sformatf("STATUS after clearing ERROR bit %0d", b));
      end
    end
    u_ahb.write(ADDR_DROPPED, random_step(random_state) | 32'h1);
    settle();
    u_ahb.read_check(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF, "DROPPED after a write");
    u_ahb.read_check(ADDR_JOBS, 32'(jobs_expected), 32'hFFFF_FFFF, "JOBS after the job");
  endtask

  // job with the most drain beats below a size limit and without errors
  function automatic int pick_job(input int max_drain);
    int best;
    best = -1;
    for (int j = 0; j < jobs_in_case; j++) begin
      if (job_error[j] == 0 && job_dr_beats[j] <= max_drain && job_vec_beats[j] <= 512
          && (best < 0 || job_dr_beats[j] > job_dr_beats[best])) begin
        best = j;
      end
    end
    if (best < 0) begin
      fail($sformatf("case %s has no clean job of at most %0d drain beats", case_name, max_drain));
      best = 0;
    end
    return best;
  endfunction

  // assert rst_n at a random phase and offer a job from inside the reset
  task automatic core_reset_with_job(input int cycles, input int job);
    #(draw(800) / 1000.0 + 0.05);
    rst_n = 1'b0;
    core_resets++;
    $display("[%t] rst_n asserted for %0d cycles, after %0d nonzero, %0d vector and %0d drain beats of the job",
             $realtime, cycles, u_nz.next_beat - job_nz_first[current_job], u_vec.next_beat - job_vec_first[current_job],
             u_sink.next_beat - u_sink.first_beat);
    abort_job();
    jobs_expected = 0;
    #(1.0);
    if (job >= 0) begin
      start_job(job);
    end
    #(cycles * clk_period_ns - 1.0);
    rst_n = 1'b1;
  endtask

  task automatic test_reset_core(input string names [16], input int count);
    int job;
    int clean;
    int waits;
    int delay;
    logic [31:0] other_rows;
    if (count < 3) begin
      fail("reset_core needs three cases: a limits case, a traffic case and a small case");
      return;
    end

    // configuration kept through rst_n alone, first beat offered at once
    load_case(names[0]);
    job = pick_job(64);
    where = $sformatf("%s after rst_n alone", job_label(job));
    set_flow(100, 100, 100);
    configure(job);
    core_reset_with_job(CORE_RESET_CYCLES, job);
    u_ahb.read_check(ADDR_N_ROWS, job_rows_m1[job], 32'hFFFF_FFFF, "N_ROWS kept through rst_n");
    u_ahb.read_check(ADDR_N_COLS, job_cols_m1[job], 32'hFFFF_FFFF, "N_COLS kept through rst_n");
    finish_job(job);

    // rst_n in mid-traffic, then the same job again
    load_case(names[1]);
    job = pick_job(1024);
    configure(job);
    for (int round = 0; round < 4; round++) begin
      where = $sformatf("%s, rst_n round %0d", job_label(job), round);
      if (round == 0) begin
        set_flow(100, 100, 100);
      end else begin
        set_flow(40 + draw(60), 40 + draw(60), 20 + draw(80));
      end
      clear_status();
      start_job(job);
      case (round)
        0: delay = 2 + draw(job_nz_beats[job]);
        1: delay = 0;
        default: delay = draw(2 * job_nz_beats[job] + job_dr_beats[job]);
      endcase
      if (round == 1) begin
        delay = 1 + draw(job_dr_beats[job] - 1);
        while (u_sink.next_beat - u_sink.first_beat < delay && !u_sink.complete()) begin
          @(posedge clk);
        end
      end else begin
        wait_clk(delay);
      end
      if (u_sink.complete()) begin
        finish_job(job);
      end
      set_flow(100, 100, 100);
      core_reset_with_job(CORE_RESET_CYCLES, job);
      finish_job(job);
    end

    // long rst_n: status reads zero, configuration writes complete without the core
    load_case(names[2]);
    clean = pick_job(64);
    where = $sformatf("%s, long rst_n", job_label(clean));
    rst_n = 1'b0;
    core_resets++;
    jobs_expected = 0;
    settle();
    u_ahb.read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in rst_n");
    u_ahb.read_check(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR in rst_n");
    u_ahb.read_check(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF, "DROPPED in rst_n");
    u_ahb.read_check(ADDR_JOBS, 32'h0, 32'hFFFF_FFFF, "JOBS in rst_n");
    u_ahb.write(ADDR_N_ROWS, job_rows_m1[clean], 2);
    u_ahb.write(ADDR_N_COLS, job_cols_m1[clean], 2);
    u_ahb.read_check(ADDR_N_ROWS, job_rows_m1[clean], 32'hFFFF_FFFF, "N_ROWS written in rst_n");
    start_job(clean);
    wait_clk(20);
    #(draw(800) / 1000.0 + 0.05);
    rst_n = 1'b1;
    finish_job(clean);

    // rst_n in each cycle of a configuration write
    other_rows = (job_rows_m1[clean] + 32'd7) & N_ROWS_MASK;
    u_ahb.write(ADDR_N_ROWS, other_rows);
    waits = u_ahb.result_waits[0];
    $display("[%t] a configuration write takes %0d wait states", $realtime, waits);
    for (int i = 0; i <= waits + 2; i++) begin
      where = $sformatf("%s, rst_n in cycle %0d of a configuration write", job_label(clean), i);
      u_ahb.write(ADDR_N_ROWS, other_rows);
      fork
        u_ahb.write(ADDR_N_ROWS, job_rows_m1[clean]);
        begin
          after_hclk();
          repeat (i) @(posedge hclk);
          core_reset_with_job(CORE_RESET_CYCLES, -1);
        end
      join
      u_ahb.read_check(ADDR_N_ROWS, job_rows_m1[clean], 32'hFFFF_FFFF, "N_ROWS written across rst_n");
      start_job(clean);
      finish_job(clean);
    end
  endtask

  // the probe at the reset configuration shows that the core took the reset values
  task automatic run_reset_probe();
    make_probe(8192, 65536);
    clear_status();
    start_job(PROBE_JOB);
    finish_job(PROBE_JOB);
  endtask

  task automatic test_reset_fabric(input string names [16], input int count);
    int clean;
    int traffic;
    int waits;
    logic [3:0] error_kept;
    logic [31:0] dropped_kept;
    realtime asserted_at;
    if (count < 2) begin
      fail("reset_fabric needs two cases: a small case and a traffic case");
      return;
    end

    // hresetn in mid-job: the job keeps what it sampled
    load_case(names[1]);
    traffic = pick_job(1024);
    for (int round = 0; round < 2; round++) begin
      where = $sformatf("%s, hresetn round %0d", job_label(traffic), round);
      if (round == 0) begin
        set_flow(100, 100, 100);
      end else begin
        set_flow(50, 50, 30);
      end
      clear_status();
      configure(traffic);
      start_job(traffic);
      wait_clk(1 + draw(round == 0 ? job_nz_beats[traffic] : 2 * job_nz_beats[traffic] + job_dr_beats[traffic]));
      pulse_fabric_reset(FABRIC_RESET_CYCLES);
      finish_job(traffic);
      check_fabric_reset_values(job_error[traffic], job_dropped[traffic], where);
    end

    // the reset configuration reaches the core
    where = "probe after hresetn";
    set_flow(100, 100, 100);
    run_reset_probe();

    // hresetn in each cycle of a configuration write
    load_case(names[0]);
    clean = pick_job(64);
    u_ahb.write(ADDR_N_ROWS, N_ROWS_RESET);
    waits = u_ahb.result_waits[0];
    $display("[%t] a configuration write takes %0d wait states", $realtime, waits);
    for (int i = 0; i <= waits + 2; i++) begin
      where = $sformatf("hresetn in cycle %0d of a configuration write", i);
      error_kept = job_error[PROBE_JOB];
      dropped_kept = job_dropped[PROBE_JOB];
      fork
        if (i % 2 == 0) begin
          u_ahb.write(ADDR_N_ROWS, 32'h0000_0FFE);
        end else begin
          u_ahb.write(ADDR_N_COLS, 32'h0000_FFFE);
        end
        begin
          after_hclk();
          repeat (i) @(posedge hclk);
          assert_fabric_reset();
          asserted_at = $realtime;
        end
      join
      release_fabric_reset(asserted_at, FABRIC_RESET_CYCLES);

      // a transfer in the first hclk cycle after the release
      case (i % 3)
        0: u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_N_ROWS, 32'h0, 1'b0, 1'b1, N_ROWS_RESET, -1, 0);
        1: u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_ID, 32'h0, 1'b0, 1'b1, ID_VALUE, -1, 0);
        default: u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_COLS, N_COLS_RESET, 1'b0, 1'b0, 32'h0, -1, 0);
      endcase
      u_ahb.execute(1);
      check_fabric_reset_values(error_kept, dropped_kept, where);
      run_reset_probe();
    end

    // The interface lets clk stop while hresetn is asserted. Stop it in each cycle of a write's
    // wait, so that the core still holds the write's request when it sees the reset.
    for (int i = 1; i <= waits; i++) begin
      where = $sformatf("hresetn with clk stopped in cycle %0d of a configuration write", i);
      error_kept = job_error[PROBE_JOB];
      dropped_kept = job_dropped[PROBE_JOB];
      fork
        u_ahb.write(ADDR_N_ROWS, 32'h0000_0FFE);
        begin
          after_hclk();
          repeat (i) @(posedge hclk);
          clk_stopped = 1;
          wait (clk == 1'b0);
          $display("[%t] clk stopped", $realtime);
          assert_fabric_reset();
          asserted_at = $realtime;
        end
      join
      release_fabric_reset(asserted_at, FABRIC_RESET_CYCLES);

      // restart clk once the port is out of reset
      repeat (4) @(posedge hclk);
      #(DRIVE_DELAY);
      clk_stopped = 0;
      $display("[%t] clk restarted", $realtime);
      check_fabric_reset_values(error_kept, dropped_kept, where);
      run_reset_probe();
    end

    // a configuration write in the first hclk cycle after hresetn, then a clean job
    where = $sformatf("%s, written in the first cycle after hresetn", job_label(clean));
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_ROWS, job_rows_m1[clean], 1'b0, 1'b0, 32'h0, -1, 0);
    u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_N_COLS, job_cols_m1[clean], 1'b0, 1'b0, 32'h0, -1, 0);
    u_ahb.execute(1);
    run_job(clean, 0);
  endtask

  task automatic test_reset_both(input string names [16], input int count);
    int clean;
    int traffic;
    realtime asserted_at;
    if (count < 2) begin
      fail("reset_both needs two cases: a small case and a traffic case");
      return;
    end
    load_case(names[1]);
    traffic = pick_job(1024);
    for (int round = 0; round < 3; round++) begin
      where = $sformatf("%s, both resets round %0d", job_label(traffic), round);
      set_flow(100, 100, round == 2 ? 30 : 100);
      clear_status();
      configure(traffic);
      start_job(traffic);
      wait_clk(1 + draw(2 * job_nz_beats[traffic] + job_dr_beats[traffic]));

      // assert together, hold the longer minimum, release each in its own domain
      #(draw(800) / 1000.0 + 0.05);
      rst_n = 1'b0;
      hresetn = 1'b0;
      asserted_at = $realtime;
      core_resets++;
      abort_job();
      jobs_expected = 0;
      $display("[%t] rst_n and hresetn asserted", $realtime);
      if (round == 1) begin
        #(CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
        release_fabric_reset(asserted_at, FABRIC_RESET_CYCLES);
      end else begin
        release_fabric_reset(asserted_at, FABRIC_RESET_CYCLES);
        #(draw(3000) / 1000.0);
        rst_n = 1'b1;
      end
      check_fabric_reset_values(4'b0000, 32'h0, where);
      set_flow(100, 100, 100);
      run_reset_probe();
    end

    // both in the middle of a configuration write
    load_case(names[0]);
    clean = pick_job(64);
    where = $sformatf("%s, both resets in a configuration write", job_label(clean));
    fork
      u_ahb.write(ADDR_N_ROWS, job_rows_m1[clean]);
      begin
        after_hclk();
        repeat (1 + draw(6)) @(posedge hclk);
        #(draw(2000) / 1000.0 + 0.2);
        rst_n = 1'b0;
        hresetn = 1'b0;
        asserted_at = $realtime;
        core_resets++;
        jobs_expected = 0;
      end
    join
    release_fabric_reset(asserted_at, FABRIC_RESET_CYCLES);
    rst_n = 1'b1;
    check_fabric_reset_values(4'b0000, 32'h0, where);
    run_reset_probe();
    run_job(clean, 1);
  endtask

  // status crossing
  localparam int DRAIN_LEAD = 30;
  localparam int STATUS_READS = 64;
  localparam int FIRST_COPY_READS = 100;
  localparam int READ_WAIT_LIMIT = 6;
  localparam int WRITE_WAIT_LEAST = 5;
  localparam int WRITE_WAIT_MOST = 15;

  // oldest core state that a status read may return, 16 hclk plus 8 clk cycles
  function automatic real status_age_limit();
    return 16.0 * 2.0 * HCLK_HALF + 8.0 * clk_period_ns;
  endfunction

  // end a crossing run at the first transfer that never completes
  always @(posedge u_ahb.timed_out) begin
    if (test_name == "crossing") begin
      finish_run();
    end
  end

  task automatic stop_hclk();
    hclk_stopped = 1;
    wait (hclk == 1'b0);
    $display("[%t] hclk stopped", $realtime);
  endtask

  task automatic start_hclk();
    hclk_stopped = 0;
    $display("[%t] hclk restarted", $realtime);
  endtask

  task automatic wait_nz_ready(input int limit);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (nz_ready === 1'b1) begin
        return;
      end
    end
    fail($sformatf("nz_ready still low after %0d clk cycles", limit));
  endtask

  task automatic wait_drain_start();
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk);
      if (dr_valid === 1'b1) begin
        return;
      end
    end
    fail("no drain beat offered within 5000 clk cycles");
  endtask

  // empty table of built jobs with x[c] = c + 1
  function automatic void begin_built_case(input string name);
    case_name = name;
    where = name;
    jobs_in_case = 0;
    built_nz = 0;
    built_vec = 0;
    built_dr = 0;
    for (int c = 0; c < 64; c++) begin
      built_x[c] = single_of_integer(c + 1);
    end
  endfunction

  // one-beat job: lanes dropped for ROW from drop_row up, then one lane on row 1
  function automatic int build_drop_job(input int rows, input int cols, input int drops, input int drop_row,
                                        input int column);
    int job;
    job = jobs_in_case;
    begin_built_job(rows, cols);
    for (int i = 0; i < drops; i++) begin
      put_lane(i, drop_row + i, i, single_of_integer(2));
    end
    put_lane(drops, 1, column, single_of_integer(3));
    push_beat(1'b1);
    end_built_job();
    job_error[job] = (drops > 0) ? ERROR_ROW : 4'b0000;
    job_dropped[job] = 32'(drops);
    return job;
  endfunction

  task automatic check_counts(input logic [3:0] error_bits, input logic [31:0] dropped, input string name);
    u_ahb.read_check(ADDR_DROPPED, dropped, 32'hFFFF_FFFF, {name, ": DROPPED"});
    u_ahb.read_check(ADDR_JOBS, 32'(jobs_expected), 32'hFFFF_FFFF, {name, ": JOBS"});
    u_ahb.read_check(ADDR_ERROR, {28'h0, error_bits}, 32'hFFFF_FFFF, {name, ": ERROR"});
  endtask

  // rst_n with no hclk edge inside it: hclk stops before rst_n falls and restarts only after the
  // core has left reset.
  task automatic core_reset_hclk_stopped();
    int length;
    int alone;
    length = CORE_RESET_CYCLES + draw(8);
    alone = 200 + draw(201);
    stop_hclk();
    #(draw(800) / 1000.0 + 0.05);
    rst_n = 1'b0;
    core_resets++;
    jobs_expected = 0;
    $display("[%t] rst_n asserted for %0d cycles with hclk stopped, clk then runs alone for %0d cycles",
             $realtime, length, alone);
    #(length * clk_period_ns);
    rst_n = 1'b1;
    wait_clk(alone);
    start_hclk();
  endtask

  // Judge status reads against the job's last drain beat and return the age of the newest read
  // that still missed the job's end.
  function automatic real judge_reads(input int first, input int last, input logic [31:0] jobs_after,
                                      input logic [31:0] status_mask, input logic [31:0] status_value);
    real limit;
    real lag;
    real worst;
    bit shows;
    bit seen;
    int late;
    string register;
    limit = status_age_limit();
    worst = 0.0;
    seen = 0;
    late = -1;
    for (int k = first; k < last; k++) begin
      lag = u_ahb.result_time[k] - last_drain_at;
      if (u_ahb.list_addr[k] == ADDR_JOBS) begin
        shows = u_ahb.result_rdata[k] === jobs_after;
      end else begin
        shows = (u_ahb.result_rdata[k] & status_mask) === status_value;
      end
      if (shows) begin
        seen = 1;
      end else if (lag > worst) begin
        worst = lag;
        if (lag > limit && late < 0) begin
          late = k;
        end
      end
    end
    if (!seen) begin
      fail($sformatf("none of %0d status reads showed the end of the job", last - first));
    end
    if (late >= 0) begin
      register = (u_ahb.list_addr[late] == ADDR_JOBS) ? "JOBS" : "STATUS";
      fail($sformatf("%s read %08h %0.1f ns after the last drain beat, the newest stale read ends %0.1f ns after it, limit %0.1f ns",
                     register, u_ahb.result_rdata[late], u_ahb.result_time[late] - last_drain_at, worst, limit));
    end
    return worst;
  endfunction

  // rst_n with hclk stopped: the status copies must restart
  task automatic crossing_frozen_status();
    int first;
    int single;
    int pair;
    begin_built_case("frozen_status");
    first = build_drop_job(64, 64, 10, 64, 20);
    single = build_drop_job(64, 64, 1, 64, 20);
    pair = build_drop_job(64, 64, 2, 64, 20);
    set_flow(100, 100, 100);
    u_ahb.write(ADDR_N_ROWS, 32'd63);
    u_ahb.write(ADDR_N_COLS, 32'd63);

    // The copy in flight at the stop decides the outcome, so the stop moves through a copy
    // cycle one hclk cycle at a time.
    for (int phase = 0; phase < 24; phase++) begin
      run_job(first, 0);
      where = $sformatf("frozen_status, hclk stopped %0d cycles after the job's checks", phase);
      $display("[%t] %s", $realtime, where);
      repeat (phase) @(posedge hclk);
      #(draw(2500) / 1000.0);
      core_reset_hclk_stopped();
      wait_nz_ready(2000);
      repeat (40) @(posedge hclk);
      check_counts(4'b0000, 32'h0, "counts after rst_n with hclk stopped");

      where = $sformatf("frozen_status, first job after rst_n in phase %0d", phase);
      start_job(single);
      finish_job(single);
      if (phase == 0) begin
        wait_clk(3000);
        check_counts(ERROR_ROW, 32'h1, "3000 clk cycles after the first job");
      end
      run_job(pair, 0);
    end
  endtask

  // hclk stops in a configuration write or a clear, then rst_n
  task automatic crossing_pending_request();
    int jobs [2];
    int job;
    string request;
    begin_built_case("pending_request");
    jobs[0] = build_drop_job(64, 64, 1, 64, 9);
    jobs[1] = build_drop_job(32, 64, 1, 32, 9);
    set_flow(100, 100, 100);
    u_ahb.write(ADDR_N_ROWS, job_rows_m1[jobs[0]]);
    u_ahb.write(ADDR_N_COLS, job_cols_m1[jobs[0]]);
    job = jobs[0];
    start_job(job);
    finish_job(job);
    for (int kind = 0; kind < 2; kind++) begin
      for (int i = 0; i <= 9; i++) begin
        request = (kind == 0) ? "N_ROWS write" : (i % 2 == 0) ? "ERROR clear" : "DROPPED clear";
        if (i == 0) begin
          where = $sformatf("%s, hclk stopped before the data phase, then rst_n", request);
        end else begin
          where = $sformatf("%s, hclk stopped in cycle %0d of the data phase, then rst_n", request, i - 1);
        end
        $display("[%t] %s", $realtime, where);
        if (kind == 0) begin
          job = jobs[(i + 1) % 2];
        end
        fork
          if (kind == 0) begin
            u_ahb.write(ADDR_N_ROWS, job_rows_m1[job]);
          end else begin
            u_ahb.write(i % 2 == 0 ? ADDR_ERROR : ADDR_DROPPED, 32'h0000_000F);
          end
          begin
            after_hclk();
            repeat (i) @(posedge hclk);
            core_reset_hclk_stopped();
          end
        join
        if (u_ahb.aborted) begin
          fail("the write did not complete");
        end
        $display("[%t] the write completed after %0d wait states", $realtime, u_ahb.result_waits[0]);
        wait_nz_ready(2000);
        repeat (40) @(posedge hclk);
        check_counts(4'b0000, 32'h0, "counts after rst_n");
        u_ahb.read_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after rst_n");
        u_ahb.read_check(ADDR_N_ROWS, job_rows_m1[job], 32'hFFFF_FFFF, "N_ROWS after rst_n");
        u_ahb.read_check(ADDR_N_COLS, job_cols_m1[job], 32'hFFFF_FFFF, "N_COLS after rst_n");
        start_job(job);
        finish_job(job);
      end
    end
  endtask

  // clk stops, with or without a configuration write pending, then hresetn
  task automatic crossing_clock_stopped();
    int jobs [2];
    int job;
    logic [3:0] error_kept;
    logic [31:0] dropped_kept;
    realtime asserted_at;
    int length;
    begin_built_case("clock_stopped");
    jobs[0] = build_drop_job(64, 64, 2, 64, 9);
    jobs[1] = build_drop_job(32, 64, 3, 32, 9);
    set_flow(100, 100, 100);
    job = jobs[0];
    run_job(job, 1);
    for (int i = -12; i <= 9; i++) begin
      if (i < 0) begin
        where = $sformatf("clk stopped %0d cycles after the job's checks with no write, then hresetn", -1 - i);
      end else if (i == 0) begin
        where = "clk stopped before a write's data phase, then hresetn";
      end else begin
        where = $sformatf("clk stopped in cycle %0d of a write's data phase, then hresetn", i - 1);
      end
      $display("[%t] %s", $realtime, where);
      error_kept = job_error[job];
      dropped_kept = job_dropped[job];
      length = FABRIC_RESET_CYCLES + draw(5);
      fork
        if (i >= 0) begin
          u_ahb.write(ADDR_N_ROWS, 32'h0000_0FFE);
        end
        begin
          after_hclk();
          repeat (i < 0 ? -1 - i : i) @(posedge hclk);
          clk_stopped = 1;
          wait (clk == 1'b0);
          $display("[%t] clk stopped", $realtime);
          assert_fabric_reset();
          asserted_at = $realtime;
          $display("[%t] hresetn asserted for %0d cycles", $realtime, length);
          release_fabric_reset(asserted_at, length);
          repeat (20 + draw(80)) @(posedge hclk);
          #(DRIVE_DELAY);
          clk_stopped = 0;
          $display("[%t] clk restarted", $realtime);
        end
      join
      check_fabric_reset_values(error_kept, dropped_kept, where);
      job = jobs[(i + 2) % 2];
      run_job(job, 1);
    end
  endtask

  // a VEC drop after ERROR.VEC was cleared sets it again
  task automatic crossing_vec_after_clear();
    int job;
    begin_built_case("vec_after_clear");
    built_x[40] = 32'h0;
    job = jobs_in_case;
    begin_built_job(64, 64);
    put_lane(0, 0, 0, single_of_integer(3));
    push_beat(1'b0);
    put_lane(0, 1, 40, single_of_integer(5));
    push_beat(1'b1);
    end_built_job();
    job_vec_beats[job] = 2;
    u_vec.beats[job_vec_first[job] + 1][256] = 1'b1;
    job_error[job] = ERROR_VEC;
    job_dropped[job] = 32'h1;

    set_flow(100, 100, 100);
    configure(job);
    where = "vec_after_clear, first beat and a short vector";
    current_job = job;
    job_aborted = 0;
    job_start_cycle = cycle;
    u_sink.expect_beats(job_dr_first[job], job_dr_beats[job], job_label(job));
    u_nz.start(job_nz_first[job], 1);
    u_vec.start(job_vec_first[job], 2);
    for (int i = 0; i < 2000 && !(u_nz.idle() && u_vec.idle()); i++) begin
      @(posedge clk);
    end
    if (!u_nz.idle() || !u_vec.idle()) begin
      fail("first nonzero beat or the short vector not taken");
    end
    settle();
    u_ahb.read_check(ADDR_ERROR, {28'h0, ERROR_VEC}, 32'hFFFF_FFFF, "ERROR after the short vector");
    u_ahb.read_check(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF, "DROPPED after the short vector");
    u_ahb.write(ADDR_ERROR, 32'h0000_000F);
    settle();
    u_ahb.read_check(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after its clear");

    where = "vec_after_clear, lane beyond the short vector after the clear";
    u_nz.start(job_nz_first[job] + 1, 1);
    finish_job(job);
  endtask

  // configuration writes or clears during the drain, then status reads
  task automatic crossing_write_traffic(input bit clears);
    int job;
    int counts [4];
    int writes;
    int offset;
    int first;
    string kind;
    string register;
    real lag;
    real worst;
    logic [11:0] address;
    logic [31:0] jobs_after;
    begin_built_case(clears ? "status_clears" : "config_writes");
    job = build_drop_job(64, 64, 1, 70, 3);
    counts = '{1, 2, 3, 12};
    set_flow(100, 100, 100);
    configure(job);
    worst = 0.0;
    kind = clears ? "clears" : "configuration writes";
    for (int c = 0; c < (clears ? 1 : 4); c++) begin
      for (int step = 0; step < 24; step++) begin
        writes = clears ? 12 : counts[c];
        offset = step / 2;
        address = (step % 2 == 0) ? ADDR_JOBS : ADDR_STATUS;
        register = (step % 2 == 0) ? "JOBS" : "STATUS";
        where = $sformatf("%0d %s from %0d clk cycles into the drain, %s reads", writes, kind, offset, register);
        clear_status();
        job_error[job] = clears ? 4'b0000 : ERROR_ROW;
        job_dropped[job] = clears ? 32'h0 : 32'h1;
        start_job(job);
        wait_drain_start();
        wait_clk(offset);

        // writes back to back, then reads back to back
        for (int w = 0; w < writes; w++) begin
          if (clears) begin
            u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, w % 2 == 0 ? ADDR_ERROR : ADDR_DROPPED, 32'h0000_000F,
                       1'b0, 1'b0, 32'h0, -1, 0);
          end else begin
            u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, w % 2 == 0 ? ADDR_N_ROWS : ADDR_N_COLS,
                       w % 2 == 0 ? job_rows_m1[job] : job_cols_m1[job], 1'b0, 1'b0, 32'h0, -1, 0);
          end
        end
        first = writes;
        for (int r = 0; r < STATUS_READS; r++) begin
          u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, address, 32'h0, 1'b0, 1'b0, 32'h0, -1, 0);
        end
        jobs_after = 32'(jobs_expected + 1);
        u_ahb.execute();
        lag = judge_reads(first, first + STATUS_READS, jobs_after, 32'h3, 32'h1);
        $display("[%t] %s: the writes took %0.1f ns, newest stale read %0.1f ns after the last drain beat",
                 $realtime, where, u_ahb.result_time[first - 1] - last_drain_at, lag);
        if (lag > worst) begin
          worst = lag;
        end
        finish_job(job);
      end
    end
    $display("[%t] %s: worst lag %0.1f ns after the last drain beat, limit %0.1f ns", $realtime, case_name, worst,
             status_age_limit());
  endtask

  // hresetn around the moment the only drain beat is taken
  task automatic crossing_first_copy();
    int job;
    int lengths [3];
    int length;
    real offset;
    real lag;
    real worst;
    realtime planned;
    realtime asserted_at;
    logic [31:0] jobs_after;
    begin_built_case("first_copy");
    job = build_drop_job(16, 16, 1, 100, 5);
    lengths = '{8, 30, 68};
    set_flow(100, 100, 100);
    worst = 0.0;
    for (int l = 0; l < 3; l++) begin
      for (int step = 0; step <= 12; step++) begin
        offset = -24.0 + 4.0 * step;
        length = lengths[l];
        where = $sformatf("hresetn %0.1f ns from the drain beat for %0d cycles", offset, length);
        configure(job);
        clear_status();
        u_sink.ready_percent = 0;
        start_job(job);
        wait_drain_start();

        // the sink takes the held beat DRAIN_LEAD + 2 cycles from here
        @(posedge clk);
        #(0.2);
        planned = $realtime - 0.2 + (DRAIN_LEAD + 2) * clk_period_ns;
        jobs_after = 32'(jobs_expected + 1);
        fork
          begin
            wait_clk(DRAIN_LEAD);
            #(0.2);
            u_sink.ready_percent = 100;
          end
          begin
            #(planned + offset - $realtime);
            hresetn = 1'b0;
            u_ahb.shared_bus = 0;
            asserted_at = $realtime;
            release_fabric_reset(asserted_at, length);

            // reads from the first hclk cycle after the release
            for (int r = 0; r < FIRST_COPY_READS; r++) begin
              u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, r % 2 == 0 ? ADDR_STATUS : ADDR_JOBS, 32'h0,
                         1'b0, 1'b0, 32'h0, -1, 0);
            end
            u_ahb.execute(1);
          end
        join
        lag = judge_reads(0, FIRST_COPY_READS, jobs_after, 32'h6, 32'h4);
        $display("[%t] %s: asserted %0.1f ns from the drain beat, newest stale read %0.1f ns after it", $realtime,
                 where, asserted_at - last_drain_at, lag);
        if (lag > worst) begin
          worst = lag;
        end
        finish_job(job);
      end
    end
    $display("[%t] %s: worst lag %0.1f ns after the drain beat, limit %0.1f ns", $realtime, case_name, worst,
             status_age_limit());
  endtask

  // Reads across the release of rst_n, then single writes on a free channel. The counts are
  // nonzero before each reset, so a read that returns a count from before it fails.
  task automatic crossing_wait_bounds();
    int job;
    int waits;
    int read_least;
    int read_most;
    int write_least;
    int write_most;
    int held;
    int longest;
    real release_phase;
    logic [11:0] address;
    logic [31:0] value;
    logic [11:0] readable_registers [4];
    logic [11:0] written_registers [4];
    begin_built_case("wait_bounds");
    job = build_drop_job(64, 64, 3, 64, 9);
    readable_registers = '{ADDR_STATUS, ADDR_ERROR, ADDR_DROPPED, ADDR_JOBS};
    written_registers = '{ADDR_N_ROWS, ADDR_N_COLS, ADDR_ERROR, ADDR_DROPPED};
    set_flow(100, 100, 100);
    configure(job);
    read_least = 1000;
    read_most = -1;

    // rst_n released at ten points of the hclk period
    for (int phase = 0; phase < 10; phase++) begin
      run_job(job, 0);
      after_hclk();
      #(0.25 * phase);
      release_phase = DRIVE_DELAY + 0.25 * phase + CORE_RESET_CYCLES * clk_period_ns;
      release_phase = release_phase - 2.0 * HCLK_HALF * $floor(release_phase / (2.0 * HCLK_HALF));
      where = $sformatf("wait_bounds, reads across rst_n released %0.2f ns after an hclk edge", release_phase);
      $display("[%t] %s", $realtime, where);
      rst_n = 1'b0;
      core_resets++;
      jobs_expected = 0;
      fork
        begin
          #(CORE_RESET_CYCLES * clk_period_ns);
          rst_n = 1'b1;
        end
        begin
          // the port has seen the reset by the fourth hclk edge
          repeat (4) @(posedge hclk);
          #(DRIVE_DELAY);
          for (int r = 0; r < STATUS_READS; r++) begin
            u_ahb.push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, readable_registers[r % 4], 32'h0, 1'b0, 1'b0, 32'h0,
                       READ_WAIT_LIMIT, 0);
          end
          u_ahb.execute(1);
        end
      join

      // counts from before the reset never show, and the held reads
      held = 0;
      longest = 0;
      for (int r = 0; r < STATUS_READS; r++) begin
        address = u_ahb.list_addr[r];
        value = u_ahb.result_rdata[r];
        if (address == ADDR_STATUS ? (value & 32'hFFFF_FFFE) !== 32'h0 : value !== 32'h0) begin
          fail($sformatf("read %0d after rst_n, at %03h: %08h, expected %s", r, address, value,
                         address == ADDR_STATUS ? "READY alone" : "0"));
        end
        waits = u_ahb.result_waits[r];
        if (waits > 0) begin
          held++;
        end
        longest = (waits > longest) ? waits : longest;
      end
      $display("[%t] %0d of %0d reads held, the longest for %0d wait states", $realtime, held, STATUS_READS, longest);
      read_least = (longest < read_least) ? longest : read_least;
      read_most = (longest > read_most) ? longest : read_most;
      wait_nz_ready(2000);
    end

    // single writes with 0 to 23 idle hclk cycles before each
    write_least = 1000;
    write_most = -1;
    for (int gap = 0; gap < 24; gap++) begin
      address = written_registers[gap % 4];
      case (gap % 4)
        0: value = job_rows_m1[job];
        1: value = job_cols_m1[job];
        2: value = 32'h0000_000F;
        default: value = 32'h0;
      endcase
      where = $sformatf("wait_bounds, write of %03h after %0d idle hclk cycles", address, gap);
      repeat (gap) @(posedge hclk);
      u_ahb.write(address, value, WRITE_WAIT_MOST);
      waits = u_ahb.result_waits[0];
      if (waits < WRITE_WAIT_LEAST) begin
        fail($sformatf("%0d wait states, at least %0d expected", waits, WRITE_WAIT_LEAST));
      end
      write_least = (waits < write_least) ? waits : write_least;
      write_most = (waits > write_most) ? waits : write_most;
    end
    $display("[%t] wait_bounds: longest read hold after rst_n %0d to %0d wait states (limit %0d), writes %0d to %0d (limits %0d to %0d)",
             $realtime, read_least, read_most, READ_WAIT_LIMIT, write_least, write_most, WRITE_WAIT_LEAST,
             WRITE_WAIT_MOST);
    run_job(job, 0);
  endtask

  // Start every sub-case from both resets at their minimum lengths, with its own seed, so that
  // nothing an earlier sub-case left in the core, the port or the generators reaches it.
  task automatic crossing_restart(input int number);
    realtime asserted_at;
    clk_stopped = 0;
    hclk_stopped = 0;
    abort_job();
    set_flow(100, 100, 100);
    u_ahb.shared_bus = 0;
    seed_all(seed + number);
    where = "crossing reset";

    // assert both, release each after its own minimum
    after_hclk();
    #(draw(2300) / 1000.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    asserted_at = $realtime;
    core_resets++;
    jobs_expected = 0;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
      end
      release_fabric_reset(asserted_at, FABRIC_RESET_CYCLES);
    join
    wait_nz_ready(2000);
    wait_ready();
    $display("[%t] both resets pulsed, core ready", $realtime);
  endtask

  task automatic test_crossing(input string names [16], input int count);
    string known [8];
    int number;
    int errors_before;
    known = '{"frozen_status", "clock_stopped", "pending_request", "vec_after_clear", "config_writes",
              "status_clears", "first_copy", "wait_bounds"};
    for (int c = 0; c < count; c++) begin
      $display("[%t] crossing case %s", $realtime, names[c]);
      number = -1;
      for (int k = 0; k < 8; k++) begin
        if (names[c] == known[k]) begin
          number = k;
        end
      end
      if (number < 0) begin
        fail($sformatf("unknown crossing case %s", names[c]));
        continue;
      end
      errors_before = errors;
      crossing_restart(number);
      case (names[c])
        "frozen_status": crossing_frozen_status();
        "pending_request": crossing_pending_request();
        "clock_stopped": crossing_clock_stopped();
        "vec_after_clear": crossing_vec_after_clear();
        "config_writes": crossing_write_traffic(0);
        "status_clears": crossing_write_traffic(1);
        "first_copy": crossing_first_copy();
        "wait_bounds": crossing_wait_bounds();
      endcase
      $display("[%t] crossing case %s: %0d checks failed", $realtime, names[c], errors - errors_before);
    end
  endtask

  // sequence of the run
  initial begin
    string names [16];
    int case_count;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    seed_all(seed);
    case_count = split_cases(case_list, names);
    $display("[%t] test %s, cases %s, seed %0d", $realtime, test_name, case_list, seed);

    // hold both resets from time zero; judge nothing until they have acted
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(8);
    u_mon.armed = 1;
    repeat (FABRIC_RESET_CYCLES + 2) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    #(draw(900) / 1000.0);
    rst_n = 1'b1;

    case (test_name)
      "workload": test_workload(names[0]);
      "directed": test_directed(names, case_count, 0);
      "backpressure": test_directed(names, case_count, 1);
      "config": test_config(names, case_count);
      "ahb": test_ahb(names[0]);
      "reset_core": test_reset_core(names, case_count);
      "reset_fabric": test_reset_fabric(names, case_count);
      "reset_both": test_reset_both(names, case_count);
      "crossing": test_crossing(names, case_count);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
