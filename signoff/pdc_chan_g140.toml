# The 140 MHz grade (release 2.0): the specification's limits with the grade's period
include = "signoff/pdc_chan_g140.limits.toml"
design = "designs/pdc_chan.json"

# The layout folder, and the bench run whose activity gives the power; an earlier release's layout
# or another run is measured with -D
[vars]
layout = "build/pdc_chan"
power_run = "test=workload"

[power]
workload = "$power_run"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Constraints by mode; each file reads the shared constraints of its level
[[mode]]
name = "func"
sdc = ["constraints/pdc_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdc_chan_shift.sdc"]

# Port budgets of the partition, as shares of the period left to the top, rebudgeted once from
# flat timing. The earliest in_* arrival is 1.3 % of the period in the constraints too.
[[timing.port]]
name = "in_*"
input_pct = [1.3, 65.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "out_*"
output_pct = [0.0, 40.0]

# Scan ports, and the drivers and loads of all ports
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains are swapped in after the floorplan and stitched after global placement, so the
# RTL ties scan_out low and leaves scan_in open. Function is compared with shift and the test
# bypasses off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# The partition keeps the test_mode port of its port group, but the top applies the reset
# bypass, so nothing inside reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the partition's port group, and the top makes the reset bypass"

# Release 2.3: the logic power on the workload, the memories left out, at least 5 % under release
# 2.2's (its partition gave 68.547 mW with 27.157 mW of memories, so 41.390 mW of logic)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 39.321
