// Drain sink with random ready

`timescale 1ns/1ps

module spmv_tb_drain_sink #(
  parameter int DEPTH = 1024
) (
  input  logic         clk,
  input  logic         dr_valid,
  output logic         dr_ready,
  input  logic [511:0] dr_data,
  input  logic         dr_last
);

  import spmv_tb_pkg::*;

  logic [512:0] expected [DEPTH];

  int next_beat = 0;
  int end_beat = 0;
  int first_beat = 0;
  int ready_percent = 100;
  int received = 0;
  string job_name = "";
  logic [31:0] random_state = 32'h5;
  realtime drive_delay = 0.1;

  initial begin
    dr_ready = 1'b0;
  end

  function automatic void seed(input int value);
    random_state = 32'(value) * 32'h85EB_CA6B ^ 32'h0D0D_0D0D;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic void load(input string path);
    $readmemh(path, expected);
  endfunction

  // expect beats first to first+count-1 of the table
  function automatic void expect_beats(input int first, input int count, input string name);
    next_beat = first;
    first_beat = first;
    end_beat = first + count;
    job_name = name;
  endfunction

  function automatic void abort();
    end_beat = next_beat;
  endfunction

  function automatic bit complete();
    return next_beat >= end_beat;
  endfunction

  // compare one beat with the table
  function automatic void check_beat(input logic [511:0] data, input logic last);
    logic [512:0] want;
    int beat;
    int shown;
    beat = next_beat - first_beat;
    want = expected[next_beat];
    if ({last, data} !== want) begin
      if (last !== want[512]) begin
        fail($sformatf("%s drain beat %0d: dr_last %b, expected %b", job_name, beat, last, want[512]));
      end
      shown = 0;
      for (int i = 0; i < 16; i++) begin
        if (data[32*i +: 32] !== want[32*i +: 32]) begin
          if (shown < 4) begin
            fail($sformatf("%s drain beat %0d: row %0d dr_data[%0d:%0d] = %08h, expected %08h",
                           job_name, beat, 16 * beat + i, 32 * i + 31, 32 * i, data[32*i +: 32], want[32*i +: 32]));
          end
          shown++;
        end
      end
      if (shown > 4) begin
        fail($sformatf("%s drain beat %0d: %0d entries differ in all", job_name, beat, shown));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (dr_valid === 1'b1 && dr_ready === 1'b1) begin
      received++;
      if (next_beat >= end_beat) begin
        fail($sformatf("drain beat taken with none expected (dr_last %b, after %s)", dr_last, job_name));
      end else begin
        check_beat(dr_data, dr_last);
        next_beat++;
      end
    end
    #(drive_delay);
    dr_ready = ready_percent >= 100 || random_below(random_state, 100) < ready_percent;
  end

endmodule
