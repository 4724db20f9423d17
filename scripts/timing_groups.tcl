# Slack of one layout stage by path group, pipeline stage and memory, for the run records
#
# LEVEL=pdc_chan|pdc_top STAGE=placed|cts|grt|final openroad -exit -no_init scripts/timing_groups.tcl
# Setup is read at the slow corner and hold at the fast one, on the flow's own parasitics of the stage
# (placement estimate before global routing, global routes after it, extraction on the routed layout).
# Writes build/LEVEL/STAGE_groups.rpt.

source flow/common.tcl
set stage $::env(STAGE)
load_stage $stage {slow fast}
set ::clock_tree_built [expr {$stage ne "placed"}]
read_constraints
if {$stage eq "grt"} {
    read_route_wire_values
}
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    extract_for_timing groups_final
} elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set out [open $build/${stage}_groups.rpt w]
proc say {text} {
    puts $::out $text
    puts $text
}

# Worst path of a selection at one corner, or "-" where the selection holds no timed path
proc worst {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
        -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return -
    }
    format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc ports {pattern} {
    get_ports $pattern
}

say "Slack of $level at stage $stage (setup at slow, hold at fast; ns)"
say ""
say [format "%-34s %9s %9s" group setup hold]
set groups {}
if {$level eq "pdc_top"} {
    lappend groups {phasor inputs} [list -from [ports phasor_*]]
    lappend groups {phase outputs} [list -to [ports phase_*]]
    lappend groups {AXI inputs} [list -from [get_ports s_axi_* -filter "direction == input"]]
    lappend groups {AXI outputs} [list -to [get_ports s_axi_* -filter "direction == output"]]
    lappend groups {AXI input to output} [list -from [get_ports s_axi_* -filter "direction == input"] \
        -to [get_ports s_axi_* -filter "direction == output"]]
    lappend groups {partition pins in} [list -to [get_pins -hierarchical u_chan*/in_*]]
    lappend groups {partition pins out} [list -from [get_pins -hierarchical u_chan*/out_*]]
} else {
    lappend groups {in_* inputs} [list -from [ports in_*]]
    lappend groups {cfg_* inputs} [list -from [ports cfg_*]]
    lappend groups {rst_n input} [list -from [ports rst_n]]
    lappend groups {out_* outputs} [list -to [ports out_*]]
}
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
lappend groups {memory reads} [list -from $memories]
lappend groups {memory inputs} [list -to $memory_inputs]
lappend groups {clock gate enables} [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "name == GATE"]]
lappend groups {all} {}
foreach {name selection} $groups {
    say [format "%-34s %9s %9s" $name [worst max slow {*}$selection] [worst min fast {*}$selection]]
}

# Each memory's read (from its clock to the registers that take its data) and input hold, at both corners
say ""
say [format "%-58s %8s %8s %8s %8s" memory "read slow" "read fast" "hold slow" "hold fast"]
foreach memory $memories {
    set name [get_full_name $memory]
    set inputs [get_pins -of_objects $memory -filter "direction == input"]
    say [format "%-58s %8s %8s %8s %8s" $name \
        [worst max slow -from $memory] [worst max fast -from $memory] \
        [worst min slow -to $inputs] [worst min fast -to $inputs]]
}

# Failing setup endpoints at the slow corner, by path group and by the module that holds the endpoint
proc stage_of {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\.[^.]+$} $name {} name
    return $name
}
foreach {delay corner label} {max slow setup min fast hold} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1]
    array unset count
    array unset worst_of
    foreach path $paths {
        set group [get_property [get_property $path endpoint_clock] full_name]
        set key "[stage_of [get_property $path endpoint]] ($group)"
        incr count($key)
        set slack [get_property $path slack]
        if {![info exists worst_of($key)] || $slack < $worst_of($key)} {
            set worst_of($key) $slack
        }
    }
    say ""
    say "Failing $label endpoints at $corner: [llength $paths]"
    foreach key [lsort [array names count]] {
        say [format "  %-70s %5d %9.3f" $key $count($key) $worst_of($key)]
    }
}

# Worst ten setup paths at the slow corner
say ""
say "Worst ten setup paths at slow"
set rows {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    say [format "  %9.3f  %s -> %s" {*}$row]
}
close $out
