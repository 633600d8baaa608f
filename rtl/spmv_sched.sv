// Update scheduler

module spmv_sched
  import spmv_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // products leaving the multipliers
  input  logic [PIPES-1:0]                           arrive_valid,
  input  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0]       arrive_row,
  input  logic [PIPES-1:0][31:0]                     arrive_product,
  output logic                                       hold,

  // rows in the loop that were issued two to five cycles ago
  input  logic [3:0][PIPES-1:0]                      recent_valid,
  input  logic [3:0][PIPES-1:0][LOCAL_ROW_BITS-1:0]  recent_row,

  // issue register
  output logic [PIPES-1:0]                           issue_valid,
  output logic [PIPES-1:0][LOCAL_ROW_BITS-1:0]       issue_row,
  output logic [PIPES-1:0][31:0]                     issue_product
);

  localparam int ENTRIES = 8;
  localparam int OTHERS = ENTRIES - 1;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // A row issued in cycle t is held back in cycles t+1 to t+6. The issue
  // register covers t+1 and the counter, loaded with HAZARD_WAIT, the rest.
  localparam logic [2:0] HAZARD_WAIT = 3'd5;

  // index of entry j in the list of entries other than i
  function automatic int other_index(int i, int j);
    return (j < i) ? j : j - 1;
  endfunction

  // index of the pair of entries a < b
  function automatic int pair_index(int a, int b);
    return a * ENTRIES - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  // window entries
  logic [ENTRIES-1:0]                       valid;
  logic [ENTRIES-1:0][LOCAL_ROW_BITS-1:0]   row;
  logic [ENTRIES-1:0][31:0]                 product;
  logic [ENTRIES-1:0][2:0]                  wait_cycles;

  // Each entry keeps a bit for every older entry of the same row that it
  // waits for, and each pair of entries a bit that is set while the lower
  // numbered entry is the older one.
  logic [ENTRIES-1:0][OTHERS-1:0]           depend;
  logic [PAIRS-1:0]                         earlier;

  // free entries for the arrivals
  logic [ENTRIES-1:0]                       taken;
  logic [PIPES-1:0][ENTRIES-1:0]            slot;
  logic [PIPES-1:0]                         slot_found;
  logic [PIPES-1:0][ENTRIES-1:0]            place;
  logic [ENTRIES-1:0]                       placed;

  always_comb begin
    taken = valid;
    slot = '0;
    slot_found = '0;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (!taken[i] && !slot_found[p]) begin
          slot[p][i] = 1'b1;
          slot_found[p] = 1'b1;
        end
      end
      taken = taken | slot[p];
    end
  end

  // Hold the multipliers when an arrival finds no entry that was free at the
  // start of the cycle. Entries freed by this cycle's pick are not counted,
  // to keep the pick off this path.
  assign hold = |(arrive_valid & ~slot_found);

  always_comb begin
    placed = '0;
    for (int p = 0; p < PIPES; p++) begin
      place[p] = slot[p] & {ENTRIES{arrive_valid[p] && !hold}};
      placed = placed | place[p];
    end
  end

  // eligible entries
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] eligible;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        hit[i] = hit[i] || (issue_valid[p] && issue_row[p] == row[i]);
      end
      eligible[i] = valid[i] && wait_cycles[i] == 3'd0 && depend[i] == '0 && !hit[i];
    end
  end

  // age order between entries
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_comb begin
    older = '0;
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        older[a][b] = earlier[pair_index(a, b)];
        older[b][a] = !earlier[pair_index(a, b)];
      end
    end
  end

  // oldest eligible entry of each bank
  logic [ENTRIES-1:0] leader;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      leader[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j] && older[j][i] && row[j][2:1] == row[i][2:1]) begin
          leader[i] = 1'b0;
        end
      end
    end
  end

  // pick the oldest leaders, one a pipe
  logic [ENTRIES-1:0]            ahead_any;
  logic [ENTRIES-1:0]            ahead_many;
  logic [PIPES-1:0][ENTRIES-1:0] pick;
  logic [ENTRIES-1:0]            leave;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ahead_any[i] = 1'b0;
      ahead_many[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && leader[j] && older[j][i]) begin
          ahead_many[i] = ahead_many[i] || ahead_any[i];
          ahead_any[i] = 1'b1;
        end
      end
    end
    leave = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (p == 0) begin
        pick[p] = leader & ~ahead_any;
      end else begin
        pick[p] = leader & ahead_any & ~ahead_many;
      end
      leave = leave | pick[p];
    end
  end

  // issue register inputs
  logic [PIPES-1:0][LOCAL_ROW_BITS-1:0] pick_row;
  logic [PIPES-1:0][31:0]               pick_product;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pick_row[p] = '0;
      pick_product[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        pick_row[p] = pick_row[p] | ({LOCAL_ROW_BITS{pick[p][i]}} & row[i]);
        pick_product[p] = pick_product[p] | ({32{pick[p][i]}} & product[i]);
      end
    end
  end

  // hazard wait of each arrival against rows already in the loop
  logic [PIPES-1:0][2:0] start_wait;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      start_wait[p] = 3'd0;
      for (int s = 3; s >= 0; s--) begin
        for (int q = 0; q < PIPES; q++) begin
          if (recent_valid[s][q] && recent_row[s][q] == arrive_row[p]) begin
            start_wait[p] = 3'(4 - s);
          end
        end
      end
      for (int q = 0; q < PIPES; q++) begin
        if (issue_valid[q] && issue_row[q] == arrive_row[p]) begin
          start_wait[p] = HAZARD_WAIT;
        end
      end
    end
  end

  // older updates to the same row that each arrival must wait for
  logic [PIPES-1:0][ENTRIES-1:0] start_depend;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        start_depend[p][j] = valid[j] && !leave[j] && row[j] == arrive_row[p];
        for (int q = 0; q < p; q++) begin
          if (place[q][j] && arrive_row[q] == arrive_row[p]) begin
            start_depend[p][j] = 1'b1;
          end
        end
      end
    end
  end

  // arrival taken by each entry
  logic [ENTRIES-1:0][LOCAL_ROW_BITS-1:0] fill_row;
  logic [ENTRIES-1:0][31:0]               fill_product;
  logic [ENTRIES-1:0][2:0]                fill_wait;
  logic [ENTRIES-1:0][OTHERS-1:0]         fill_depend;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_row[i] = arrive_row[0];
      fill_product[i] = arrive_product[0];
      fill_wait[i] = start_wait[0];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          fill_depend[i][other_index(i, j)] = start_depend[0][j];
        end
      end
      for (int p = 1; p < PIPES; p++) begin
        if (place[p][i]) begin
          fill_row[i] = arrive_row[p];
          fill_product[i] = arrive_product[p];
          fill_wait[i] = start_wait[p];
          for (int j = 0; j < ENTRIES; j++) begin
            if (j != i) begin
              fill_depend[i][other_index(i, j)] = start_depend[p][j];
            end
          end
        end
      end
    end
  end

  // age of a new entry against the others
  logic [PAIRS-1:0] next_earlier;

  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        next_earlier[pair_index(a, b)] = earlier[pair_index(a, b)];
        if (placed[a] && placed[b]) begin
          next_earlier[pair_index(a, b)] = place[0][a];
        end else if (placed[b]) begin
          next_earlier[pair_index(a, b)] = 1'b1;
        end else if (placed[a]) begin
          next_earlier[pair_index(a, b)] = 1'b0;
        end
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      issue_valid <= '0;
    end else begin
      valid <= (valid & ~leave) | placed;
      for (int p = 0; p < PIPES; p++) begin
        issue_valid[p] <= |pick[p];
      end
    end
  end

  // entry and issue contents
  always_ff @(posedge clk) begin
    issue_row <= pick_row;
    issue_product <= pick_product;
    earlier <= next_earlier;
    for (int i = 0; i < ENTRIES; i++) begin
      if (placed[i]) begin
        row[i] <= fill_row[i];
        product[i] <= fill_product[i];
        wait_cycles[i] <= fill_wait[i];
        depend[i] <= fill_depend[i];
      end else begin
        if (hit[i]) begin
          wait_cycles[i] <= HAZARD_WAIT;
        end else if (wait_cycles[i] != 3'd0) begin
          wait_cycles[i] <= wait_cycles[i] - 3'd1;
        end
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != i && leave[j]) begin
            depend[i][other_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
