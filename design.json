{
  "top": "whydah_ecc",
  "files": [
    "rtl/whydah_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_dp_256x16.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/rc_frontend.sv",
    "rtl/row_syndrome.sv",
    "rtl/lrp_sort.sv",
    "rtl/pattern_update.sv",
    "rtl/kes_ibm.sv",
    "rtl/chien_lanes.sv",
    "rtl/candidate_select.sv",
    "rtl/row_forney.sv",
    "rtl/row_decoder.sv",
    "rtl/row_buffer.sv",
    "rtl/row_drain.sv",
    "rtl/col_syndrome.sv",
    "rtl/col_erasure.sv",
    "rtl/col_solver.sv",
    "rtl/col_errata.sv",
    "rtl/col_chien.sv",
    "rtl/col_forney.sv",
    "rtl/col_decoder.sv",
    "rtl/set_bank.sv",
    "rtl/axis_out.sv",
    "rtl/csr_bridge.sv",
    "rtl/whydah_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "whydah_ecc_tb",
    "files": [
      "tb/whydah_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lcc",
      "+test=columns",
      "+test=backpressure",
      "+test=markers",
      "+test=last_set",
      "+test=csr",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=early_marker",
      "+test=core_reset_ack",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient VLSI Architectures for Algebraic Soft-decision Decoding of Reed-Solomon Codes"
    ]
  }
}
