{
  "top": "cse_top",
  "files": [
    "rtl/cse_clock_gate.sv",
    "rtl/cse_sync2.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sram_256x128.sv",
    "rtl/cse_sram_64x256.sv",
    "rtl/cse_march.sv",
    "rtl/cse_stream_reader.sv",
    "rtl/cse_staging.sv",
    "rtl/cse_scan_sched.sv",
    "rtl/cse_unpacker.sv",
    "rtl/cse_lane.sv",
    "rtl/cse_packer.sv",
    "rtl/cse_slice_ctrl.sv",
    "rtl/cse_slice_bist.sv",
    "rtl/cse_slice.sv",
    "rtl/cse_crossbar.sv",
    "rtl/cse_write_buffer.sv",
    "rtl/cse_drain.sv",
    "rtl/cse_desc_unit.sv",
    "rtl/cse_reg_port.sv",
    "rtl/cse_csr.sv",
    "rtl/cse_tap.sv",
    "rtl/cse_bist_ctrl.sv",
    "rtl/cse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cse_top_tb",
    "files": [
      "model/cse_model_pkg.sv",
      "model/cse_engine_model_pkg.sv",
      "tb/cse_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix +seed=1",
      "+test=back_to_back",
      "+test=one_destination",
      "+test=overflow",
      "+test=registers",
      "+test=enable",
      "+test=resets +seed=3",
      "+test=reset_transfer",
      "+test=bist",
      "+test=bist +mem_fault=u_macro +mem_fault_word=0",
      "+test=bist +mem_fault=u_macro +mem_fault_word=255"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cse_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "cse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cse_top/config.mk",
    "sdc": [
      "constraints/cse_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
