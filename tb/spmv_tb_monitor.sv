// Stream and reset monitor

`timescale 1ns/1ps

module spmv_tb_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         hclk,
  input logic         hresetn,
  input logic         nz_valid,
  input logic         nz_ready,
  input logic [15:0]  nz_keep,
  input logic         nz_last,
  input logic         vec_valid,
  input logic         vec_ready,
  input logic         vec_last,
  input logic         dr_valid,
  input logic         dr_ready,
  input logic [511:0] dr_data,
  input logic         dr_last,
  input logic         hreadyout,
  input logic         hresp
);

  import spmv_tb_pkg::*;

  // clear sweep of the banks after rst_n
  localparam int CLEAR_CYCLES = 128;
  localparam int FABRIC_RESET_SETTLE = 256;

  bit armed = 0;
  longint since_core_reset = 0;
  longint since_fabric_reset = 1000000;

  // current job as seen at the ports
  bit job_open = 0;
  bit job_nz_last = 0;
  bit job_vec_last = 0;
  longint job_first_cycle = 0;
  longint job_last_nz_cycle = 0;
  longint job_lanes = 0;
  int job_nz_beats = 0;

  // previous edge
  logic previous_nz_valid = 0;
  logic previous_nz_ready = 0;
  logic previous_vec_valid = 0;
  logic previous_vec_ready = 0;
  logic previous_dr_valid = 0;
  logic previous_dr_ready = 0;
  logic [511:0] previous_dr_data = '0;
  logic previous_dr_last = 0;
  logic previous_rst_n = 0;

  // forget the job on a core reset
  always @(negedge rst_n) begin
    job_open = 0;
    job_nz_last = 0;
    job_vec_last = 0;
    since_core_reset = 0;
  end

  // check fall of the readies at once when rst_n is asserted
  always @(negedge rst_n) begin
    if (armed) begin
      #0.01;
      if (nz_ready !== 1'b0 || vec_ready !== 1'b0 || dr_valid !== 1'b0) begin
        fail($sformatf("rst_n asserted: nz_ready %b vec_ready %b dr_valid %b did not fall at once",
                       nz_ready, vec_ready, dr_valid));
      end
    end
  end

  always @(negedge hresetn) begin
    since_fabric_reset = 0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      since_fabric_reset = 0;
    end
    if (armed && hresetn === 1'b1 && since_fabric_reset > 2) begin
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      end
    end
  end

  always @(posedge clk) begin
    bit nz_taken;
    bit vec_taken;
    bit dr_taken;
    cycle++;
    since_fabric_reset++;
    if (rst_n === 1'b1) begin
      since_core_reset++;
    end else begin
      since_core_reset = 0;
    end

    nz_taken = nz_valid === 1'b1 && nz_ready === 1'b1;
    vec_taken = vec_valid === 1'b1 && vec_ready === 1'b1;
    dr_taken = dr_valid === 1'b1 && dr_ready === 1'b1;

    if (armed) begin
      // no handshake and no ready in reset
      if (rst_n !== 1'b1) begin
        if (nz_ready !== 1'b0 || vec_ready !== 1'b0 || dr_valid !== 1'b0) begin
          fail($sformatf("rst_n low: nz_ready %b vec_ready %b dr_valid %b", nz_ready, vec_ready, dr_valid));
        end
        if (nz_taken || vec_taken || dr_taken) begin
          fail("handshake while rst_n was asserted");
        end
      end else if (since_core_reset <= CLEAR_CYCLES) begin
        if (nz_ready !== 1'b0 || vec_ready !== 1'b0) begin
          fail($sformatf("%0d cycles after rst_n release, before the clear sweep can end: nz_ready %b vec_ready %b",
                         since_core_reset, nz_ready, vec_ready));
        end
        if (nz_taken || vec_taken) begin
          fail("handshake while the banks were clearing after rst_n");
        end
      end

      // no unknown control output out of reset
      if (rst_n === 1'b1 && since_core_reset > 2) begin
        if ($isunknown(nz_ready) || $isunknown(vec_ready) || $isunknown(dr_valid)) begin
          fail($sformatf("unknown control output: nz_ready %b vec_ready %b dr_valid %b", nz_ready, vec_ready, dr_valid));
        end
        if (dr_valid === 1'b1 && ($isunknown(dr_last) || $isunknown(dr_data))) begin
          fail("dr_valid with unknown dr_data or dr_last");
        end
      end

      // ready is never taken back, and the drain holds while stalled
      if (rst_n === 1'b1 && previous_rst_n === 1'b1) begin
        if (since_fabric_reset > FABRIC_RESET_SETTLE) begin
          if (previous_nz_ready === 1'b1 && previous_nz_valid !== 1'b1 && nz_ready !== 1'b1) begin
            fail("nz_ready fell without a beat taken");
          end
          if (previous_vec_ready === 1'b1 && previous_vec_valid !== 1'b1 && vec_ready !== 1'b1) begin
            fail("vec_ready fell without a beat taken");
          end
        end
        if (previous_dr_valid === 1'b1 && previous_dr_ready !== 1'b1) begin
          if (dr_valid !== 1'b1) begin
            fail("dr_valid fell while dr_ready was low");
          end else if (dr_data !== previous_dr_data || dr_last !== previous_dr_last) begin
            fail("dr_data or dr_last changed while dr_ready was low");
          end
        end
      end

      // job order at the ports
      if (nz_taken && rst_n === 1'b1) begin
        if (!job_open) begin
          job_open = 1;
          job_first_cycle = cycle;
          job_lanes = 0;
          job_nz_beats = 0;
        end else if (job_nz_last) begin
          fail("nonzero beat taken between nz_last and the last drain beat");
        end
        job_lanes += count_ones(nz_keep);
        job_nz_beats++;
        job_last_nz_cycle = cycle;
        if (nz_last === 1'b1) begin
          job_nz_last = 1;
        end
      end
      if (vec_taken && rst_n === 1'b1) begin
        if (!job_open || cycle <= job_first_cycle) begin
          fail("vector beat taken before the cycle after the first nonzero beat of a job");
        end else if (job_vec_last) begin
          fail("vector beat taken after vec_last of the job");
        end
        if (vec_last === 1'b1) begin
          job_vec_last = 1;
        end
      end
      if (dr_valid === 1'b1 && rst_n === 1'b1 && !(job_nz_last && job_vec_last)) begin
        fail($sformatf("dr_valid before the job ended (nz_last taken %b, vec_last taken %b)", job_nz_last, job_vec_last));
      end
      if (dr_taken && rst_n === 1'b1 && dr_last === 1'b1) begin
        job_open = 0;
        job_nz_last = 0;
        job_vec_last = 0;
      end
    end

    previous_nz_valid = nz_valid;
    previous_nz_ready = nz_ready;
    previous_vec_valid = vec_valid;
    previous_vec_ready = vec_ready;
    previous_dr_valid = dr_valid;
    previous_dr_ready = dr_ready;
    previous_dr_data = dr_data;
    previous_dr_last = dr_last;
    previous_rst_n = rst_n;
  end

endmodule
