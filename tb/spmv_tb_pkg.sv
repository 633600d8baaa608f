// Testbench package

`timescale 1ns/1ps

package spmv_tb_pkg;

  // register addresses
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_N_ROWS  = 12'h004;
  localparam logic [11:0] ADDR_N_COLS  = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_ERROR   = 12'h010;
  localparam logic [11:0] ADDR_DROPPED = 12'h014;
  localparam logic [11:0] ADDR_JOBS    = 12'h018;

  // register values
  localparam logic [31:0] ID_VALUE      = 32'h53504D56;
  localparam logic [31:0] N_ROWS_RESET  = 32'h00001FFF;
  localparam logic [31:0] N_COLS_RESET  = 32'h0000FFFF;
  localparam logic [31:0] N_ROWS_MASK   = 32'h00001FFF;
  localparam logic [31:0] N_COLS_MASK   = 32'h0000FFFF;

  // ERROR bits
  localparam logic [3:0] ERROR_ROW   = 4'b0001;
  localparam logic [3:0] ERROR_COL   = 4'b0010;
  localparam logic [3:0] ERROR_ORDER = 4'b0100;
  localparam logic [3:0] ERROR_VEC   = 4'b1000;

  // transfer types
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // shared state of the checks
  int errors = 0;
  longint cycle = 0;
  string where = "start";

  // report one failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("CHECK FAILED [%s] clk cycle %0d: %s", where, cycle, message);
    end else if (errors == 61) begin
      $display("CHECK FAILED further failures are counted but not printed");
    end
  endfunction

  // xorshift32 step, so that every simulator draws the same sequence
  function automatic logic [31:0] random_step(inout logic [31:0] state);
    /* verilator no_inline_task */
    if (state == 0) begin
      state = 32'h1234_5679;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout logic [31:0] state, input int limit);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = random_step(state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(value % limit);
  endfunction

  // round an integer to 24 significant bits, ties to even
  function automatic longint round_single(input longint value);
    /* verilator no_inline_task */
    logic [63:0] magnitude;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    int top;
    int shift;
    bit negative;
    negative = value < 0;
    magnitude = negative ? -value : value;
    top = 0;
    for (int i = 0; i < 64; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end
    if (top <= 23) begin
      return value;
    end
    shift = top - 23;
    kept = magnitude >> shift;
    rest = magnitude & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 1;
    end
    magnitude = kept << shift;
    return negative ? -longint'(magnitude) : longint'(magnitude);
  endfunction

  // FP32 encoding of an integer that has at most 24 significant bits
  function automatic logic [31:0] single_of_integer(input longint value);
    /* verilator no_inline_task */
    logic [63:0] magnitude;
    logic [63:0] mantissa;
    int top;
    bit negative;
    if (value == 0) begin
      return 32'h0000_0000;
    end
    negative = value < 0;
    magnitude = negative ? -value : value;
    top = 0;
    for (int i = 0; i < 64; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end
    mantissa = (top >= 23) ? (magnitude >> (top - 23)) : (magnitude << (23 - top));
    return {negative, 8'(top + 127), mantissa[22:0]};
  endfunction

  // FP32 arithmetic of the interface: subnormal inputs as zero, products rounded with an unbounded
  // exponent, results below 2^-126 flushed to zero of the same sign, one quiet NaN
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic bit is_nan(input logic [31:0] word);
    return word[30:23] == 8'hFF && word[22:0] != 0;
  endfunction

  function automatic logic [31:0] pack_rounded(input bit sign, input logic [127:0] magnitude, input int exponent);
    /* verilator no_inline_task */
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;
    int width;
    int shift;
    int biased;
    width = 0;
    for (int i = 0; i < 128; i++) begin
      if (magnitude[i]) begin
        width = i + 1;
      end
    end
    if (width > 24) begin
      shift = width - 24;
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
        if (kept[24]) begin
          kept = kept >> 1;
          shift++;
        end
      end
      exponent += shift;
    end else begin
      kept = magnitude << (24 - width);
      exponent -= 24 - width;
    end
    biased = exponent + 23 + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'h0};
    end
    if (biased <= 0) begin
      return {sign, 31'h0};
    end
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    logic [127:0] significand;
    bit sign;
    if (is_nan(a) || is_nan(b)) begin
      return QUIET_NAN;
    end
    sign = a[31] ^ b[31];
    if (a[30:23] == 8'hFF || b[30:23] == 8'hFF) begin
      if (a[30:23] == 8'h00 || b[30:23] == 8'h00) begin
        return QUIET_NAN;
      end
      return {sign, 8'hFF, 23'h0};
    end
    if (a[30:23] == 8'h00 || b[30:23] == 8'h00) begin
      return {sign, 31'h0};
    end
    significand = 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]});
    return pack_rounded(sign, significand, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    logic [127:0] term_a;
    logic [127:0] term_b;
    logic [127:0] total;
    int low;
    bit sign;
    if (is_nan(a) || is_nan(b)) begin
      return QUIET_NAN;
    end

    // infinities, then zeros
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF) begin
      return a[31] == b[31] ? a : QUIET_NAN;
    end
    if (a[30:23] == 8'hFF) begin
      return a;
    end
    if (b[30:23] == 8'hFF) begin
      return b;
    end
    if (a[30:23] == 8'h00 && b[30:23] == 8'h00) begin
      return {a[31] & b[31], 31'h0};
    end
    if (a[30:23] == 8'h00) begin
      return b;
    end
    if (b[30:23] == 8'h00) begin
      return a;
    end

    // An operand more than 60 binades below the other cannot move the rounded sum.
    if (int'(a[30:23]) > int'(b[30:23]) + 60) begin
      return a;
    end
    if (int'(b[30:23]) > int'(a[30:23]) + 60) begin
      return b;
    end

    // exact sum of two normals
    low = int'(a[30:23]) < int'(b[30:23]) ? int'(a[30:23]) : int'(b[30:23]);
    term_a = 128'({1'b1, a[22:0]}) << (int'(a[30:23]) - low);
    term_b = 128'({1'b1, b[22:0]}) << (int'(b[30:23]) - low);
    if (a[31] == b[31]) begin
      total = term_a + term_b;
      sign = a[31];
    end else if (term_a >= term_b) begin
      total = term_a - term_b;
      sign = a[31];
    end else begin
      total = term_b - term_a;
      sign = b[31];
    end
    if (total == 0) begin
      return 32'h0000_0000;
    end
    return pack_rounded(sign, total, low - 150);
  endfunction

  function automatic int count_ones(input logic [15:0] bits);
    /* verilator no_inline_task */
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      total += int'(bits[i]);
    end
    return total;
  endfunction

endpackage
