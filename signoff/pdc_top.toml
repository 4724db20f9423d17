include = "signoff/pdc_top.limits.toml"
design = "designs/pdc_top.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "pdc_chan"
lef = "build/pdc_chan/pdc_chan.lef"
gds = "build/pdc_chan/final.gds"
lib = { slow = "build/pdc_chan/pdc_chan_slow.lib", typical = "build/pdc_chan/pdc_chan_typ.lib", fast = "build/pdc_chan/pdc_chan_fast.lib" }

[files]
synth = "build/pdc_top/synth.v"
def = "build/pdc_top/final.def"
gds = "build/pdc_top/final.gds"
