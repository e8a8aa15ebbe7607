{
  "top": "keitele_tlc",
  "files": [
    "rtl/tlc_pkg.sv",
    "rtl/tlc_sync2.sv",
    "rtl/tlc_reset_sync.sv",
    "rtl/tlc_clock_gate.sv",
    "rtl/tlc_sram_coef.sv",
    "rtl/tlc_sram_power.sv",
    "rtl/tlc_mbist_collar.sv",
    "rtl/tlc_booth_product.sv",
    "rtl/tlc_csa_tree.sv",
    "rtl/tlc_prefix_adder.sv",
    "rtl/tlc_cmul_sub.sv",
    "rtl/tlc_nlms_update.sv",
    "rtl/tlc_input_aligner.sv",
    "rtl/tlc_sequencer.sv",
    "rtl/tlc_power_update.sv",
    "rtl/tlc_lane.sv",
    "rtl/tlc_output_stage.sv",
    "rtl/tlc_mbist_ctrl.sv",
    "rtl/tlc_tap.sv",
    "rtl/keitele_tlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "keitele_tlc_tb",
    "files": [
      "model/keitele_tlc_model.sv",
      "tb/keitele_tlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +then=credits",
      "+test=config",
      "+test=bypass",
      "+test=malformed",
      "+test=resets",
      "+test=tap +tck_ns=20 +period_ns=20",
      "+test=mbist +mbist_fault=u_macro +mbist_fault_value=0 +mbist_fault_until_ns=220000",
      "+test=mbist_fault +mbist_fault=u_lane1.u_coef3.u_macro",
      "+test=scan",
      "+test=first_chirps",
      "+test=freeze +then=freeze_bypass,freeze_restart,freeze_malformed,freeze_midchirp,freeze_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/keitele_tlc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/keitele_tlc.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
