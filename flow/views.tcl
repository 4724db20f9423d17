# Abstract and timing view of the partition, one corner per session

source flow/common.tcl
load_stage placed

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/pdc_chan.lef
}

# The model counts a port's driving cell into every arc, so the views are written with ideal drivers.
set ::sdc_ideal_drivers 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name pdc_chan_$corner $build/pdc_chan_$corner.lib
