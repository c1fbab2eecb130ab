{
  "top": "wheatear_dpd",
  "files": [
    "build/eco4/src/rtl/dpd_clock_gate.sv",
    "build/eco4/src/rtl/dpd_sync.sv",
    "build/eco4/src/rtl/dpd_reset_sync.sv",
    "build/eco4/src/rtl/dpd_sram_512x32.sv",
    "build/eco4/src/rtl/dpd_sram_256x64.sv",
    "build/eco4/src/rtl/dpd_fma.sv",
    "build/eco4/src/rtl/dpd_recip_seed.sv",
    "build/eco4/src/rtl/dpd_int2float.sv",
    "build/eco4/src/rtl/dpd_solver.sv",
    "build/eco4/src/rtl/dpd_float_to_q214.sv",
    "build/eco4/src/rtl/dpd_coef_out.sv",
    "build/eco4/src/rtl/dpd_capture_port.sv",
    "build/eco4/src/rtl/dpd_capture.sv",
    "build/eco4/src/rtl/dpd_ring_node.sv",
    "build/eco4/src/rtl/dpd_basis_gen.sv",
    "build/eco4/src/rtl/dpd_regfile.sv",
    "build/eco4/src/rtl/dpd_lane.sv",
    "build/eco4/src/rtl/dpd_terms.sv",
    "build/eco4/src/rtl/dpd_build_mask.sv",
    "build/eco4/src/rtl/dpd_ctrl.sv",
    "build/eco4/src/rtl/wheatear_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_wheatear_dpd",
    "files": [
      "build/eco4/src/tb/tb_wheatear_dpd.sv"
    ],
    "inc": [
      "build/eco4/src/tb"
    ],
    "data": [
      "build/eco4/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=ring +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=reset_min +seed=6",
      "+test=lags,singular +seed=8",
      "+test=handshake +seed=9",
      "+test=lag_limit,lag_limit_reset +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wheatear_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "build_cycles_per_term",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
