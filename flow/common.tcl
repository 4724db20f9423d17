# Libraries and settings shared by the layout stages

set level $::env(LEVEL)
set build build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# Detailed routing and repair give the same layout only at the same thread count.
set_thread_count 4

# Tool settings of a step that OpenROAD's commands do not cover, kept with the tools
proc source_hook {name} {
    if {[file exists tools/hooks/$name.tcl]} {
        uplevel #0 [list source tools/hooks/$name.tcl]
    }
}

# The cells' LEF and Liberty are the platform's, which sign-off reads too: its technology LEF names the
# top via rules apart from the kit's own copy.
proc read_physical_views {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach sram $::srams {
        read_lef $::ihp/sg13g2_sram/lef/$sram.lef
    }
    if {$::level eq "pdc_top"} {
        read_lef build/pdc_chan/pdc_chan.lef
    }
}

# Liberty of one corner, or of several in one session
proc read_timing_views {{corners ""}} {
    if {$corners eq ""} {
        set corners [list $::corner]
    } else {
        define_corners {*}$corners
    }
    set ::timing_corners $corners
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option $::platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib
        foreach sram $::srams {
            read_liberty {*}$option $::ihp/sg13g2_sram/lib/${sram}_$::sram_corner($corner).lib
        }
        if {$::level eq "pdc_top"} {
            read_liberty {*}$option build/pdc_chan/pdc_chan_$corner.lib
        }
    }
}

proc load_stage {name {corners ""}} {
    read_db $::build/$name.odb
    read_timing_views $corners
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Constraints and wire parasitics for timing in a stage
proc read_constraints {{mode func}} {
    read_sdc constraints/${::level}_$mode.sdc
    source $::platform/setRC.tcl
    if {[info exists ::repair_max_slew]} {
        set_max_transition $::repair_max_slew [current_design]
    }
    scale_wire_capacitance $::platform/setRC.tcl
}

# Wire values of a file, with the signal capacitance raised for the crosstalk bound
# The stages that repair set two targets. Under the bound a coupling counts twice for a late arrival,
# three times for a victim over twice as slow as its neighbour, and about two fifths of a routed wire's
# capacitance is coupling. So the repairs before routing see each signal wire's capacitance doubled
# (estimate_cap_factor), and every stage keeps slews under 0.5 ns (repair_max_slew), which keeps the
# slow victims few. With a factor of 1.5 the partition was still 0.17 ns short of the bound after the
# routed repair.
proc scale_wire_capacitance {file} {
    if {![info exists ::estimate_cap_factor]} return
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line] || [string match "*-clock*" $line] || ![string match "*-capacitance*" $line]} continue
        regexp {\-capacitance\s+(\S+)} $line -> value
        uplevel #0 [regsub {\-capacitance\s+\S+} $line "-capacitance [expr {$value * $::estimate_cap_factor}]"]
    }
}

# Wire values for estimates from global routes
# With the platform's values, the global routes of release 2.1 gave its long nets about 0.8 of their
# extracted capacitance (Metal5 about half), so the first repair that saw them was the routed one.
# Each level's values are fitted to its extraction over the global routes of its nets of 300 um and
# more (flow/layer_rc_LEVEL.tcl, written by make layer-rc). They hold for global routes only: the
# estimates from placement keep the platform's values, with which the placement repair was sized.
proc read_route_wire_values {} {
    source flow/layer_rc_$::level.tcl
    scale_wire_capacitance flow/layer_rc_$::level.tcl
}

# Signal layers and global routing capacity
# The cells' pins crowd Metal2, so it is derated most. A Metal2 derating of 0.65 left too little in the
# 38.7 um north channel for the 106 wires of the AXI4-Lite port, and a flat 0.3 overflowed in the logic
# band under the memories, which the top's Metal5 straps narrow further.
proc routing_layers {} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.1
}

# Setup at the slow corner, hold at the fast one, and the electrical limits
proc report_timing {stage} {
    set prefix $::build/$stage
    report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
        -digits 3 > ${prefix}_hold.rpt
    report_worst_slack -max > ${prefix}_summary.rpt
    report_tns >> ${prefix}_summary.rpt
    report_worst_slack -min >> ${prefix}_summary.rpt
    report_tns -min >> ${prefix}_summary.rpt
    report_design_area >> ${prefix}_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}

# Extracted parasitics for the timer, through SPEF files as sign-off reads them
# The rules are nominal and hold no via resistance. Sign-off scales their capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, and takes each cut's resistance from the technology LEF, where the
# database still holds the 2 ohms that setRC.tcl gives the estimates.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
proc extract_for_timing {name} {
    foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    set file [open $::build/$name.spef]
    set nominal [read $file]
    close $file
    foreach corner $::timing_corners {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $::capacitance_scale($corner) PF" scaled]} {
            error "$name.spef gives no capacitance unit of 1 PF to scale"
        }
        set file [open $::build/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        set option [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$option $::build/${name}_$corner.spef
    }
}
