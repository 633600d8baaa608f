// FP32 accumulate adder

module spmv_fadd (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // classify the operands, subnormals as zero
  logic       a_sign;
  logic       b_sign;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;

  always_comb begin
    a_sign = augend[31];
    b_sign = addend[31];
    a_zero = augend[30:23] == 8'h00;
    b_zero = addend[30:23] == 8'h00;
    a_inf = augend[30:23] == 8'hFF && augend[22:0] == '0;
    b_inf = addend[30:23] == 8'hFF && addend[22:0] == '0;
    a_nan = augend[30:23] == 8'hFF && augend[22:0] != '0;
    b_nan = addend[30:23] == 8'hFF && addend[22:0] != '0;
    a_exponent = a_zero ? 8'h00 : augend[30:23];
    b_exponent = b_zero ? 8'h00 : addend[30:23];
  end

  // order by magnitude
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [7:0]  big_exponent;
  logic [7:0]  small_exponent;
  logic [23:0] big_mantissa;
  logic [23:0] small_mantissa;
  logic [7:0]  distance;
  logic [4:0]  shift;

  always_comb begin
    a_magnitude = {a_exponent, a_zero ? 23'h0 : augend[22:0]};
    b_magnitude = {b_exponent, b_zero ? 23'h0 : addend[22:0]};
    swap = b_magnitude > a_magnitude;
    big_exponent = swap ? b_exponent : a_exponent;
    small_exponent = swap ? a_exponent : b_exponent;
    big_mantissa = swap ? {!b_zero, b_magnitude[22:0]} : {!a_zero, a_magnitude[22:0]};
    small_mantissa = swap ? {!a_zero, a_magnitude[22:0]} : {!b_zero, b_magnitude[22:0]};
    distance = big_exponent - small_exponent;
    shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
  end

  // stage 1
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [4:0]  s1_shift;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign <= swap ? b_sign : a_sign;
    s1_subtract <= a_sign ^ b_sign;
    s1_exponent <= big_exponent;
    s1_big <= big_mantissa;
    s1_small <= small_mantissa;
    s1_shift <= shift;
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && a_sign != b_sign);
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a_sign : b_sign;
    s1_zero_sign <= a_zero && b_zero && a_sign && b_sign;
  end

  // align with guard, round and sticky bits, then add
  logic [50:0] shifted;
  logic [26:0] aligned;
  logic [27:0] total;

  always_comb begin
    shifted = {s1_small, 27'h0} >> s1_shift;
    aligned = {shifted[50:25], shifted[24] || shifted[23:0] != '0};
    if (s1_subtract) begin
      total = {1'b0, s1_big, 3'b000} - {1'b0, aligned};
    end else begin
      total = {1'b0, s1_big, 3'b000} + {1'b0, aligned};
    end
  end

  // stage 2
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_total;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_total <= total;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // normalize
  logic [4:0]  leading;
  logic        found;
  logic [27:0] normal;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  always_comb begin
    leading = 5'd0;
    found = 1'b0;
    for (int i = 27; i >= 0; i--) begin
      if (s2_total[i] && !found) begin
        leading = 5'(27 - i);
        found = 1'b1;
      end
    end
    normal = s2_total << leading;
    fraction = normal[26:4];
    guard = normal[3];
    sticky = normal[2:0] != '0;
  end

  // round to nearest even and range
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    round_up = guard && (sticky || fraction[0]);
    rounded = {1'b0, fraction} + {23'h0, round_up};
    exponent = {2'b00, s2_exponent} + 10'd1 + {9'h0, rounded[23]} - {5'h00, leading};
  end

  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = QUIET_NAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'h0};
    end else if (!normal[27]) begin
      result = {s2_zero_sign, 31'h0};
    end else if (exponent[9] || exponent == '0) begin
      result = {s2_sign, 31'h0};
    end else if (exponent >= 10'd255) begin
      result = {s2_sign, 8'hFF, 23'h0};
    end else begin
      result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
