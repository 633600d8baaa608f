// Synchronizer of the other domain's reset

module spmv_partner_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_rst_n,
  input  logic partner_up,
  output logic q
);

  logic stage0;
  logic stage1;
  logic stage2;

  // The partner's reset pin clears the first stage at once, so that a reset is caught even
  // while clk is stopped, and the two stages after it bring that assertion to clk.
  always_ff @(posedge clk or negedge partner_rst_n) begin
    if (!partner_rst_n) begin
      stage0 <= 1'b0;
    end else begin
      stage0 <= partner_up;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= stage0;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
