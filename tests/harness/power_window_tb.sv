// Activity window of the top-level testbench

`timescale 1ns/1ps

module power_window_tb;

  spmv_top_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  // dump the nets of the top and of each partition, from the start of the window to its end
  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns)
        || !$value$plusargs("window_end_ns=%f", end_ns)
        || !$value$plusargs("window_vcd=%s", file)) begin
      $fatal(1, "WINDOW needs +window_start_ns, +window_end_ns and +window_vcd");
    end
    #(start_ns);
    $dumpfile(file);
    // Dump one level a module, because the cell models' own nets would multiply the file and the run time.
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_part0);
    $dumpvars(1, bench.dut.u_part1);
    $dumpvars(1, bench.dut.u_part2);
    $dumpvars(1, bench.dut.u_part3);
    $dumpvars(1, bench.dut.u_part4);
    $dumpvars(1, bench.dut.u_part5);
    $dumpvars(1, bench.dut.u_part6);
    $dumpvars(1, bench.dut.u_part7);
    $display("WINDOW dump from %0.1f ns", $realtime);
    #(end_ns - start_ns);
    $dumpflush;
    $display("WINDOW dump to %0.1f ns", $realtime);
    $finish;
  end

endmodule
