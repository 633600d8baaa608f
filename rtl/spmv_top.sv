// Bhilai-SpMV top level

module spmv_top
  import spmv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,

  input  logic                      nz_valid,
  output logic                      nz_ready,
  input  logic [NZ_WIDTH-1:0]       nz_data,
  input  logic [LANES-1:0]          nz_keep,
  input  logic                      nz_last,

  input  logic                      vec_valid,
  output logic                      vec_ready,
  input  logic [VEC_WIDTH-1:0]      vec_data,
  input  logic                      vec_last,

  output logic                      dr_valid,
  input  logic                      dr_ready,
  output logic [DRAIN_WIDTH-1:0]    dr_data,
  output logic                      dr_last,

  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [2:0]                hburst,
  input  logic [3:0]                hprot,
  input  logic                      hmastlock,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic [31:0]               hrdata,
  output logic                      hresp,

  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int WORD = LOCAL_ROW_BITS + 64;

  // resets
  logic core_rst_n;
  logic hrst_n;

  spmv_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // A separate synchronizer gates the stream handshakes, to keep them off the reset tree.
  logic port_rst_n;

  spmv_reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (port_rst_n)
  );

  spmv_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hrst_n)
  );

  // job state
  logic                  nz_push;
  logic                  vec_push;
  logic                  first_beat;
  logic                  job_active;
  logic                  job_closed;
  logic                  job_open;
  logic                  job_open_next;
  logic                  front_active;
  logic                  drain_active;
  logic                  drain_active_next;
  logic                  drain_finished;
  logic [ROW_BITS-1:0]   job_rows_m1;
  logic [COL_BITS-1:0]   job_cols_m1;
  logic                  cfg_valid;
  logic [ROW_BITS-1:0]   cfg_rows_m1;
  logic [COL_BITS-1:0]   cfg_cols_m1;
  logic [PARTS-1:0]      part_ready_in;
  logic                  parts_ready;
  logic                  allow;
  logic                  nz_ready_reg;
  logic                  vec_ready_reg;
  logic                  dr_valid_reg;
  logic                  slot_end;

  // The reset synchronizer output clears the ready and valid outputs at once, so no
  // transfer is taken in the cycle in which a reset starts.
  assign nz_ready = nz_ready_reg & port_rst_n;
  assign vec_ready = vec_ready_reg & port_rst_n;
  assign dr_valid = dr_valid_reg & port_rst_n;

  assign nz_push = nz_valid & nz_ready;
  assign vec_push = vec_valid & vec_ready;
  assign first_beat = nz_push & ~job_active;
  assign parts_ready = &part_ready_in;
  assign allow = parts_ready & ~job_closed & (job_active | cfg_valid);
  assign job_open_next = (job_open | first_beat) & ~(vec_push & vec_last);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_active <= 1'b0;
      job_closed <= 1'b0;
      job_open <= 1'b0;
      front_active <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      job_active <= (job_active | first_beat) & ~drain_finished;
      job_closed <= (job_closed | (nz_push & nz_last)) & ~drain_finished;
      job_open <= job_open_next;
      front_active <= (front_active | first_beat) & ~slot_end;
      drain_active <= drain_active_next;
    end
  end

  // sample the sizes with the first beat of a job
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_rows_m1 <= '1;
      job_cols_m1 <= '1;
    end else if (first_beat) begin
      job_rows_m1 <= cfg_rows_m1;
      job_cols_m1 <= cfg_cols_m1;
    end
  end

  // zone clocks, opened by the core reset so that gated registers see it
  logic front_clk;
  logic spine_clk;
  logic drain_clk;

  spmv_clkgate u_front_gate (
    .clk         (clk),
    .enable      (front_active | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  spmv_clkgate u_spine_gate (
    .clk         (clk),
    .enable      (job_active | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (spine_clk)
  );

  spmv_clkgate u_drain_gate (
    .clk         (clk),
    .enable      (drain_active | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  // nonzero input
  logic                            beat_valid;
  logic [LANES-1:0]                beat_mask;
  logic [LANES-1:0][ROW_BITS-1:0]  beat_row;
  logic [LANES-1:0][COL_BITS-1:0]  beat_col;
  logic [LANES-1:0][31:0]          beat_value;
  logic                            beat_last;
  logic                            beat_take;
  logic [LANES-1:0]                lane_drops;
  logic [2:0]                      lane_errors;

  spmv_unpack u_unpack (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .nz_valid   (nz_valid),
    .nz_data    (nz_data),
    .nz_keep    (nz_keep),
    .nz_last    (nz_last),
    .nz_ready   (nz_ready),
    .ready_reg  (nz_ready_reg),
    .allow      (allow),
    .n_rows_m1  (job_rows_m1),
    .n_cols_m1  (job_cols_m1),
    .beat_valid (beat_valid),
    .beat_mask  (beat_mask),
    .beat_row   (beat_row),
    .beat_col   (beat_col),
    .beat_value (beat_value),
    .beat_last  (beat_last),
    .beat_take  (beat_take),
    .drop_mask  (lane_drops),
    .drop_error (lane_errors)
  );

  // pairing
  logic                            part_valid;
  logic [LANES-1:0]                part_mask;
  logic [LANES-1:0][ROW_BITS-1:0]  part_row;
  logic [LANES-1:0][31:0]          part_value;
  logic [LANES-1:0][31:0]          part_x;
  logic                            part_end;
  logic                            part_take;
  logic [LANES-1:0]                vector_drops;
  logic                            vector_error;

  spmv_pair u_pair (
    .clk           (clk),
    .gclk          (front_clk),
    .rst_n         (core_rst_n),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_last      (vec_last),
    .vec_ready     (vec_ready),
    .ready_reg     (vec_ready_reg),
    .job_open_next (job_open_next),
    .last_beat     (job_cols_m1[COL_BITS-1:3]),
    .beat_valid    (beat_valid),
    .beat_mask     (beat_mask),
    .beat_row      (beat_row),
    .beat_col      (beat_col),
    .beat_value    (beat_value),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .part_valid    (part_valid),
    .part_mask     (part_mask),
    .part_row      (part_row),
    .part_value    (part_value),
    .part_x        (part_x),
    .part_end      (part_end),
    .part_take     (part_take),
    .drop_mask     (vector_drops),
    .vec_error     (vector_error)
  );

  // dispatch
  logic [PARTS-1:0][1:0]           credit_in;
  logic [PARTS-1:0]                wake_request;
  logic [LANES-1:0]                slot_go;
  logic [LANES-1:0][2:0]           slot_part;
  logic [LANES-1:0][1:0]           slot_index;
  logic [LANES-1:0][WORD-1:0]      slot_data;

  spmv_dispatch #(.WORD(WORD)) u_dispatch (
    .clk           (clk),
    .gclk          (front_clk),
    .rst_n         (core_rst_n),
    .part_valid    (part_valid),
    .part_mask     (part_mask),
    .part_row      (part_row),
    .part_value    (part_value),
    .part_x        (part_x),
    .part_end      (part_end),
    .part_take     (part_take),
    .credit_return (credit_in),
    .wake_request  (wake_request),
    .slot_go       (slot_go),
    .slot_part     (slot_part),
    .slot_index    (slot_index),
    .slot_end      (slot_end),
    .slot_data     (slot_data)
  );

  // drain
  logic                              drain_issue;
  logic                              drain_request;
  logic [DRAIN_INDEX_BITS-1:0]       drain_beat;
  logic [PARTS-1:0]                  done_in;
  logic [PARTS-1:0]                  drain_valid_in;
  logic [PARTS-1:0][63:0]            drain_data_in;

  spmv_drain u_drain (
    .clk            (clk),
    .gclk           (drain_clk),
    .rst_n          (core_rst_n),
    .last_beat      (job_rows_m1[ROW_BITS-1:4]),
    .done_in        (done_in),
    .drain_valid_in (drain_valid_in),
    .drain_data_in  (drain_data_in),
    .issue          (drain_issue),
    .request        (drain_request),
    .request_beat   (drain_beat),
    .dr_valid_reg   (dr_valid_reg),
    .dr_ready       (dr_ready),
    .dr_data        (dr_data),
    .dr_last        (dr_last),
    .active_next    (drain_active_next),
    .finished       (drain_finished)
  );

  // configuration and status
  logic                  core_up;
  logic                  channel_idle;
  logic                  channel_done;
  logic                  apply_write;
  logic [ROW_BITS-1:0]   apply_rows_m1;
  logic [COL_BITS-1:0]   apply_cols_m1;
  logic [3:0]            apply_clear_error;
  logic                  apply_clear_dropped;
  logic [ROW_BITS-1:0]   regs_rows_m1;
  logic [COL_BITS-1:0]   regs_cols_m1;
  logic                  status_fresh;
  logic                  status_ready;
  logic                  status_busy;
  logic [3:0]            status_error;
  logic [31:0]           status_dropped;
  logic [31:0]           status_jobs;

  spmv_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hrst_n              (hrst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans_active       (htrans[1]),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .core_up             (core_up),
    .channel_idle        (channel_idle),
    .channel_done        (channel_done),
    .apply_write         (apply_write),
    .apply_rows_m1       (apply_rows_m1),
    .apply_cols_m1       (apply_cols_m1),
    .apply_clear_error   (apply_clear_error),
    .apply_clear_dropped (apply_clear_dropped),
    .rows_m1             (regs_rows_m1),
    .cols_m1             (regs_cols_m1),
    .status_fresh        (status_fresh),
    .status_ready        (status_ready),
    .status_busy         (status_busy),
    .status_error        (status_error),
    .status_dropped      (status_dropped),
    .status_jobs         (status_jobs)
  );

  spmv_cdc u_cdc (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hrst_n              (hrst_n),
    .apply_write         (apply_write),
    .apply_rows_m1       (apply_rows_m1),
    .apply_cols_m1       (apply_cols_m1),
    .apply_clear_error   (apply_clear_error),
    .apply_clear_dropped (apply_clear_dropped),
    .regs_rows_m1        (regs_rows_m1),
    .regs_cols_m1        (regs_cols_m1),
    .core_up             (core_up),
    .channel_idle        (channel_idle),
    .channel_done        (channel_done),
    .status_fresh        (status_fresh),
    .status_ready        (status_ready),
    .status_busy         (status_busy),
    .status_error        (status_error),
    .status_dropped      (status_dropped),
    .status_jobs         (status_jobs),
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_rows_m1         (cfg_rows_m1),
    .cfg_cols_m1         (cfg_cols_m1),
    .parts_ready         (parts_ready),
    .job_active          (job_active),
    .error_set           ({vector_error, lane_errors}),
    .drop_mask_lanes     (lane_drops),
    .drop_mask_vector    (vector_drops),
    .job_finished        (drain_finished)
  );

  // spine ports and partitions
  logic [PARTS-1:0]                             wake;
  logic [PARTS-1:0][PORT_LANES-1:0]             lane_valid;
  logic [PARTS-1:0][PORT_LANES*LOCAL_ROW_BITS-1:0] lane_row;
  logic [PARTS-1:0][PORT_LANES*32-1:0]          lane_value;
  logic [PARTS-1:0][PORT_LANES*32-1:0]          lane_x;
  logic [PARTS-1:0]                             end_mark;
  logic [PARTS-1:0]                             drain_req;
  logic [PARTS-1:0][DRAIN_INDEX_BITS-1:0]       drain_index;
  logic [PARTS-1:0][1:0]                        credit;
  logic [PARTS-1:0]                             done;
  logic [PARTS-1:0]                             part_ready;
  logic [PARTS-1:0]                             drain_valid;
  logic [PARTS-1:0][63:0]                       drain_data;

  spmv_xbar_port #(.PART(0), .WORD(WORD)) u_port0 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[0]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[0]),
    .lane_valid     (lane_valid[0]),
    .lane_row       (lane_row[0]),
    .lane_value     (lane_value[0]),
    .lane_x         (lane_x[0]),
    .end_mark       (end_mark[0]),
    .drain_req      (drain_req[0]),
    .drain_index    (drain_index[0]),
    .credit         (credit[0]),
    .done           (done[0]),
    .ready          (part_ready[0]),
    .drain_valid    (drain_valid[0]),
    .drain_data     (drain_data[0]),
    .credit_in      (credit_in[0]),
    .done_in        (done_in[0]),
    .ready_in       (part_ready_in[0]),
    .drain_valid_in (drain_valid_in[0]),
    .drain_data_in  (drain_data_in[0])
  );

  spmv_xbar_port #(.PART(1), .WORD(WORD)) u_port1 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[1]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[1]),
    .lane_valid     (lane_valid[1]),
    .lane_row       (lane_row[1]),
    .lane_value     (lane_value[1]),
    .lane_x         (lane_x[1]),
    .end_mark       (end_mark[1]),
    .drain_req      (drain_req[1]),
    .drain_index    (drain_index[1]),
    .credit         (credit[1]),
    .done           (done[1]),
    .ready          (part_ready[1]),
    .drain_valid    (drain_valid[1]),
    .drain_data     (drain_data[1]),
    .credit_in      (credit_in[1]),
    .done_in        (done_in[1]),
    .ready_in       (part_ready_in[1]),
    .drain_valid_in (drain_valid_in[1]),
    .drain_data_in  (drain_data_in[1])
  );

  spmv_xbar_port #(.PART(2), .WORD(WORD)) u_port2 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[2]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[2]),
    .lane_valid     (lane_valid[2]),
    .lane_row       (lane_row[2]),
    .lane_value     (lane_value[2]),
    .lane_x         (lane_x[2]),
    .end_mark       (end_mark[2]),
    .drain_req      (drain_req[2]),
    .drain_index    (drain_index[2]),
    .credit         (credit[2]),
    .done           (done[2]),
    .ready          (part_ready[2]),
    .drain_valid    (drain_valid[2]),
    .drain_data     (drain_data[2]),
    .credit_in      (credit_in[2]),
    .done_in        (done_in[2]),
    .ready_in       (part_ready_in[2]),
    .drain_valid_in (drain_valid_in[2]),
    .drain_data_in  (drain_data_in[2])
  );

  spmv_xbar_port #(.PART(3), .WORD(WORD)) u_port3 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[3]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[3]),
    .lane_valid     (lane_valid[3]),
    .lane_row       (lane_row[3]),
    .lane_value     (lane_value[3]),
    .lane_x         (lane_x[3]),
    .end_mark       (end_mark[3]),
    .drain_req      (drain_req[3]),
    .drain_index    (drain_index[3]),
    .credit         (credit[3]),
    .done           (done[3]),
    .ready          (part_ready[3]),
    .drain_valid    (drain_valid[3]),
    .drain_data     (drain_data[3]),
    .credit_in      (credit_in[3]),
    .done_in        (done_in[3]),
    .ready_in       (part_ready_in[3]),
    .drain_valid_in (drain_valid_in[3]),
    .drain_data_in  (drain_data_in[3])
  );

  spmv_xbar_port #(.PART(4), .WORD(WORD)) u_port4 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[4]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[4]),
    .lane_valid     (lane_valid[4]),
    .lane_row       (lane_row[4]),
    .lane_value     (lane_value[4]),
    .lane_x         (lane_x[4]),
    .end_mark       (end_mark[4]),
    .drain_req      (drain_req[4]),
    .drain_index    (drain_index[4]),
    .credit         (credit[4]),
    .done           (done[4]),
    .ready          (part_ready[4]),
    .drain_valid    (drain_valid[4]),
    .drain_data     (drain_data[4]),
    .credit_in      (credit_in[4]),
    .done_in        (done_in[4]),
    .ready_in       (part_ready_in[4]),
    .drain_valid_in (drain_valid_in[4]),
    .drain_data_in  (drain_data_in[4])
  );

  spmv_xbar_port #(.PART(5), .WORD(WORD)) u_port5 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[5]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[5]),
    .lane_valid     (lane_valid[5]),
    .lane_row       (lane_row[5]),
    .lane_value     (lane_value[5]),
    .lane_x         (lane_x[5]),
    .end_mark       (end_mark[5]),
    .drain_req      (drain_req[5]),
    .drain_index    (drain_index[5]),
    .credit         (credit[5]),
    .done           (done[5]),
    .ready          (part_ready[5]),
    .drain_valid    (drain_valid[5]),
    .drain_data     (drain_data[5]),
    .credit_in      (credit_in[5]),
    .done_in        (done_in[5]),
    .ready_in       (part_ready_in[5]),
    .drain_valid_in (drain_valid_in[5]),
    .drain_data_in  (drain_data_in[5])
  );

  spmv_xbar_port #(.PART(6), .WORD(WORD)) u_port6 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[6]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[6]),
    .lane_valid     (lane_valid[6]),
    .lane_row       (lane_row[6]),
    .lane_value     (lane_value[6]),
    .lane_x         (lane_x[6]),
    .end_mark       (end_mark[6]),
    .drain_req      (drain_req[6]),
    .drain_index    (drain_index[6]),
    .credit         (credit[6]),
    .done           (done[6]),
    .ready          (part_ready[6]),
    .drain_valid    (drain_valid[6]),
    .drain_data     (drain_data[6]),
    .credit_in      (credit_in[6]),
    .done_in        (done_in[6]),
    .ready_in       (part_ready_in[6]),
    .drain_valid_in (drain_valid_in[6]),
    .drain_data_in  (drain_data_in[6])
  );

  spmv_xbar_port #(.PART(7), .WORD(WORD)) u_port7 (
    .clk            (clk),
    .gclk           (spine_clk),
    .rst_n          (core_rst_n),
    .wake_request   (wake_request[7]),
    .slot_go        (slot_go),
    .slot_part      (slot_part),
    .slot_index     (slot_index),
    .slot_end       (slot_end),
    .slot_data      (slot_data),
    .drain_issue    (drain_issue),
    .drain_request  (drain_request),
    .drain_beat     (drain_beat),
    .wake           (wake[7]),
    .lane_valid     (lane_valid[7]),
    .lane_row       (lane_row[7]),
    .lane_value     (lane_value[7]),
    .lane_x         (lane_x[7]),
    .end_mark       (end_mark[7]),
    .drain_req      (drain_req[7]),
    .drain_index    (drain_index[7]),
    .credit         (credit[7]),
    .done           (done[7]),
    .ready          (part_ready[7]),
    .drain_valid    (drain_valid[7]),
    .drain_data     (drain_data[7]),
    .credit_in      (credit_in[7]),
    .done_in        (done_in[7]),
    .ready_in       (part_ready_in[7]),
    .drain_valid_in (drain_valid_in[7]),
    .drain_data_in  (drain_data_in[7])
  );

  spmv_part u_part0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[0]),
    .lane_valid  (lane_valid[0]),
    .lane_row    (lane_row[0]),
    .lane_value  (lane_value[0]),
    .lane_x      (lane_x[0]),
    .end_mark    (end_mark[0]),
    .drain_req   (drain_req[0]),
    .drain_index (drain_index[0]),
    .credit      (credit[0]),
    .done        (done[0]),
    .ready       (part_ready[0]),
    .drain_valid (drain_valid[0]),
    .drain_data  (drain_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  spmv_part u_part1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[1]),
    .lane_valid  (lane_valid[1]),
    .lane_row    (lane_row[1]),
    .lane_value  (lane_value[1]),
    .lane_x      (lane_x[1]),
    .end_mark    (end_mark[1]),
    .drain_req   (drain_req[1]),
    .drain_index (drain_index[1]),
    .credit      (credit[1]),
    .done        (done[1]),
    .ready       (part_ready[1]),
    .drain_valid (drain_valid[1]),
    .drain_data  (drain_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  spmv_part u_part2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[2]),
    .lane_valid  (lane_valid[2]),
    .lane_row    (lane_row[2]),
    .lane_value  (lane_value[2]),
    .lane_x      (lane_x[2]),
    .end_mark    (end_mark[2]),
    .drain_req   (drain_req[2]),
    .drain_index (drain_index[2]),
    .credit      (credit[2]),
    .done        (done[2]),
    .ready       (part_ready[2]),
    .drain_valid (drain_valid[2]),
    .drain_data  (drain_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  spmv_part u_part3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[3]),
    .lane_valid  (lane_valid[3]),
    .lane_row    (lane_row[3]),
    .lane_value  (lane_value[3]),
    .lane_x      (lane_x[3]),
    .end_mark    (end_mark[3]),
    .drain_req   (drain_req[3]),
    .drain_index (drain_index[3]),
    .credit      (credit[3]),
    .done        (done[3]),
    .ready       (part_ready[3]),
    .drain_valid (drain_valid[3]),
    .drain_data  (drain_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  spmv_part u_part4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[4]),
    .lane_valid  (lane_valid[4]),
    .lane_row    (lane_row[4]),
    .lane_value  (lane_value[4]),
    .lane_x      (lane_x[4]),
    .end_mark    (end_mark[4]),
    .drain_req   (drain_req[4]),
    .drain_index (drain_index[4]),
    .credit      (credit[4]),
    .done        (done[4]),
    .ready       (part_ready[4]),
    .drain_valid (drain_valid[4]),
    .drain_data  (drain_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  spmv_part u_part5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[5]),
    .lane_valid  (lane_valid[5]),
    .lane_row    (lane_row[5]),
    .lane_value  (lane_value[5]),
    .lane_x      (lane_x[5]),
    .end_mark    (end_mark[5]),
    .drain_req   (drain_req[5]),
    .drain_index (drain_index[5]),
    .credit      (credit[5]),
    .done        (done[5]),
    .ready       (part_ready[5]),
    .drain_valid (drain_valid[5]),
    .drain_data  (drain_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  spmv_part u_part6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[6]),
    .lane_valid  (lane_valid[6]),
    .lane_row    (lane_row[6]),
    .lane_value  (lane_value[6]),
    .lane_x      (lane_x[6]),
    .end_mark    (end_mark[6]),
    .drain_req   (drain_req[6]),
    .drain_index (drain_index[6]),
    .credit      (credit[6]),
    .done        (done[6]),
    .ready       (part_ready[6]),
    .drain_valid (drain_valid[6]),
    .drain_data  (drain_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  spmv_part u_part7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wake        (wake[7]),
    .lane_valid  (lane_valid[7]),
    .lane_row    (lane_row[7]),
    .lane_value  (lane_value[7]),
    .lane_x      (lane_x[7]),
    .end_mark    (end_mark[7]),
    .drain_req   (drain_req[7]),
    .drain_index (drain_index[7]),
    .credit      (credit[7]),
    .done        (done[7]),
    .ready       (part_ready[7]),
    .drain_valid (drain_valid[7]),
    .drain_data  (drain_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_CHAINS] = '0;

  logic unused_inputs;
  assign unused_inputs = ^{htrans[0], hburst, hprot, hmastlock, scan_in[SCAN_CHAINS-1:PARTS*PART_CHAINS]};

endmodule
