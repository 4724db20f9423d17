{
  "top": "pdc_top",
  "files": [
    "rtl/common/pdc_clock_gate.sv",
    "rtl/common/pdc_sram_512x32.sv",
    "rtl/common/pdc_sram_512x16.sv",
    "rtl/chan/pdc_chan_address.sv",
    "rtl/chan/pdc_conj_product.sv",
    "rtl/chan/pdc_normalize.sv",
    "rtl/chan/pdc_cordic_rotation.sv",
    "rtl/chan/pdc_cordic_start.sv",
    "rtl/chan/pdc_cordic_stage.sv",
    "rtl/chan/pdc_cordic_last.sv",
    "rtl/chan/pdc_cordic.sv",
    "rtl/chan/pdc_amp_track.sv",
    "rtl/chan/pdc_chan_lane.sv",
    "rtl/chan/pdc_chan.sv",
    "rtl/top/pdc_pair_address.sv",
    "rtl/top/pdc_reference_select.sv",
    "rtl/top/pdc_weighted_sum.sv",
    "rtl/top/pdc_divider.sv",
    "rtl/top/pdc_integrator.sv",
    "rtl/top/pdc_highpass_limit.sv",
    "rtl/top/pdc_highpass.sv",
    "rtl/top/pdc_east_stage.sv",
    "rtl/top/pdc_core_path.sv",
    "rtl/top/pdc_reset_sync.sv",
    "rtl/top/pdc_sync_2ff.sv",
    "rtl/top/pdc_reset_ctrl.sv",
    "rtl/top/pdc_west_stage.sv",
    "rtl/top/pdc_regs.sv",
    "rtl/top/pdc_axi_slave.sv",
    "rtl/top/pdc_top.sv"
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
      "tb/pdc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/pdc_model.py",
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
