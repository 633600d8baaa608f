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
