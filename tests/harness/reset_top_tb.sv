// Top-level reset harness

`timescale 1ns/1ps

module reset_top_tb;

  localparam int CHAINS = 40;
  localparam int CHECK_CYCLES = 400;
  localparam int CLEAR_CYCLES = 128;

  real period = 10.0;
  real fabric_period = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #(period / 2) clk = ~clk;
  end

  always begin
    #(fabric_period / 2) hclk = ~hclk;
  end

  logic              rst_n = 1'bx;
  logic              hresetn = 1'bx;
  logic              nz_valid = 1'b0;
  logic              nz_ready;
  logic [1023:0]     nz_data = 'x;
  logic [15:0]       nz_keep = 'x;
  logic              nz_last = 1'bx;
  logic              vec_valid = 1'b0;
  logic              vec_ready;
  logic [255:0]      vec_data = 'x;
  logic              vec_last = 1'bx;
  logic              dr_valid;
  logic              dr_ready = 1'b1;
  logic [511:0]      dr_data;
  logic              dr_last;
  logic              hsel = 1'b0;
  logic [11:0]       haddr = 'x;
  logic [1:0]        htrans = 2'b00;
  logic              hwrite = 1'bx;
  logic [2:0]        hsize = 'x;
  logic [2:0]        hburst = 'x;
  logic [3:0]        hprot = 'x;
  logic              hmastlock = 1'bx;
  logic [31:0]       hwdata = 'x;
  logic              hready = 1'b1;
  logic              hreadyout;
  logic [31:0]       hrdata;
  logic              hresp;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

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

  int shift_cycles;
  int failures = 0;
  int ready_cycle = -1;
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;

  task automatic report(string what, int cycle);
    if (failures < 10) begin
      $display("XCHECK %s %0d cycles after release: nz_ready %b vec_ready %b dr_valid %b dr_last %b hreadyout %b hresp %b",
               what, cycle, nz_ready, vec_ready, dr_valid, dr_last, hreadyout, hresp);
    end
    failures++;
  endtask

  // core outputs, sampled between clk edges
  initial begin
    wait (core_released);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({nz_ready, vec_ready, dr_valid, dr_last})) begin
        report("unknown", cycle);
      end else if (vec_ready || dr_valid || dr_last || (nz_ready && cycle < CLEAR_CYCLES)) begin
        report("not idle", cycle);
      end
      if (nz_ready === 1'b1 && ready_cycle < 0) ready_cycle = cycle;
    end
  end

  // fabric outputs, sampled between hclk edges
  initial begin
    wait (fabric_released);
    for (int cycle = 0; cycle < CHECK_CYCLES * 909 / 2500; cycle++) begin
      @(negedge hclk);
      if ($isunknown({hreadyout, hresp})) begin
        report("unknown", cycle);
      end else if (!hreadyout || hresp) begin
        report("not idle", cycle);
      end
    end
  end

  initial begin
    if (!$value$plusargs("shift=%d", shift_cycles)) shift_cycles = 0;

    // shift random data into every chain in the shift mode
    if (shift_cycles > 0) begin
      $display("XCHECK shifting %0d random bits into %0d chains", shift_cycles, CHAINS);
      rst_n = 1'b1;
      hresetn = 1'b1;
      scan_en = 1'b1;
      repeat (shift_cycles) begin
        @(negedge clk);
        scan_in = {$urandom, $urandom};
      end
      @(negedge clk);
      scan_en = 1'b0;
      scan_in = 'x;
    end

    // assert both resets together, each held for its minimum length
    @(posedge clk);
    period = 0.909;
    fabric_period = 2.5;
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("XCHECK rst_n and hresetn asserted at %0.3f ns", $realtime);
    fork
      begin
        #(16 * period);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("XCHECK rst_n released at %0.3f ns", $realtime);
      end
      begin
        #(8 * fabric_period);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        fabric_released = 1'b1;
        $display("XCHECK hresetn released at %0.3f ns", $realtime);
      end
    join

    repeat (CHECK_CYCLES + 2) @(posedge clk);

    if (ready_cycle < 0) begin
      $display("XCHECK nz_ready never rose in %0d cycles", CHECK_CYCLES);
      failures++;
    end else begin
      $display("XCHECK nz_ready rose %0d cycles after release", ready_cycle);
    end
    if (failures == 0) begin
      $display("XCHECK PASS: nz_ready, vec_ready, dr_valid, dr_last, hreadyout and hresp known and idle for %0d cycles",
               CHECK_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d samples with an unknown or wrong control output", failures);
    end
    $finish;
  end

endmodule
