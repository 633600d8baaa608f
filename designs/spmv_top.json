{
  "top": "spmv_top",
  "files": [
    "rtl/spmv_pkg.sv",
    "rtl/spmv_clkgate.sv",
    "rtl/spmv_reset_sync.sv",
    "rtl/spmv_sram_128x64.sv",
    "rtl/spmv_inq.sv",
    "rtl/spmv_fmul.sv",
    "rtl/spmv_fadd.sv",
    "rtl/spmv_sched.sv",
    "rtl/spmv_rmw.sv",
    "rtl/spmv_clear.sv",
    "rtl/spmv_part.sv",
    "rtl/spmv_sync.sv",
    "rtl/spmv_partner_sync.sv",
    "rtl/spmv_top_count.sv",
    "rtl/spmv_unpack.sv",
    "rtl/spmv_pair.sv",
    "rtl/spmv_dispatch.sv",
    "rtl/spmv_xbar_port.sv",
    "rtl/spmv_drain.sv",
    "rtl/spmv_regs.sv",
    "rtl/spmv_cdc.sv",
    "rtl/spmv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spmv_top_tb",
    "files": [
      "tb/spmv_tb_pkg.sv",
      "tb/spmv_tb_stream_source.sv",
      "tb/spmv_tb_drain_sink.sv",
      "tb/spmv_tb_ahb_master.sv",
      "tb/spmv_tb_monitor.sv",
      "tb/spmv_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=directed +case=smoke,r1_order,r3_shared_word,r4_tail,r6_column_order,same_row,hazard_gap,drain_stall +seed=2",
      "+test=directed +case=r7_limits,r8_vector_length,r10_pattern,vec_short_order,crowding,errors,fp_edge,empty_job,late_columns,one_partition,special_values +seed=3",
      "+test=backpressure +case=smoke,r1_order,r3_shared_word,r4_tail,r6_column_order,same_row,r8_vector_length,hazard_gap,drain_stall +seed=5",
      "+test=backpressure +case=errors,fp_edge,empty_job,late_columns,r10_pattern,vec_short_order,one_partition,r7_limits +seed=6",
      "+test=backpressure +case=workload +seed=12",
      "+test=config +case=r7_limits,errors,fp_edge +seed=7",
      "+test=ahb +case=errors +seed=8",
      "+test=reset_core +case=r7_limits,r10_pattern,smoke +seed=9",
      "+test=reset_fabric +case=smoke,r10_pattern +seed=10",
      "+test=reset_both +case=smoke,r10_pattern +seed=11",
      "+test=crossing +case=frozen_status,clock_stopped,pending_request,vec_after_clear,config_writes,status_clears,first_copy,wait_bounds +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeregfile_128x64",
    "spmv_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv_top/setup.tcl",
    "sdc": [
      "constraints/spmv_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_nz_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
