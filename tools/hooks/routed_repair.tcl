# Routed setup repair under the crosstalk bound: the router's price of speed in area. At its default the
# repair on extracted wires stopped after a few sizings with the partition 0.9 ns short of the bound.
set_opt_config -area_per_period 20
