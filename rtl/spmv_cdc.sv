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
  output logic                  channel_done,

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

  localparam int CONFIG_BITS = 1 + ROW_BITS + COL_BITS + 5;
  localparam int STATUS_BITS = 1 + 1 + 1 + 1 + 4 + 32 + 32;

  //-------------------------------------------------------------------------
  // synchronizers
  //-------------------------------------------------------------------------

  logic config_req;
  logic config_ack;
  logic config_req_sync;
  logic config_ack_sync;
  logic status_req;
  logic status_ack;
  logic status_req_sync;
  logic status_ack_sync;
  logic fabric_up;

  logic [CONFIG_BITS-1:0] config_payload;
  logic [STATUS_BITS-1:0] status_payload;

  spmv_sync u_config_req_sync (.clk(clk),  .d(config_req), .q(config_req_sync));
  spmv_sync u_status_ack_sync (.clk(clk),  .d(status_ack), .q(status_ack_sync));
  spmv_sync u_config_ack_sync (.clk(hclk), .d(config_ack), .q(config_ack_sync));
  spmv_sync u_status_req_sync (.clk(hclk), .d(status_req), .q(status_req_sync));

  spmv_partner_sync u_fabric_up_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .partner_rst_n (hresetn),
    .partner_up    (hrst_n),
    .q             (fabric_up)
  );

  spmv_partner_sync u_core_up_sync (
    .clk           (hclk),
    .rst_n         (hresetn),
    .partner_rst_n (rst_n),
    .partner_up    (core_rst_n),
    .q             (core_up)
  );

  // Each side runs its handshakes only while it and its partner are both out of reset. While
  // the link is down, an initiator drops its request and a responder holds its acknowledge
  // high, so that the next transfer starts only after both sides have returned to zero.
  logic fabric_link;
  logic core_link;

  assign fabric_link = hrst_n & core_up;
  assign core_link = core_rst_n & fabric_up;

  //-------------------------------------------------------------------------
  // fabric side: configuration requests
  //-------------------------------------------------------------------------

  logic                   expect_tag;
  logic                   copy_tag;
  logic                   copy_wanted_seen;
  logic                   current;
  logic                   start_copy;
  logic                   raise;

  // A transfer is done once a status copy taken after the core applied it has arrived.
  assign current = status_fresh & (copy_tag == expect_tag);
  assign channel_idle = ~config_req & ~config_ack_sync & current;
  assign channel_done = current;
  assign start_copy = channel_idle & copy_wanted_seen & ~apply_write;
  assign raise = fabric_link & (apply_write | start_copy);

  always_ff @(posedge hclk) begin
    if (!fabric_link) begin
      config_req <= 1'b0;
    end else if (raise) begin
      config_req <= 1'b1;
    end else if (config_ack_sync) begin
      config_req <= 1'b0;
    end
  end

  // The payload changes only when a request is raised, after the core has let go of the last.
  always_ff @(posedge hclk) begin
    if (raise && apply_write) begin
      config_payload <= {~expect_tag, apply_rows_m1, apply_cols_m1, apply_clear_dropped, apply_clear_error};
    end else if (raise) begin
      config_payload <= {~expect_tag, regs_rows_m1, regs_cols_m1, 5'b0};
    end
  end

  //-------------------------------------------------------------------------
  // fabric side: status copies
  //-------------------------------------------------------------------------

  logic snapshot_taken;

  assign snapshot_taken = fabric_link & status_req_sync & ~status_ack;

  always_ff @(posedge hclk) begin
    if (!fabric_link) begin
      status_ack <= 1'b1;
    end else if (snapshot_taken) begin
      status_ack <= 1'b1;
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

  // Every copy is taken up. The first one after a reset of either side also gives the tag of
  // the core's last transfer.
  always_ff @(posedge hclk) begin
    if (!fabric_link) begin
      status_fresh <= 1'b0;
      expect_tag <= 1'b0;
      copy_tag <= 1'b0;
      copy_wanted_seen <= 1'b0;
      status_ready <= 1'b0;
      status_busy <= 1'b0;
      status_error <= '0;
      status_dropped <= '0;
      status_jobs <= '0;
    end else begin
      if (snapshot_taken && !status_fresh) begin
        expect_tag <= status_payload[STATUS_BITS-1];
      end else if (raise) begin
        expect_tag <= ~expect_tag;
      end
      if (snapshot_taken) begin
        status_fresh <= 1'b1;
        {copy_tag, copy_wanted_seen, status_ready, status_busy, status_error, status_dropped, status_jobs}
          <= status_payload;
      end
    end
  end

  //-------------------------------------------------------------------------
  // core side: configuration copy
  //-------------------------------------------------------------------------

  logic       capture;
  logic       core_tag;
  logic       copy_wanted;
  logic [3:0] clear_error;
  logic       clear_dropped;

  assign capture = core_link & config_req_sync & ~config_ack;
  assign clear_error = capture ? config_payload[3:0] : '0;
  assign clear_dropped = capture & config_payload[4];

  always_ff @(posedge clk) begin
    if (!core_link) begin
      config_ack <= 1'b1;
      copy_wanted <= 1'b1;
      cfg_valid <= 1'b0;
    end else if (capture) begin
      config_ack <= 1'b1;
      copy_wanted <= 1'b0;
      cfg_valid <= 1'b1;
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
    if (!core_rst_n) begin
      core_tag <= 1'b0;
      cfg_rows_m1 <= '1;
      cfg_cols_m1 <= '1;
    end else if (capture) begin
      {core_tag, cfg_rows_m1, cfg_cols_m1} <= config_payload[CONFIG_BITS-1:5];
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
    if (!core_link) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // The payload changes only when a request is raised, after the fabric has let go of the last.
  always_ff @(posedge clk) begin
    if (core_link && !status_req && !status_ack_sync) begin
      status_payload <= {core_tag, copy_wanted, parts_ready & cfg_valid, job_active, error_bits, dropped, jobs};
    end
  end

endmodule
