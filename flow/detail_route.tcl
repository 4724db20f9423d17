# Detailed routing, fill and the final database

source flow/common.tcl

# Repair target for the crosstalk bound (flow/common.tcl)
set repair_max_slew 0.5

source flow/crosstalk.tcl
set ::clock_tree_built 1
load_stage grt {slow fast}
read_constraints
set_propagated_clock [all_clocks]
routing_layers

# Detailed routing
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires
# The routed wires differ from the global routes' estimates, so setup and hold are repaired once more
# on the extracted ones, and the nets that this changes are routed again. Port budgets count from the
# mean clock arrival, so the constraints are read again on the extracted tree. This extraction reads
# short nets up to a tenth above sign-off's and long ones alike, and a margin of 0.05 ns covers what
# the rerouted nets and the two extractions still differ by on the optimistic side. Setup is repaired
# under the crosstalk bound (couplings counted twice for late arrivals, not at all for early ones),
# which is what the release's crosstalk check times, and hold on the grounded extraction, since hold
# repaired under the bound took 700 buffers in the partition and cost its grounded setup 0.1 ns.
extract_for_timing routed
read_crosstalk_bound routed
read_constraints
set_propagated_clock [all_clocks]
report_timing routed_before_repair
global_route -start_incremental
source_hook routed_repair
repair_timing -setup -setup_margin 0.05
read_grounded routed
read_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.10
detailed_placement

# Decap, the last placement change
source flow/decap.tcl
set block [ord::get_db_block]
set decap_placed [place_decap $block]
set rerouted [nets_over_decap $block]
foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
}
puts "decap: wiring of [llength $rerouted] signal nets over new decap removed"
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "decap: $decap_placed placed, [count_decap $block] after routing"
save_stage routed

# Plain fill in the sites left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
puts "decap: [count_decap $block] after fill"
detailed_route -check_only -output_drc $build/final_drc.rpt
check_antennas -report_file $build/final_antenna.rpt

# Final database, DEF and netlist, before extraction
save_stage final
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Timing on extracted wires
extract_for_timing final
read_constraints
set_propagated_clock [all_clocks]
report_timing final
