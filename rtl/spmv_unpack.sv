// Nonzero input buffer and lane checks

module spmv_unpack
  import spmv_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            nz_valid,
  input  logic [NZ_WIDTH-1:0]             nz_data,
  input  logic [LANES-1:0]                nz_keep,
  input  logic                            nz_last,
  input  logic                            nz_ready,
  output logic                            ready_reg,
  input  logic                            allow,

  input  logic [ROW_BITS-1:0]             n_rows_m1,
  input  logic [COL_BITS-1:0]             n_cols_m1,

  output logic                            beat_valid,
  output logic [LANES-1:0]                beat_mask,
  output logic [LANES-1:0][ROW_BITS-1:0]  beat_row,
  output logic [LANES-1:0][COL_BITS-1:0]  beat_col,
  output logic [LANES-1:0][31:0]          beat_value,
  output logic                            beat_last,
  input  logic                            beat_take,

  output logic [LANES-1:0]                drop_mask,
  output logic [2:0]                      drop_error
);

  // two-entry buffer at the port: the head feeds the checks, the spare holds a second beat
  logic [NZ_WIDTH-1:0]  head_data;
  logic [LANES-1:0]     head_keep;
  logic                 head_last;
  logic                 head_valid;
  logic [NZ_WIDTH-1:0]  spare_data;
  logic [LANES-1:0]     spare_keep;
  logic                 spare_last;
  logic                 spare_valid;
  logic                 push;
  logic                 load_head;
  logic                 load_spare;
  logic                 head_from_spare;

  assign push = nz_valid & nz_ready;
  assign beat_valid = head_valid;
  assign head_from_spare = spare_valid;
  assign load_head = beat_take | ~head_valid;
  assign load_spare = push & head_valid & (spare_valid | ~beat_take);

  always_ff @(posedge clk) begin
    if (load_head && (spare_valid || push)) begin
      head_data <= head_from_spare ? spare_data : nz_data;
      head_keep <= head_from_spare ? spare_keep : nz_keep;
      head_last <= head_from_spare ? spare_last : nz_last;
    end
    if (load_spare) begin
      spare_data <= nz_data;
      spare_keep <= nz_keep;
      spare_last <= nz_last;
    end
  end

  // keep ready high while an entry will be free; beat_take arrives late, so it enters last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      head_valid <= spare_valid | push | (head_valid & ~beat_take);
      spare_valid <= load_spare | (spare_valid & ~beat_take);
      ready_reg <= allow & ~(push & nz_last) & (beat_take | ~head_valid | (~spare_valid & ~push));
    end
  end

  // lane fields of the head entry
  logic [LANES-1:0][15:0]          head_row;
  logic [LANES-1:0][COL_BITS-1:0]  head_col;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_row[i] = head_data[64*i+32 +: 16];
      head_col[i] = head_data[64*i+48 +: 16];
      beat_value[i] = head_data[64*i +: 32];
      beat_row[i] = head_row[i][ROW_BITS-1:0];
    end
    beat_last = head_last;
    beat_col = head_col;
  end

  // range checks against the job's sizes
  logic [LANES-1:0] row_ok;
  logic [LANES-1:0] col_ok;
  logic [LANES-1:0] candidate;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      row_ok[i] = head_row[i][15:ROW_BITS] == '0 && head_row[i][ROW_BITS-1:0] <= n_rows_m1;
      col_ok[i] = head_col[i] <= n_cols_m1;
    end
    candidate = head_keep & row_ok & col_ok;
  end

  // Compare every pair instead of a running maximum. A candidate lane that fails the
  // order check is already below an accepted column, so it never raises the maximum.
  logic [COL_BITS-1:0]         highest;
  logic [LANES-1:0]            above_highest;
  logic [LANES-1:0][LANES-1:0] at_least;
  logic [LANES-1:0]            order_ok;
  logic [LANES-1:0]            largest;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      above_highest[i] = head_col[i] >= highest;
      for (int j = 0; j < LANES; j++) begin
        at_least[i][j] = j < i && head_col[i] >= head_col[j];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      order_ok[i] = above_highest[i];
      largest[i] = candidate[i] & above_highest[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && candidate[j] && !at_least[i][j]) begin
          order_ok[i] = 1'b0;
          largest[i] = 1'b0;
        end
        if (j > i && candidate[j] && at_least[j][i]) begin
          largest[i] = 1'b0;
        end
      end
    end
    beat_mask = candidate & order_ok;
  end

  // The last accepted lane is the largest candidate at or above the highest column, so
  // its column can be picked without waiting for the accepted mask.
  logic [COL_BITS-1:0] highest_next;

  always_comb begin
    highest_next = (largest == '0) ? highest : '0;
    for (int i = 0; i < LANES; i++) begin
      highest_next = highest_next | ({COL_BITS{largest[i]}} & head_col[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      highest <= '0;
      drop_mask <= '0;
      drop_error <= '0;
    end else begin
      if (beat_take) begin
        highest <= beat_last ? '0 : highest_next;
      end
      drop_mask <= beat_take ? head_keep & ~beat_mask : '0;
      drop_error[0] <= beat_take & |(head_keep & ~row_ok);
      drop_error[1] <= beat_take & |(head_keep & ~col_ok);
      drop_error[2] <= beat_take & |(head_keep & ~order_ok);
    end
  end

endmodule
