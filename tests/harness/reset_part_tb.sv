// Partition reset harness

`timescale 1ns/1ps

module reset_part_tb;

  localparam int CHAINS = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CLEAR_CYCLES = 128;

  real period = 10.0;
  logic clk = 1'b0;

  always begin
    #(period / 2) clk = ~clk;
  end

  logic              rst_n = 1'bx;
  logic              wake = 1'b0;
  logic [2:0]        lane_valid = '0;
  logic [29:0]       lane_row = 'x;
  logic [95:0]       lane_value = 'x;
  logic [95:0]       lane_x = 'x;
  logic              end_mark = 1'b0;
  logic              drain_req = 1'b0;
  logic [8:0]        drain_index = 'x;
  logic [1:0]        credit;
  logic              done;
  logic              ready;
  logic              drain_valid;
  logic [63:0]       drain_data;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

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

  int shift_cycles;
  int failures;
  int ready_cycle;

  task automatic report(int cycle, string what);
    if (failures < 10) begin
      $display("XCHECK %s %0d cycles after release: credit %b done %b ready %b drain_valid %b",
               what, cycle, credit, done, ready, drain_valid);
    end
    failures++;
  endtask

  initial begin
    if (!$value$plusargs("shift=%d", shift_cycles)) shift_cycles = 0;
    failures = 0;
    ready_cycle = -1;

    // shift random data into every chain in the shift mode
    if (shift_cycles > 0) begin
      $display("XCHECK shifting %0d random bits into %0d chains", shift_cycles, CHAINS);
      rst_n = 1'b1;
      scan_en = 1'b1;
      repeat (shift_cycles) begin
        @(negedge clk);
        scan_in = $urandom;
      end
      @(negedge clk);
      scan_en = 1'b0;
      scan_in = 'x;
    end

    // hold reset for its minimum length at the core period
    @(posedge clk);
    period = 0.909;
    #0.2;
    rst_n = 1'b0;
    $display("XCHECK rst_n asserted at %0.3f ns", $realtime);
    #(16 * period);
    rst_n = 1'b1;
    $display("XCHECK rst_n released at %0.3f ns", $realtime);

    // sample the control outputs between edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({credit, done, ready, drain_valid})) begin
        report(cycle, "unknown");
      end else if (credit != 0 || done || drain_valid || (ready && cycle < CLEAR_CYCLES)) begin
        report(cycle, "not idle");
      end
      if (ready === 1'b1 && ready_cycle < 0) ready_cycle = cycle;
    end

    if (ready_cycle < 0) begin
      $display("XCHECK ready never rose in %0d cycles", CHECK_CYCLES);
      failures++;
    end else begin
      $display("XCHECK ready rose %0d cycles after release", ready_cycle);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: credit, done, ready and drain_valid known and idle for %0d cycles", CHECK_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d cycles with an unknown or wrong control output", failures);
    end
    $finish;
  end

endmodule
