// Bank clear and drain

module spmv_clear
  import spmv_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // drain request register
  input  logic                           drain_request,
  input  logic [DRAIN_INDEX_BITS-1:0]    drain_index,

  // banks
  input  logic [BANKS-1:0][63:0]         read_data,
  output logic [BANKS-1:0]               clear_write,
  output logic [WORD_BITS-1:0]           clear_word,

  // partition outputs
  output logic                           ready,
  output logic                           drain_valid,
  output logic [63:0]                    drain_data,
  output logic                           busy
);

  // count the words of the sweep, the top bit marks its end
  logic [WORD_BITS:0] sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
    end else if (!sweep[WORD_BITS]) begin
      sweep <= sweep + 1'b1;
    end
  end

  // clear every bank during the sweep, and each drained word after its read
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clear_write[b] = !sweep[WORD_BITS] || (drain_request && drain_index[1:0] == 2'(b));
    end
    clear_word = sweep[WORD_BITS] ? drain_index[DRAIN_INDEX_BITS-1:2] : sweep[WORD_BITS-1:0];
  end

  // Raise ready at the write edge of the last swept word, one cycle after
  // the sweep counter stops. A drain request reads its bank at the next edge.
  logic       drain_stage;
  logic [1:0] drain_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      drain_stage <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      ready <= sweep[WORD_BITS];
      drain_stage <= drain_request;
      drain_valid <= drain_stage;
    end
  end

  // register the drained word from its bank
  always_ff @(posedge clk) begin
    drain_bank <= drain_index[1:0];
    if (drain_stage) begin
      drain_data <= read_data[drain_bank];
    end
  end

  assign busy = !ready || drain_stage || drain_valid;

endmodule
