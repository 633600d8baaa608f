// Read-modify-write loop

module spmv_rmw
  import spmv_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // issue register
  input  logic [PIPES-1:0]                           issue_valid,
  input  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0]       issue_row,
  input  logic [PIPES-1:0][31:0]                     issue_product,

  // rows issued two to five cycles ago
  output logic [3:0][PIPES-1:0]                      recent_valid,
  output logic [3:0][PIPES-1:0][LOCAL_ROW_BITS-1:0]  recent_row,

  // drain read and clear writes
  input  logic                                       drain_read,
  input  logic [DRAIN_INDEX_BITS-1:0]                drain_index,
  input  logic [BANKS-1:0]                           clear_write,
  input  logic [WORD_BITS-1:0]                       clear_word,

  // banks
  output logic [BANKS-1:0]                           read_enable,
  output logic [BANKS-1:0][WORD_BITS-1:0]            read_address,
  input  logic [BANKS-1:0][63:0]                     read_data,
  output logic [BANKS-1:0]                           write_enable,
  output logic [BANKS-1:0][WORD_BITS-1:0]            write_address,
  output logic [BANKS-1:0][63:0]                     write_data,
  output logic [BANKS-1:0][63:0]                     write_mask,

  // updates whose write is registered at the next edge
  output logic [PIPES-1:0]                           retire
);

  // steer issued rows to the bank read ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = drain_read && drain_index[1:0] == 2'(b);
      read_address[b] = drain_index[DRAIN_INDEX_BITS-1:2];
      if (!drain_read) begin
        for (int p = 0; p < PIPES; p++) begin
          if (issue_valid[p] && issue_row[p][2:1] == 2'(b)) begin
            read_enable[b] = 1'b1;
            read_address[b] = issue_row[p][LOCAL_ROW_BITS-1:3];
          end
        end
      end
    end
  end

  // read stage, address at the banks
  logic [PIPES-1:0]                       read_valid;
  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0]   read_row;
  logic [PIPES-1:0][31:0]                 read_product;

  // data stage, old sum registered
  logic [PIPES-1:0]                       data_valid;
  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0]   data_row;
  logic [PIPES-1:0][31:0]                 data_product;
  logic [PIPES-1:0][31:0]                 data_sum;

  // rows beside the three adder stages
  logic [2:0][PIPES-1:0]                      add_valid;
  logic [2:0][PIPES-1:0][LOCAL_ROW_BITS-1:0]  add_row;
  logic [PIPES-1:0][31:0]                     new_sum;

  // select the half word of the row from its bank
  logic [PIPES-1:0][31:0] old_sum;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      old_sum[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_row[p][2:1] == 2'(b)) begin
          old_sum[p] = read_row[p][0] ? read_data[b][63:32] : read_data[b][31:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      data_valid <= '0;
      add_valid <= '0;
    end else begin
      read_valid <= issue_valid;
      data_valid <= read_valid;
      add_valid[0] <= data_valid;
      add_valid[1] <= add_valid[0];
      add_valid[2] <= add_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_row <= issue_row;
    read_product <= issue_product;
    data_row <= read_row;
    data_product <= read_product;
    data_sum <= old_sum;
    add_row[0] <= data_row;
    add_row[1] <= add_row[0];
    add_row[2] <= add_row[1];
  end

  // accumulate adders
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    spmv_fadd u_fadd (
      .clk    (clk),
      .augend (data_sum[p]),
      .addend (data_product[p]),
      .sum    (new_sum[p])
    );
  end

  // history for the hazard check
  assign recent_valid[0] = read_valid;
  assign recent_row[0] = read_row;
  assign recent_valid[1] = data_valid;
  assign recent_row[1] = data_row;
  assign recent_valid[2] = add_valid[0];
  assign recent_row[2] = add_row[0];
  assign recent_valid[3] = add_valid[1];
  assign recent_row[3] = add_row[1];

  assign retire = add_valid[2];

  // steer sums and clears to the bank write registers
  logic [BANKS-1:0]                  next_write;
  logic [BANKS-1:0][WORD_BITS-1:0]   next_address;
  logic [BANKS-1:0][1:0]             next_half;
  logic [BANKS-1:0][31:0]            next_value;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_write[b] = clear_write[b];
      next_address[b] = clear_word;
      next_half[b] = 2'b11;
      next_value[b] = '0;
      if (!clear_write[b]) begin
        for (int p = 0; p < PIPES; p++) begin
          if (add_valid[2][p] && add_row[2][p][2:1] == 2'(b)) begin
            next_write[b] = 1'b1;
            next_address[b] = add_row[2][p][LOCAL_ROW_BITS-1:3];
            next_half[b] = add_row[2][p][0] ? 2'b10 : 2'b01;
            next_value[b] = new_sum[p];
          end
        end
      end
    end
  end

  // write registers
  logic [BANKS-1:0][1:0]  write_half;
  logic [BANKS-1:0][31:0] write_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= next_address;
    write_half <= next_half;
    write_value <= next_value;
  end

  // The sum is placed in both halves and the mask picks the half to write.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_data[b] = {write_value[b], write_value[b]};
      write_mask[b] = {{32{write_half[b][1]}}, {32{write_half[b][0]}}};
    end
  end

endmodule
