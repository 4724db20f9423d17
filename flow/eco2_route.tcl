# Routing of the new branches of ECO 2 in a scratch region of the routed top
# Every shape of the start layout in the region is special wiring here, so the router can neither move
# nor reroute it; only the new branches and the nets cleared whole are nets to route, on Metal1 to Metal3.

source flow/common.tcl
set work $::env(ECO_WORK)
read_physical_views
read_def $work/scratch.def

set_routing_layers -signal Metal2-Metal3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
global_route -guide_file $work/scratch.guide -verbose

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -droute_end_iter 64 \
    -output_drc $work/scratch_drc.rpt -verbose 1
write_def $work/scratch_routed.def
