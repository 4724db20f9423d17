# The 140 MHz grade (release 2.0): the specification's limits with the grade's periods
include = "signoff/pdc_top_g140.limits.toml"
design = "designs/pdc_top.json"

# axi_clk is divided outside the block from the source of clk and rises with it at the pins, so every
# transfer between the two is a timed path of one core period. That includes the core-up status into
# the AXI slave's axi_clk flops, which are there for the core reset's asynchronous assertion.
related_clocks = [["axi_clk", "clk"]]

# The layout folders of the top and the partition, and the partition's sign-off report; an earlier
# release is measured with -D
[vars]
layout = "build/pdc_top"
chan = "build/pdc_chan"
chan_report = "build/signoff/pdc_chan_g140/report.json"

# Release 2.4: the kit's density rules on the filled top, whose GDS holds the four filled partitions.
# The partition's own figures mean nothing for TopMetal2, which the top's straps and fill supply.
[decks]
density = true

# Feed points of the supplies
# TopMetal2 is the kit's top layer, so the chip's grid joins each horizontal TopMetal2 wire of VDD
# and VSS, the straps and the ring's sides, at its west and east ends (lines written by
# scripts/feed_points.py from the top's DEF). Each partition draws the power of its own sign-off run
# on the workload (65.52 mW), which the drop would otherwise take as nothing.
[power]
macro_mw.pdc_chan = 65.52
sources.VDD = [
    ["TopMetal2", 8.32, 14.58],
    ["TopMetal2", 3078.56, 14.58],
    ["TopMetal2", 8.32, 141.58],
    ["TopMetal2", 3078.56, 141.58],
    ["TopMetal2", 8.32, 241.58],
    ["TopMetal2", 3078.56, 241.58],
    ["TopMetal2", 8.32, 341.58],
    ["TopMetal2", 3078.56, 341.58],
    ["TopMetal2", 8.32, 441.58],
    ["TopMetal2", 3078.56, 441.58],
    ["TopMetal2", 8.32, 541.58],
    ["TopMetal2", 3078.56, 541.58],
    ["TopMetal2", 8.32, 641.58],
    ["TopMetal2", 3078.56, 641.58],
    ["TopMetal2", 8.32, 741.58],
    ["TopMetal2", 3078.56, 741.58],
    ["TopMetal2", 8.32, 841.58],
    ["TopMetal2", 3078.56, 841.58],
    ["TopMetal2", 8.32, 941.58],
    ["TopMetal2", 3078.56, 941.58],
    ["TopMetal2", 8.32, 1041.58],
    ["TopMetal2", 3078.56, 1041.58],
    ["TopMetal2", 8.32, 1141.58],
    ["TopMetal2", 3078.56, 1141.58],
    ["TopMetal2", 8.32, 1241.58],
    ["TopMetal2", 3078.56, 1241.58],
    ["TopMetal2", 8.32, 1341.58],
    ["TopMetal2", 3078.56, 1341.58],
    ["TopMetal2", 8.32, 1441.58],
    ["TopMetal2", 3078.56, 1441.58],
    ["TopMetal2", 8.32, 1541.58],
    ["TopMetal2", 3078.56, 1541.58],
    ["TopMetal2", 8.32, 1641.58],
    ["TopMetal2", 3078.56, 1641.58],
    ["TopMetal2", 8.32, 1741.58],
    ["TopMetal2", 3078.56, 1741.58],
    ["TopMetal2", 8.32, 1841.58],
    ["TopMetal2", 3078.56, 1841.58],
    ["TopMetal2", 8.32, 1941.58],
    ["TopMetal2", 3078.56, 1941.58],
    ["TopMetal2", 8.32, 2041.74],
    ["TopMetal2", 3078.56, 2041.74]
]
sources.VSS = [
    ["TopMetal2", 24.32, 30.58],
    ["TopMetal2", 3062.56, 30.58],
    ["TopMetal2", 8.32, 91.58],
    ["TopMetal2", 3078.56, 91.58],
    ["TopMetal2", 8.32, 191.58],
    ["TopMetal2", 3078.56, 191.58],
    ["TopMetal2", 8.32, 291.58],
    ["TopMetal2", 3078.56, 291.58],
    ["TopMetal2", 8.32, 391.58],
    ["TopMetal2", 3078.56, 391.58],
    ["TopMetal2", 8.32, 491.58],
    ["TopMetal2", 3078.56, 491.58],
    ["TopMetal2", 8.32, 591.58],
    ["TopMetal2", 3078.56, 591.58],
    ["TopMetal2", 8.32, 691.58],
    ["TopMetal2", 3078.56, 691.58],
    ["TopMetal2", 8.32, 791.58],
    ["TopMetal2", 3078.56, 791.58],
    ["TopMetal2", 8.32, 891.58],
    ["TopMetal2", 3078.56, 891.58],
    ["TopMetal2", 8.32, 991.58],
    ["TopMetal2", 3078.56, 991.58],
    ["TopMetal2", 8.32, 1091.58],
    ["TopMetal2", 3078.56, 1091.58],
    ["TopMetal2", 8.32, 1191.58],
    ["TopMetal2", 3078.56, 1191.58],
    ["TopMetal2", 8.32, 1291.58],
    ["TopMetal2", 3078.56, 1291.58],
    ["TopMetal2", 8.32, 1391.58],
    ["TopMetal2", 3078.56, 1391.58],
    ["TopMetal2", 8.32, 1491.58],
    ["TopMetal2", 3078.56, 1491.58],
    ["TopMetal2", 8.32, 1591.58],
    ["TopMetal2", 3078.56, 1591.58],
    ["TopMetal2", 8.32, 1691.58],
    ["TopMetal2", 3078.56, 1691.58],
    ["TopMetal2", 8.32, 1791.58],
    ["TopMetal2", 3078.56, 1791.58],
    ["TopMetal2", 8.32, 1891.58],
    ["TopMetal2", 3078.56, 1891.58],
    ["TopMetal2", 8.32, 1991.58],
    ["TopMetal2", 3078.56, 1991.58],
    ["TopMetal2", 24.32, 2025.74],
    ["TopMetal2", 3062.56, 2025.74]
]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "pdc_chan"
lef = "$chan/pdc_chan.lef"
gds = "$chan/final.gds"
lib = { slow = "$chan/pdc_chan_slow.lib", typical = "$chan/pdc_chan_typ.lib", fast = "$chan/pdc_chan_fast.lib" }
report = "$chan_report"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# The partitions' chains are joined in the RTL and the top's own are stitched after global
# placement, so function is compared with shift and the test bypasses off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"


# Resets and status synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_reset.u_axi_up_sync.stage1"]
modes = ["func"]
reason = "axi_rst_n is also sampled as data by two axi_clk flops, so that axi_up, which the core reads, changes only on an axi_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through u_reset.u_core_sync, and the partition and west reset copies clear from the pin and load the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "the AXI reset asserts asynchronously and is released through u_reset.u_axi_sync"

# Release 2.3: the top's own logic power on the workload at least 5 % under release 2.2's. The
# top's macro_power_mw holds the four memories and, from release 2.5, the partitions at their
# macro_mw, which power_mw holds too, so the difference is logic (2.2's ECO top gave 101.424 mW with
# 34.997 mW of memories, so 66.427 mW).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 63.106
