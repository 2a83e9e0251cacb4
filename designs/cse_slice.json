{
  "top": "cse_slice",
  "files": [
    "rtl/cse_clock_gate.sv",
    "rtl/cse_sync2.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sram_256x128.sv",
    "rtl/cse_march.sv",
    "rtl/cse_stream_reader.sv",
    "rtl/cse_staging.sv",
    "rtl/cse_scan_sched.sv",
    "rtl/cse_unpacker.sv",
    "rtl/cse_lane.sv",
    "rtl/cse_packer.sv",
    "rtl/cse_slice_ctrl.sv",
    "rtl/cse_slice_bist.sv",
    "rtl/cse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cse_slice_tb",
    "files": [
      "model/cse_model_pkg.sv",
      "tb/cse_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=widths +seed=1",
      "+test=sweep +seed=7",
      "+test=rate",
      "+test=backtoback +seed=3",
      "+test=stall +seed=4",
      "+test=bounds +seed=6",
      "+test=overflow",
      "+test=reset +seed=5",
      "+test=bist",
      "+test=bist +mem_fault=u_staging.u_bank2 +mem_fault_word=255",
      "+test=bist +mem_fault=u_staging.u_bank +mem_fault_word=0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cse_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cse_slice/config.mk",
    "sdc": [
      "constraints/cse_slice/func.sdc"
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
