// AHB-Lite register slave

module spmv_regs
  import spmv_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hrst_n,

  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic                  htrans_active,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,

  input  logic                  core_up,
  input  logic                  channel_idle,
  input  logic                  channel_done,
  output logic                  apply_write,
  output logic [ROW_BITS-1:0]   apply_rows_m1,
  output logic [COL_BITS-1:0]   apply_cols_m1,
  output logic [3:0]            apply_clear_error,
  output logic                  apply_clear_dropped,
  output logic [ROW_BITS-1:0]   rows_m1,
  output logic [COL_BITS-1:0]   cols_m1,

  input  logic                  status_fresh,
  input  logic                  status_ready,
  input  logic                  status_busy,
  input  logic [3:0]            status_error,
  input  logic [31:0]           status_dropped,
  input  logic [31:0]           status_jobs
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;

  localparam logic [2:0] WORD_ID      = 3'd0;
  localparam logic [2:0] WORD_ROWS    = 3'd1;
  localparam logic [2:0] WORD_COLS    = 3'd2;
  localparam logic [2:0] WORD_STATUS  = 3'd3;
  localparam logic [2:0] WORD_ERROR   = 3'd4;
  localparam logic [2:0] WORD_DROPPED = 3'd5;
  localparam logic [2:0] WORD_JOBS    = 3'd6;

  // address phase, cleared only while the reset pin is low
  logic       data_phase;
  logic       phase_write;
  logic       phase_error;
  logic       phase_listed;
  logic [2:0] phase_word;
  logic [3:0] phase_lanes;
  logic       start;
  logic       misaligned;
  logic [3:0] lanes;

  assign start = hsel & hready & htrans_active;

  always_comb begin
    misaligned = (hsize == 3'd1 && haddr[0]) || (hsize == 3'd2 && haddr[1:0] != 2'b00);
    case (hsize)
      3'd0:    lanes = 4'b0001 << haddr[1:0];
      3'd1:    lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // The pin clears these registers as a synchronous reset, which its release to hclk
  // allows. The rest of the port is held by the synchronized reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      phase_write <= 1'b0;
      phase_error <= 1'b0;
      phase_listed <= 1'b0;
      phase_word <= '0;
      phase_lanes <= '0;
    end else if (hready) begin
      data_phase <= start;
      phase_write <= hwrite;
      phase_error <= hsize > 3'd2 || misaligned;
      phase_listed <= haddr[11:5] == '0 && haddr[4:2] != 3'd7;
      phase_word <= haddr[4:2];
      phase_lanes <= lanes;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // data phase
  logic config_write;
  logic applied;
  logic error_second;
  logic finish;
  logic apply;

  assign config_write = data_phase & phase_write & ~phase_error & phase_listed
                      & (phase_word == WORD_ROWS || phase_word == WORD_COLS
                         || phase_word == WORD_ERROR || phase_word == WORD_DROPPED);

  // After either reset the status copies are held until the first snapshot arrives.
  logic status_read;

  assign status_read = data_phase & ~phase_write & ~phase_error & phase_listed
                     & (phase_word == WORD_STATUS || phase_word == WORD_ERROR
                        || phase_word == WORD_DROPPED || phase_word == WORD_JOBS);

  // hold a captured transfer while the rest of the port is in reset
  always_comb begin
    if (!data_phase) begin
      finish = 1'b1;
    end else if (!hrst_n) begin
      finish = 1'b0;
    end else if (phase_error) begin
      finish = error_second;
    end else if (config_write) begin
      finish = ~core_up | (applied & channel_done);
    end else if (status_read) begin
      finish = ~core_up | status_fresh;
    end else begin
      finish = 1'b1;
    end
  end

  assign hreadyout = finish;
  assign hresp = data_phase & phase_error & hrst_n;

  // a configuration write is applied once the channel to the core is free
  assign apply = config_write & hrst_n & ~applied & (~core_up | channel_idle);
  assign apply_write = apply & core_up;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      applied <= 1'b0;
      error_second <= 1'b0;
    end else begin
      applied <= ~finish & (applied | apply_write);
      error_second <= data_phase & phase_error & ~error_second;
    end
  end

  // written values, only the addressed byte lanes
  logic [15:0] written;
  logic [31:0] rows_word;
  logic [31:0] cols_word;

  assign rows_word = {{(32-ROW_BITS){1'b0}}, rows_m1};
  assign cols_word = {{(32-COL_BITS){1'b0}}, cols_m1};

  always_comb begin
    logic [15:0] old_word;
    old_word = phase_word == WORD_ROWS ? rows_word[15:0] : cols_word[15:0];
    for (int b = 0; b < 2; b++) begin
      written[8*b +: 8] = phase_lanes[b] ? hwdata[8*b +: 8] : old_word[8*b +: 8];
    end
    apply_rows_m1 = phase_word == WORD_ROWS ? written[ROW_BITS-1:0] : rows_m1;
    apply_cols_m1 = phase_word == WORD_COLS ? written[COL_BITS-1:0] : cols_m1;
    apply_clear_error = phase_word == WORD_ERROR ? hwdata[3:0] & {4{phase_lanes[0]}} : '0;
    apply_clear_dropped = phase_word == WORD_DROPPED;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      rows_m1 <= '1;
      cols_m1 <= '1;
    end else if (apply) begin
      rows_m1 <= apply_rows_m1;
      cols_m1 <= apply_cols_m1;
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    if (data_phase && !phase_write && !phase_error && phase_listed) begin
      case (phase_word)
        WORD_ID:      hrdata = ID_VALUE;
        WORD_ROWS:    hrdata = rows_word;
        WORD_COLS:    hrdata = cols_word;
        WORD_STATUS:  hrdata = {29'b0, |status_error, status_busy, status_ready};
        WORD_ERROR:   hrdata = {28'b0, status_error};
        WORD_DROPPED: hrdata = status_dropped;
        WORD_JOBS:    hrdata = status_jobs;
        default:      hrdata = '0;
      endcase
    end
  end

endmodule
