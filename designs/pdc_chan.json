{
  "top": "pdc_chan",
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
    "rtl/chan/pdc_chan.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.143, "target_ns": 7.143}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pdc_chan_tb",
    "files": ["tb/pdc_chan_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=shots", "+test=gaps", "+test=fade", "+test=weights",
                 "+test=settings", "+test=extremes", "+test=probe", "+test=reset",
                 "+test=restart"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
