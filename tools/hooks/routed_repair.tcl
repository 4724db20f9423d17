# Routed setup repair under the crosstalk bound: laypnr's price of speed in area
# At its default the repair on extracted wires stopped after a few sizings with the partition 0.9 ns
# short of the bound (RSZ-9933), so the partition takes 20. At 20 and 60 the top's repair took back
# every change on the reference selection's paths; it gets the highest price and the high effort.
if {$::level eq "pdc_top"} {
    set_opt_config -area_per_period 100 -effort high
} else {
    set_opt_config -area_per_period 20
}
