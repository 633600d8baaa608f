// FP32 multiplier

module spmv_fmul
  import spmv_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       in_valid,
  input  logic [LOCAL_ROW_BITS-1:0]  in_row,
  input  logic [31:0]                in_value,
  input  logic [31:0]                in_x,
  output logic                       out_valid,
  output logic [LOCAL_ROW_BITS-1:0]  out_row,
  output logic [31:0]                out_product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // classify the operands, subnormals as zero
  logic        v_zero;
  logic        x_zero;
  logic        v_inf;
  logic        x_inf;
  logic        v_nan;
  logic        x_nan;
  logic [23:0] v_mantissa;
  logic [23:0] x_mantissa;

  always_comb begin
    v_zero = in_value[30:23] == 8'h00;
    x_zero = in_x[30:23] == 8'h00;
    v_inf = in_value[30:23] == 8'hFF && in_value[22:0] == '0;
    x_inf = in_x[30:23] == 8'hFF && in_x[22:0] == '0;
    v_nan = in_value[30:23] == 8'hFF && in_value[22:0] != '0;
    x_nan = in_x[30:23] == 8'hFF && in_x[22:0] != '0;
    v_mantissa = {1'b1, in_value[22:0]};
    x_mantissa = {1'b1, in_x[22:0]};
  end

  // stage 1, three partial products of 24 by 8 bits
  logic                       s1_valid;
  logic [LOCAL_ROW_BITS-1:0]  s1_row;
  logic                       s1_sign;
  logic [9:0]                 s1_exponent;
  logic                       s1_nan;
  logic                       s1_inf;
  logic                       s1_zero;
  logic [2:0][31:0]           s1_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_row <= in_row;
      s1_sign <= in_value[31] ^ in_x[31];
      s1_exponent <= {2'b00, in_value[30:23]} + {2'b00, in_x[30:23]} - 10'd127;
      s1_nan <= v_nan || x_nan || (v_inf && x_zero) || (v_zero && x_inf);
      s1_inf <= v_inf || x_inf;
      s1_zero <= v_zero || x_zero;
      for (int k = 0; k < 3; k++) begin
        s1_part[k] <= {8'h00, v_mantissa} * {24'h0, x_mantissa[8*k +: 8]};
      end
    end
  end

  // stage 2, full product
  logic                       s2_valid;
  logic [LOCAL_ROW_BITS-1:0]  s2_row;
  logic                       s2_sign;
  logic [9:0]                 s2_exponent;
  logic                       s2_nan;
  logic                       s2_inf;
  logic                       s2_zero;
  logic [47:0]                s2_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_row <= s1_row;
      s2_sign <= s1_sign;
      s2_exponent <= s1_exponent;
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_zero <= s1_zero;
      s2_full <= {16'h0000, s1_part[0]} + {8'h00, s1_part[1], 8'h00} + {s1_part[2], 16'h0000};
    end
  end

  // round to 24 bits with an unbounded exponent
  logic        high;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic [31:0] result;

  always_comb begin
    high = s2_full[47];
    fraction = high ? s2_full[46:24] : s2_full[45:23];
    guard = high ? s2_full[23] : s2_full[22];
    sticky = high ? s2_full[22:0] != '0 : s2_full[21:0] != '0;
    round_up = guard && (sticky || fraction[0]);
    rounded = {1'b0, fraction} + {23'h0, round_up};
    exponent = s2_exponent + {9'h0, high} + {9'h0, rounded[23]};
  end

  // flush below 2^-126 and saturate to infinity
  always_comb begin
    if (s2_nan) begin
      result = QUIET_NAN;
    end else if (s2_inf) begin
      result = {s2_sign, 8'hFF, 23'h0};
    end else if (s2_zero || exponent[9] || exponent == '0) begin
      result = {s2_sign, 31'h0};
    end else if (exponent >= 10'd255) begin
      result = {s2_sign, 8'hFF, 23'h0};
    end else begin
      result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_row <= s2_row;
      out_product <= result;
    end
  end

endmodule
