# Nets of the near-critical paths, which the fill keeps clear of on their own and the adjacent layers

source flow/common.tcl
load_stage final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

# Setup paths within 0.1 ns of the 0.10 ns floor at the slow corner
set limit 0.20
set nets {}
set ends [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
    foreach pin [[$end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
}
set out [open $build/fill_nets.txt w]
puts $out "# [llength $ends] endpoints with setup slack under $limit ns at the $corner corner"
foreach net [lsort [dict keys $nets]] {
    puts $out $net
}
close $out
puts "fill keep-out: [dict size $nets] nets on [llength $ends] endpoints under $limit ns"
