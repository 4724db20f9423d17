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

# Constraints by mode; each file reads the shared constraints of its level
[[mode]]
name = "func"
sdc = ["constraints/pdc_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdc_chan_shift.sdc"]

# First port budgets of the partition, as shares of the period left to the top
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10
