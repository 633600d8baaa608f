// Input queue

module spmv_inq
  import spmv_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // lanes from the partition inputs
  input  logic [PORT_LANES-1:0]                      write_valid,
  input  logic [PORT_LANES-1:0][LOCAL_ROW_BITS-1:0]  write_row,
  input  logic [PORT_LANES-1:0][31:0]                write_value,
  input  logic [PORT_LANES-1:0][31:0]                write_x,

  // read register, one entry a pipe
  input  logic                                       hold,
  output logic [PIPES-1:0]                           read_valid,
  output logic [PIPES-1:0][LOCAL_ROW_BITS-1:0]       read_row,
  output logic [PIPES-1:0][31:0]                     read_value,
  output logic [PIPES-1:0][31:0]                     read_x,

  // entries freed
  output logic [1:0]                                 credit
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int ENTRY_BITS = LOCAL_ROW_BITS + 64;

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [POINTER_BITS-1:0]                write_pointer;
  logic [POINTER_BITS-1:0]                read_pointer;
  logic [COUNT_BITS-1:0]                  count;

  // place valid lanes at consecutive entries, in lane order
  logic [PORT_LANES-1:0][POINTER_BITS-1:0] position;
  logic [1:0]                              write_count;

  always_comb begin
    write_count = 2'd0;
    for (int j = 0; j < PORT_LANES; j++) begin
      position[j] = write_pointer + POINTER_BITS'(write_count);
      write_count = write_count + {1'b0, write_valid[j]};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int j = 0; j < PORT_LANES; j++) begin
        if (write_valid[j] && position[j] == POINTER_BITS'(e)) begin
          entry[e] <= {write_row[j], write_value[j], write_x[j]};
        end
      end
    end
  end

  // read up to one entry a pipe unless the multipliers hold
  logic [1:0] read_count;

  always_comb begin
    read_count = 2'd0;
    if (!hold) begin
      for (int p = 0; p < PIPES; p++) begin
        if (count > COUNT_BITS'(p)) begin
          read_count = 2'(p + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_valid <= '0;
      credit <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      read_pointer <= read_pointer + POINTER_BITS'(read_count);
      count <= count + COUNT_BITS'(write_count) - COUNT_BITS'(read_count);
      credit <= read_count;
      if (!hold) begin
        for (int p = 0; p < PIPES; p++) begin
          read_valid[p] <= read_count > 2'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int p = 0; p < PIPES; p++) begin
        {read_row[p], read_value[p], read_x[p]} <= entry[read_pointer + POINTER_BITS'(p)];
      end
    end
  end

endmodule
