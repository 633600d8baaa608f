// Two-stage bit synchronizer

module spmv_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // Neither reset clears it, so that it shows the other side's level through a reset of either
  // domain and a stopped clock.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
