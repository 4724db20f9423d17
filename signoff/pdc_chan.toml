include = "signoff/pdc_chan.limits.toml"
design = "designs/pdc_chan.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[files]
synth = "build/pdc_chan/synth.v"
def = "build/pdc_chan/final.def"
gds = "build/pdc_chan/final.gds"
