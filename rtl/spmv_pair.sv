// Vector window and lane pairing

module spmv_pair
  import spmv_pkg::*;
(
  input  logic                            clk,
  input  logic                            gclk,
  input  logic                            rst_n,

  input  logic                            vec_valid,
  input  logic [VEC_WIDTH-1:0]            vec_data,
  input  logic                            vec_last,
  input  logic                            vec_ready,
  output logic                            ready_reg,
  input  logic                            job_open_next,

  input  logic [COL_BITS-4:0]             last_beat,

  input  logic                            beat_valid,
  input  logic [LANES-1:0]                beat_mask,
  input  logic [LANES-1:0][ROW_BITS-1:0]  beat_row,
  input  logic [LANES-1:0][COL_BITS-1:0]  beat_col,
  input  logic [LANES-1:0][31:0]          beat_value,
  input  logic                            beat_last,
  output logic                            beat_take,

  output logic                            part_valid,
  output logic [LANES-1:0]                part_mask,
  output logic [LANES-1:0][ROW_BITS-1:0]  part_row,
  output logic [LANES-1:0][31:0]          part_value,
  output logic [LANES-1:0][31:0]          part_x,
  output logic                            part_end,
  input  logic                            part_take,

  output logic [LANES-1:0]                drop_mask,
  output logic                            vec_error
);

  localparam int BEAT_BITS = COL_BITS - 3;

  // nonzero beat being paired, with its lanes still pending
  logic                            held_valid;
  logic [LANES-1:0]                pending;
  logic [LANES-1:0][ROW_BITS-1:0]  held_row;
  logic [LANES-1:0][COL_BITS-1:0]  held_col;
  logic [LANES-1:0][31:0]          held_value;
  logic                            held_last;

  // window of four vector beats, written straight from the port
  logic [VEC_WIDTH-1:0]  window [4];
  logic [BEAT_BITS:0]    received;
  logic [BEAT_BITS:0]    oldest;
  logic [2:0]            filled;
  logic                  surplus;
  logic                  vector_done;
  logic                  tail;

  logic vec_take;
  logic store;

  assign vec_take = vec_valid & vec_ready;
  assign store = vec_take & ~surplus;

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 4; s++) begin
      if (store && received[1:0] == 2'(s)) begin
        window[s] <= vec_data;
      end
    end
  end

  // lanes whose vector beat has arrived
  logic [LANES-1:0] has_x;
  logic [LANES-1:0] no_x;
  logic [LANES-1:0] lost;
  logic             any_x;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic arrived;
      arrived = {1'b0, held_col[i][COL_BITS-1:3]} < received;
      has_x[i] = pending[i] & arrived;
      no_x[i] = pending[i] & ~arrived;
      lost[i] = no_x[i] & vector_done;
    end
    any_x = |has_x;
  end

  // look up x by column
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [VEC_WIDTH-1:0] beat;
      beat = window[held_col[i][4:3]];
      part_x[i] = beat[32*held_col[i][2:0] +: 32];
    end
  end

  assign part_valid = any_x | (tail & vector_done);
  assign part_mask = has_x;
  assign part_row = held_row;
  assign part_value = held_value;
  assign part_end = ~any_x & tail & vector_done;

  // the beat is finished when no lane waits and its paired lanes are taken
  logic held_done;
  logic advance;

  assign held_done = held_valid & ((no_x & ~lost) == '0) & (part_take | ~any_x);
  assign advance = ~held_valid | held_done;
  assign beat_take = advance & beat_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      pending <= '0;
    end else if (beat_take) begin
      held_valid <= 1'b1;
      pending <= beat_mask;
    end else if (held_done) begin
      held_valid <= 1'b0;
      pending <= '0;
    end else begin
      pending <= pending & ~lost & ~(part_take ? has_x : '0);
    end
    if (beat_take) begin
      held_row <= beat_row;
      held_col <= beat_col;
      held_value <= beat_value;
      held_last <= beat_last;
    end
  end

  // Drop the oldest window beat once no pending lane needs it. A pending lane never needs
  // a beat below the oldest, so an equality test per lane is enough.
  logic oldest_needed;
  logic retire_oldest;

  always_comb begin
    oldest_needed = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      oldest_needed = oldest_needed | (pending[i] & ({1'b0, held_col[i][COL_BITS-1:3]} == oldest));
    end
  end

  assign retire_oldest = (filled != 3'd0) & (tail | (held_valid & (pending != '0) & ~oldest_needed));

  // vector length against the job's N_COLS
  logic                 at_last_beat;
  logic                 job_end;

  assign at_last_beat = received == {1'b0, last_beat};
  assign job_end = part_take & part_end;

  logic [2:0] filled_next;
  logic       surplus_next;

  always_comb begin
    filled_next = filled + 3'(store) - 3'(retire_oldest);
    surplus_next = surplus | (store & at_last_beat & ~vec_last);
    if (job_end) begin
      filled_next = '0;
      surplus_next = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      received <= '0;
      oldest <= '0;
      filled <= '0;
      surplus <= 1'b0;
      vector_done <= 1'b0;
      tail <= 1'b0;
    end else if (job_end) begin
      received <= '0;
      oldest <= '0;
      filled <= '0;
      surplus <= 1'b0;
      vector_done <= 1'b0;
      tail <= 1'b0;
    end else begin
      filled <= filled_next;
      surplus <= surplus_next;
      if (store) begin
        received <= received + 1'b1;
      end
      if (retire_oldest) begin
        oldest <= oldest + 1'b1;
      end
      if (vec_take && vec_last) begin
        vector_done <= 1'b1;
      end
      if (held_done && held_last) begin
        tail <= 1'b1;
      end
    end
  end

  // vector ready from a flop, with a window slot sure to be free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= job_open_next & (surplus_next | filled_next < 3'd4);
    end
  end

  // drops, and vector errors from the length and from each lost lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_mask <= '0;
      vec_error <= 1'b0;
    end else begin
      drop_mask <= lost;
      vec_error <= (store & (at_last_beat ^ vec_last)) | (|lost);
    end
  end

endmodule
