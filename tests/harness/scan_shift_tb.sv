// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam int COMPARE = 256;

  logic clk = 1'b0;

  // shift mode clock, 10 ns on every clock of the level
  always begin
    #5 clk = ~clk;
  end

  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  if (TOP) begin : g_top
    spmv_top dut (
      .clk      (clk),
      .hclk     (clk),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end else begin : g_part
    spmv_part dut (
      .clk      (clk),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  logic [CHAINS-1:0] sent [$];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int longest = 0;
  int failed = 0;

  initial begin
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // compare each chain's output with its input delayed by the chain's length, then drive the next bit
    for (int cycle = 0; cycle < longest + COMPARE; cycle++) begin
      @(negedge clk);
      foreach (LENGTH[chain]) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + COMPARE) begin
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ PARITY[chain])) begin
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle - LENGTH[chain];
            wrong[chain]++;
          end
        end
      end
      sent.push_back(CHAINS'({$urandom, $urandom}));
      scan_in = sent[cycle];
    end

    foreach (LENGTH[chain]) begin
      if (wrong[chain] != 0) begin
        $display("SCAN chain %0d: length %0d, %0d of %0d bits wrong, first at bit %0d",
                 chain, LENGTH[chain], wrong[chain], COMPARE, first_wrong[chain]);
        failed++;
      end else begin
        $display("SCAN chain %0d: length %0d, %0d bits right", chain, LENGTH[chain], COMPARE);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
