// Result drain

module spmv_drain
  import spmv_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              gclk,
  input  logic                              rst_n,

  input  logic [DRAIN_INDEX_BITS-1:0]       last_beat,
  input  logic [PARTS-1:0]                  done_in,
  input  logic [PARTS-1:0]                  drain_valid_in,
  input  logic [PARTS-1:0][63:0]            drain_data_in,

  output logic                              issue,
  output logic                              request,
  output logic [DRAIN_INDEX_BITS-1:0]       request_beat,

  output logic                              dr_valid_reg,
  input  logic                              dr_ready,
  output logic [DRAIN_WIDTH-1:0]            dr_data,
  output logic                              dr_last,

  output logic                              active_next,
  output logic                              finished
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // wait for every partition to finish the job
  logic [PARTS-1:0]              done_seen;
  logic                          all_done;
  logic [DRAIN_INDEX_BITS-1:0]   next_beat;
  logic                          issued_all;
  logic [POINTER_BITS:0]         reserved;
  logic                          taken;
  logic                          load_output;

  assign all_done = &done_seen;
  assign issue = all_done & ~issued_all & (reserved < (POINTER_BITS+1)'(DEPTH));
  assign taken = dr_valid_reg & dr_ready & rst_n;
  assign finished = taken & dr_last;

  // request one word of every partition per beat, as long as the buffer has room for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      next_beat <= '0;
      issued_all <= 1'b0;
      request <= 1'b0;
      reserved <= '0;
    end else begin
      if (finished) begin
        done_seen <= '0;
        next_beat <= '0;
        issued_all <= 1'b0;
      end else begin
        done_seen <= done_seen | done_in;
        if (issue) begin
          next_beat <= next_beat + 1'b1;
          issued_all <= next_beat == last_beat;
        end
      end
      request <= issue;
      reserved <= reserved + (POINTER_BITS+1)'(issue) - (POINTER_BITS+1)'(load_output);
    end
    if (issue) begin
      request_beat <= next_beat;
    end
  end

  assign active_next = finished ? 1'b0 : &(done_seen | done_in);

  // merge: entry i of the beat is partition i mod 8, half i / 8
  logic [DRAIN_WIDTH-1:0] merged;
  logic                   arrived;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged[32*i +: 32] = drain_data_in[i % PARTS][32*(i / PARTS) +: 32];
    end
  end

  assign arrived = &drain_valid_in;

  // skid buffer for every word in flight
  logic [DRAIN_WIDTH-1:0]    stored_data [DEPTH];
  logic [DEPTH-1:0]          stored_last;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS:0]     occupancy;
  logic [DRAIN_INDEX_BITS-1:0] arrived_beat;

  assign load_output = (occupancy != '0) & (~dr_valid_reg | dr_ready);

  always_ff @(posedge gclk) begin
    if (arrived) begin
      stored_data[write_pointer] <= merged;
    end
    if (load_output) begin
      dr_data <= stored_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      arrived_beat <= '0;
      stored_last <= '0;
      dr_valid_reg <= 1'b0;
      dr_last <= 1'b0;
    end else begin
      if (arrived) begin
        write_pointer <= write_pointer + 1'b1;
        stored_last[write_pointer] <= arrived_beat == last_beat;
        arrived_beat <= arrived_beat == last_beat ? '0 : arrived_beat + 1'b1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 1'b1;
        dr_last <= stored_last[read_pointer];
      end
      occupancy <= occupancy + (POINTER_BITS+1)'(arrived) - (POINTER_BITS+1)'(load_output);
      if (load_output) begin
        dr_valid_reg <= 1'b1;
      end else if (dr_ready) begin
        dr_valid_reg <= 1'b0;
      end
    end
  end

endmodule
