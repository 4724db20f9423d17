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

# Constraints by mode; each file reads the shared constraints of its level
[[mode]]
name = "func"
sdc = ["constraints/pdc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdc_top_shift.sdc"]

# Port budgets beyond the specification's: scan ports, shift mode, drivers and loads
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "phasor_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "phase_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
