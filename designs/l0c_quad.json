{
  "top": "l0c_quad",
  "files": [
    "rtl/l0c_clock_gate.sv",
    "rtl/l0c_sram_2p.sv",
    "rtl/l0c_reg_slice.sv",
    "rtl/l0c_merge2.sv",
    "rtl/l0c_input_check.sv",
    "rtl/l0c_page_manager.sv",
    "rtl/l0c_quad_csr.sv",
    "rtl/l0c_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "l0c_tb",
    "files": [
      "rtl/l0c_reset_sync.sv",
      "rtl/l0c_sram_1p.sv",
      "rtl/l0c_timebase.sv",
      "rtl/l0c_frame_close.sv",
      "rtl/l0c_dup_filter.sv",
      "rtl/l0c_framer.sv",
      "rtl/l0c_packet_buffer.sv",
      "rtl/l0c_axil_regs.sv",
      "rtl/l0c_csr_bridge.sv",
      "rtl/l0c_top.sv",
      "model/l0c_model_pkg.sv",
      "tb/l0c_tb_pkg.sv",
      "tb/l0c_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=timeout",
      "+test=skew",
      "+test=silent",
      "+test=backpressure",
      "+test=dupfilter",
      "+test=burst",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l0c_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/l0c_quad/config.mk",
    "sdc": [
      "constraints/l0c_quad.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
