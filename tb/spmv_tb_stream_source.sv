// Stream source with random valid

`timescale 1ns/1ps

module spmv_tb_stream_source #(
  parameter int WIDTH = 257,
  parameter int DEPTH = 1024,
  parameter logic [31:0] SALT = 32'h0
) (
  input  logic             clk,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] payload
);

  import spmv_tb_pkg::*;

  logic [WIDTH-1:0] beats [DEPTH];

  int next_beat = 0;
  int end_beat = 0;
  int valid_percent = 100;
  int accepted = 0;
  logic [31:0] random_state = 32'h1;
  realtime drive_delay = 0.1;

  initial begin
    valid = 1'b0;
    payload = '0;
  end

  // seed from the run's seed
  function automatic void seed(input int value);
    random_state = 32'(value) * 32'h9E37_79B9 ^ SALT;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic void load(input string path);
    $readmemh(path, beats);
  endfunction

  // offer beats first to first+count-1
  function automatic void start(input int first, input int count);
    next_beat = first;
    end_beat = first + count;
  endfunction

  // forget every beat not yet taken
  function automatic void abort();
    end_beat = next_beat;
    valid = 1'b0;
  endfunction

  function automatic bit idle();
    return next_beat >= end_beat && !valid;
  endfunction

  // take the handshake, then drive the next offer after the edge
  always @(posedge clk) begin
    bit taken;
    taken = valid === 1'b1 && ready === 1'b1;
    if (taken) begin
      next_beat++;
      accepted++;
    end
    #(drive_delay);

    // hold an offer until it is taken
    if (!valid || taken) begin
      if (next_beat < end_beat
          && (valid_percent >= 100 || random_below(random_state, 100) < valid_percent)) begin
        valid = 1'b1;
        payload = beats[next_beat];
      end else begin
        valid = 1'b0;
      end
    end
  end

endmodule
