{
  "top": "pdc_top",
  "files": [
    "build/eco2/src/rtl/common/pdc_clock_gate.sv",
    "build/eco2/src/rtl/common/pdc_sram_512x32.sv",
    "build/eco2/src/rtl/common/pdc_sram_512x16.sv",
    "build/eco2/src/rtl/chan/pdc_chan_address.sv",
    "build/eco2/src/rtl/chan/pdc_conj_product.sv",
    "build/eco2/src/rtl/chan/pdc_normalize.sv",
    "build/eco2/src/rtl/chan/pdc_cordic_rotation.sv",
    "build/eco2/src/rtl/chan/pdc_cordic_start.sv",
    "build/eco2/src/rtl/chan/pdc_cordic_stage.sv",
    "build/eco2/src/rtl/chan/pdc_cordic_last.sv",
    "build/eco2/src/rtl/chan/pdc_cordic.sv",
    "build/eco2/src/rtl/chan/pdc_amp_track.sv",
    "build/eco2/src/rtl/chan/pdc_chan_lane.sv",
    "build/eco2/src/rtl/chan/pdc_chan.sv",
    "build/eco2/src/rtl/top/pdc_pair_address.sv",
    "build/eco2/src/rtl/top/pdc_reference_select.sv",
    "build/eco2/src/rtl/top/pdc_weighted_sum.sv",
    "build/eco2/src/rtl/top/pdc_divider.sv",
    "build/eco2/src/rtl/top/pdc_integrator.sv",
    "build/eco2/src/rtl/top/pdc_highpass_limit.sv",
    "build/eco2/src/rtl/top/pdc_highpass.sv",
    "build/eco2/src/rtl/top/pdc_east_stage.sv",
    "build/eco2/src/rtl/top/pdc_core_path.sv",
    "build/eco2/src/rtl/top/pdc_reset_sync.sv",
    "build/eco2/src/rtl/top/pdc_sync_2ff.sv",
    "build/eco2/src/rtl/top/pdc_reset_ctrl.sv",
    "build/eco2/src/rtl/top/pdc_west_stage.sv",
    "build/eco2/src/rtl/top/pdc_regs.sv",
    "build/eco2/src/rtl/top/pdc_eco2_terms.sv",
    "build/eco2/src/rtl/top/pdc_axi_slave.sv",
    "build/eco2/src/rtl/top/pdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "axi_clk",
      "period_ns": 14.286,
      "target_ns": 14.286
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdc_top_tb",
    "files": [
      "build/eco2/src/tb/pdc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=combiner",
      "+test=highpass",
      "+test=framing",
      "+test=amplitude",
      "+test=settings",
      "+test=axi",
      "+test=reset_traffic",
      "+test=reset_transfer",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=test_mode",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/pdc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "pdc_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
