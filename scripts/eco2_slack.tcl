# Slack of the endpoints that the ECO 2 nets reach, on a signed-off top, at one corner
# Usage: SLACK_SIGNOFF=build/signoff/NAME SLACK_CORNER=slow|fast SLACK_NETS=FILE SLACK_OUT=FILE \
#        openroad -exit -no_init scripts/eco2_slack.tcl
# The endpoints are those in the fan-out of the listed nets that exist in this layout; setup is read at
# the slow corner and hold at the fast one, each with sign-off's parasitics of that corner.

set signoff $::env(SLACK_SIGNOFF)
set corner $::env(SLACK_CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set side [dict get {slow max fast min} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$memories.lib
}
read_liberty build/pdc_chan/pdc_chan_$corner.lib
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$cells.spef
if {![file readable $spef]} {
    puts "ERROR: no parasitics $spef"
    exit 1
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/pdc_top_func.sdc

# Endpoints in the fan-out of the nets
set channel [open $::env(SLACK_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set endpoints {}
set found 0
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    incr found
    foreach path [find_timing_paths -path_delay $side -through $net -group_path_count 100000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
}
if {$found == 0} {
    puts "ERROR: none of the listed nets is in this layout"
    exit 1
}

set out [open $::env(SLACK_OUT) w]
puts $out "endpoint\t[expr {$side eq "max" ? "setup" : "hold"}]_ns"
foreach name [lsort [dict keys $endpoints]] {
    set path [find_timing_paths -path_delay $side -to [get_pins $name] -group_path_count 1]
    if {[llength $path] == 0} {
        puts $out "$name\tunconstrained"
        continue
    }
    puts $out [format "%s\t%.3f" $name [get_property [lindex $path 0] slack]]
}
close $out
puts "$found of [llength $names] nets found, [dict size $endpoints] endpoints written to $::env(SLACK_OUT)"
