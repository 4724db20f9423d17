# One read-back session of the handed-over top: its netlist in sta, or its block views in openroad

source scripts/handoff_common.tcl
set view $::env(READBACK_VIEW)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

proc ns {seconds} { format %.4f [sta::time_sta_ui $seconds] }

proc result {args} { puts "RESULT [join $args { }]" }

# Worst slack of the whole design, of each kind of check and of each port group, on both sides
proc report_slacks {} {
    foreach side {max min} {
        set ends [lsort -real -index 1 [lmap end [find_timing_paths -path_delay $side -group_path_count 1] {
            list $end [$end slack]
        }]]
        if {![llength $ends]} {
            result $side none
            continue
        }
        # Path ends last only until the next search, so they are read out first.
        set worst [lindex $ends 0 0]
        result $side [ns [$worst slack]] [get_full_name [sta::get_property $worst startpoint]] [get_full_name [[$worst path] pin]]
        set roles {}
        foreach pair $ends {
            set role [string map {" " _} [[lindex $pair 0] check_role]]
            if {![dict exists $roles $role]} { dict set roles $role [lindex $pair 1] }
        }
        dict for {role slack} $roles { result check $side $role [ns $slack] }
        result tns_$side [ns [sta::total_negative_slack_cmd $side]]
    }
    foreach group {phasor_* phase_* s_axi_* scan_in* scan_out* rst_n axi_rst_n} {
        set ports [get_ports -quiet $group]
        if {![llength $ports]} continue
        set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set slacks [lmap end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1] { $end slack }]
            result port $group $side [expr {[llength $slacks] ? [ns [tcl::mathfunc::min {*}$slacks]] : "none"}]
        }
    }
}

# Timing checks as sign-off enables them
proc enable_checks {} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

proc report_setup_checks {} {
    with_output_to_variable text { check_setup -verbose }
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} { puts "check_setup: $line" }
    }
}

if {$view eq "netlist"} {

    # Routed netlist of the top, the partition by its Liberty view
    read_corner_liberty pdc_top $corner
    read_verilog $handoff/pdc_top.v
    link_design pdc_top
    result instances [llength [get_cells *]]
    result partitions [llength [get_cells -quiet -filter "ref_name == pdc_chan" *]]

    # Constraints first, then parasitics, so that the ports' loads are timed with them
    read_sdc $handoff/pdc_top_${mode}_$corner.sdc
    read_parasitics $handoff/pdc_top_$corner.spef
    enable_checks

    # Every driver that has a load must be annotated. Unconnected outputs (Q_N, unused read data) have no
    # net in the file and are left out of the count.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {$pin eq ""} {
            set pin [get_ports -quiet [string map {\\ {}} $name]]
        }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
        incr unannotated
        puts "unannotated driver with loads: $name"
    }
    result unannotated_with_loads $unannotated
    report_setup_checks
    report_slacks
    report_checks -path_delay max -format full_clock_expanded -digits 4
    report_checks -path_delay min -format full_clock_expanded -digits 4

} else {

    # Block views in a wrapper that places pdc_top, as chip integration reads them
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $handoff/pdc_top.lef
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    read_liberty $handoff/pdc_top_$corner.lib

    # Ports of the wrapper as the top's netlist declares them
    set channel [open $handoff/pdc_top.v]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $channel
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    set wrapper $work/readback/pdc_wrapper.v
    file mkdir [file dirname $wrapper]
    set channel [open $wrapper w]
    puts $channel "module pdc_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
    }
    puts $channel "  pdc_top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design pdc_wrapper

    # Pins of the abstract against the timing view's
    set master [[ord::get_db] findMaster pdc_top]
    set physical {}
    set supplies {}
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} {
            set shape [lindex [[lindex [$terminal getMPins] 0] getGeometry] 0]
            lappend supplies [$terminal getName]:[[$shape getTechLayer] getName]
        } else {
            lappend physical [$terminal getName]
        }
    }
    set timed [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] 8 end }]
    set only_lef [lmap name $physical { if {$name in $timed} continue; set name }]
    set only_lib [lmap name $timed { if {$name in $physical} continue; set name }]
    result lef_pins [llength $physical] lib_pins [llength $timed] only_lef [llength $only_lef] only_lib [llength $only_lib]
    result supply_pins {*}$supplies
    result size [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
    foreach name [lrange [concat $only_lef $only_lib] 0 9] { puts "pin in one view only: $name" }

    read_sdc $handoff/pdc_top_${mode}_$corner.sdc
    enable_checks
    report_setup_checks
    report_slacks
    report_checks -path_delay max -format full_clock_expanded -digits 4
    report_checks -path_delay min -format full_clock_expanded -digits 4
}
