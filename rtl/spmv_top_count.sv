// Saturating lane count

module spmv_top_count #(
  parameter int WIDTH = 16,
  parameter int LIMIT = 3
) (
  input  logic [WIDTH-1:0] bits,
  output logic [LIMIT-1:0] at_least
);

  localparam int SIZE = 1 << $clog2(WIDTH);

  // add two thermometer counts, saturating at LIMIT
  function automatic logic [LIMIT-1:0] add(input logic [LIMIT-1:0] a, input logic [LIMIT-1:0] b);
    logic [LIMIT-1:0] sum;
    for (int m = 1; m <= LIMIT; m++) begin
      sum[m-1] = a[m-1] | b[m-1];
      for (int i = 1; i < m; i++) begin
        sum[m-1] = sum[m-1] | (a[i-1] & b[m-i-1]);
      end
    end
    return sum;
  endfunction

  logic [LIMIT-1:0] node [SIZE];

  // reduce in a balanced tree
  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      node[i] = '0;
      if (i < WIDTH) begin
        node[i][0] = bits[i];
      end
    end
    for (int span = 1; span < SIZE; span = span * 2) begin
      for (int i = 0; i + span < SIZE; i = i + 2 * span) begin
        node[i] = add(node[i], node[i+span]);
      end
    end
  end

  assign at_least = node[0];

endmodule
