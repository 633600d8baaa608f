// Crossing figures of the register port

`timescale 1ns/1ps

module spmv_crossing_sweep_tb;
  import spmv_pkg::*;

  localparam real CLK_PERIOD = 0.909;
  localparam int READS = 6;
  localparam logic [11:0] ADDR_ROWS = 12'h004;
  localparam logic [11:0] ADDR_COLS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_DROPPED = 12'h014;
  localparam logic [11:0] ADDR_JOBS = 12'h018;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real hclk_period = 2.5;
  bit hclk_running = 1'b1;

  // clocks, hclk stopping only while low
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    forever begin
      wait (hclk_running);
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  // the port and the crossing, with the top's reset synchronizers
  logic core_rst_n;
  logic hrst_n;

  spmv_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .rst_n_out(core_rst_n));
  spmv_reset_sync u_fabric_reset (.clk(hclk), .rst_n_in(hresetn), .rst_n_out(hrst_n));

  logic                hsel = 1'b0;
  logic [1:0]          htrans = 2'b00;
  logic [11:0]         haddr = '0;
  logic                hwrite = 1'b0;
  logic [2:0]          hsize = 3'd2;
  logic [31:0]         hwdata = '0;
  logic                hreadyout;
  logic [31:0]         hrdata;
  logic                hresp;

  logic                core_up;
  logic                channel_idle;
  logic                channel_done;
  logic                apply_write;
  logic [ROW_BITS-1:0] apply_rows_m1;
  logic [COL_BITS-1:0] apply_cols_m1;
  logic [3:0]          apply_clear_error;
  logic                apply_clear_dropped;
  logic [ROW_BITS-1:0] regs_rows_m1;
  logic [COL_BITS-1:0] regs_cols_m1;
  logic                status_fresh;
  logic                status_ready;
  logic                status_busy;
  logic [3:0]          status_error;
  logic [31:0]         status_dropped;
  logic [31:0]         status_jobs;
  logic                cfg_valid;
  logic [ROW_BITS-1:0] cfg_rows_m1;
  logic [COL_BITS-1:0] cfg_cols_m1;
  logic [LANES-1:0]    lane_drops = '0;
  logic                job_finished = 1'b0;

  spmv_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hrst_n              (hrst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans_active       (htrans[1]),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hreadyout),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .core_up             (core_up),
    .channel_idle        (channel_idle),
    .channel_done        (channel_done),
    .apply_write         (apply_write),
    .apply_rows_m1       (apply_rows_m1),
    .apply_cols_m1       (apply_cols_m1),
    .apply_clear_error   (apply_clear_error),
    .apply_clear_dropped (apply_clear_dropped),
    .rows_m1             (regs_rows_m1),
    .cols_m1             (regs_cols_m1),
    .status_fresh        (status_fresh),
    .status_ready        (status_ready),
    .status_busy         (status_busy),
    .status_error        (status_error),
    .status_dropped      (status_dropped),
    .status_jobs         (status_jobs)
  );

  spmv_cdc u_cdc (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hrst_n              (hrst_n),
    .apply_write         (apply_write),
    .apply_rows_m1       (apply_rows_m1),
    .apply_cols_m1       (apply_cols_m1),
    .apply_clear_error   (apply_clear_error),
    .apply_clear_dropped (apply_clear_dropped),
    .regs_rows_m1        (regs_rows_m1),
    .regs_cols_m1        (regs_cols_m1),
    .core_up             (core_up),
    .channel_idle        (channel_idle),
    .channel_done        (channel_done),
    .status_fresh        (status_fresh),
    .status_ready        (status_ready),
    .status_busy         (status_busy),
    .status_error        (status_error),
    .status_dropped      (status_dropped),
    .status_jobs         (status_jobs),
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_rows_m1         (cfg_rows_m1),
    .cfg_cols_m1         (cfg_cols_m1),
    .parts_ready         (1'b1),
    .job_active          (1'b0),
    .error_set           (4'b0),
    .drop_mask_lanes     (lane_drops),
    .drop_mask_vector    ('0),
    .job_finished        (job_finished)
  );

  // hreadyout and hrdata in the middle of each hclk cycle, where they are settled
  logic        ready_seen;
  logic [31:0] rdata_seen;

  always @(negedge hclk) begin
    ready_seen = hreadyout;
    rdata_seen = hrdata;
  end

  // Transfers back to back, the first address phase taken at the next hclk edge. Each
  // transfer's wait states and the hclk edge that ends it are counted from that edge.
  int          transfers;
  logic [11:0] addresses [READS];
  logic        is_write [READS];
  int          waits [READS];
  int          end_edge [READS];
  logic [31:0] read_data [READS];

  task automatic run_transfers();
    int current;
    int issued;
    int edge_count;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addresses[0];
    hwrite = is_write[0];
    hsize = 3'd2;
    issued = 1;
    current = -1;
    edge_count = 0;
    for (int i = 0; i < transfers; i++) begin
      waits[i] = 0;
    end
    forever begin
      @(posedge hclk);
      edge_count++;
      #0.05;
      if (current < 0) begin
        current = 0;
      end else if (ready_seen) begin
        read_data[current] = rdata_seen;
        end_edge[current] = edge_count;
        current++;
        if (current == transfers) begin
          break;
        end
      end else begin
        waits[current]++;
      end
      if (ready_seen || issued == 1) begin
        if (issued < transfers) begin
          haddr = addresses[issued];
          hwrite = is_write[issued];
          issued++;
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
        end
      end
      hwdata = 32'h0000_0FFE;
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // hclk period within 1% of 2.5 ns
  task automatic draw_period();
    hclk_period = 2.475 + 0.05 * $urandom_range(0, 10000) / 10000.0;
  endtask

  // single writes after 40 to 80 idle hclk cycles
  task automatic sweep_writes(input int trials);
    int histogram [0:31];
    for (int t = 0; t < trials; t++) begin
      draw_period();
      repeat (40 + $urandom_range(0, 40)) @(posedge hclk);
      #($urandom_range(0, 999) / 1000.0 * hclk_period);
      @(negedge hclk);
      transfers = 1;
      case (t % 4)
        0: addresses[0] = ADDR_ROWS;
        1: addresses[0] = ADDR_COLS;
        2: addresses[0] = ADDR_ERROR;
        default: addresses[0] = ADDR_DROPPED;
      endcase
      is_write[0] = 1'b1;
      run_transfers();
      histogram[waits[0] > 31 ? 31 : waits[0]]++;
    end
    for (int i = 0; i < 32; i++) begin
      if (histogram[i] != 0) begin
        $display("SWEEP write_waits %0d %0d", i, histogram[i]);
      end
    end
  endtask

  // Counts set, hclk stopped, rst_n pulsed for 16 to 23 clk cycles, clk run for 200 to 400
  // more, then reads of DROPPED and JOBS back to back from the first hclk edge.
  task automatic sweep_stopped(input int trials);
    int histogram [0:31];
    int longest;
    int old_reads;
    int old_latest_edge;
    old_reads = 0;
    old_latest_edge = 0;
    for (int t = 0; t < trials; t++) begin
      draw_period();

      // ten drops and one finished job
      @(posedge clk);
      #0.1;
      lane_drops = 16'h03FF;
      job_finished = 1'b1;
      @(posedge clk);
      #0.1;
      lane_drops = '0;
      job_finished = 1'b0;
      repeat (200) @(posedge clk);

      // stop hclk at a random point of the status handshake
      #($urandom_range(0, 5000) / 1000.0);
      hclk_running = 1'b0;
      @(negedge hclk);
      #($urandom_range(0, 2000) / 1000.0);
      rst_n = 1'b0;
      #((16 + $urandom_range(0, 7)) * CLK_PERIOD + $urandom_range(0, 900) / 1000.0);
      rst_n = 1'b1;
      repeat (200 + $urandom_range(0, 200)) @(posedge clk);
      #($urandom_range(0, 2500) / 1000.0);

      // restart hclk and read
      transfers = READS;
      for (int i = 0; i < READS; i++) begin
        addresses[i] = (i % 2 == 0) ? ADDR_DROPPED : ADDR_JOBS;
        is_write[i] = 1'b0;
      end
      hclk_running = 1'b1;
      run_transfers();
      longest = 0;
      for (int i = 0; i < READS; i++) begin
        longest = (waits[i] > longest) ? waits[i] : longest;
        if (read_data[i] !== 32'h0) begin
          old_reads++;
          old_latest_edge = (end_edge[i] > old_latest_edge) ? end_edge[i] : old_latest_edge;
        end
      end
      histogram[longest > 31 ? 31 : longest]++;
    end
    for (int i = 0; i < 32; i++) begin
      if (histogram[i] != 0) begin
        $display("SWEEP stopped_hold %0d %0d", i, histogram[i]);
      end
    end
    $display("SWEEP old_reads %0d", old_reads);
    $display("SWEEP old_latest_edge %0d", old_latest_edge);
  endtask

  initial begin
    int seed;
    int trials;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 1000;
    end
    void'($urandom(seed));

    // both resets, then the first configuration copy
    #20;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    if (cfg_valid !== 1'b1) begin
      $error("no configuration copy after reset");
    end

    $display("[%t] %0d single writes", $realtime, trials);
    sweep_writes(trials);
    $display("[%t] %0d core resets with hclk stopped", $realtime, trials);
    sweep_stopped(trials);
    $display("SWEEP done");
    $finish;
  end

endmodule
