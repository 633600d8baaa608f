// Lane dispatch and broadcast slot

module spmv_dispatch
  import spmv_pkg::*;
#(
  parameter int WORD = 74
) (
  input  logic                                  clk,
  input  logic                                  gclk,
  input  logic                                  rst_n,

  input  logic                                  part_valid,
  input  logic [LANES-1:0]                      part_mask,
  input  logic [LANES-1:0][ROW_BITS-1:0]        part_row,
  input  logic [LANES-1:0][31:0]                part_value,
  input  logic [LANES-1:0][31:0]                part_x,
  input  logic                                  part_end,
  output logic                                  part_take,

  input  logic [PARTS-1:0][1:0]                 credit_return,

  output logic [PARTS-1:0]                      wake_request,
  output logic [LANES-1:0]                      slot_go,
  output logic [LANES-1:0][2:0]                 slot_part,
  output logic [LANES-1:0][1:0]                 slot_index,
  output logic                                  slot_end,
  output logic [LANES-1:0][WORD-1:0]            slot_data
);

  // beat control: waiting lanes, one-hot partition and same-partition matrix
  logic [LANES-1:0]            old_wait;
  logic [LANES-1:0][PARTS-1:0] old_part;
  logic [LANES-1:0][LANES-1:0] old_same;
  logic                        old_end;
  logic [LANES-1:0]            new_wait;
  logic [LANES-1:0][PARTS-1:0] new_part;
  logic [LANES-1:0][LANES-1:0] new_same;
  logic                        new_end;
  logic                        new_valid;
  logic                        old_in_b;

  // beat data, two banks, old_in_b names the older one
  logic [LANES-1:0][WORD-1:0]  bank_a;
  logic [LANES-1:0][WORD-1:0]  bank_b;

  function automatic logic [2:0] encode(input logic [PARTS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (one_hot[p]) begin
        index = index | 3'(p);
      end
    end
    return index;
  endfunction

  // credits
  logic [PARTS-1:0][5:0]       credits;
  logic [PARTS-1:0][3:1]       sent_last;
  logic [PARTS-1:0][6:1]       credits_at_least;
  logic [PARTS-1:0][3:1]       cap;

  // limit per partition this cycle: min(3, credits - sent_last), sent_last as a thermometer
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int j = 1; j <= 3; j++) begin
        cap[p][j] = (~sent_last[p][1] & credits_at_least[p][j])
                  | (sent_last[p][1] & ~sent_last[p][2] & credits_at_least[p][j+1])
                  | (sent_last[p][2] & ~sent_last[p][3] & credits_at_least[p][j+2])
                  | (sent_last[p][3] & credits_at_least[p][j+3]);
      end
    end
  end

  // rank of each waiting lane among earlier lanes of its partition
  logic [LANES-1:0][2:0] old_rank;
  logic [LANES-1:0][2:0] new_rank;

  for (genvar i = 0; i < LANES; i++) begin : g_rank
    logic [LANES-1:0] lower;
    assign lower = (LANES)'((1 << i) - 1);

    spmv_top_count #(.WIDTH(LANES), .LIMIT(3)) u_old_rank (
      .bits     (old_wait & old_same[i] & lower),
      .at_least (old_rank[i])
    );

    spmv_top_count #(.WIDTH(LANES), .LIMIT(3)) u_new_rank (
      .bits     (new_wait & new_same[i] & lower),
      .at_least (new_rank[i])
    );
  end

  // older lanes waiting per partition, up to 4
  logic [PARTS-1:0][3:0] old_count;

  for (genvar p = 0; p < PARTS; p++) begin : g_count
    logic [LANES-1:0] in_part;

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        in_part[i] = old_wait[i] & old_part[i][p];
      end
    end

    spmv_top_count #(.WIDTH(LANES), .LIMIT(4)) u_old_count (
      .bits     (in_part),
      .at_least (old_count[p])
    );
  end

  // older lanes left after this cycle, and room for newer lanes
  logic [PARTS-1:0]      old_left;
  logic [PARTS-1:0][3:1] room;
  logic                  retire;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      old_left[p] = old_count[p][3]
                  | (old_count[p][2] & ~cap[p][3])
                  | (old_count[p][1] & ~cap[p][2])
                  | (old_count[p][0] & ~cap[p][1]);
      room[p][1] = (~old_count[p][0] & cap[p][1])
                 | (old_count[p][0] & ~old_count[p][1] & cap[p][2])
                 | (old_count[p][1] & ~old_count[p][2] & cap[p][3]);
      room[p][2] = (~old_count[p][0] & cap[p][2])
                 | (old_count[p][0] & ~old_count[p][1] & cap[p][3]);
      room[p][3] = ~old_count[p][0] & cap[p][3];
    end
    retire = ~|old_left;
  end

  // choose older lanes first, then newer lanes by the ordering rule
  logic [LANES-1:0] old_go;
  logic [LANES-1:0] new_go;
  logic [LANES-1:0] new_blocked;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [3:1] lane_cap;
      logic [3:1] lane_room;
      lane_cap = '0;
      lane_room = '0;
      for (int p = 0; p < PARTS; p++) begin
        lane_cap = lane_cap | ({3{old_part[i][p]}} & cap[p]);
        lane_room = lane_room | ({3{new_part[i][p]}} & room[p]);
      end
      old_go[i] = old_wait[i]
                & ((~old_rank[i][0] & lane_cap[1])
                 | (old_rank[i][0] & ~old_rank[i][1] & lane_cap[2])
                 | (old_rank[i][1] & ~old_rank[i][2] & lane_cap[3]));
      new_go[i] = (~new_rank[i][0] & lane_room[1])
                | (new_rank[i][0] & ~new_rank[i][1] & lane_room[2])
                | (new_rank[i][1] & ~new_rank[i][2] & lane_room[3]);
    end
    for (int i = 0; i < LANES; i++) begin
      new_blocked[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        new_blocked[i] = new_blocked[i] | (new_wait[j] & new_same[i][j] & old_go[j]);
      end
      new_go[i] = new_go[i] & new_wait[i] & ~old_go[i] & ~new_blocked[i];
    end
  end

  // Count the lanes sent per partition without waiting for new_go: the k-th newer lane of
  // a partition goes if there is room for it and none of the first k sits under an older lane.
  logic [PARTS-1:0][3:1] sent_now;
  logic [PARTS-1:0][2:0] old_sent;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic [3:1] new_sent;
      old_sent[p] = old_count[p][2:0] & cap[p];
      for (int k = 1; k <= 3; k++) begin
        logic present;
        logic covered;
        present = 1'b0;
        covered = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          if (new_wait[i] && new_part[i][p]) begin
            present = present | (k == 1 ? 1'b1 : new_rank[i][k-2]);
            covered = covered | (~new_rank[i][k-1] & old_go[i]);
          end
        end
        new_sent[k] = room[p][k] & present & ~covered;
      end
      sent_now[p][1] = old_sent[p][0] | new_sent[1];
      sent_now[p][2] = old_sent[p][1] | new_sent[2] | (old_sent[p][0] & new_sent[1]);
      sent_now[p][3] = old_sent[p][2] | new_sent[3] | (old_sent[p][1] & new_sent[1]) | (old_sent[p][0] & new_sent[2]);
    end
  end

  // output lane at the port: the older rank, or the older lanes sent plus the newer rank
  logic [LANES-1:0][1:0] lane_index;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] before_new;
      logic [1:0] old_index;
      logic [1:0] new_index;
      before_new = '0;
      for (int p = 0; p < PARTS; p++) begin
        before_new = before_new | ({3{new_part[i][p]}} & old_sent[p]);
      end
      old_index = {old_rank[i][1], old_rank[i][0] & ~old_rank[i][1]};
      new_index = 2'(before_new[0] + before_new[1] + before_new[2] + new_rank[i][0] + new_rank[i][1]);
      lane_index[i] = old_go[i] ? old_index : new_index;
    end
  end

  // wake a partition while it has waiting lanes or an end marker is near
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      wake_request[p] = old_end | new_end;
      for (int i = 0; i < LANES; i++) begin
        wake_request[p] = wake_request[p]
                        | (old_wait[i] & old_part[i][p])
                        | (new_wait[i] & new_part[i][p]);
      end
    end
  end

  // same-partition matrix of an incoming part
  logic [LANES-1:0][LANES-1:0] part_same;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        part_same[i][j] = (j < i) && part_row[i][2:0] == part_row[j][2:0];
      end
    end
  end

  logic [LANES-1:0][WORD-1:0] part_word;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      part_word[i] = {part_x[i], part_value[i], part_row[i][ROW_BITS-1:3]};
    end
  end

  assign part_take = part_valid & (retire | ~new_valid);

  // advance the two beats
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      old_wait <= '0;
      old_end <= 1'b0;
      new_wait <= '0;
      new_end <= 1'b0;
      new_valid <= 1'b0;
      old_in_b <= 1'b0;
    end else begin
      if (retire) begin
        old_wait <= new_wait & ~new_go;
        old_part <= new_part;
        old_same <= new_same;
        old_end <= new_end;
        old_in_b <= ~old_in_b;
      end else begin
        old_wait <= old_wait & ~old_go;
      end
      if (part_take) begin
        new_valid <= 1'b1;
        new_end <= part_end;
        new_wait <= part_mask;
        for (int i = 0; i < LANES; i++) begin
          new_part[i] <= PARTS'(1) << part_row[i][2:0];
        end
        new_same <= part_same;
      end else if (retire) begin
        new_valid <= 1'b0;
        new_end <= 1'b0;
        new_wait <= '0;
      end else begin
        new_wait <= new_wait & ~new_go;
      end
    end
  end

  // load the bank that holds the newer beat after this cycle
  logic load_a;
  logic load_b;

  assign load_a = part_take & (retire ? ~old_in_b : old_in_b);
  assign load_b = part_take & (retire ? old_in_b : ~old_in_b);

  always_ff @(posedge gclk) begin
    if (load_a) begin
      bank_a <= part_word;
    end
    if (load_b) begin
      bank_b <= part_word;
    end
  end

  // fill the broadcast slot
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_go <= '0;
      slot_end <= 1'b0;
    end else begin
      slot_go <= old_go | new_go;
      slot_end <= old_end & retire;
    end
    for (int i = 0; i < LANES; i++) begin
      slot_part[i] <= encode(old_go[i] ? old_part[i] : new_part[i]);
      slot_index[i] <= lane_index[i];
      if (old_go[i] ^ old_in_b) begin
        slot_data[i] <= bank_a[i];
      end else begin
        slot_data[i] <= bank_b[i];
      end
    end
  end

  // count credits, one cycle behind the lanes sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        credits[p] <= 6'(QUEUE_DEPTH);
        sent_last[p] <= '0;
        credits_at_least[p] <= '1;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        logic [5:0] next_credits;
        next_credits = credits[p] - 6'(sent_last[p][1]) - 6'(sent_last[p][2]) - 6'(sent_last[p][3])
                     + 6'(credit_return[p]);
        credits[p] <= next_credits;
        sent_last[p] <= sent_now[p];
        for (int m = 1; m <= 6; m++) begin
          credits_at_least[p][m] <= next_credits >= 6'(m);
        end
      end
    end
  end

endmodule
