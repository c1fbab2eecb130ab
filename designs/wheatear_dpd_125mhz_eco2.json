{
  "top": "wheatear_dpd_125mhz",
  "files": [
    "build/eco2/rtl/dpd_clock_gate.sv",
    "build/eco2/rtl/dpd_sync.sv",
    "build/eco2/rtl/dpd_reset_sync.sv",
    "build/eco2/rtl/dpd_sram_512x32.sv",
    "build/eco2/rtl/dpd_sram_256x64.sv",
    "build/eco2/rtl/dpd_fma.sv",
    "build/eco2/rtl/dpd_recip_seed.sv",
    "build/eco2/rtl/dpd_int2float.sv",
    "build/eco2/rtl/dpd_solver.sv",
    "build/eco2/rtl/dpd_float_to_q214.sv",
    "build/eco2/rtl/dpd_coef_out.sv",
    "build/eco2/rtl/dpd_capture_port.sv",
    "build/eco2/rtl/dpd_capture.sv",
    "build/eco2/rtl/dpd_ring_node.sv",
    "build/eco2/rtl/dpd_basis_gen.sv",
    "build/eco2/rtl/dpd_regfile.sv",
    "build/eco2/rtl/dpd_lane.sv",
    "build/eco2/rtl/dpd_terms.sv",
    "build/eco2/rtl/dpd_build_mask.sv",
    "build/eco2/rtl/dpd_ctrl.sv",
    "build/eco2/rtl/wheatear_dpd.sv",
    "build/eco2/rtl/wheatear_dpd_125mhz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "tb/tb_wheatear_dpd.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=handshake +seed=9"
    ],
    "defines": {
      "DUT": "wheatear_dpd_125mhz"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/wheatear_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wheatear_dpd_125mhz.tcl",
    "sdc": [
      "constraints/func_125mhz.sdc"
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
