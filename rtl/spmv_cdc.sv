// Configuration and status crossing

module spmv_cdc
  import spmv_pkg::*;
(
  // fabric clock side
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hrst_n,

  input  logic                  apply_write,
  input  logic [ROW_BITS-1:0]   apply_rows_m1,
  input  logic [COL_BITS-1:0]   apply_cols_m1,
  input  logic [3:0]            apply_clear_error,
  input  logic                  apply_clear_dropped,
  input  logic [ROW_BITS-1:0]   regs_rows_m1,
  input  logic [COL_BITS-1:0]   regs_cols_m1,

  output logic                  core_up,
  output logic                  channel_idle,
  output logic                  channel_ack,

  output logic                  status_fresh,
  output logic                  status_ready,
  output logic                  status_busy,
  output logic [3:0]            status_error,
  output logic [31:0]           status_dropped,
  output logic [31:0]           status_jobs,

  // core clock side
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,

  output logic                  cfg_valid,
  output logic [ROW_BITS-1:0]   cfg_rows_m1,
  output logic [COL_BITS-1:0]   cfg_cols_m1,

  input  logic                  parts_ready,
  input  logic                  job_active,
  input  logic [3:0]            error_set,
  input  logic [LANES-1:0]      drop_mask_lanes,
  input  logic [LANES-1:0]      drop_mask_vector,
  input  logic                  job_finished
);

  localparam int CONFIG_BITS = ROW_BITS + COL_BITS + 5;
  localparam int STATUS_BITS = 1 + 1 + 1 + 4 + 32 + 32;

  //-------------------------------------------------------------------------
  // synchronizers
  //-------------------------------------------------------------------------

  logic config_req;
  logic config_ack;
  logic config_req_sync;
  logic config_ack_sync;
  logic copy_wanted;
  logic copy_wanted_sync;
  logic status_req;
  logic status_ack;
  logic status_req_sync;
  logic status_ack_sync;
  logic fabric_up;

  // Synchronizers of each side are cleared by the raw reset pin, so that they already
  // show the other side's level when the synchronized reset of their own side ends.
  spmv_sync u_config_req_sync (.clk(clk),  .rst_n(rst_n),   .d(config_req),  .q(config_req_sync));
  spmv_sync u_status_ack_sync (.clk(clk),  .rst_n(rst_n),   .d(status_ack),  .q(status_ack_sync));
  spmv_sync u_fabric_up_sync  (.clk(clk),  .rst_n(hresetn), .d(hrst_n),      .q(fabric_up));
  spmv_sync u_config_ack_sync (.clk(hclk), .rst_n(hresetn), .d(config_ack),  .q(config_ack_sync));
  spmv_sync u_copy_sync       (.clk(hclk), .rst_n(hresetn), .d(copy_wanted), .q(copy_wanted_sync));
  spmv_sync u_status_req_sync (.clk(hclk), .rst_n(hresetn), .d(status_req),  .q(status_req_sync));
  spmv_sync u_core_up_sync    (.clk(hclk), .rst_n(hresetn), .d(core_rst_n),  .q(core_up));

  //-------------------------------------------------------------------------
  // fabric side: configuration requests
  //-------------------------------------------------------------------------

  logic [CONFIG_BITS-1:0] config_payload;
  logic                   payload_clears;
  logic [3:0]             payload_clear_error;
  logic                   payload_clear_dropped;
  logic                   expect_tag;
  logic                   start_copy;

  assign channel_idle = ~config_req & ~config_ack_sync;
  assign channel_ack = config_req & config_ack_sync;
  assign start_copy = channel_idle & core_up & copy_wanted_sync & ~apply_write;
  assign payload_clear_error = config_payload[3:0];
  assign payload_clear_dropped = config_payload[4];
  assign payload_clears = |config_payload[4:0];

  // A request is dropped unanswered when the core enters reset, because the core
  // fetches a full copy when it leaves reset.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      config_req <= 1'b0;
      expect_tag <= 1'b0;
      config_payload <= '0;
    end else begin
      if (apply_write) begin
        config_req <= 1'b1;
        config_payload <= {apply_rows_m1, apply_cols_m1, apply_clear_dropped, apply_clear_error};
      end else if (start_copy) begin
        config_req <= 1'b1;
        config_payload <= {regs_rows_m1, regs_cols_m1, 5'b0};
      end else if (config_req && (config_ack_sync || !core_up)) begin
        config_req <= 1'b0;
      end
      if (!core_up) begin
        expect_tag <= 1'b0;
      end else if (channel_ack) begin
        expect_tag <= ~expect_tag;
      end
    end
  end

  //-------------------------------------------------------------------------
  // fabric side: status copies
  //-------------------------------------------------------------------------

  logic [STATUS_BITS-1:0] status_payload;
  logic                   snapshot_tag;

  assign snapshot_tag = status_payload[STATUS_BITS-1];

  // A snapshot taken before the core applied the last configuration transfer carries
  // the old tag and is discarded, so that a cleared ERROR or DROPPED does not return.
  logic snapshot_taken;

  assign snapshot_taken = status_req_sync & ~status_ack & ~channel_ack & (snapshot_tag == expect_tag);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      status_fresh <= 1'b0;
      status_ack <= 1'b0;
      status_ready <= 1'b0;
      status_busy <= 1'b0;
      status_error <= '0;
      status_dropped <= '0;
      status_jobs <= '0;
    end else begin
      if (status_req_sync && !status_ack) begin
        status_ack <= 1'b1;
      end else if (!status_req_sync) begin
        status_ack <= 1'b0;
      end
      status_fresh <= core_up & (status_fresh | snapshot_taken);
      if (!core_up) begin
        status_ready <= 1'b0;
        status_busy <= 1'b0;
        status_error <= '0;
        status_dropped <= '0;
        status_jobs <= '0;
      end else if (channel_ack) begin
        if (payload_clears) begin
          status_error <= status_error & ~payload_clear_error;
          if (payload_clear_dropped) begin
            status_dropped <= '0;
          end
        end
      end else if (snapshot_taken) begin
        {status_ready, status_busy, status_error, status_dropped, status_jobs} <= status_payload[STATUS_BITS-2:0];
      end
    end
  end

  //-------------------------------------------------------------------------
  // core side: configuration copy
  //-------------------------------------------------------------------------

  logic       capture;
  logic       core_tag;
  logic [3:0] clear_error;
  logic       clear_dropped;

  assign capture = config_req_sync & ~config_ack & fabric_up;
  assign clear_error = capture ? config_payload[3:0] : '0;
  assign clear_dropped = capture & config_payload[4];

  always_ff @(posedge clk) begin
    if (!core_rst_n || !fabric_up) begin
      config_ack <= 1'b0;
      copy_wanted <= 1'b1;
      cfg_valid <= 1'b0;
      core_tag <= 1'b0;
    end else if (capture) begin
      config_ack <= 1'b1;
      copy_wanted <= 1'b0;
      cfg_valid <= 1'b1;
      core_tag <= ~core_tag;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
    if (!core_rst_n) begin
      cfg_rows_m1 <= '1;
      cfg_cols_m1 <= '1;
    end else if (capture) begin
      {cfg_rows_m1, cfg_cols_m1} <= config_payload[CONFIG_BITS-1:5];
    end
  end

  //-------------------------------------------------------------------------
  // core side: error bits and counts
  //-------------------------------------------------------------------------

  logic [3:0]  error_bits;
  logic [31:0] dropped;
  logic [31:0] jobs;
  logic [5:0]  dropped_now;
  logic [5:0]  lanes_dropped;
  logic [5:0]  vector_dropped;

  always_comb begin
    lanes_dropped = '0;
    vector_dropped = '0;
    for (int i = 0; i < LANES; i++) begin
      lanes_dropped = lanes_dropped + 6'(drop_mask_lanes[i]);
      vector_dropped = vector_dropped + 6'(drop_mask_vector[i]);
    end
  end

  // A clear and a new drop or error in the same cycle: the clear applies first.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_bits <= '0;
      dropped <= '0;
      jobs <= '0;
      dropped_now <= '0;
    end else begin
      dropped_now <= lanes_dropped + vector_dropped;
      error_bits <= (error_bits & ~clear_error) | error_set;
      if (clear_dropped) begin
        dropped <= 32'(dropped_now);
      end else if (dropped > ~32'(dropped_now)) begin
        dropped <= '1;
      end else begin
        dropped <= dropped + 32'(dropped_now);
      end
      jobs <= jobs + 32'(job_finished);
    end
  end

  //-------------------------------------------------------------------------
  // core side: status snapshots
  //-------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
      status_payload <= '0;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
      status_payload <= {core_tag, parts_ready & cfg_valid, job_active, error_bits, dropped, jobs};
    end else if (status_req && status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

endmodule
