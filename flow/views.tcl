# Abstract and timing views of the routed partition, one corner per session

source flow/common.tcl
load_stage final

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/pdc_chan.lef
}

# The model counts a port's driving cell into every arc, so the views are written with ideal drivers.
# With a single corner loaded, each view keeps its own clock-to-output.
set ::sdc_ideal_drivers 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_for_timing views_$corner
write_timing_model -library_name pdc_chan_$corner $build/pdc_chan_$corner.lib
