// Bhilai-SpMV partition

module spmv_part
  import spmv_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 wake,
  input  logic [PORT_LANES-1:0]                lane_valid,
  input  logic [PORT_LANES*LOCAL_ROW_BITS-1:0] lane_row,
  input  logic [PORT_LANES*32-1:0]             lane_value,
  input  logic [PORT_LANES*32-1:0]             lane_x,
  input  logic                                 end_mark,
  input  logic                                 drain_req,
  input  logic [DRAIN_INDEX_BITS-1:0]          drain_index,
  output logic [1:0]                           credit,
  output logic                                 done,
  output logic                                 ready,
  output logic                                 drain_valid,
  output logic [63:0]                          drain_data,
  input  logic                                 scan_en,
  input  logic [PART_CHAINS-1:0]               scan_in,
  output logic [PART_CHAINS-1:0]               scan_out
);

  // synchronize the release of reset again
  logic reset_n;

  spmv_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // Keep the gate open for the cycle after wake as well. The lanes that wake
  // announces are captured at the first gated edge and only show as work at
  // the second, which the enable would otherwise miss by one cycle.
  logic wake_q;
  logic busy_q;
  logic work;
  logic gclk;

  always_ff @(posedge clk) begin
    wake_q <= wake;
    busy_q <= !reset_n || wake_q || work;
  end

  spmv_clkgate u_clkgate (
    .clk         (clk),
    .enable      (wake_q || busy_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // input registers
  logic [PORT_LANES-1:0]                lane_valid_q;
  logic [PORT_LANES*LOCAL_ROW_BITS-1:0] lane_row_q;
  logic [PORT_LANES*32-1:0]             lane_value_q;
  logic [PORT_LANES*32-1:0]             lane_x_q;
  logic                                 end_mark_q;
  logic                                 drain_request_q;
  logic [DRAIN_INDEX_BITS-1:0]          drain_index_q;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      lane_valid_q <= '0;
      end_mark_q <= 1'b0;
      drain_request_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      end_mark_q <= end_mark;
      drain_request_q <= drain_req;
    end
  end

  always_ff @(posedge gclk) begin
    lane_row_q <= lane_row;
    lane_value_q <= lane_value;
    lane_x_q <= lane_x;
    drain_index_q <= drain_index;
  end

  // input queue
  logic                                 hold;
  logic [PIPES-1:0]                     queue_valid;
  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0] queue_row;
  logic [PIPES-1:0][31:0]               queue_value;
  logic [PIPES-1:0][31:0]               queue_x;

  spmv_inq u_inq (
    .clk         (gclk),
    .rst_n       (reset_n),
    .write_valid (lane_valid_q),
    .write_row   (lane_row_q),
    .write_value (lane_value_q),
    .write_x     (lane_x_q),
    .hold        (hold),
    .read_valid  (queue_valid),
    .read_row    (queue_row),
    .read_value  (queue_value),
    .read_x      (queue_x),
    .credit      (credit)
  );

  // multipliers
  logic [PIPES-1:0]                     product_valid;
  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0] product_row;
  logic [PIPES-1:0][31:0]               product;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    spmv_fmul u_fmul (
      .clk         (gclk),
      .rst_n       (reset_n),
      .advance     (!hold),
      .in_valid    (queue_valid[p]),
      .in_row      (queue_row[p]),
      .in_value    (queue_value[p]),
      .in_x        (queue_x[p]),
      .out_valid   (product_valid[p]),
      .out_row     (product_row[p]),
      .out_product (product[p])
    );
  end

  // scheduler
  logic [3:0][PIPES-1:0]                     recent_valid;
  logic [3:0][PIPES-1:0][LOCAL_ROW_BITS-1:0] recent_row;
  logic [PIPES-1:0]                          issue_valid;
  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0]      issue_row;
  logic [PIPES-1:0][31:0]                    issue_product;

  spmv_sched u_sched (
    .clk            (gclk),
    .rst_n          (reset_n),
    .arrive_valid   (product_valid),
    .arrive_row     (product_row),
    .arrive_product (product),
    .hold           (hold),
    .recent_valid   (recent_valid),
    .recent_row     (recent_row),
    .issue_valid    (issue_valid),
    .issue_row      (issue_row),
    .issue_product  (issue_product)
  );

  // read-modify-write loop
  logic [BANKS-1:0]                 read_enable;
  logic [BANKS-1:0][WORD_BITS-1:0]  read_address;
  logic [BANKS-1:0][63:0]           read_data;
  logic [BANKS-1:0]                 write_enable;
  logic [BANKS-1:0][WORD_BITS-1:0]  write_address;
  logic [BANKS-1:0][63:0]           write_data;
  logic [BANKS-1:0][63:0]           write_mask;
  logic [BANKS-1:0]                 clear_write;
  logic [WORD_BITS-1:0]             clear_word;
  logic [PIPES-1:0]                 retire;

  spmv_rmw u_rmw (
    .clk           (gclk),
    .rst_n         (reset_n),
    .issue_valid   (issue_valid),
    .issue_row     (issue_row),
    .issue_product (issue_product),
    .recent_valid  (recent_valid),
    .recent_row    (recent_row),
    .drain_read    (drain_request_q),
    .drain_index   (drain_index_q),
    .clear_write   (clear_write),
    .clear_word    (clear_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .retire        (retire)
  );

  // result banks
  spmv_sram_128x64 u_bank0 (
    .clk           (gclk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  spmv_sram_128x64 u_bank1 (
    .clk           (gclk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  spmv_sram_128x64 u_bank2 (
    .clk           (gclk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  spmv_sram_128x64 u_bank3 (
    .clk           (gclk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  // clear sweep and drain
  logic clear_busy;

  spmv_clear u_clear (
    .clk           (gclk),
    .rst_n         (reset_n),
    .drain_request (drain_request_q),
    .drain_index   (drain_index_q),
    .read_data     (read_data),
    .clear_write   (clear_write),
    .clear_word    (clear_word),
    .ready         (ready),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .busy          (clear_busy)
  );

  // lanes taken and not yet written, for done
  logic [1:0] arrivals;
  logic [1:0] retires;
  logic [5:0] outstanding;
  logic       pending_end;
  logic       finish;

  always_comb begin
    arrivals = 2'd0;
    for (int j = 0; j < PORT_LANES; j++) begin
      arrivals = arrivals + {1'b0, lane_valid_q[j]};
    end
    retires = 2'd0;
    for (int p = 0; p < PIPES; p++) begin
      retires = retires + {1'b0, retire[p]};
    end
  end

  assign finish = pending_end && outstanding == '0;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      outstanding <= '0;
      pending_end <= 1'b0;
      done <= 1'b0;
    end else begin
      outstanding <= outstanding + 6'(arrivals) - 6'(retires);
      pending_end <= end_mark_q || (pending_end && !finish);
      done <= finish;
    end
  end

  // work that needs the clock
  assign work = lane_valid_q != '0
             || end_mark_q
             || drain_request_q
             || outstanding != '0
             || pending_end
             || done
             || credit != '0
             || write_enable != '0
             || clear_busy;

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
