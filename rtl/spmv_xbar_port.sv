// Spine port of one partition

module spmv_xbar_port
  import spmv_pkg::*;
#(
  parameter int PART = 0,
  parameter int WORD = 74
) (
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,

  input  logic                                wake_request,
  input  logic [LANES-1:0]                    slot_go,
  input  logic [LANES-1:0][2:0]               slot_part,
  input  logic [LANES-1:0][1:0]               slot_index,
  input  logic                                slot_end,
  input  logic [LANES-1:0][WORD-1:0]          slot_data,

  input  logic                                drain_issue,
  input  logic                                drain_request,
  input  logic [DRAIN_INDEX_BITS-1:0]         drain_beat,

  output logic                                wake,
  output logic [PORT_LANES-1:0]               lane_valid,
  output logic [PORT_LANES*LOCAL_ROW_BITS-1:0] lane_row,
  output logic [PORT_LANES*32-1:0]            lane_value,
  output logic [PORT_LANES*32-1:0]            lane_x,
  output logic                                end_mark,
  output logic                                drain_req,
  output logic [DRAIN_INDEX_BITS-1:0]         drain_index,

  input  logic [1:0]                          credit,
  input  logic                                done,
  input  logic                                ready,
  input  logic                                drain_valid,
  input  logic [63:0]                         drain_data,

  output logic [1:0]                          credit_in,
  output logic                                done_in,
  output logic                                ready_in,
  output logic                                drain_valid_in,
  output logic [63:0]                         drain_data_in
);

  // Dispatch has already ordered the lanes of each partition, older ones first, and gives
  // each one its output lane, so the port only decodes and gathers.
  logic [PORT_LANES-1:0][LANES-1:0] select;
  logic [PORT_LANES-1:0]            select_any;
  logic [PORT_LANES-1:0][WORD-1:0]  gathered;

  always_comb begin
    for (int k = 0; k < PORT_LANES; k++) begin
      gathered[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        select[k][i] = slot_go[i] && slot_part[i] == 3'(PART) && slot_index[i] == 2'(k);
        gathered[k] = gathered[k] | ({WORD{select[k][i]}} & slot_data[i]);
      end
      select_any[k] = |select[k];
    end
  end

  // partition inputs
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wake <= 1'b0;
      lane_valid <= '0;
      end_mark <= 1'b0;
      drain_req <= 1'b0;
    end else begin
      wake <= wake_request | drain_issue;
      lane_valid <= select_any;
      end_mark <= slot_end;
      drain_req <= drain_request;
    end
    for (int k = 0; k < PORT_LANES; k++) begin
      if (select_any[k]) begin
        lane_row[LOCAL_ROW_BITS*k +: LOCAL_ROW_BITS] <= gathered[k][LOCAL_ROW_BITS-1:0];
        lane_value[32*k +: 32] <= gathered[k][LOCAL_ROW_BITS +: 32];
        lane_x[32*k +: 32] <= gathered[k][LOCAL_ROW_BITS+32 +: 32];
      end
    end
    if (drain_request) begin
      drain_index <= drain_beat;
    end
  end

  // partition outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      done_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      credit_in <= credit;
      done_in <= done;
      ready_in <= ready;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      drain_valid_in <= 1'b0;
    end else begin
      drain_valid_in <= drain_valid;
    end
    if (drain_valid) begin
      drain_data_in <= drain_data;
    end
  end

endmodule
