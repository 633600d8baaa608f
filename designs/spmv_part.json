{
  "top": "spmv_part",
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
    "rtl/spmv_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spmv_part_tb",
    "files": [
      "tb/spmv_tb_pkg.sv",
      "tb/spmv_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+seed=1",
      "+seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv_part/setup.tcl",
    "sdc": [
      "constraints/spmv_part/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
